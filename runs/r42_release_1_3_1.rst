r42: release 1.3.1, release run
===============================

A clean clone of the release commit ``28723b6`` (tag ``v1.3.1``), beside the
lock copy and with an empty build folder, ran ``make -j 5 signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`` on 15 cores and 48 GB: synthesis,
layout, views, the whole sign-off under the release bars and the own checks,
in 4,030 s, exit status 0. The final DEF has r41's checksum (SHA-256 prefix
2b2520c0), so the clean clone rebuilt the same layout.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1268 s
   PASS  coverage     4 of 4 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  clocks       18 of 18 items passed, 2735 s
   PASS  faults       6 of 6 items passed, 228 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoki_nda: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off exit status: 0
   PASS  phy_insertion          1298 registers, early 300.6 to 302.9, late 346.2 to 349.6 ps; 0 outside 300 to 350
   OCC PASS: 52 pulse pairs on clk_mc, 52 on clk_mac, 26 mode switches
   RESET PASS: every control output known and 0 from 150 ns to 1808 ns
   SCAN PASS: 40 chains, 14466 flops, longest 366
   636 arcs compared, largest difference 13.42 ps, largest share 1.50% of the path
   PASS check-views

Every other check of the command passed (lock, size, placement, structure,
grid, design, equiv, lvs, crossings, bench, macros, parasitics, electrical,
corners, rtl, power, gatesim, routing, drc, ir, constrained, exceptions,
sdc, goals). Timing, drop and power are r41's to the last digit.

Under the release bars coverage and mutants take the main bench alone:

.. code-block:: text

   lines 99.629 % (at least 90), 1612 of 1618 covered; not rtl/occ.sv:65, rtl/occ.sv:66, rtl/occ.sv:67, rtl/occ.sv:68 and 2 more
   branches 99.644 % (at least 90), 840 of 843 covered; not rtl/occ.sv:65 (elsif), rtl/occ.sv:67 (if), rtl/traffic_count.sv:56 (if)
   mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The surviving mutants are 0 (``bank_check.sv:93``, the FAW window's slot
count), 9 (``occ.sv:80``, the controller's parked flag) and 28
(``sync_2ff_clear.sv:13``, the controller's test-mode synchronizer stuck at 0)
of the whole draw, and 90 and 101 (``mac_sequencer.sv:242`` and ``:260``) of
the control draw. Mutants 9 and 28 sit in the clock controller, which only
the cases bench's capture runs work: with both benches (r41) 29 of 30 of the
draw are caught. No new test was written for the five in this run.
