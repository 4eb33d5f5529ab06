r17: fifth whole sign-off
=========================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit c35ccf0, which adds to r16 a
clk_scan buffer beside the clk_mc controller for the clock slew that r16 missed at TT. The
layout was built with ``make gds NUM_CORES=8``; since the stage scripts' settings changed, every
layout stage from the floorplan ran again. A fresh clone of c35ccf0 built with the same command
gave a byte-identical ``final.def``, synthesized netlist and final netlist.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
       crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
       slack, electrical, sdc, constrained, exceptions, goals
     - pass (27 checks)
   * - clocks
     - every measured item passes, 15 of 16; the one failure is the pending row of r16 for the
       slew at TT, under which nothing fails any more, and which is now removed
   * - record
     - written (17 figures in runs/signoff.csv), not compared

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3624 s
   PASS  gatesim      24 of 24 items passed, 3833 s
   PASS  drc          3 of 3 items passed, 4499 s
   FAIL  clocks       15 of 16 items passed, 5965 s
           fail pending/slew/*/TT: nothing fails under the pending row hoki_nda:clocks:slew/*/TT: remove the row
   PASS  sdc          35 of 35 items passed, 5968 s
   SIGNOFF FAIL hoki_nda (not signed off): 27 passed; failed: clocks

The run's verdict is FAIL only through that stale row. No whole run has been made since its
removal, so the design is not signed off on this run either, and the own check of the PHY
insertion window still fails (below). Coverage reached 100% of lines and branches, and the
mutant check 28 of 30 and 18 of 20 with the same four survivors as r13 and r16. The own checks
of ``make signoff`` pass but the PHY window: 40 chains of 14,215 flops (longest 366), scan
shift, four-state reset and controller simulations on the final netlist, utilization 51.50% at
the floorplan and 55.5% placed, SLVT 3.1% of 93,941 cells.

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
     - +36.6
     - +311.4
     - +373.7
     - +30.9
     - +17.2
     - +10.0
   * - shift
     - +158.6
     - +410.2
     - +549.0
     - +30.9
     - +17.2
     - +10.0
   * - capture
     - +36.6
     - +225.0
     - +295.2
     - +30.9
     - +17.2
     - +10.0

Static drop 2.32% on VDD and 2.88% on VSS (the grid and the bump feed points are those of r16).
The DRC deck ran on 68 of the die's 338 windows, where 54,532 markers fell in 15 rules that stock
blocks break too. Every figure that a memory macro bounds rests on its typical-only Liberty and
is an estimate.

``make check-clocks``: the PHY-facing registers arrive at 299.2 to 304.5 ps early and 346.8 to
352.7 ps late, 281 of 1,298 outside 300 to 350 ps (653 in r16, with the same spine; the placement
moved with the rebuilt floorplan stage). clk_mc skew 33.9 ps, clk_mac latest 320.9 ps and skew
11.2 ps, clk_reg skew 3.5 ps.

``make views`` wrote the six timing models and the abstract from this layout, each model in a
session of its own. The model writer drops path exceptions given with ``-through`` or ``-to``,
so the models time the crossings without their bounds and may be tighter than the block.
