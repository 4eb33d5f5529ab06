r13: third whole sign-off
=========================

``signoff run signoff/hoki_nda.toml -j 4`` (stopped after 103 minutes) on the layout of commit c5ec889, whose RTL is the
frozen RTL of commit cefeedf, in all three modes at SS, TT and FF. The layout was built with
``make final gds NUM_CORES=8`` from that commit. A fourth run (r12) on the layout before it was
stopped after 20 minutes: the command pins' new reset gate had hidden the 160 ``accel_``
registers from the spine's search, and clk_mac's tree had grown a seventh level (398 ps).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, crossings, equiv, rtl, placement, macros, grid, lvs,
       routing, parasitics, electrical, corners, power, bench, coverage, mutants, drc
     - pass
   * - slack
     - pass, 51 of 51 items: func, shift and capture at SS, TT and FF
   * - ir
     - fail, 4.83% (VDD) and 4.63% (VSS) against 3%
   * - gatesim
     - fail, 11 of 24 items: every run on the synthesized netlist from the second random
       start, and ``reset_mc`` on the final netlist from every start
   * - clocks, sdc, constrained, exceptions, record, goals
     - not finished: the constraint audit (capture at SS) was still running when the run was
       stopped after 103 minutes to land; CI's early sign-off passes constrained, exceptions
       and sdc on the placed design

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3323 s
   PASS  rtl          7 of 7 items passed, 3509 s
   PASS  macros       19 of 19 items passed, 4070 s
   FAIL  gatesim      11 of 24 items passed, 4686 s
           fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR cycle 111 (130301):
                STATUS after reset: STATUS 1000, expected 0040 under mask ff7f
   PASS  drc          3 of 3 items passed, 5095 s
           note: the deck ran on 68 of the die's 338 windows
           note: 41826 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5627 s

The final netlist's ``reset_mc`` failure reads ``ERROR cycle 1243 (1461768): rank0_wr_valid in
a cycle with no accelerator write`` from all four starts. The synthesized netlist and the RTL
pass that run, and equiv and rtl prove the final netlist equal to both, so the difference lies
in what those proofs leave out (the start from reset, the cycles around a reset of one domain);
it is not traced yet. The synthesized netlist's failure from the second start is a second
power-up fault of the kind fixed in r11 (a stale request or queue state that a reset does not
clear from some start states); it is not traced yet either.

Timing
------

Every mode closes at every corner on sign-off's own extraction (worst of each):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +40.5
     - +318.8
     - +369.8
     - +30.6
     - +9.3
   * - shift
     - +105.3
     - +376.1
     - +521.2
     - +30.6
     - +10.0
   * - capture
     - +6.6
     -
     - +258.8
     - +30.6
     - +10.0

Paths that touch the memory macros rest on their typical-only Liberty and are estimates.

Supply drop
-----------

.. code-block:: text

   fail drop/VDD: 4.8262 % (at most 3), 30.4 mV at u_result_xfer.g_slice[1].u_rf.u_rf (185.652, 28.08)
   fail drop/VSS: 4.6286 % (at most 3), 29.2 mV at u_result_xfer.g_slice[1].u_rf.u_rf (185.652, 28.08)

The worst drop of every 25 um tile shows where it comes from (mV, VDD, north at the top):

.. code-block:: text

     9.5  18.4  16.7  17.5  10.8  11.9  19.0  16.6  21.2  11.2
     8.0  10.3   8.9   8.9   5.8   8.4  10.1   9.2  10.0  10.0
     5.9   7.5   8.7   8.9   6.0   7.0   7.8   9.2   9.2   8.3
     7.7  28.8  25.5  28.5  12.0  25.2  24.2  30.4  24.3   8.4
     6.7  12.9  17.4  17.4  10.0  10.2  15.3  16.7  13.8   6.8

The logic between the macros drops 6 to 19 mV; the macros drop 21 to 30 mV at their own pins,
all in the band of the read and result FIFOs and the command queue. Each macro draws its 2 mW
through its M4 supply bars, which reach the grid only where the core's M5 straps (0.12 um on a
5.4 um pitch) cross them, one or two straps over each 8.4 um macro. The planned fix is a macro
grid of its own: M5 straps on a fine pitch over every macro, joined to its M4 bars and to the
core's M6 straps. The trial estimate of r03, with an activity of 0.1 instead of the workload's,
had read 1.83%.

Own checks
----------

On the same layout (``make check-layout check-clocks netlist-checks``):

.. code-block:: text

   FAIL  phy_insertion     1298 registers, early 298.7 to 302.2, late 346.9 to 351.0 ps; 584 outside 300 to 350
   PASS  clk_mc_skew       mean arrivals 294.5 to 326.6 ps, skew 32.1 (at most 80)
   PASS  clk_mac_insertion 6958 registers, latest late arrival 297.3 ps (at most 350)
   PASS  clk_mac_skew      mean arrivals 266.8 to 277.8 ps, skew 11.0 (at most 80)
   PASS  clk_reg_skew      mean arrivals 149.8 to 152.3 ps, skew 2.6 (at most 80)
   PASS  vt_mix            SLVT 2816 of 93595 cells, 3.0% (at most 32%)
   PASS  scan_chains       40 chains, 14215 flops, longest 366 (at most 400)
   SCAN PASS: 40 chains, 14215 flops, longest 366
   RESET PASS: every control output known and 0 from 150 ns to 1808 ns
   OCC PASS: 48 pulse pairs on clk_mc, 48 on clk_mac, 24 mode switches

CI from a fresh clone of the same commit (``bash .ci/run`` with an empty HOME) took 1,362 s and
exited 0: bench 18 of 18, coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20,
placement, equivalence (EQUIVALENT), early sign-off and the floorplan check.
