r22: release 1.0, whole sign-off with the release bars
======================================================

Release 1.0 is commit ``228968c``. The run was made from a clean clone of that
commit with an empty build folder, so make rebuilt every stage from synthesis
to GDS (``make final gds NUM_CORES=8``, 11 minutes), and then ran ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=8``: the hand-off views, the whole sign-off
with the release bars (-j 4), and the project's own checks on the same layout.
The layout is the one of r20 (the grid with both rails under 1.7%, the flow's
extraction equal to sign-off's, and the trim of the spine on it); its figures
below equal those of the sign-off run of r20's layout that renewed
runs/signoff.csv. The commits after ``228968c`` change documents and records
only.

Sign-off
--------

The command gave SIGNOFF PASS, with the outline goal and the planted faults:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 766 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  gatesim      24 of 24 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 2560 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 194 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoki_nda: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Under ``--release`` the second top does not count for coverage and mutants.
The main bench alone reached 99.7% of lines and 99.5% of branches (bars 90%),
and the mutant check caught 27 of 30 over all modules and 16 of 20 in control
logic (bars 85% and 70%), with three mutants proved equivalent. Seven survive:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - state
   * - 0
     - tFAW check of the next operation's second bank
     - no port sequence reaches the case (doc/verification.rst)
   * - 9
     - ``clk_mc``'s controller never parks in shift
     - caught by the second top's ``capture +shift_first`` only
   * - 12
     - a constant bit in the result FIFO's read data while no word is popped
     - caught by the second top's ``write_cut`` only
   * - 90
     - the sequencer takes the descriptor head in the cycle after a pop
     - a valid faster implementation (doc/verification.rst)
   * - 93
     - a read timer of the tracker (``rd_ready_l``) clears at once in place of
       counting down
     - caught by the second top's ``every_bank`` only
   * - 100
     - the sequencer's settings valid while it is in LOAD, DROP or WRITE
     - not visible at the ports (doc/verification.rst)
   * - 110
     - bank 43's flag of an own ACT or PRE is set in every cycle
     - caught by the second top's ``every_bank`` only

The main bench has its twelve runs, the most that sign-off takes, so the second
top's cases are not among them. Those four mutants are open at the release.

The own checks of the same ``make signoff`` passed:

.. code-block:: text

   CHAINS PASS: 40 chains (clk_mac 19, clk_mc 20, clk_reg 1), 14215 flops, longest 366
   SCAN PASS: 40 chains, 14215 flops, longest 366
   RESET PASS: every control output known and 0 from 150 ns to 1808 ns
   OCC PASS: 48 pulse pairs on clk_mc, 48 on clk_mac, 24 mode switches
   PASS  utilization      51.50% at floorplan (target 52% +- 2), 55.5% placed
   PASS  vt_mix           SLVT 2917 of 94009 cells, 3.1% (at most 32%)
   PASS  phy_insertion          1298 registers, early 300.0 to 302.3, late 347.0 to 350.0 ps; 0 outside 300 to 350
   PASS  clk_mc_skew            mean arrivals 288.9 to 325.8 ps, skew 36.8 (at most 80)
   PASS  clk_mac_insertion      6958 registers, latest late arrival 309.5 ps (at most 350)
   628 arcs compared, largest difference 9.39 ps, largest share 0.89% of the path
   PASS check-views

Both window checks (the final SPEF and sign-off's own) read the same figures,
since the flow now extracts as sign-off does. Printed to four decimals by a
copy of the check's script, the earliest register lies at 300.008 ps and the
latest at 349.971 ps, so the window holds with under 0.03 ps of room.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r22
   * - setup SS, functional and capture / shift (ps)
     - +36.6 / +158.6
     - +21.5 / +157.9
   * - hold FF, func / shift and capture (ps)
     - +10.0 / +10.0
     - +9.3 / +9.7
   * - static drop VDD / VSS
     - 2.32% / 2.88%
     - 1.65% / 1.62%
   * - PHY-facing registers, early / late (ps)
     - 300.2 to 302.6 / 347.1 to 349.3
     - 300.0 to 302.3 / 347.0 to 350.0
   * - registers outside the window, flow's / sign-off's extraction
     - 0 / 312
     - 0 / 0
   * - skew ``clk_mc`` / ``clk_mac`` / ``clk_reg`` (ps)
     - 31.0 / 11.2 / 3.5
     - 36.8 / 15.5 / 1.9
   * - ``clk_mac`` latest late arrival (ps)
     - 320.9
     - 309.5
   * - power, workload at SS (mW)
     - 114.2
     - 114.3
   * - wire length (mm)
     - 565.6
     - 567.3
   * - cell area (um2)
     - 13,051
     - 13,058
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 16 of 20 (release bars, main bench alone)

Setup lost 15 ps against r19. In both the worst path is an FP32 adder on
``clk_mac`` (r19: a reduction adder, 24 cells, its largest cell SLVT; r22: a
lane's update adder, 23 cells, its largest cell LVT). The grid, the extraction
and the trim all changed between the two layouts, and the loss was not traced
to one of them. Every figure that a memory macro
bounds rests on its typical-only Liberty and is an estimate, the drop and power
too.

.. list-table:: Worst slack of each mode (r22), ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +21.5
     - +298.3
     - +377.6
     - +30.7
     - +17.2
     - +9.3
   * - shift
     - +157.9
     - +422.4
     - +558.2
     - +30.7
     - +17.2
     - +9.7
   * - capture
     - +21.5
     - +228.7
     - +295.2
     - +30.7
     - +17.2
     - +9.7

The DRC deck ran on 68 of the die's 338 windows, where 81,268 markers fell in
the 15 rules that stock blocks break too. Four more draws of DRC alone on the
same layout (``signoff run --only drc --seed 2`` to ``5``, each with its own
``--out``) passed with 78,924, 81,841, 81,531 and 79,907 such markers. Windows
that no draw reached were not checked.

Worst paths
-----------

The tables come from ``scripts/port_timing.py`` on this run's timing reports,
the same run of it that made the port tables of doc/integration.rst. "Skew" is
the capture clock's arrival less the launch clock's, each from its own clock
edge, with the reconvergence credit added, so a negative skew costs setup.
"Largest cell" leaves out the launching register.

.. list-table:: Worst path of each south-edge port group (r22), slack in ps
   :header-rows: 1
   :widths: 8 10 7 14 24 7 14 24

   * - Mode
     - Group
     - Setup, SS
     - Port
     - Far end
     - Hold, FF
     - Port
     - Far end
   * - func
     - ``snoop_*``
     - 232.6
     - ``snoop_row[67]``
     - ``u_mc.u_snoop.pin_row[67]$_DFF_P_``
     - 14.2
     - ``snoop_valid[0]``
     - ``u_mc.u_snoop.pin_valid[0]$_SDFF_PP0_``
   * - func
     - ``rank0_rd_*``
     - 453.5
     - ``rank0_rd_data[91]``
     - ``u_mc.u_rd_capture.pin_data[91]$_DFF_P_``
     - 15.4
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - func
     - ``rank1_rd_*``
     - 453.3
     - ``rank1_rd_data[107]``
     - ``u_mc.u_rd_capture.pin_data[363]$_DFF_P_``
     - 11.5
     - ``rank1_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[1]$_SDFF_PP0_``
   * - func
     - ``rank0_wr_*``
     - 513.5
     - ``rank0_wr_data[111]``
     - ``u_mc.u_wr_stage.rank0_wr_data[111]$_DFF_P_``
     - 60.3
     - ``rank0_wr_data[232]``
     - ``u_mc.u_wr_stage.rank0_wr_data[232]$_DFF_P_``
   * - func
     - ``rank1_wr_*``
     - 499.6
     - ``rank1_wr_valid``
     - ``u_mc.u_wr_stage.rank1_wr_valid$_SDFF_PP0_``
     - 60.6
     - ``rank1_wr_data[223]``
     - ``u_mc.u_wr_stage.rank1_wr_data[223]$_DFF_P_``
   * - func
     - ``accel_*``
     - 256.5
     - ``accel_cmd[0]``
     - ``u_rst_mc.u_sync.q$_DFF_P_``
     - 62.2
     - ``accel_cmd[3]``
     - ``u_mc.u_issue.pin_cmd[3]$_DFF_P_``
   * - shift
     - ``snoop_*``
     - constant, not connected
     - 
     - 
     - constant, not connected
     - 
     - 
   * - shift
     - ``rank0_rd_*``
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - shift
     - ``rank1_rd_*``
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - shift
     - ``rank0_wr_*``
     - 868.7
     - ``rank0_wr_data[111]``
     - ``u_mc.u_wr_stage.rank0_wr_data[111]$_DFF_P_``
     - false path
     - 
     - 
   * - shift
     - ``rank1_wr_*``
     - 854.8
     - ``rank1_wr_valid``
     - ``u_mc.u_wr_stage.rank1_wr_valid$_SDFF_PP0_``
     - false path
     - 
     - 
   * - shift
     - ``accel_*``
     - 578.1
     - ``accel_cmd[0]``
     - ``rst_mc_n`` (port)
     - false path
     - 
     - 
   * - capture
     - ``snoop_*``
     - 232.6
     - ``snoop_row[67]``
     - ``u_mc.u_snoop.pin_row[67]$_DFF_P_``
     - 14.2
     - ``snoop_valid[0]``
     - ``u_mc.u_snoop.pin_valid[0]$_SDFF_PP0_``
   * - capture
     - ``rank0_rd_*``
     - 453.5
     - ``rank0_rd_data[91]``
     - ``u_mc.u_rd_capture.pin_data[91]$_DFF_P_``
     - 15.4
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - capture
     - ``rank1_rd_*``
     - 453.3
     - ``rank1_rd_data[107]``
     - ``u_mc.u_rd_capture.pin_data[363]$_DFF_P_``
     - 11.5
     - ``rank1_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[1]$_SDFF_PP0_``
   * - capture
     - ``rank0_wr_*``
     - 513.5
     - ``rank0_wr_data[111]``
     - ``u_mc.u_wr_stage.rank0_wr_data[111]$_DFF_P_``
     - 60.3
     - ``rank0_wr_data[232]``
     - ``u_mc.u_wr_stage.rank0_wr_data[232]$_DFF_P_``
   * - capture
     - ``rank1_wr_*``
     - 499.6
     - ``rank1_wr_valid``
     - ``u_mc.u_wr_stage.rank1_wr_valid$_SDFF_PP0_``
     - 60.6
     - ``rank1_wr_data[223]``
     - ``u_mc.u_wr_stage.rank1_wr_data[223]$_DFF_P_``
   * - capture
     - ``accel_*``
     - 108.1
     - ``accel_cmd[0]``
     - ``rst_mc_n`` (port)
     - 62.2
     - ``accel_cmd[3]``
     - ``u_mc.u_issue.pin_cmd[3]$_DFF_P_``

In shift every port is bounded like an asynchronous path and has no hold
check. The least hold slack of a south-edge group is 11.5 ps, at
``rank1_rd_valid`` in func at FF.

.. list-table:: Worst setup paths in func mode at SS (r22), times in ps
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
     - 921.9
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
     - 920.6
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.1
     - -8.0
     - data path, 23 cells

.. list-table:: Worst hold paths in func mode at FF (r22), times in ps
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
   * - ``reg_wdata[6]``
     - ``u_reg.wdata_in[6]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 9.3
     - 37.7
     - ``input557`` (BUFx4_ASAP7_75t_L) 13.8
     - 0.5
     - 15.0
     - port hold at zero input delay
   * - ``reg_wdata[8]``
     - ``u_reg.wdata_in[8]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 9.3
     - 37.7
     - ``input559`` (BUFx4_ASAP7_75t_L) 13.8
     - 0.5
     - 15.0
     - port hold at zero input delay
   * - ``reg_wdata[9]``
     - ``u_reg.wdata_in[9]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 9.3
     - 37.6
     - ``input560`` (BUFx4_ASAP7_75t_L) 13.8
     - 0.5
     - 14.9
     - port hold at zero input delay
   * - ``reg_addr[8]``
     - ``u_reg.addr_in[8]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 9.5
     - 37.5
     - ``input526`` (BUFx4_ASAP7_75t_L) 13.7
     - 0.5
     - 14.9
     - port hold at zero input delay
   * - ``reg_addr[11]``
     - ``u_reg.addr_in[11]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 9.5
     - 37.5
     - ``input518`` (BUFx4_ASAP7_75t_L) 13.8
     - 0.5
     - 14.8
     - port hold at zero input delay

.. list-table:: Worst setup paths in shift mode at SS (r22), times in ps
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
     - 157.9
     - 819.3
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 105.6
     - 21.8
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[4]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 158.4
     - 818.8
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 105.6
     - 21.8
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[3]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 158.8
     - 818.4
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 105.6
     - 21.8
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[0]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 159.2
     - 818.1
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 105.6
     - 21.8
     - 
     - path bound 1000 ps
   * - ``rst_mc_n``
     - ``u_read_xfer.wr_gray[2]$_DFF_P_``
     - clk_mc
     - clk_scan
     - 159.3
     - 817.9
     - ``rebuffer4412`` (BUFx4_ASAP7_75t_R) 105.6
     - 21.8
     - 
     - path bound 1000 ps

.. list-table:: Worst hold paths in shift mode at FF (r22), times in ps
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
   * - ``u_mc.u_issue.pin_bank[12]$_SDFF_PP0_``
     - ``u_mc.u_issue.pin_bank[13]$_SDFF_PP0_``
     - clk_scan
     - clk_scan
     - 9.7
     - 29.7
     - 
     - 0.1
     - 6.4
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[501]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[497]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 9.8
     - 29.7
     - 
     - 0.1
     - 5.2
     - clock-to-output alone, no logic
   * - ``u_mac.u_reduce.top_line[1][12]$_DFF_P_``
     - ``u_mac.u_reduce.lane_line[0][1][12]$_DFF_P_``
     - clk_scan
     - clk_scan
     - 9.8
     - 29.6
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[499]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[253]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 9.8
     - 29.7
     - 
     - 0.1
     - 5.2
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[692]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[690]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 9.9
     - 29.4
     - 
     - 0.1
     - 4.9
     - clock-to-output alone, no logic

.. list-table:: Worst setup paths in capture mode at SS (r22), times in ps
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
     - 921.9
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
     - 920.6
     - ``_100014_`` (OA331x2_ASAP7_75t_L) 70.8
     - 0.1
     - -8.0
     - data path, 23 cells

.. list-table:: Worst hold paths in capture mode at FF (r22), times in ps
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
   * - ``u_mc.u_issue.pin_bank[12]$_SDFF_PP0_``
     - ``u_mc.u_issue.pin_bank[13]$_SDFF_PP0_``
     - clk_mc
     - clk_mc
     - 9.7
     - 29.7
     - 
     - 0.1
     - 6.4
     - clock-to-output alone, no logic
   * - ``u_mac.u_reduce.top_line[1][12]$_DFF_P_``
     - ``u_mac.u_reduce.lane_line[0][1][12]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 9.8
     - 29.5
     - 
     - 0.1
     - 4.9
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[501]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[497]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 9.8
     - 29.7
     - 
     - 0.1
     - 5.2
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[499]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[253]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 9.8
     - 29.7
     - 
     - 0.1
     - 5.2
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[692]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[690]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 9.9
     - 29.4
     - 
     - 0.1
     - 4.9
     - clock-to-output alone, no logic

What limits the margin, and what to try next
--------------------------------------------

- Setup at SS (21.5 ps) is held by the second stage of the lanes' FP32 update
  adders (``u_upd_add``, ``s2_total`` and ``s1_shift`` to ``sum``): 23 to 26
  cells in about 916 ps of data path, mostly LVT. SLVT stands at 3.1% against
  32% allowed, so a setup margin for the repair on these groups (``clk_mac``,
  the lanes) can trade leakage for slack without an RTL change. Moving the
  leading-zero count of the adder's normalization into its first stage would
  take more, but is an RTL change, and the RTL is frozen.
- Hold at FF (9.3 ps) is at the register port's inputs with zero input delay,
  above the 5 ps margin of the last repair on extracted wires. The PHY-facing
  groups keep 11.5 ps or more.
- The PHY window holds with under 0.03 ps of room at both ends. The late
  arrival is 1.16 times the early one, which leaves about 3 ps of the window's
  50 ps for the spread between leaves and for centring, and the trim resizes
  cells in steps of 1 to 2 ps (r19, r21). A finer step at each leaf (a small
  load or a wire detour on the leaf net), or fewer spine stages, since the
  cell derate makes up 67% of the late less early split (r21), would give room.
- The drop leaves 1.35% of the 3% budget on each rail for the level above.
