r36: release 1.3, whole sign-off with ``--record``
=================================================

The layout of the sources of ``45e2ae7`` (with the shift outputs' minimum at
+470 ps from the mean ``clk_scan`` arrival) was built on the work tree with ``make
-j 5 gds final views NUM_CORES=8`` (about 17 minutes) and signed off with
``signoff run signoff/hoki_nda.toml -j 8 --record`` (44 minutes, 22:49 to
23:33 UTC). The run wrote release 1.3's row of runs/signoff.csv.

.. code-block:: text

   PASS  crossings    18 of 18 items passed, 874 s
   PASS  bench        18 of 18 items passed, 920 s
   PASS  slack        54 of 54 items passed, 1133 s
   PASS  coverage     4 of 4 items passed, 1269 s
   PASS  gatesim      24 of 24 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  clocks       18 of 18 items passed, 2496 s
   PASS  sdc          35 of 35 items passed, 2498 s
   FAIL  faults       3 of 6 items passed, 137 s
         fail chain_cut: the command exited with 2 and did not print 'chain +[0-9]+ FAIL: pattern never appears'
         fail chain_two_domains: the command exited with 2 and did not print 'FAIL: domains clk_mac 1, clk_mc [0-9]+'
         error weak_phy_leaf: the command fails without the fault: make: *** [Makefile:201: check-clocks] Error 1
   SIGNOFF FAIL hoki_nda (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed (lock, size, placement, structure, grid, design,
equiv, lvs, rtl, parasitics, electrical, corners, power, ir, routing, macros,
constrained, exceptions, goals).

- The two chain faults were caught (``chain  9 FAIL: pattern never appears``
  and ``chain  9 length 358 mixed   FAIL: domains clk_mac 1, clk_mc 357``),
  but the expected text is a plain substring, not a pattern. It now reads
  without the chain number (``3b4f20d``).
- ``weak_phy_leaf`` plants a weak PHY leaf for the window check, which already
  fails on the clean layout (signoff/pending), so the fault cannot be judged
  until the window is met.

Figures (sign-off's own, on its extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r36)
     - release 1.2 (r29)
   * - setup, func and capture, SS
     - +20.2 ps
     - +21.5 ps
   * - setup, shift, SS
     - +84.9 ps (``rst_mc_n`` to ``accel_valid[0]``)
     - +148.3 ps
   * - hold, FF, every mode
     - +9.4 ps
     - +6.3 ps
   * - ``scan_in`` hold in shift, SS / TT / FF
     - +911.5 / +929.4 / +941.1 ps with the 1.0 ns minimum
     - not checked
   * - static drop, VDD / VSS (estimate)
     - 1.64% / 1.62%
     - 1.65%
   * - power, workload, SS (estimate)
     - 114.6 mW
     - 114.3 mW
   * - coverage, main bench alone
     - 99.6% lines, 99.6% branches
     - 99.63%, 99.64%
   * - mutants, main bench alone
     - 90.0% of all, 90.0% in control; survivors 0, 90, 101
     - 28 of 30, 18 of 20; survivors 0, 9, 90, 101
   * - cells synthesized
     - 83,030
     - 81,993

The own checks on the same layout (r34's figures, ``make -k occ-sim
netlist-checks check-layout check-clocks check-views saturation`` and ``make
check-clocks-signoff`` on r36's SPEF) all passed but the window:
``FAIL  phy_insertion 1298 registers, early 299.3 to 301.6, late 347.8 to
350.0 ps; 66 outside 300 to 350``, the same on sign-off's SPEF.
