r20: both rails with margin, and the PHY window on sign-off's extraction
=======================================================================

r19 was signed off with 2.88% of static drop on VSS against 3%, and its PHY
window was judged only on the flow's own extraction. This run rebuilt the grid
over the memories, moved the flow's extraction to the one that sign-off uses,
and sized the spine again on it.

Drop: cause
-----------

Both rails had their worst point at the command queue's memory
(``u_mc.u_queue.u_ram.u_ram``, fakeram7_64x28, 14.6 x 6.0 um at x 118.0 to
132.6, y 30.1 to 36.1): 14.6 mV on VDD and 18.1 mV on VSS. Sign-off's current
map (``ir/VSS.current.csv``) shows where the macro's current leaves M6:

.. code-block:: text

   r19  VDD  M6-M7 129.06 35.46  1.93 mA     VSS  M6-M7 123.66 35.07  4.52 mA
             M6-M7 129.06 30.06  1.60 mA          M6-M7 134.46 35.07  1.44 mA
             M6-M7 118.26 35.46  1.33 mA          M6-M7 112.86 35.07  0.85 mA
             M6-M7 118.26 30.06  1.06 mA

The memory's M4 bars reach M6 through the fine M5 straps of its macro grid, and
M6 reaches M7 only where straps of the same rail cross. With M6 pairs every
5.4 um and M7 pairs every 10.8 um, the 6 um tall macro met two VDD M6 straps
(y 30.06 and 35.46) but one VSS strap (the other, at 29.67, lies below the
macro), and one VSS M7 strap over it (x 123.66) against two VDD. VSS therefore
took its whole current up one via stack, after up to 9 um of 0.29 um M6
(about 1.3 ohm/um), while VDD shared it four ways. The crossing register files
in the south band showed the same effect to either side, depending on where
the pattern fell on each. The cause is the grid's: its pitches left a small
macro with a single crossing on one rail.

Drop: fix
---------

Every macro now gets at least two crossings of each rail. The core's M7
straps go from 10.8 to 5.4 um (20% of M7, where the signals use 29 mm of wire,
r19), and the macro grid adds M6 straps every 2.7 um over each memory, joined
to the core's M7. We judged the steps on the placed layout with sign-off's
power per instance and its feed points (the drop solver run by hand on
``place_detail.def``):

========================================  ==========  ==========
grid                                      VDD         VSS
========================================  ==========  ==========
r19 (M7 every 10.8 um)                    2.29%       2.85%
M7 straps of the macro grid, every 5.4 um 2.08%       8.44%
M7 every 5.4 um in the core               1.76%       2.12%
and M6 every 2.7 um over the macros       1.62%       1.59%
========================================  ==========  ==========

The second row failed: a macro grid that owns M7 cuts the core's M7 straps over
the macro, and its own VSS straps, which reached no M8 strap above the 6 um
queue memory, were left out, so that memory hung on one strap beside it.

Sign-off's ``ir`` check on the routed layout of the last row (``--only
slack,ir,clocks``, before the trim changes below):

.. code-block:: text

   VDD  Worstcase IR drop: 1.04e-02 V   Percentage drop : 1.65 %
   VSS  Worstcase IR drop: 1.02e-02 V   Percentage drop : 1.62 %
   PASS  ir           2 of 2 items passed
   PASS  slack        51 of 51 items passed

PHY window on sign-off's extraction
-----------------------------------

``make check-clocks`` times the window on the SPEF of the final stage. Run on
sign-off's own SPEF of the same r19 layout, the same script read:

========================  ======================  ======================  =======
extraction                early (ps)              late (ps)               outside
========================  ======================  ======================  =======
flow (layout tool)        300.2 to 302.6          347.1 to 349.3          0
sign-off (OpenROAD)       299.2 to 302.3          346.0 to 348.7          312
========================  ======================  ======================  =======

The layout tool's extractor reads 101.1 pF of wire capacitance on r19 where
sign-off's reads 92.1 pF; on a leaf net 3.20 fF against 2.49 fF. The spine
trim had centred the leaves on the larger figure, so on sign-off's they came
about 1 ps early. OpenROAD's extraction, with the kit's via resistances and
rules, run on the DEF, gave sign-off's SPEF exactly (92.144 pF, the same
figures net by net), so the trim and the final stage now extract that way
(``flow/extract.tcl``). ``make check-clocks-signoff`` runs the window check on
sign-off's own SPEF after a whole sign-off, beside ``make check-clocks``.

Trim
----

On the new extraction the trim of r19 ended 0.43 ps short (pass 4), and then
1.08 ps short, at ``clk_mc_leaf_7_0``: each pass sized the delay line again,
which moved every leaf, and each reroute moved the resized leaves by up to
1 ps, more than the room the window leaves. The stage now sizes the delay line
only in its first two passes, sizes taps and short leaves in up to six, and
ends with a pass of Vt flavours only, whose cells have the same outline and
pins, so that the routed wires and their extraction hold.

With the line held after two passes the trim ended at one leaf 0.10 ps short
(``clk_mc_leaf_6_0``, five registers at 299.8 ps, latest 347.85 ps): the
leaf's own spread of 48.05 ps had room, but no leaf size landed in it, and taps
were then sized only with the line. Taps are now sized in every pass.

Result
------

The layout of this run is the one that the closing sign-off rebuilds
(runs/r22). ``make check-clocks`` on its final SPEF, which is now sign-off's
extraction:

.. code-block:: text

   PASS  phy_insertion          1298 registers, early 300.0 to 302.3, late 347.0 to 350.0 ps; 0 outside 300 to 350
   PASS  clk_mc_skew            mean arrivals 288.9 to 325.8 ps, skew 36.8 (at most 80)
   PASS  clk_mac_insertion      6958 registers, latest late arrival 309.5 ps (at most 350)
   PASS  clk_mac_skew           mean arrivals 273.6 to 289.1 ps, skew 15.5 (at most 80)
   PASS  clk_reg_skew           mean arrivals 160.1 to 161.9 ps, skew 1.9 (at most 80)

==========================================  ================  ===================
figure                                      r19               r20
==========================================  ================  ===================
drop VDD / VSS (sign-off, estimate)         2.32% / 2.88%     1.65% / 1.62%
window on sign-off's extraction, outside    312 of 1,298      0 of 1,298
least room at a leaf, sign-off's extraction -0.8 ps           0.0 ps
least room, flow's own figure               0.25 ps           0.00 ps (now the same extraction)
clk_mc skew                                 31.0 ps           36.8 ps
clk_mac latest late arrival                 320.9 ps          309.5 ps
==========================================  ================  ===================

The window now holds on sign-off's extraction, but with no room at its
tightest leaf (``clk_mc_leaf_14_0``, a BUFx5 SLVT, where the trim's last two
passes found no better cell). The room stays the open item of the spine. Its
cause, a late arrival 1.15 to 1.16 times the early one, is split by source in
runs/r21, whose stronger spine raised the room at the clock tree stage by
0.7 ps but lost 7 ps of setup, and was dropped. The skew and insertion figures
moved mostly with the extraction (clk_mac's tree and registers are the same).

Not run here: the whole sign-off, which runs/r22 makes on this layout. The
trial ``slack`` and ``ir`` figures above are from the layout before the last
two trim changes, which touch only the spine's cells.
