r26: release 1.1, whole sign-off of both configurations with the release bars
=============================================================================

Release 1.1 is commit ``8247cda``. The run was made from a clean clone of that
commit beside the project's lock copy, with an empty build folder, by one
command, ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` (100 minutes):
release 1.0's layout and the ECO's to GDS with their views, the sign-off of
``signoff/hoki_nda.toml`` and of ``signoff/hoki_nda_eco1.toml`` side by side
(-j 4 each, about 60 minutes), then the project's own checks on both layouts
and the arrival comparison on the two sign-off SPEFs. The commits after
``8247cda`` change documents and records only.

Sign-off
--------

Both configurations gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 387 s
   PASS  crossings    18 of 18 items passed, 896 s
   PASS  slack        51 of 51 items passed, 1031 s
   PASS  equiv        6 of 6 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2591 s
   PASS  mutants      2 of 2 items passed, 2938 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 420 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoki_nda_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  faults       6 of 6 items passed, 196 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoki_nda: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO's goals are the outline and line rate of the locked limits and its own
five bounds: cells moved 0 and resized 0 (at most 0), cells added 1,932 (at
most 2,500), removed 123 (at most 200), nets with new wiring 2,248 (at most
3,000). Under the release bars its main bench alone reached 99.75% of lines
and 99.76% of branches and caught 28 of 30 and 18 of 20 mutants; the
survivors 0, 9, 90 and 101 are release 1.0's 0, 9, 90 and 100.

Own checks
----------

Every own check of the same command passed on both layouts. On the ECO's:

.. code-block:: text

   CHAINS PASS: 40 chains (clk_mac 19, clk_mc 20, clk_reg 1), 14456 flops, longest 400
   SCAN PASS: 40 chains, 14456 flops, longest 400
   RESET PASS: every control output known and 0 from 150 ns to 1808 ns
   OCC PASS: 48 pulse pairs on clk_mc, 48 on clk_mac, 24 mode switches
   TRAFFIC PASS: 5770550 cycles, 5028 copies, 3 counts copied at 0xFFFFF
   PASS  utilization      51.50% at floorplan (target 52% +- 2), 56.3% placed
   PASS  scan_chains      40 chains, 14456 flops, longest 400 (at most 400)
   PASS  vt_mix           SLVT 2989 of 95818 cells, 3.1% (at most 32%)
   PASS  phy_insertion    1298 registers, early 300.0 to 302.3, late 347.0 to 350.0 ps; 0 outside 300 to 350
   PASS  clk_mc_skew      mean arrivals 289.8 to 325.8 ps, skew 36.0 (at most 80)
   PASS  clk_mac_insertion  6958 registers, latest late arrival 312.7 ps (at most 350)
   PASS  clk_reg_skew     mean arrivals 162.7 to 170.7 ps, skew 8.0 (at most 80)
   628 arcs compared, largest difference 9.04 ps, largest share 1.21% of the path
   PASS check-views
   largest early shift: -0.0018 ps at u_mc.u_wr_stage.rank1_wr_data\[158\]$_DFF_P_
   PASS  arrivals  1298 registers, 0 moved, 0 outside 300 to 350 ps

The window and skew lines are the same on the flow's SPEF and on sign-off's.
Release 1.0's own checks gave r22's lines (40 chains, 14,215 flops, longest
366; window 300.0 to 302.3 and 347.0 to 350.0 ps; 628 arcs, largest 9.39 ps).

Release 1.0's final DEF has the checksum of the r22 build. The final DEF,
database and netlist of both layouts equal those of two other builds from the
same sources (r25 and a work-tree build) byte for byte. The
GDS of separate builds differ only in the date fields of their library and
structure records. Both sign-off reports give the same figures as r25's, the
RTL simulation time aside.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r26, as r22)
     - release 1.1 (r26)
   * - setup, SS: func / shift / capture
     - +21.5 / +157.9 / +21.5 ps
     - +21.5 / +148.7 / +21.5 ps
   * - hold, FF: func / shift / capture
     - +9.3 / +9.7 / +9.7 ps
     - +6.5 / +6.5 / +6.5 ps
   * - PHY window, early and late ends
     - 300.0 to 302.3, 347.0 to 350.0 ps
     - the same; 0 registers moved, largest shift 0.0020 ps
   * - skew clk_mc / clk_mac / clk_reg
     - 36.8 / 15.5 / 1.9 ps
     - 36.0 / 15.5 / 8.0 ps
   * - static drop, worst rail
     - 1.65%
     - 1.65%
   * - cells added / removed / resized / moved
     -
     - 1,932 / 123 / 0 / 0
   * - nets with new wiring
     -
     - 2,248
   * - placed cells, synthesized cells
     - 94,009, 80,893
     - 95,818, 82,931
   * - least port hold (func, FF)
     - 9.3 ps (``reg_wdata[6]``)
     - 7.4 ps (``reg_wdata[8]``)
   * - power, workload, SS
     - 114.3 mW
     - 114.3 mW

The worst shift setup path of the ECO's layout starts at ``rst_mc_n`` (148.7
ps at SS, doc/integration.rst, Port timing); the cause of the 9.2 ps against
release 1.0 was not traced.

Worst internal paths of the ECO's layout
----------------------------------------

Made by scripts/port_timing.py with the port tables of doc/integration.rst.

.. list-table:: Worst setup paths in func mode at SS (r26), times in ps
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
     - -8.0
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
     - 921.8
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.0
     - -8.0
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
     - 920.5
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.1
     - -8.1
     - data path, 23 cells

.. list-table:: Worst hold paths in func mode at FF (r26), times in ps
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
     - 6.5
     - 33.3
     - 
     - 0.2
     - 12.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[16]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.held[18]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 6.6
     - 33.2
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
     - 11.2
     - clock-to-output alone, no logic
   * - ``reg_wdata[8]``
     - ``u_reg.wdata_in[8]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 7.4
     - 37.8
     - ``input559`` (BUFx4_ASAP7_75t_L) 13.8
     - 0.6
     - 15.7
     - port hold at zero input delay
   * - ``reg_wdata[6]``
     - ``u_reg.wdata_in[6]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 7.4
     - 37.8
     - ``input557`` (BUFx4_ASAP7_75t_L) 13.9
     - 0.6
     - 15.7
     - port hold at zero input delay

.. list-table:: Worst setup paths in shift mode at SS (r26), times in ps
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
     - 148.7
     - 828.5
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[4]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 149.2
     - 828.0
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[3]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 149.7
     - 827.6
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[0]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 150.0
     - 827.3
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[2]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 150.1
     - 827.1
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 107.5
     - 21.9
     - 
     - path bound 1000 ps

.. list-table:: Worst hold paths in shift mode at FF (r26), times in ps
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
     - 6.5
     - 33.3
     - 
     - 0.2
     - 12.0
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
   * - ``u_mc.u_traffic.count[77]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[78]$_SDFFE_PP0P_``
     - clk_scan
     - clk_scan
     - 7.5
     - 32.0
     - 
     - 0.2
     - 9.4
     - clock-to-output alone, no logic

.. list-table:: Worst setup paths in capture mode at SS (r26), times in ps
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
     - -8.0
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
     - 921.8
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.0
     - -8.0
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
     - 920.5
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.1
     - -8.1
     - data path, 23 cells

.. list-table:: Worst hold paths in capture mode at FF (r26), times in ps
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
     - 6.5
     - 33.3
     - 
     - 0.2
     - 12.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[16]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.held[18]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 6.6
     - 33.2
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
     - 11.2
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[4]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[6]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 7.5
     - 32.5
     - 
     - 0.2
     - 9.9
     - clock-to-output alone, no logic
   * - ``u_mc.u_traffic.count[77]$_SDFFE_PP0P_``
     - ``u_mc.u_traffic.count[78]$_SDFFE_PP0P_``
     - clk_mc
     - clk_mc
     - 7.5
     - 32.1
     - 
     - 0.2
     - 9.5
     - clock-to-output alone, no logic
