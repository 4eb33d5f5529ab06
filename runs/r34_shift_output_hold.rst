r34: a whole sign-off of ``493fe81``, stopped, and the shift outputs' minimum
=============================================================================

The layout of ``493fe81`` (the asynchronous clears of the controllers'
scan-side flops, the one-operation write-back batch, pushes held by
``scan_en``, and the shift port budgets counted from the mean ``clk_scan``
arrival with an output minimum of 0) went through a whole sign-off with
``--record`` (-j 8). It was stopped after 27 minutes, once the slack check had
failed, so that a new layout could be made; the checks that had run passed
(lock, size, placement, structure, grid, design, crossings 18 of 18, lvs,
equiv, parasitics, electrical, corners, routing, rtl, ir, gatesim 24 of 24,
drc, macros).

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 1216 s
         fail setup/func/SS: -0.071802 ns (at least 0),
         u_mac.u_array.g_lane[2].g_used.u_lane.u_dot_add.s1_small[5]$_DFF_P_/QN to
         u_mac.u_array.g_lane[2].g_used.u_lane.u_dot_add.s2_total[27]$_DFF_P_/D;
         11 of 29909 endpoints miss, by 0.4116 ns in all

The path leaves ``s1_small[5]`` through four hold buffers (``hold28092`` to
``hold28286``) and the ``scan_out`` port buffer: that flop ends a ``clk_mac``
chain, and its QN net feeds both the adder and ``scan_out``. The flow's shift
stage had inserted the buffers for hold into ``scan_out``, because an output
minimum of 0 from the mean arrival asks that every output change no sooner than
the registers' mean ``clk_scan`` arrival, and a chain end on a leaf below the
mean does not. The tester strobe needs no hold, so the minimum became a value
that states that. A first try with -1.0 ns asked for 1.0 ns of hold instead (an
output minimum m means no change before -m), and that layout was stopped at the
spine trim with shift hold at -1,055.8 ps. With +470 ps:

.. list-table::
   :header-rows: 1

   * - output minimum in shift
     - hold buffers of the shift stage
     - func setup after the spine trim (flow)
   * - 0 from the mean arrival
     - 503
     - -73.2 ps
   * - +470 ps from the mean arrival
     - 252
     - +19.4 ps

Both layouts leave the PHY window short at one leaf: the spine trim ends at a
least room of -0.58 ps, the same leaf ``clk_mc_leaf_4_1`` each time, too early
by about 0.7 ps while its latest late arrival has 1.2 ps to spare. A probe that
tried every threshold flavour of its tap with the best flavour of each of the
tap's leaves, on the held wires, found nothing better than -0.58 ps, and a
change of size moves the routed wires again. The miss stays in signoff/pending.
