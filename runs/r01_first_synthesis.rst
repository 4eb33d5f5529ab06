r01: first synthesis of the full RTL
====================================

The first synthesis of the whole design, on the RTL of the work tree before it was committed
in cef3b3b, with the functional constraints as they then stood.

Result
------

Synthesis gave 82,548 cells and 14,329 registers in 14,188.0 um2, and estimated clk_mc as
missed by 281 ps, the worst path running from ``u_reg.ctrl_cmd[1]`` into
``u_mc.u_batch.arm_mask[54]`` (the tool's lines are in ``tools/log_excerpts.rst``). Its path
report showed the start point clocked by the wrong clock::

  Endpoint u_mc.u_batch.arm_mask[54]$_DFFE_PP_/D, slack -329.6472
  Startpoint u_reg.ctrl_cmd[1]$_DFFE_PP_/CLK, rising edge of clk_scan

Cause
-----

The register domain's clock mux (``u_clkmux_reg``) is built like the fast controllers, from two
clock gates and an OR. Its scan gate's enable is ``scan_open & test_mode``, which case analysis
on ``test_mode`` makes 0, but the timer in synthesis does not carry that constant through the
gate cell, so clk_scan reached every register of the domain in functional mode. Paths from
those registers into clk_mc were then timed between clk_scan and clk_mc at their closest edges
(about 57 ps apart) instead of under the crossing bound. The functional constraints held the
scan gates of ``u_occ_mc`` and ``u_occ_mac`` only.

Fix
---

Every mode now holds the output of the gate that its mode shuts, in all three controllers:
the scan gates in func, the functional gates in shift, and the scan gates of the fast
controllers with the functional gate of the register mux in capture. The crossing from the
register port into clk_mc is then under its 1 ns bound, where the same path takes 272 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst clock in the synthesis estimate
     - clk_mc, missed by 281 ps
     - clk_mac, missed by 169 ps
   * - start of the worst path
     - ``u_reg.ctrl_cmd[1]`` on clk_scan
     - ``u_mac.u_reduce.step[13]`` on clk_mac
   * - cells
     - 82,548
     - 82,170

The remaining miss lies inside ``reduce_sigmoid`` and is repaired in placement (r02).
