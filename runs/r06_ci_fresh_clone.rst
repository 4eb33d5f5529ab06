r06: CI from a fresh clone
==========================

``bash .ci/run`` in a fresh clone of commit a1b3b73, with an empty HOME, no build folder and
CI set, as CI runs it. It took 1,286 s and exited 0.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lock, design, bench
     - pass (18 of 18 bench items, 153 s)
   * - mutants
     - 24 of 30 over all modules, open on its pending row (509 s)
   * - synthesis
     - 80,354 cells, 14,267 registers, 14,021 um2
   * - placement
     - 86,298 cells, 51.38% at floorplan, 53.1% placed
   * - worst setup slack, clk_mc and clk_mac (SS, ideal clocks)
     - +149.9 ps, +39.9 ps
   * - worst hold slack
     - +17.8 ps
   * - Vt mix
     - SLVT 4.3%, LVT 30.3%, RVT 65.4%
   * - equivalence with the RTL
     - EQUIVALENT, 13 macros compared at their pins
   * - early sign-off
     - lock, placement, constrained, exceptions, sdc pass (PARTIAL)
   * - floorplan and scan targets
     - all ten pass, 40 chains, longest 366

The early sign-off is the longest step (about ten minutes), then the mutants.
