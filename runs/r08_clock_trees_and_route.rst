r08: clock trees, routing and the first GDS
==========================================

The first run of the new stages (``make gds final``) on the RTL of commit a1b3b73, with the
flow of commit fa22296. Timing is at SS and FF with the 5% derates, on estimated wires up to
detailed routing and on extracted wires at the final stage.

Clock trees
-----------

The first spine hung the 1,298 south port registers on 16 taps and let the tree builder make
the leaves. The trunk came out balanced to 0.3 ps at every tap, but the leaves did not: the
taps with 46 and 52 registers ran about 20 ps early and one tap with 83 registers 20 ps late.

.. code-block:: text

   clk_mc_spine_4_5     input 214.0:249.5  registers   76  295.6 to 343.7 ps
   clk_mc_spine_4_6     input 214.1:249.6  registers   46  274.9 to 320.7 ps
   clk_mc_spine_4_8     input 214.3:249.9  registers   83  317.3 to 368.3 ps

The leaves are now the flow's own (about 20 registers a leaf, cut in order of x), which took the
spread of early arrivals over all taps from 43 ps to 3 ps. A delay line of whole buffers then
took the window near its centre, and sizing the head, the delay buffers and each spine level
trimmed it to 325.0 ps.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - early (ps)
     - late (ps)
   * - clk_mc, south port registers
     - 1,298
     - 298.4
     - 352.4
   * - clk_mc, the rest
     - 5,687
     - 285.4
     - 336.6
   * - clk_mac
     - 6,948
     - 263.0
     - 311.8
   * - clk_reg
     - 286
     - 121.7
     - 145.3

The port registers miss the 300 to 350 ps window by 1.6 ps at the early end and 2.4 ps at the
late end. Even with no spread between registers the window cannot hold: the late arrival at one
register is about 1.16 times its early arrival, because the kit gives pin capacitances as
ranges and the early analysis takes the smaller value, on top of the 5% derates. With the
derates at 1.0 the same path reads 244.0 ps early and 257.1 ps late at a tap.

Routing
-------

The first detailed route left 684 markers, all on the pin columns of the two ``grad_mem``
macros placed as drawn (R0): metal spacing and shorts on M4 and M5 at x = 152.06 and 213.41 um.
There the M4 pin column lies on an M5 track, and the router ran M5 down the column to reach the
pins. The mirrored macros, whose column falls between two M5 tracks, had none. Macros placed as
drawn now move by 0.032 um, and the route closed with no marker.

Global routing used 25.7% of the tracks. 18 gcell edges stayed over the adjusted capacity, all
with free tracks left.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - clock tree (estimate)
     - +25.8
     - +9.4
     - 0
   * - global route (estimate)
     - +18.8
     - +10.0
     - 0
   * - final (extracted)
     - +66.3
     - -24.6
     - -460.5

On the extracted wires hold fails at 40 endpoints, most at the write address and data pins of
the ``grad_mem``, ``weight_mem`` and FIFO macros, and at a few snoop registers. The margin of
10 ps on the estimate was not enough there, so a repair stage on extracted wires
(``route_repair``) now follows the detailed route.

The whole sign-off ran on this layout as r09.
