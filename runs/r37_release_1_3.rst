r37: release 1.3, whole sign-off with the release bars from a clean clone
=========================================================================

Release 1.3 is commit ``3b4f20d``. The run was made from a clean clone of that
commit beside the project's lock copy, with an empty build folder, on a
machine of 15 cores and 48 GB, by one command, ``make -j 5 signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`` (3,698 s, 23:34 to 00:36 UTC; make exited 2): the layout to
GDS with its views (about 16 minutes), the sign-off of
``signoff/hoki_nda.toml`` at 8 cores (about 40 minutes), then the project's own
checks. The final DEF's SHA-256 begins ``900c5ddb``, as in r36 on the work
tree. The commits after ``3b4f20d`` change documents and records only.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  crossings    18 of 18 items passed
   PASS  slack        54 of 54 items passed, 837 s
   PASS  bench        18 of 18 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 1632 s
   PASS  clocks       18 of 18 items passed, 2171 s
   PASS  sdc          35 of 35 items passed, 2174 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR faults       5 of 6 items passed, 110 s
         error weak_phy_leaf: the command fails without the fault: make[1]: ***
         [Makefile:201: check-clocks] Error 1
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL hoki_nda (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in r36, and the record check found r36's figures
again. The two chain faults, whose expected text r36 had missed, were caught.
``weak_phy_leaf`` plants a weak PHY leaf for the window check, which already
fails on the clean layout, so sign-off cannot judge it.

The own checks: ``occ-sim`` (``OCC PASS: 52 pulse pairs on clk_mc, 52 on
clk_mac, 26 mode switches``), the netlist checks (scan shift through 40 chains
of 14,466 flops, reset from unknown, the controllers on the final netlist, the
chain structure), ``saturation``, ``check-layout`` and ``check-views`` (636 arcs, largest difference 1.77 ps, 0.21% of the path) passed.
``check-clocks`` and ``check-clocks-signoff`` failed on the window alone:

.. code-block:: text

   FAIL  phy_insertion          1298 registers, early 299.3 to 301.6, late 347.8 to 350.0 ps; 66 outside 300 to 350
   PASS  clk_mc_skew            mean arrivals 294.1 to 325.7 ps, skew 31.7 (at most 80)
   PASS  clk_mac_insertion      6958 registers, latest late arrival 308.6 ps (at most 350)

The figures are r36's (runs/r36_record_signoff.rst, the README's table). Not
run: the controller and cases benches at gate level from the stale scan-side
state beyond the controller bench, and the DRC deck on windows outside its
draw.
