r16: fourth whole sign-off
==========================

``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/hoki_nda.toml -j 4 --record``,
then the own checks) on the layout of runs/r14_grid_gates_spine.rst, built from the files of
commit 30ba85a, in all three modes at SS, TT and FF. It is the first whole run that finished:
1 hour 57 minutes, of which the constraint audits of the three modes at SS took the last 75.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
       placement, macros, grid, routing, power, drc, lvs, corners, parasitics, slack,
       electrical, sdc, constrained, exceptions, goals
     - pass
   * - gatesim
     - every run passes, 24 of 24, on both netlists from all four starts; failed only on the
       two pending rows of r13, which are now removed
   * - ir
     - 2.32% (VDD) and 2.88% (VSS) against 3%; failed only on the two pending rows of r13,
       now removed
   * - clocks
     - fail, 12 of 15: clock slew at TT in every mode, 85.0 ps against 60 ps at 7 of 14,267
       clock pins
   * - record
     - written (17 figures in runs/signoff.csv), not compared

.. code-block:: text

   PASS  slack        51 of 51 items passed, 2641 s
   FAIL  ir           2 of 4 items passed, 3471 s
           fail pending/drop/VDD: nothing fails under the pending row hoki_nda:ir:drop/VDD: remove the row
   FAIL  gatesim      24 of 26 items passed, 4681 s
           fail pending/synth/*: nothing fails under the pending row hoki_nda:gatesim:synth/*: remove the row
   FAIL  clocks       12 of 15 items passed, 6991 s
           fail slew/func/TT: 85.032 ps (at most 60), u_occ_mc.u_sync_scan_en_scan.q$_DFF_P_/CLK; 7 of 14267 pins over
   PASS  exceptions   3 of 3 items passed, 6991 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:71
   SIGNOFF FAIL hoki_nda (not signed off): 25 passed; failed: gatesim, ir, clocks

The false path of ``constraints/shift.sdc`` that the exceptions check names (no hold check into
the D pins of the scan flops in shift) rests on the proof written beside it: in shift every
SE is 1, which the chain check holds on the final netlist.

The slew miss sits at the scan-side flops and gate of ``u_occ_mc``. The clk_scan port buffer
stands at the north edge and drove all three controllers on one net; the clk_mc controller is at
the south edge, so its end of the net had an 85 ps edge. The fix, a buffer of its own beside
that controller in the clock-tree stage, follows in the next layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +24.5
     - +306.5
     - +372.8
     - +31.1
     - +17.3
     - +8.8
   * - shift
     - +197.0
     - +437.2
     - +569.4
     - +31.1
     - +17.3
     - +10.0
   * - capture
     - +24.5
     - +232.3
     - +300.6
     - +31.1
     - +17.3
     - +10.0

Power 114.1 mW on the workload (macros 87.0 mW from their Liberty, clock 6.0 mW, leakage 2.3 mW
at SS), 93,972 placed cells on 13,050 um2, 55.5% utilization, 565 mm of wire on M2 to M7, no
router marker. The DRC deck ran on 68 of the die's 338 windows, where 53,726 markers fell in
15 rules that stock blocks break too. Every figure that a memory macro bounds rests on its
typical-only Liberty and is an estimate.

The own checks (``make netlist-checks check-layout check-clocks``) pass but the PHY window:
chains 40 of 14,215 flops (longest 366), scan shift, four-state reset and controller
simulations on the final netlist, utilization 51.50% and 55.5%, SLVT 2.2%, the insertion
figures of r16 in runs/r14_grid_gates_spine.rst.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r16
   * - worst drop VDD, VSS
     - 4.83%, 4.63%
     - 2.32%, 2.88%
   * - gatesim
     - 11 of 24
     - 24 of 24
   * - setup SS (func, capture)
     - +40.5, +6.6 ps
     - +24.5, +24.5 ps
   * - hold FF (func, shift and capture)
     - +9.3, +10.0 ps
     - +8.8, +10.0 ps
   * - PHY window, registers outside
     - 584 of 1,298
     - 653 of 1,298
   * - audits (clocks, sdc, constrained, exceptions)
     - not finished
     - pass but the clock slew at TT
