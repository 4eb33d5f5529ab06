r11: second whole sign-off, stopped
===================================

``signoff run signoff/hoki_nda.toml -j 4`` on the layout of commit 5308632 (the RTL with the
rotation stage at 8 lanes and the reset bypass as one kit cell, and the flow with repair on
extracted wires, shift-mode hold repair and port buffers). It was stopped after 43 minutes,
once the next RTL changes were ready, so the checks below are the ones it had finished.

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r11
   * - structure
     - error (netlist names)
     - pass, 7 of 7 (the unread snoop column listed)
   * - crossings
     - error (netlist names)
     - pass, 17 of 17
   * - equiv
     - error (netlist names)
     - pass, 6 of 6
   * - rtl
     - error (netlist names)
     - pass, 7 of 7
   * - coverage
     - error (bench being rewritten)
     - pass, 3 of 3
   * - lock, size, design, placement, grid, lvs, bench
     - pass
     - pass

A run of the timing checks alone on the layout before this one (commit e68c722) had found func
and capture setup at -114.8 ps on 116 endpoints, from ``u_reg.ctrl_cmd`` into the arm settings
of ``u_mc.u_batch``: shift-mode hold repair had padded these clk_reg to clk_mc crossings past
their 1.0 ns bound. Shift mode no longer checks hold into scan flops' D pins (each takes SI
there), which removed the padding; on that layout parasitics, electrical, structure and
crossings passed.

The own clock check on this layout (``make check-clocks``, extracted, SS):

.. code-block:: text

   FAIL  phy_insertion   1298 registers, early 298.9 to 304.0, late 346.6 to 352.3 ps; 541 outside 300 to 350
   PASS  clk_mc_skew     mean arrivals 300.9 to 328.2 ps, skew 27.2 (at most 80)
   PASS  clk_mac_insertion  6958 registers, latest late arrival 324.5 ps (at most 350)
   PASS  clk_mac_skew    mean arrivals 294.2 to 304.2 ps, skew 10.0 (at most 80)
   PASS  clk_reg_skew    mean arrivals 184.6 to 187.1 ps, skew 2.5 (at most 80)

The placement estimate had read the port registers 8.5 ps later than the extracted layout did,
so the spine's target on the estimate is now 333.5 ps. A trim of the spine's leaves on the
routed database (each leaf buffer sized to the middle of all leaves) was tried and resized 3 of
64 leaves for no gain in the window, so it was left out of the flow.

Three gate-level problems were traced on the side, from the random starts of the gate-level
runs: the register domain's reset synchronizer sat behind its clock mux, whose gate can start
shut for three clk_reg edges and so swallowed a short reset (fixed in the RTL); the d = 512 batch
of ``reset_mac`` read 384 weights that the run never loaded (fixed in the bench); and the bench
case of the pipeline model's counterexample 4 found the command pins cleared one edge late after
``rst_mc_n`` (fixed in the RTL). All three went into the layout of r12.
