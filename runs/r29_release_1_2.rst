r29: release 1.2, whole sign-off of the three configurations with the release bars
=====================================================================================

Release 1.2 is commit ``fb7ac59``. The run was made from a clean clone of that
commit beside the project's lock copy, with an empty build folder, on a
machine of 15 cores and 48 GB, by one command, ``make -j 5 signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`` (155 minutes, 05:55 to 08:31 UTC on
2026-12-23): the three layouts to GDS with their views (about 21 minutes),
the sign-offs of ``signoff/hoki_nda.toml``, ``signoff/hoki_nda_eco1.toml`` and
``signoff/hoki_nda_eco2.toml`` one after the other at 8 cores each (about 34,
42 and 39 minutes), then the project's own checks on the three layouts, the
arrival comparisons and the path comparison on the sign-off SPEFs (about 19
minutes). The commits after ``fb7ac59`` change documents and records only.
Memory stayed below 20 GB in use at the times it was read.

Sign-off
--------

The three configurations gave SIGNOFF PASS, and the make printed::

   sign-off exit status: release 1.0 0, release 1.1 0, release 1.2 0

Release 1.2's configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  frozen       6 of 6 items passed, 258 s
   PASS  design       14 of 14 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  coverage     4 of 4 items passed, 541 s
   PASS  crossings    19 of 19 items passed, 681 s
   PASS  bench        18 of 18 items passed, 704 s
   PASS  macros       19 of 19 items passed, 824 s
   PASS  rtl          7 of 7 items passed, 873 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  electrical   19 of 19 items passed, 974 s
   PASS  slack        51 of 51 items passed, 979 s
   PASS  corners      14 of 14 items passed, 979 s
   PASS  power        6 of 6 items passed, 1079 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1406 s
   PASS  constrained  26 of 26 items passed, 1983 s
   PASS  clocks       15 of 15 items passed, 1983 s
   PASS  exceptions   3 of 3 items passed, 1983 s
   PASS  sdc          35 of 35 items passed, 1984 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 339 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoki_nda_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Releases 1.1 and 1.0:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 320 s
   PASS  crossings    18 of 18 items passed, 782 s
   PASS  slack        51 of 51 items passed, 1003 s
   PASS  gatesim      24 of 24 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1617 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 358 s
   SIGNOFF PASS hoki_nda_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  crossings    17 of 17 items passed, 541 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 178 s
   SIGNOFF PASS hoki_nda: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(every other check of those two passed as well; only a few lines are shown).

Release 1.2's goals are the outline and line rate of the locked limits and its
own five bounds: cells added 0, removed 0, moved 0 and resized 0 (each at most
0), nets rerouted 83 (at most 150). The frozen check on release 1.1's final
database found 0 changes in base layers, pins, pin order, outline and clock
tree, with the three used spare flops under ``except``. Under the release bars
its main bench alone covered 99.63% of lines and 99.64% of branches (1,595 of
1,601 and 830 of 833; the misses are release 1.1's, and the line and branch
that set the live overflow flag, ``traffic_count.sv:56``) and caught 28 of 30
and 18 of 20 mutants, with release 1.1's survivors 0, 9, 90 and 101. Release
1.1's configuration gave r26's figures: 99.75% and 99.76%, 28 of 30 and 18 of
20, goals 1,932 added, 123 removed, 0 moved, 0 resized, 2,248 nets.

Own checks
----------

Every own check of the same command passed on the three layouts. On release
1.2's:

.. code-block:: text

   CHAINS PASS: 40 chains (clk_mac 19, clk_mc 20, clk_reg 1), 14459 flops, longest 400
   spare flops: 47 listed, off the chains
   SCAN PASS: 40 chains, 14459 flops, longest 400
   RESET PASS: every control output known and 0 from 150 ns to 1808 ns
   OCC PASS: 48 pulse pairs on clk_mc, 48 on clk_mac, 24 mode switches
   TRAFFIC PASS: 9964870 cycles, 5004 copies, 6 counts copied at 0xFFFFF, 2 with COUNT_OVERFLOW
   PASS  spares: 42 used, 458 free on their ties
   PASS  gds_layers  same cells in the same places, 1808 shapes differ on 6 metal and via layers, none on a base layer
   PASS  utilization      51.50% at floorplan (target 52% +- 2), 56.3% placed
   PASS  scan_chains      40 chains, 14459 flops, longest 400 (at most 400)
   PASS  vt_mix           SLVT 2989 of 95818 cells, 3.1% (at most 32%)
   PASS  phy_insertion    1298 registers, early 300.0 to 302.3, late 347.0 to 350.0 ps; 0 outside 300 to 350
   PASS  clk_mc_skew      mean arrivals 289.8 to 325.8 ps, skew 36.0 (at most 80)
   PASS  clk_mac_insertion  6958 registers, latest late arrival 312.7 ps (at most 350)
   PASS  clk_mac_skew     mean arrivals 276.6 to 292.2 ps, skew 15.5 (at most 80)
   PASS  clk_reg_skew     mean arrivals 162.7 to 170.7 ps, skew 8.0 (at most 80)
   628 arcs compared, largest difference 10.64 ps, largest share 1.19% of the path
   PASS check-views
   largest early shift: none
   largest late shift: none
   PASS  arrivals  1298 registers, 0 moved, 0 outside 300 to 350 ps
   == func clk_mc
   20 and 100 paths, 20 compared, slack threshold 0.5 ps: PASS
   == func clk_mac
   20 and 100 paths, 20 compared, slack threshold 0.5 ps: PASS
   == func clk_reg
   20 and 100 paths, 20 compared, slack threshold 0.5 ps: PASS
   == shift rst_mc_n
   20 and 100 paths, 20 compared, slack threshold 0.5 ps: PASS

The window and skew lines above are on the flow's SPEF; on sign-off's they are
the same but for the ``clk_reg`` skew, 163.7 to 171.8 ps, 8.1 ps. The arrival
comparison of release 1.2 against release 1.1 on the two sign-off SPEFs found
no register moved and no shift at all; the one of release 1.1 against 1.0
gave r26's line (largest shift -0.0020 ps). The counters' unit bench ran at
full length (``TRAFFIC PASS`` above, with the second line of release 1.1's
bench, 5,770,550 cycles, before it). Release 1.1's own checks gave r26's lines
(14,456 flops; window as above; 628 arcs, largest 9.04 ps), and release 1.0's
gave r22's (14,215 flops, longest 366; 628 arcs, largest 9.39 ps).

The final DEFs have the checksums (first eight hex digits of SHA-256) of the
earlier builds: release 1.0 ``17a546a2`` (as r22, r26 and r28), release 1.1
``d8a2c675`` (as r26 and r28), release 1.2 ``4170605a`` (as r27 and r28).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r26, and r29)
     - release 1.2 (r29)
   * - setup, SS: func / shift / capture
     - +21.5 / +148.7 / +21.5 ps
     - +21.5 / +148.3 / +21.5 ps
   * - hold, FF: func / shift / capture
     - +6.5 / +6.5 / +6.5 ps
     - +6.3 / +6.3 / +6.3 ps
   * - PHY window, early and late ends
     - 300.0 to 302.3, 347.0 to 350.0 ps
     - the same; 0 registers moved, no shift against release 1.1
   * - skew clk_mc / clk_mac / clk_reg
     - 36.0 / 15.5 / 8.0 ps
     - 36.0 / 15.5 / 8.0 ps (8.1 on sign-off's extraction)
   * - static drop, worst rail
     - 1.65%
     - 1.65%
   * - cells added / removed / resized / moved
     - 1,932 / 123 / 0 / 0 (against release 1.0)
     - 0 / 0 / 0 / 0
   * - nets rerouted
     - 2,248 (against release 1.0)
     - 83
   * - spares used
     -
     - 39 gates and 3 flops in 9 islands; 458 free on their ties, 358 of them outside the I/O band
   * - frozen check
     - 0 changes in pins, pin order, outline, placement, clock tree
     - 0 changes in base layers, pins, pin order, outline, clock tree
   * - placed cells, synthesized cells
     - 95,818, 82,931
     - 95,818, 81,993
   * - least port hold (func, FF)
     - 7.4 ps (``reg_wdata[8]``)
     - 7.1 ps (``reg_wdata[8]``)
   * - power, workload, SS
     - 114.3 mW
     - 114.3 mW (estimate)

The shift setup loss of 0.4 ps and the hold loss of 0.15 ps are those of r27
and are traced there: the shift path from ``rst_mc_n`` gains a little coupling
from the changed nets' new wires, and the live flag's flop hangs on the leaf
that clocks ``count[35]``. The path comparison holds the 20 worst paths of
each clock and of shift from ``rst_mc_n`` within 0.5 ps of release 1.1's.

Worst internal paths of release 1.2's layout
--------------------------------------------

Made by scripts/port_timing.py with the port tables of doc/integration.rst.

.. list-table:: Worst setup paths in func mode at SS (r29), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.s2_total[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.sum[28]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 21.5
     - 916.2
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.0
     - -7.9
     - data path, 23 cells
   * - ``u_mac.u_array.g_lane[4].g_used.u_lane.u_upd_add.s1_shift[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[4].g_used.u_lane.u_upd_add.s2_total[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 22.0
     - 916.7
     - ``_100423_`` (AO32x1_ASAP7_75t_R) 67.3
     - 0.0
     - -8.3
     - data path, 23 cells
   * - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.s2_total[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.sum[23]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 22.4
     - 921.9
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.0
     - -7.9
     - data path, 23 cells
   * - ``u_mac.u_array.g_lane[7].g_used.u_lane.u_upd_add.s1_shift[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[7].g_used.u_lane.u_upd_add.s2_total[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 22.5
     - 917.1
     - ``_107949_`` (AO32x1_ASAP7_75t_R) 63.6
     - 0.1
     - -7.5
     - data path, 26 cells
   * - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.s2_total[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.sum[27]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 23.6
     - 920.6
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.1
     - -8.0
     - data path, 23 cells

.. list-table:: Worst hold paths in func mode at FF (r29), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mc.u_traffic.count[17]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[35]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 6.3
     - 33.3
     - 
     - 0.2
     - 12.1
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[16]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.held[18]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 6.6
     - 33.3
     - 
     - 0.1
     - 12.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[18]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[19]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 6.9
     - 32.9
     - 
     - 0.1
     - 11.3
     - clock-to-output alone, no logic
   * - ``reg_wdata[8]``
     - ``u_reg.wdata_in[8]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 7.1
     - 37.8
     - ``input559`` (BUFx4_ASAP7_75t_L) 13.8
     - 0.6
     - 15.9
     - port hold at zero input delay
   * - ``reg_wdata[6]``
     - ``u_reg.wdata_in[6]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 7.1
     - 37.8
     - ``input557`` (BUFx4_ASAP7_75t_L) 13.9
     - 0.6
     - 15.9
     - port hold at zero input delay

.. list-table:: Worst setup paths in shift mode at SS (r29), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[1]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 148.3
     - 828.9
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[4]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 148.7
     - 828.5
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[3]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 149.2
     - 828.0
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[0]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 149.5
     - 827.7
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[2]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 149.7
     - 827.6
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps

.. list-table:: Worst hold paths in shift mode at FF (r29), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mc.u_traffic.count[17]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[35]$_SDFFE_PP0P_``
     - clk_scan
     - clk_scan
     - 6.3
     - 33.3
     - 
     - 0.2
     - 12.1
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[16]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.held[18]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 6.6
     - 33.3
     - 
     - 0.1
     - 12.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[18]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[19]$_SDFFE_PP0P_``
     - clk_scan
     - clk_scan
     - 6.9
     - 32.9
     - 
     - 0.1
     - 11.3
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[4]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[6]$_SDFFE_PP0P_``
     - clk_scan
     - clk_scan
     - 7.5
     - 32.5
     - 
     - 0.2
     - 10.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_batch.run_scale[7]$_DFFE_PP_``
     - ``u_mc.u_batch.arm_seed[15]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 7.5
     - 30.2
     - 
     - 0.1
     - 7.4
     - clock-to-output alone, no logic

.. list-table:: Worst setup paths in capture mode at SS (r29), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.s2_total[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.sum[28]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 21.5
     - 916.2
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.0
     - -7.9
     - data path, 23 cells
   * - ``u_mac.u_array.g_lane[4].g_used.u_lane.u_upd_add.s1_shift[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[4].g_used.u_lane.u_upd_add.s2_total[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 22.0
     - 916.7
     - ``_100423_`` (AO32x1_ASAP7_75t_R) 67.3
     - 0.0
     - -8.3
     - data path, 23 cells
   * - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.s2_total[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.sum[23]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 22.4
     - 921.9
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.0
     - -7.9
     - data path, 23 cells
   * - ``u_mac.u_array.g_lane[7].g_used.u_lane.u_upd_add.s1_shift[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[7].g_used.u_lane.u_upd_add.s2_total[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 22.5
     - 917.1
     - ``_107949_`` (AO32x1_ASAP7_75t_R) 63.6
     - 0.1
     - -7.5
     - data path, 26 cells
   * - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.s2_total[0]$_DFF_P_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_upd_add.sum[27]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 23.6
     - 920.6
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.1
     - -8.0
     - data path, 23 cells

.. list-table:: Worst hold paths in capture mode at FF (r29), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mc.u_traffic.count[17]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[35]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 6.3
     - 33.3
     - 
     - 0.2
     - 12.1
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[16]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.held[18]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 6.6
     - 33.3
     - 
     - 0.1
     - 12.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[18]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[19]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 6.9
     - 32.9
     - 
     - 0.1
     - 11.3
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[4]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[6]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 7.5
     - 32.5
     - 
     - 0.2
     - 10.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_batch.run_scale[7]$_DFFE_PP_``
     - ``u_mc.u_batch.arm_seed[15]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 7.5
     - 30.2
     - 
     - 0.1
     - 7.4
     - clock-to-output alone, no logic
