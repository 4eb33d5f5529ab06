r21: what sets the PHY spine's late to early ratio
==================================================

The PHY-facing registers of clk_mc must see their clock between 300 ps (early) and 350 ps (late)
at SS with 5% OCV. In r19 every one of the 1,298 registers arrived late at 1.153 to 1.158 times
its early arrival, so an early arrival of 300 ps leaves the late one at about 347 ps, and the
window keeps only 2.3 to 3.6 ps of early arrival for spread and centring. We split late minus
early into its sources, stage by stage, and tried one spine that lowers the ratio.

Where late minus early comes from
---------------------------------

We timed the r19 final layout (its DEF and extracted SPEF, slow corner, the func SDC) in the
timer, once with the derates and once without. For each stage the cell delay, the wire delay
behind it, the input slew and the effective load came from both runs. Late minus early then
splits into five parts:

- cell derate, 5% of the non-derated early plus late cell delay,
- wire derate, the same for the wire delay,
- pin load, the cell delay that the late pin capacitance adds at the early input slew, taken
  from the cell's delay table at the early slew and the late effective load,
- slew, the rest of the cell's non-derated late minus early, which the larger late input slew
  adds,
- wire range, the non-derated late minus early wire delay, which the load pins' capacitance
  spreads in the RC tree.

The kit's Liberty gives every input a capacitance range, and the timer takes the low end for
early and the high end for late. The low end lies 24% to 27% below the high end on the buffers,
27% below on the flops' CLK pins (SDFHx1 0.338 to 0.462 fF) and 35% below on the ICG's CLK pin.

The tightest register of r19, ``u_mc.u_rd_capture.pin_data[365]`` under ``clk_mc_leaf_5_0``, has
0.23 ps of room (early 300.23 ps). Its path, with each stage's cell delay and the wire behind
it, all in ps:

.. code-block:: text

   ============  ===========  =====  =========  =====  ======  ======  ==========  ======  ======  ====  ====  =====
   stage         cell         loads  pin        wire   early   late    late-early  cell    wire    pin   slew  wire
                                     fF         fF     ps      ps      ps          derate  derate  load        range
   ============  ===========  =====  =========  =====  ======  ======  ==========  ======  ======  ====  ====  =====
   clk_mc port   BUFx4 (SDC)  1      1.69-2.26  0.52   3.68    5.02    1.35        0.43    0.00    0.91  0.00  0.00
   port buffer   BUFx12f_L    14     5.81-8.12  1.51   19.70   23.54   3.84        2.10    0.06    1.10  0.41  0.17
   u_occ_mc ICG  ICGx2_L      1      0.37-0.49  0.03   14.67   17.16   2.50        1.59    0.00    0.33  0.57  0.00
   u_occ_mc OR   OR2x2_L      2      1.24-1.69  0.63   21.88   25.77   3.90        2.35    0.03    1.23  0.22  0.07
   spine_pad_3   BUFx4_L      1      0.38-0.53  0.10   24.47   28.12   3.65        2.62    0.00    0.22  0.79  0.01
   spine_pad_2   BUFx4_L      1      0.62-0.82  0.15   23.32   26.24   2.92        2.47    0.01    0.32  0.11  0.01
   spine_pad_1   BUFx8_L      1      0.40-0.54  0.12   21.60   24.15   2.56        2.28    0.00    0.11  0.15  0.01
   spine_pad_0   BUFx4_SL     1      0.91-1.20  0.13   20.12   22.71   2.59        2.13    0.01    0.37  0.05  0.03
   spine_head    BUFx10_SL    1      1.69-2.26  1.50   18.47   21.00   2.53        1.88    0.09    0.24  0.14  0.18
   spine_root    BUFx12f_L    2      3.38-4.52  12.85  25.27   28.86   3.59        2.27    0.43    0.32  0.17  0.39
   spine_1_0     BUFx12f_L    2      3.38-4.52  5.82   23.97   27.59   3.63        2.39    0.19    0.44  0.35  0.26
   spine_2_1     BUFx12f_L    2      3.38-4.52  3.90   20.69   24.04   3.35        2.10    0.13    0.49  0.42  0.21
   spine_3_2     BUFx12f_L    2      2.61-3.46  1.75   17.95   20.80   2.85        1.87    0.06    0.39  0.39  0.12
   spine_4_5     BUFx12f_L    4      2.47-3.29  1.42   16.69   19.26   2.57        1.74    0.05    0.41  0.26  0.10
   leaf_5_0      BUFx8_L      19     6.42-8.78  2.47   27.76   32.89   5.12        2.99    0.04    1.74  0.27  0.08
   whole path                                          300.23  347.17  46.94       31.23   1.10    8.64  4.30  1.66
   ============  ===========  =====  =========  =====  ======  ======  ==========  ======  ======  ====  ====  =====

Three more registers, at the latest late arrival and at both ends of the band, split alike:

.. list-table::
   :header-rows: 1

   * - register
     - leaf
     - early (ps)
     - late (ps)
     - late / early
     - cell derate
     - wire derate
     - pin load
     - slew
     - wire range
   * - ``pin_data[365]``
     - ``clk_mc_leaf_5_0``
     - 300.23
     - 347.17
     - 1.1563
     - 31.23
     - 1.10
     - 8.64
     - 4.30
     - 1.66
   * - ``rank1_wr_data[228]``
     - ``clk_mc_leaf_14_3``
     - 301.75
     - 349.34
     - 1.1577
     - 31.35
     - 1.17
     - 8.85
     - 4.36
     - 1.86
   * - ``pin_data[0]``
     - ``clk_mc_leaf_0_0``
     - 301.22
     - 348.35
     - 1.1565
     - 31.30
     - 1.14
     - 8.53
     - 4.38
     - 1.77
   * - ``pin_data[244]``
     - ``clk_mc_leaf_15_2``
     - 301.33
     - 348.79
     - 1.1575
     - 31.38
     - 1.09
     - 8.85
     - 4.43
     - 1.70

Grouped by part of the path (r19 final, ``pin_data[365]``):

.. list-table::
   :header-rows: 1

   * - part
     - early (ps)
     - late - early (ps)
     - of it from the pin ranges (ps)
     - late / early
   * - port, port buffer and controller (ICG, OR)
     - 59.9
     - 11.6
     - 5.0
     - 1.193
   * - delay line and head (five stages)
     - 108.0
     - 14.3
     - 2.7
     - 1.132
   * - spine root to tap (five stages)
     - 104.6
     - 16.0
     - 4.7
     - 1.153
   * - leaf
     - 27.8
     - 5.1
     - 2.1
     - 1.185

Cause
-----

The wires carry only 11 ps of the 300 ps, so the derates alone would set late at 1.05 / 0.95 =
1.105 times early. On top of that the pin ranges add 14.6 ps to the non-derated late arrival,
4.6% of the non-derated early one of 316 ps, and 1.105 x 1.046 gives the 1.156 of this register.
The ratio is therefore set by how much of the insertion delay is spent driving pin capacitance,
and hardly by wire or place.

A third of the range share lies in the port and the controller, where the port buffer drives 13
flops and the ICG (5.8 to 8.1 fF of pins) and the OR gate, a weak cell at 2.7 ps/fF, drives the
first buffers of the spine and of the core branch. The leaf is the worst single stage, since its
load is 75% flop pins. The delay line costs least for its delay (2.4% of it), because a small
buffer into one small buffer is mostly intrinsic delay. The spine's BUFx12f levels each drive
two BUFx12f inputs (1.1 fF of range) and cost 0.8 to 1.1 ps each.

Per femtofarad of range in its load, a buffer costs its delay slope plus 0.29 ps/ps of slew
times its slew slope at the next stage. From the SS LVT tables at 12 ps input slew:

.. list-table::
   :header-rows: 1

   * - cell
     - input range (fF)
     - delay slope (ps/fF)
     - slew slope (ps/fF)
     - late minus early per fF of load range (ps)
   * - BUFx4
     - 0.39 to 0.53
     - 1.63
     - 2.74
     - 2.4
   * - BUFx8
     - 0.62 to 0.82
     - 0.82
     - 1.43
     - 1.2
   * - BUFx12f
     - 1.72 to 2.26
     - 0.56
     - 1.00
     - 0.85
   * - BUFx16f
     - 1.64 to 2.25
     - 0.40
     - 0.80
     - 0.64
   * - BUFx24
     - 1.70 to 2.27
     - 0.30
     - 0.63
     - 0.48

Attempt
-------

The spine's structure was kept (16 taps on four binary levels, leaves of 20), and two changes
went in to spend less delay on pin range:

- The root, the levels and the taps are BUFx24 (``spine_level_buffer`` and
  ``spine_tap_buffer``), which should take a level from about 0.9 to 0.55 ps. The slower levels
  also take over delay from the delay line.
- The cell on the controller's OR output keeps the delay line's BUFx4 on both branches, so the
  OR sees 0.76 to 1.05 fF in place of 1.24 to 1.69 fF. In r19 the core branch's first delay
  buffer had been trimmed to BUFx10.

The spine levels no longer take part in centring, so the delay line now pads until its centre
passes the target and the trim of the head and the delay buffers brings it back. The first build
padded to within half a buffer below the target, as before, and with the levels out of the trim
it stopped at 328.7 ps against the target of 336 ps. The cell counts and figures below are from
the second build.

r21 was built with ``make cts NUM_CORES=4`` from r19's synthesized netlist. Its floorplan and
placed DEFs are equal to r19's, so only the clock tree stage differs. Both clock tree stages
were measured the same way, in the layout tool on ``cts.odb`` with placement estimates and the
clock wires on M5, as the stage's own reports do. The stage centres the spine at 336 ps on these
estimates, 11 ps above the extracted figure (r15), so the room as placed is negative for both.
The room of a leaf is therefore taken as if it were centred, (50 ps - its latest late + its
earliest early) / 2. The clock trim stage does that centring leaf by leaf on the routed
database.

.. list-table::
   :header-rows: 1

   * - figure (clock tree stage, SS)
     - r19
     - r21
   * - PHY-facing registers, early (ps)
     - 309.2 to 313.5
     - 309.1 to 314.4
   * - PHY-facing registers, late (ps)
     - 358.1 to 362.9
     - 356.3 to 362.2
   * - late / early
     - 1.1553 to 1.1587
     - 1.1502 to 1.1536
   * - early width that the ratio leaves, 350 / ratio - 300 (ps)
     - 2.06 to 2.94
     - 3.39 to 4.29
   * - tightest leaf, span and room once centred (ps)
     - ``clk_mc_leaf_7_1``, 51.41, -0.71
     - ``clk_mc_leaf_7_1``, 49.94, +0.03
   * - whole spine, span and room once centred (ps)
     - 53.62, -1.81
     - 53.10, -1.55
   * - delay buffers ahead of the spine
     - 4
     - 3
   * - clk_mc core centre (ps)
     - 309.8
     - 312.7
   * - clk_mc skew, spread of mean arrivals (ps)
     - 30.9
     - 28.2
   * - slowest clock edge at a clk_mc register (ps)
     - 37.6
     - 37.6
   * - setup, worst slack (ps)
     - +29.99
     - +22.83
   * - hold, worst slack (ps)
     - +9.18
     - +9.18
   * - hold buffers inserted
     - 5,280
     - 5,382
   * - instances
     - 97,451
     - 97,552

The same register as above, at the clock tree stage of r21:

.. code-block:: text

   ============  ===========  =====  =========  =====  ======  ======  ==========  ======  ======  ====  ====  =====
   stage         cell         loads  pin        wire   early   late    late-early  cell    wire    pin   slew  wire
                                     fF         fF     ps      ps      ps          derate  derate  load        range
   ============  ===========  =====  =========  =====  ======  ======  ==========  ======  ======  ====  ====  =====
   clk_mc port   BUFx4 (SDC)  1      1.69-2.26  0.77   4.13    5.53    1.40        0.44    0.04    0.83  0.00  0.09
   port buffer   BUFx12f_L    14     5.81-8.12  1.64   19.86   23.71   3.85        2.14    0.04    1.14  0.42  0.11
   u_occ_mc ICG  ICGx2_L      1      0.37-0.49  0.04   14.69   17.17   2.48        1.59    0.00    0.33  0.55  0.00
   u_occ_mc OR   OR2x2_L      2      0.76-1.05  0.73   20.79   24.09   3.30        2.22    0.02    0.79  0.23  0.04
   spine_pad_2   BUFx4_L      1      0.38-0.53  0.08   23.92   27.18   3.26        2.55    0.01    0.22  0.46  0.02
   spine_pad_1   BUFx4_L      1      1.69-2.26  0.16   25.22   28.95   3.73        2.67    0.04    0.83  0.10  0.09
   spine_pad_0   BUFx12f_L    1      0.87-1.16  0.04   15.90   18.22   2.32        1.69    0.02    0.15  0.42  0.04
   spine_head    BUFx6f_L     1      1.68-2.27  1.29   16.57   19.15   2.58        1.70    0.08    0.51  0.11  0.18
   spine_root    BUFx24_L     2      3.35-4.53  15.54  32.48   37.03   4.55        2.76    0.71    0.13  0.38  0.56
   spine_1_0     BUFx24_L     2      3.35-4.53  8.02   32.20   36.77   4.57        3.16    0.29    0.23  0.52  0.38
   spine_2_1     BUFx24_L     2      3.35-4.53  3.94   27.32   31.16   3.84        2.75    0.17    0.29  0.35  0.29
   spine_3_2     BUFx24_L     2      3.35-4.53  2.13   25.06   28.50   3.44        2.59    0.09    0.29  0.28  0.19
   spine_4_5     BUFx24_L     4      2.47-3.29  1.54   23.99   27.10   3.11        2.50    0.06    0.22  0.23  0.11
   leaf_5_0      BUFx8_L      19     6.42-8.78  2.94   28.71   33.79   5.08        3.10    0.02    1.76  0.15  0.05
   whole path                                          310.83  358.34  47.51       31.84   1.58    7.72  4.20  2.17
   ============  ===========  =====  =========  =====  ======  ======  ==========  ======  ======  ====  ====  =====

Against the same register at r19's clock tree stage (ratio 1.1580, 15.6 ps from the pin ranges),
the range share fell by 1.5 ps to 14.1 ps. The smaller load on the OR gate gave 0.7 ps of it,
0.5 ps at the gate and 0.25 ps in the slew of the buffer behind it. The BUFx24 levels gave only
0.7 ps of the 1.8 ps foreseen. Each level still costs 0.6 to 1.1 ps, because the BUFx24's slew
slope carries the range into the next level and the root's long wire (15.5 fF) adds 0.56 ps of
wire range. The delay line gave only 0.16 ps back, since the trim chose its sizes for the centre
alone and put a BUFx4 in front of a BUFx12f (0.83 ps).

Verdict
-------

Drop as it stands. The ratio fell by 0.005 and the tightest leaf gained 0.74 ps of room at the
clock tree stage, but setup at the stage lost 7.2 ps and hold repair put in 102 more buffers, so
the layout was not run on to final and ``make check-clocks`` was not run on it.

The setup loss lies in clk_mac, whose tree and arrivals are the same in both builds (mean
arrivals 306.5 to 316.8 ps):

.. code-block:: text

   r19  u_mac.u_array.g_lane[5].g_used.u_lane.u_dot_add.s2_total[21]$_DFF_P_/D   29.99 (MET)
   r21  u_mac.u_array.g_lane[1].g_used.u_lane.u_dot_add.sum[27]$_DFF_P_/D        22.83 (MET)
   r19  clk_mc  u_mc.u_tracker.act_ready[151]$_SDFF_PP0_/D                       32.02 (MET)
   r21  clk_mc  u_mc.u_tracker.act_ready[351]$_SDFF_PP0_/D                       31.00 (MET)

The stage's setup repair found no violation in either build, and resized 6,473 cells in r21
against 9,778 in r19, so the clk_mac figure most likely follows from the other hold buffers and
their legalizing, not from the spine itself. The core branch's centre ended 2.9 ps late, because
its first delay buffer can no longer be trimmed, which moves hold between the core and the port
registers. Counted by the cell that each chain of hold buffers ends on:

.. list-table::
   :header-rows: 1

   * - hold buffers ending on
     - r19
     - r21
   * - D pins of PHY-facing registers
     - 2,986
     - 2,935
   * - south input buffers of PHY-facing registers
     - 73
     - 102
   * - D pins in u_mac, other u_mc, u_result_xfer, u_reg, u_read_xfer and u_desc_xfer
     - 990
     - 993
   * - logic gates and other port buffers
     - 1,231
     - 1,352
   * - total
     - 5,280
     - 5,382

The endpoints behind the logic gates, and the clk_mac paths, were not traced further. The two
spine changes are left in the work tree as a diff.

A next attempt should keep the core branch's centre at 310 ps with a trimmable cell behind the
first buffer. It should also let the trim weigh the pin range of the delay line's sizes. Even
then the gain is small, because the port and the controller set a third of the range and the
derates alone give 1.105. Only a smaller share of delay spent on pin capacitance lowers the
ratio further.
