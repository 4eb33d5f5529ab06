r14 to r16: grid, scan enable, power-up order and the PHY spine
=================================================================

Three layouts of the same RTL, each built with ``make gds NUM_CORES=8`` from
synthesis (r14) or from the clock tree (r15, r16), after the misses of r13:
static drop at the FIFO macros, two gate-level failures and the PHY insertion
window.

Gate-level failures of r13
--------------------------

Both were traced in Verilator on sign-off's own builds of the two netlists,
with probes on the named registers.

- Synthesized netlist, every run from the second random start, STATUS 1000
  after reset. The register domain's clock mux held its clock until 35 ns, so
  ``u_reg.ctrl_req`` and ``u_reg.push_req`` kept their power-up value 1 until
  then, while the bench had released ``rst_mc_n`` at 23.5 ns. clk_mc left reset
  at 26.5 ns, saw both requests through its synchronizers at 28.8 ns, and took
  them as an arm with a random command (ARM_ERROR) and a push (queue not
  empty). The RTL passes from random starts only because its requests happened
  to start at 0. Fix: the interface requires the fast resets to rise at least
  40 ns after ``rst_reg_n`` falls, and the bench releases them at 47 ns.

.. code-block:: text

   DBG   26.460 rmc=0 rreg=1 creq=1 preq=1 csync=0 psync=0 cack=0 pack=0 st12=0 qc0=0
   DBG   28.812 rmc=0 rreg=1 creq=1 preq=1 csync=1 psync=1 cack=0 pack=0 st12=0 qc0=0
   DBG   29.988 rmc=0 rreg=1 creq=1 preq=1 csync=1 psync=1 cack=1 pack=0 st12=1 qc0=0
   DBG   35.868 rmc=0 rreg=0 creq=0 preq=0 csync=1 psync=1 cack=1 pack=1 st12=1 qc0=1
   ERROR cycle 111 (130301): STATUS after reset: STATUS 1000, expected 0040 under mask ff7f

- Final netlist, ``reset_mc`` from every start. That run raises ``scan_en``
  for 50 cycles in functional mode, which the specification allows to hold the
  memories. Every scan flop had SE on ``scan_en`` itself, so the whole state
  shifted. The proofs hold ``scan_en`` at 0 and could not see it. Fix (RTL
  change after freeze, for this failing test): a kept AND cell of ``scan_en``
  and ``test_mode`` drives every SE through the enable tree.

Power grid
----------

Trial grids were rebuilt on the routed r13 database and analysed with r13's
instance powers and sources, the way sign-off's ir check does, before any was
put into the flow (worst drop on VDD):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
   * - r13: core straps only over the macros
     - 30.4 mV, 4.83%
   * - macro grid with its own M5 and M6 straps
     - no result: its M6 straps, cut to the macro, met no M7 strap over some macros (PSM-0069)
   * - macro grid with M5 straps every 1.08 um, joined to M4 and the core's M6
     - 20.8 mV, 3.31%
   * - the same with M8 and M9 straps 4 um wide
     - refused, 2.0 um is the widest that the generator takes (PDN-0107)
   * - M5 over macros every 1.08 um, M8 and M9 2.0 um wide every 10 um
     - 14.2 mV, 2.25%
   * - the same with M5 over macros every 2.16 um
     - 15.9 mV, 2.52%

The 1.08 um macro straps with the 2.0 um mesh went into ``flow/pdn.tcl``; with them the
worst drop of the south band was 14.2 mV, at the command queue macro.

PHY spine
---------

``make check-clocks`` on each layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - early (ps)
     - late (ps)
     - outside 300 to 350
   * - r13
     - 
     - 298.7 to 302.2
     - 346.9 to 351.0
     - 584 of 1,298
   * - r14
     - new grid and scan enable, spine at the middle of its registers' height range (20.5 um)
     - 298.5 to 309.0
     - 346.7 to 358.8
     - 804
   * - r15
     - spine at the registers' mean height (5.5 um), inside the I/O band
     - 295.5 to 301.3
     - 342.9 to 349.0
     - 1,276
   * - r16
     - each leaf sized to the common centre, spine target 336 ps
     - 298.8 to 303.3
     - 346.4 to 351.4
     - 653

In r14 the spine ran across the read FIFO macros. Legalizing moved
``clk_mc_spine_3_2`` 8.6 um down off the macro of slice 1, and its two taps came
5 ps late, which put 207 registers of byte lanes 12 and 13 at 305 to 309 ps.
Inside the band (r15) the 16 taps agreed within 0.7 ps (267.6 to 268.3 ps at
the leaves' inputs), and the leaves' delays, 27.2 to 31.2 ps for 18 to 23
registers, gave the whole spread. Sizing each leaf on the placement estimate
(r16) left 4.5 ps after routing, against 3.5 ps in r13, and the window's
middle at 325.1 ps. The late arrival is 1.16 times the early one at every
register, and without the derates the two still differ by 15.6 ps (311.2 and
326.8 ps at one register), because the kit's pins have capacitance ranges. The
window so leaves about 1.4 ps for spread and centring together, which no
structure tried reaches, and the item stays open.

Other figures of r16
--------------------

``make check-layout``: utilization 51.50% at the floorplan and 55.5% placed,
die 250.56 x 125.28 um, SLVT 2.3% of 94,251 cells, 40 chains with at most 366
flops. ``make check-clocks``: clk_mc skew 32.5 ps, clk_mac latest 322.5 ps and
skew 11.9 ps, clk_reg skew 2.9 ps. The router reported no violation after
each routing stage, and ``make netlist-checks`` passed the scan shift, reset
and controller simulations; the chain check first refused the inverter pairs
that repair put behind the scan enable gate, and passes since it follows them.
