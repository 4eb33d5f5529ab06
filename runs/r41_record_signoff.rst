r41: release 1.3.1, whole sign-off with ``--record``
===================================================

The layout of the sources of ``44a3522`` (release 1.3's RTL with the spine of
r40) was built on the work tree and signed off with ``make -j 5 signoff
SIGNOFF_FLAGS=--record NUM_CORES=8`` (56 minutes, 04:14 to 05:11 UTC, the own
checks included). The run wrote release 1.3.1's row of runs/signoff.csv.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 938 s
   PASS  crossings    18 of 18 items passed, 972 s
   PASS  bench        18 of 18 items passed, 1316 s
   PASS  coverage     4 of 4 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1663 s
   PASS  mutants      2 of 2 items passed, 1924 s
   PASS  clocks       18 of 18 items passed, 2572 s
   PASS  sdc          35 of 35 items passed, 2574 s
   PASS  faults       6 of 6 items passed, 209 s
   SIGNOFF PASS hoki_nda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off exit status: 0

Every other check passed as well (lock, size, placement, grid, structure,
design, equiv, lvs, parasitics, electrical, corners, routing, rtl, macros,
drc, power, ir, constrained, exceptions, goals). The faults check now judges
``weak_phy_leaf``, since the window holds on the clean layout. The own checks
all passed:

.. code-block:: text

   PASS  phy_insertion          1298 registers, early 300.6 to 302.9, late 346.2 to 349.6 ps; 0 outside 300 to 350
   PASS  clk_mc_skew            mean arrivals 293.0 to 326.0 ps, skew 33.0 (at most 80)
   PASS  clk_mac_insertion      6958 registers, latest late arrival 306.3 ps (at most 350)
   OCC PASS: 52 pulse pairs on clk_mc, 52 on clk_mac, 26 mode switches
   RESET PASS: every control output known and 0 from 150 ns to 1808 ns
   SCAN PASS: 40 chains, 14466 flops, longest 366
   636 arcs compared, largest difference 13.42 ps, largest share 1.50% of the path
   PASS check-views

The window lines are the same on the flow's SPEF (``make check-clocks``) and
on sign-off's (``make check-clocks-signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1 (r41)
     - release 1.3 (r36)
   * - setup, func and capture, SS
     - +34.0 ps
     - +20.2 ps
   * - setup, shift, SS
     - +58.7 ps (``rst_reg_n`` into ``u_reg.cfg_scale[3]``, 1.0 ns bound)
     - +84.9 ps (``rst_mc_n`` to ``accel_valid[0]``)
   * - hold, FF, every mode
     - +8.6 ps
     - +9.4 ps
   * - ``scan_in`` hold in shift, SS / TT / FF
     - +955.1 / +925.5 / +937.9 ps
     - +911.5 / +929.4 / +941.1 ps
   * - ``clk_scan`` arrival that the shift budgets count from, SS / TT / FF
     - 350.8 / 221.6 / 178.2 ps
     - 300.0 / 223.1 / 179.3 ps
   * - PHY window, early / late
     - 300.6 to 302.9 / 346.2 to 349.6 ps
     - 299.3 to 301.6 / 347.8 to 350.0 ps
   * - static drop, VDD / VSS (estimate)
     - 1.64% / 1.61%
     - 1.64% / 1.62%
   * - power, workload (estimate)
     - 114.4 mW
     - 114.6 mW
   * - placed cells, SLVT
     - 96,884, 3.4%
     - 98,033, 3.5%
   * - coverage and mutants, both benches
     - lines 99.9%, branches 99.9%; 29 of 30, control 18 of 20
     - 
   * - least port hold
     - 8.6 ps at FF, ``reg_wdata[30]``
     - 11.8 ps at FF, ``reg_wdata[5]``
   * - views, largest difference from the flat block
     - 13.42 ps, 1.50%, model slower
     - 1.77 ps, 0.21%

- In shift at SS, the ``clk_scan`` register that sign-off takes as nearest
  the mean (324.7 ps) is ``u_mc.u_issue.desc_overflow`` at 350.8 ps; release
  1.3's figure was 300.0 ps. The shift registers fall into groups some 50 ps
  apart, so the choice can move between them. The shift budgets count from
  that register, so the ``scan_in`` hold slack at SS rose by 44 ps while the
  time after the pin's edge that the source must hold ``scan_in`` moved by
  7 ps (388.5 to 395.7 ps).
- The port table script needs two more ``--hidden`` groups: in func at SS the
  read valids' flops have their worst row from the reset synchronizer
  (doc/integration.rst, Port timing).
- The largest view difference is the shift model's ``rst_mac_n`` setup arc
  (420.06 ps in the model, 406.64 ps flat), inside the 2% that a slower model
  may differ.
