r04: placement with 40 scan chains
==================================

The flow from synthesis through detailed placement, the equivalence check, the floorplan
check and the early sign-off, on the work tree of commit f63cfd2 with the CREDIT reset value
at 0x0449. It repeats r02 with 40 scan ports and with the arm handshake fix in
``u_mc.u_batch``.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - scan chains, longest
     - 32, 464 (check failed)
     - 40, 366
   * - synthesized cells, registers
     - 80,089, 14,267
     - 80,365, 14,267
   * - placed cells (taps aside), utilization
     - 86,596, 53.2%
     - 86,600, 53.3%
   * - worst setup slack clk_mc, clk_mac (ps)
     - +145.4, +52.7
     - +141.0, +41.1
   * - worst hold slack (ps)
     - +17.7
     - +17.7
   * - Vt mix (SLVT, LVT, RVT)
     - 4.9%, 29.8%, 65.3%
     - 4.9%, 30.1%, 64.9%

Timing is at SS with ideal clocks, scan flops, clock gates, 5% derates (10% on the macros)
and the specification's uncertainties, so the macro-bound paths are estimates. The worst
clk_mac path is still in the lane adders (``u_upd_add``, stage 2 into the sum).

- Equivalence of the placed netlist with the RTL, scan_en held at 0 and scan_out taken off:
  EQUIVALENT, with the 13 macros compared at their pins.
- Floorplan and scan targets: all ten pass.
- Early sign-off on the placed DEF: lock, placement (taps), constrained, exceptions and sdc
  pass, SIGNOFF PARTIAL, in 591 s.

Not run here: the clock tree, routing and every check that needs them.
