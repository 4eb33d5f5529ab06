r09: first whole sign-off
=========================

``signoff run signoff/hoki_nda.toml -j 3`` on the layout of r08 (flow of commit fa22296, RTL of
commit a1b3b73), in all three modes at SS, TT and FF, with the bench of the working tree at the
time. It ran for about 70 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, design, placement, grid, macros, routing, lvs, corners, bench
     - pass
     -
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - error
     - the netlist reader refused the final netlist: 446 nets had the name of the buffer that
       drives them (the spine, its delay lines and the scan enable tree)
   * - parasitics
     - fail, 444 nets at each corner
     - the same nets, which the extraction could not match
   * - slack, func and capture
     - pass at SS, TT and FF
     - setup +32.5 ps (SS), hold +8.5 ps (FF)
   * - slack, shift
     - fail at every corner
     - setup -465 ps from ``u_occ_mc.scan_open`` (clk_scan) into the synchronizer of the clk_mc
       side; hold -177 ps at 255 endpoints, from the register port into the command queue's
       write pins, which are a crossing in functional mode but share clk_scan in shift
   * - electrical
     - fail
     - 11 pins 2 ps over the 320 ps slew limit behind two repair buffers; 47 ports reach logic
       without a buffer (the four clocks, scan_in, rst_mc_n, test_mode)
   * - gatesim, synthesized netlist
     - fail from the third random start in every run
     - ``STATUS after reset: STATUS 1040, expected 0040``: ARM_ERROR set after reset
   * - coverage
     - error
     - the simulator's compiler failed on the bench of the working tree, which was being
       rewritten

.. code-block:: text

   fail setup/shift/SS: -0.46542 ns (at least 0), u_occ_mc.scan_open$_DFF_P_/QN to
        u_occ_mc.u_sync_scan_on_func.meta$_DFF_P_/D; 1 of 28854 endpoints miss
   fail hold/shift/FF: -0.14544 ns (at least 0), u_reg.push_data[18]$_DFFE_PP_/QN to
        u_mc.u_queue.u_ram.u_ram/wd_in[18]; 255 of 28674 endpoints miss
   fail port_buffers: 47 ports meet logic with no buffer or pad between: clk_mac, clk_mc,
        clk_reg, clk_scan, scan_in[0] and 42 more

The flow's own report at the final stage showed hold at -24.6 ps on the same layout, while
sign-off, one corner at a time, found +8.5 ps at FF: with two corners loaded in one session the
router's report mixes them, so the flow's final hold figure is not used.

What followed, in the flow of the next run: nets get names of their own; a repair stage on
extracted wires and one in shift mode; the shift constraints bound the controllers' handshake
between clk_scan and the fast clocks like the capture ones do; a buffer at every clock and scan
port, and every port buffer kept through repair; the reset bypass as one kit cell (the crossing
check found the raw pin joined to the synchronized reset by a redundant term of the mapped mux);
the register port and scan_out listed as test-mode crossings. The random-start failure is
traced separately.
