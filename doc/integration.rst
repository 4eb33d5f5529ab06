Hoki-NDA integration notes
==========================

Hoki-NDA (top level ``hoki_nda``) is the near-data accelerator slice of the
DDR5 buffer device, one flat ASAP7 block with 13 SRAM macros. It faces the PHY
on its south edge, where it snoops the host's commands, takes the read data of
two ranks and sends its own commands and write data. The register port, the
array clock and the test pins are on the north edge. These notes are for the
team that places the block in the level above. Every figure comes from run r22,
the release run of release 1.0 (commit ``228968c``, tag ``v1.0``), unless
another run is named; release 1.3.1's own figures are in its section below,
under Clocks and in the port tables.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's RTL, a new layout of release 1.2's function with
three mends (doc/plan.rst, Release 1.3), laid out by release 1.0's flow with
one change to the ``clk_mc`` spine. For integration:

- Outline, pins, pin order, layers and the power grid are made by the same
  scripts as before and are unchanged. Cells, wires and the LEF abstract's
  inside are new, so the block's GDS, netlist, SPEF and timing models must all
  be taken again.
- ``ID`` reads 0x4E44_4103. A write-back whose operation will be skipped is
  acknowledged at once and leaves the array as it was, a ``QUEUE_PUSH`` waits
  while ``scan_en`` holds the queue, and the clock controllers start capture
  from any power-up state (doc/interface.rst). No new port or register.
- In shift the tester must change ``scan_in`` 1.0 to 5.0 ns after the
  registers' reference ``clk_scan`` arrival (Port timing below).
- The PHY-facing registers' ``clk_mc`` insertion lies inside 300 to 350 ps at
  SS with the derates, with 0.6 ps of room at the early end and 0.4 ps at the
  late end (Clocks below).
- There are no spare cells. Release 1.1's islands were cells of its ECO, and
  a later metal-only change of this layout would first need spares placed by
  the flow.

The figures under Clocks and the port tables under Port timing are release
1.3.1's, from its sign-off (r41; its release run r42 found the same). Where a figure below names an earlier run, it
is that release's and was not measured again on release 1.3.1.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 2, the revision field of ``ID`` and the
``COUNT_OVERFLOW`` flag of doc/interface.rst, made in metal alone on release
1.1's routed layout with ECO 1's spare cells (doc/plan.rst, ECO 2). For
integration:

- Base layers, pins, pin order, outline, the power grid and the fill are
  release 1.1's (sign-off's frozen check: no cell added, removed, moved or
  resized; the GDS differs in metal and via layers only). The block's LEF
  abstract is unchanged.
- ``ID`` reads 0x4E44_4102, and bit 31 of 0x00C to 0x00F is
  ``COUNT_OVERFLOW``. No new port, clock or register address.
- The clocks keep their structure. The 1,298 PHY-facing registers keep
  release 1.1's arrivals exactly, since every unchanged net kept its wiring,
  and three spare flops now hang on existing ``clk_mc`` and ``clk_reg`` core
  leaves.
- The timing models, abstract, netlist, SPEF and constraints are rebuilt from
  the ECO 2 layout with ``make eco2-views`` (build/eco2/layout/views) and
  checked by ``make check-views-eco2``.
- The spare cells left for a later metal change are listed in doc/plan.rst
  (ECO 2).
- Sign-off counts the port budgets from a register near each domain's mean
  clock arrival and picks that register anew in each release. The three new
  flops move the means a little (SS, func: ``clk_mc`` 300.34 ps against
  300.27 ps in release 1.1, ``clk_reg`` 166.37 ps against 165.29 ps), so
  release 1.2 takes ``u_mc.u_traffic.held[25]`` and ``u_reg.cfg_mask[12]``
  where release 1.1 took ``u_mc.u_wr_stage.word[141]`` and a ``g_status``
  synchronizer flop. The port figures of r29 differ from r26's by at most
  0.5 ps (``rank1_wr_*`` setup +0.5 ps; ``reg_*`` hold at SS and
  ``rank0_rd_*``, ``rank1_rd_*`` setup -0.5 ps).

Release 1.2 has release 1.1's 95,818 placed cells. Where a figure below names
r22 or r26, it holds for release 1.2 unless this section says otherwise. The
port tables under Port timing are release 1.2's, from its release run.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the traffic counters of
doc/interface.rst, made as an ECO on release 1.0's routed layout (doc/plan.rst,
ECO 1). For integration:

- Pins, pin order, outline, layers and the power grid are unchanged (sign-off's
  frozen check: pins, pin order and outline 0 changes, no release cell moved or
  resized). The block's LEF abstract differs only inside the core.
- New registers 0x00C to 0x00F (``RD_LINES_RANK0``, ``RD_LINES_RANK1``,
  ``WR_LINES_RANK0``, ``WR_LINES_RANK1``) and ``CTRL`` bit 3 ``SNAPSHOT``. No
  new port and no new clock.
- The clocks keep their structure. The 1,298 PHY-facing registers keep their
  arrivals to within 0.005 ps (runs/r24; 0.002 ps on sign-off's extraction in
  r26), and 241 new registers hang on the
  ``clk_mc`` and ``clk_reg`` core trees.
- The timing models, abstract, netlist, SPEF and constraints are rebuilt from
  the ECO layout with ``make eco1-views`` (build/eco1/layout/views), in the
  same way as release 1.0's, and ``make check-views-eco1`` checks them.
- 50 spare-cell islands stand over the core for later metal-only changes.

Release 1.1 places 95,818 cells (56.3% utilization) against release 1.0's
94,009. Where a figure below names r22, it is release 1.0's and holds for
release 1.1 unless this section says otherwise. The port tables under Port
timing of release 1.1, from its release run r26, stand in this document at
tag ``v1.1``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die (LEF ``SIZE``, ``CLASS BLOCK``, origin 0 0)
     - 250.56 x 125.28 um, 31,390 um2
     - r22 floorplan report and abstract
   * - core
     - 246.24 x 120.96 um, 2.16 um (eight rows) inside the die on every side
     - r22 floorplan report
   * - utilization
     - 51.5% at the floorplan, 55.5% placed
     - r22, ``make check-layout``
   * - placed cells
     - 94,009 (taps and fillers aside), 13 macros
     - r22, ``make check-layout``

The block is a 2:1 rectangle with its long edge south, sized in the Hoki-NDA
design plan (Floorplan) for 52% starting utilization.

Orientation
-----------

We place the block unrotated (north up), with the south edge facing the PHY's
channel. Every signal pin is on M5, whose tracks are vertical, so the pins only
work on the south and north edges. A rotation by 90 or 270 degrees puts them on
edges where M5 runs along the edge, and must not be used.

The byte lanes run from lane 0 at the west. A mirror about the vertical axis
(FN) reverses that order and fits only a PHY whose lanes run east to west. A
mirror about the horizontal axis puts the PHY-facing pins on the north, far
from the I/O registers, the read FIFO macros and the clk_mc spine, which all
stand along the south band.

Pins
----

All 1,517 signal pins are M5 rectangles of 0.024 x 0.084 um on the die edge, on
the M5 tracks (offset 0.012 um, pitch 0.048 um). The floorplan stage sets the
order, and the positions below are read from the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - pitch
     - span (x, um)
   * - south
     - 1,350
     - 0.144 um
     - 28.128 to 222.408
   * - north
     - 167
     - 0.48 um
     - 85.440 to 165.144

South edge, west to east:

- Byte lanes 0 to 15. Each lane holds 32 pins, with the two ranks interleaved:
  ``rank0_rd_data[8k+7:8k]``, ``rank1_rd_data[8k+7:8k]``,
  ``rank0_wr_data[8k+7:8k]``, ``rank1_wr_data[8k+7:8k]``, each byte from bit 0
  up.
- The command group in the middle, from x = 101.856 to 148.680 um:
  ``rank0_rd_valid``, ``rank1_rd_valid``, the snoop slots, ``clk_mc``
  (x = 125.184 um), ``rst_mc_n``, the accelerator slots, ``rank0_wr_valid``,
  ``rank1_wr_valid``. Each slot s of 40 pins runs valid, cmd (4 bits), rank,
  bank (5), row (18), col (11), and slot 0 comes first.
- Byte lanes 16 to 31, in the same order as lanes 0 to 15.

North edge, west to east:

- Chain ends of chains 0 to 19, as pairs ``scan_in[c]``, ``scan_out[c]``.
- Test and register clock pins: ``test_mode``, ``scan_en``,
  ``capture_trigger``, ``clk_scan``, ``clk_reg``, ``rst_reg_n``.
- The register port: ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[11]``,
  ``reg_wdata[0]`` to ``[31]``, then ``clk_mac``, ``rst_mac_n`` (beside the
  register port, at x = 129.600 um), ``reg_ack`` and ``reg_rdata[0]`` to
  ``[31]``.
- Chain ends of chains 20 to 39, as pairs again.

The meaning of each port is in the Hoki-NDA interface (Ports), and the
edges and budgets in the Hoki-NDA design plan (Interfaces). Note that
``snoop_col`` has no connection inside the block (the table of ports without
data timing below), so its pins load the level above with nothing but the pin
itself.

Layers
------

Inside the block, signals route on M2 to M7 and M1 carries the cell pins and
rails. M8 and M9 carry only power, as straps 2.0 um wide, one VDD and one VSS
strap in each 10 um (offset 5.0 um). The abstract blocks M1 to M9 and the
threshold implant layers over the whole outline, so the top may not route any
signal over the block on M1 to M9. It reaches the block only at the edge pins
and at the M9 supply straps. Wires above M9 are not described by the abstract
and have not been checked against the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (``USE POWER`` and
``USE GROUND`` in the abstract). The pins are the block's M9 straps, which run
north to south over the core.

The drop analysis assumes bumps of each rail on a 40 um grid, 18 a rail over the
die, with the VSS grid 15 um east of the VDD grid, and a pad footprint of 16 um
along its M9 strap. Each bump feeds its nearest strap of the net as a line of
nine points over those 16 um, 162 points a rail in all. The points are in the
sign-off configuration's power sources, made again by ``make power-sources``
whenever the grid changes. The level above must land its bumps on these straps
at this pitch or closer, or the figures below do not hold.

Sign-off's static drop at SS (0.63 V) was taken with ideal supplies at those
points, at the workload's 114.3 mW, with each macro at 2 mW:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - block limit
     - left of 3%
   * - VDD
     - 1.65% (10.4 mV)
     - ``u_read_xfer.g_slice[1].u_rf.u_rf`` (83.236, 28.080)
     - 3%
     - 1.35% (8.5 mV)
   * - VSS
     - 1.62% (10.2 mV)
     - ``u_result_xfer.g_slice[0].u_rf.u_rf`` (65.092, 28.080)
     - 3%
     - 1.38% (8.7 mV)

These are estimates, because the macros have typical-only Liberty and their
power is the 2 mW a macro that the sign-off configuration states. The drops of
stacked levels add, since the block's analysis starts from ideal bumps. The
shared budget from the supply to the block's cells is not on record. If the
block's own 3% is taken as that shared budget, the last column is all that the
package and the level above may drop ahead of the bumps, about 8.5 mV on
either rail. The level above should still get a budget of its own before its
grid is drawn.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source and edge
     - period
     - used in
   * - ``clk_mc``
     - PHY, DRAM CK/4, south
     - 1.1765 ns (850 MHz)
     - func, capture
   * - ``clk_mac``
     - device PLL, north
     - 1.000 ns
     - func, capture
   * - ``clk_reg``
     - sideband controller, north
     - 10 ns
     - func
   * - ``clk_scan``
     - tester, north
     - 10 ns
     - shift, and the register domain in capture

The three functional clocks are asynchronous to each other. Every path between
them is a synchronized crossing, bounded by ``set_max_delay
-ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``, so the level
above needs no phase relation between them.

Each clock passes a controller next to its port before its tree:
``u_occ_mc`` for ``clk_mc``, ``u_occ_mac`` for ``clk_mac`` and the glitch-free
mux ``u_clkmux_reg`` for ``clk_reg``. The controllers select ``clk_scan`` in
test mode, and the fast ones give the capture pulse pairs. The port pins are
where the level above hands over the clocks, and the insertion figures below
count from them.

The PHY launches the south inputs and captures the south outputs on its own
clock, so its launch clock must arrive at its flops as the block's ``clk_mc``
arrives at the block's 1,298 PHY-facing registers. The block holds that
insertion to a window of 300 to 350 ps at SS with the 5% derates (nominal
arrivals of about 316 to 333 ps), which the Hoki-NDA design plan (Clocks,
modes and resets) derives. The port delays count from the mean arrival at the
registers, for which sign-off takes one register near the mean as the
reference pin.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r41
     - made by
   * - ``clk_mc`` at the PHY-facing registers, SS, early
     - 300 to 350 ps
     - 300.6 to 302.9 ps
     - ``make check-clocks``, and ``make check-clocks-signoff`` on sign-off's
       own SPEF
   * - ``clk_mc`` at the PHY-facing registers, SS, late
     - 300 to 350 ps
     - 346.2 to 349.6 ps
     - the same
   * - least room to the window
     - above 0
     - 0.6 ps early, 0.4 ps late; at least 0.40 ps at both ends of every leaf
     - the same, and the spine trim's report
   * - ``clk_mc`` reference arrival for the port delays (SS / TT / FF)
     -
     - 303.5 / 224.4 / 179.2 ps
     - sign-off, reference rows of the timing facts
   * - spread of the registers on port paths about their mean
     - 5% of the period (58.8 ps)
     - 22.5 ps
     - sign-off, clocks check
   * - ``clk_mac`` latest late arrival
     - at most 350 ps
     - 306.3 ps
     - ``make check-clocks``
   * - skew (spread of mean arrivals) ``clk_mc`` / ``clk_mac`` / ``clk_reg``
     - at most 80 ps each
     - 33.0 / 14.2 / 3.8 ps
     - ``make check-clocks``

The final SPEF is made by the same extraction as sign-off's, so both window
checks read the same figures. At SS with the derates a register's late arrival
is 1.151 to 1.156 times its early one, so the window leaves about 3 ps for the
spread between registers (doc/plan.rst, Clock trees). The spine trim stage aims
at 0.5 ps at both ends of every leaf and ends at a least room of 0.40 ps.
Any change of the layout, the extraction rules or the derates can move
registers out, so the window must be checked again after every ECO. Sign-off
itself does not measure it. The ``clk_reg`` reference arrival for the register
port is 201.2 ps at SS, 149.9 ps at TT and 120.6 ps at FF.

In shift the tester holds ``test_mode`` and ``scan_en`` at 1 and drives
``clk_scan`` at up to 100 MHz, ``scan_in`` and the strobe of ``scan_out`` on
all 40 chains. It holds every functional input still. In capture it holds
``test_mode`` at 1 and ``scan_en`` at 0, keeps ``clk_mc`` and ``clk_mac``
running at their functional rates, and gives one rising edge of
``capture_trigger`` for each launch and capture pulse pair. The register domain
then runs on ``clk_scan``. The order of entry and exit, and the spacing of the
trigger, are in the Hoki-NDA interface (Test modes).

Resets
------

The three resets are active low and asynchronous at the pins. Each enters a
two-stage synchronizer of its own domain for assertion and release, and its
clock must run while it is low. In ``test_mode`` the synchronizers are
bypassed and the tester drives the resets directly.

The level above must keep this power-up order:

1. Assert ``rst_reg_n``, ``rst_mc_n`` and ``rst_mac_n`` together, with all
   three clocks running.
2. Hold ``rst_reg_n`` low over at least two rising edges of ``clk_reg``.
3. Release ``rst_mc_n`` and ``rst_mac_n`` no earlier than 40 ns (four
   ``clk_reg`` cycles) after ``rst_reg_n`` falls, and each after at least five
   cycles of its own clock.

Until the register domain's first clock edge its request flops hold whatever
they powered up with, and a fast domain out of reset earlier would take that
as a push or an arm. What each reset does when it is asserted alone, and how
the host handles ``rst_mc_n`` with its replica, is in the Hoki-NDA interface
(Resets).

Port timing
-----------

The port budgets below are those of the constraints and of the sign-off
configuration. Every input is registered at its pin and every output comes
from a register at its pin. The timing models carry no budgets, so the level
above applies its own and must meet these at every corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max / min)
     - output delay (max / min)
   * - ``snoop_*``
     - ``clk_mc``
     - 640 / 0 ps
     -
   * - ``rank0_rd_*``, ``rank1_rd_*``
     - ``clk_mc``
     - 420 / 0 ps
     -
   * - ``rank0_wr_*``, ``rank1_wr_*``, ``accel_*``
     - ``clk_mc``
     -
     - 470 / 0 ps
   * - ``reg_*``
     - ``clk_reg``
     - 4.5 / 0 ns
     - 4.5 / 0 ns
   * - ``scan_in*`` in shift
     - ``clk_scan``
     - 5.0 / 1.0 ns
     -
   * - every output in shift
     - ``clk_scan``
     -
     - 470 ps / no hold (470 ps)
   * - resets, ``capture_trigger``, scan ends outside shift
     - none
     - bounded at 1.0 ns, no hold check
     - bounded at 1.0 ns, no hold check

The ports are driven in the constraints by ``BUFx4_ASAP7_75t_L`` and each
output carries 4 fF. In shift the functional inputs are held at 0 by case
analysis. The specification gives the scan ports no budget, so the block states
its own for the tester in shift (from release 1.3), counted like the others
from the registers' mean clock arrival: ``scan_in`` changes between 1.0 and
5.0 ns after it, and the tester strobes every output at a rising edge of
``clk_scan`` with 470 ps of setup and no hold, which the constraints state as a
minimum output delay of 470 ps (an output may change up to 470 ps before the
mean arrival). The 1.0 ns minimum of ``scan_in`` is a hold
requirement on the source. ``clk_scan`` reaches the first flop of a chain
through its clock controller and a core tree, so a ``scan_in`` that changes
sooner after the edge can be taken a cycle early, which shifts every pattern
of the chain by one bit. In capture the register port is worked on
``clk_scan`` and bounded like an asynchronous path.

The shift figures of release 1.3.1 from sign-off's hold reports (r41), as
times after the rising edge of ``clk_scan`` at the block's pin, give the level
above what the budgets leave. Sign-off counts the budgets from the register
whose arrival lies nearest the registers' mean at every corner. In shift the
``clk_scan`` registers fall into groups some 50 ps apart, so at SS that
register (``u_mc.u_issue.desc_overflow``) arrives 26 ps after the mean.

.. list-table::
   :header-rows: 1

   * - corner
     - reference ``clk_scan`` arrival (mean of the port registers)
     - ``scan_in`` must not change before
     - earliest output change
     - hold slack of ``scan_in`` with the 1.0 ns minimum
   * - SS
     - 350.8 ps (324.7 ps)
     - 395.7 ps
     - 339.6 ps (``scan_out[6]``)
     - +955.1 ps
   * - TT
     - 221.6 ps (242.5 ps)
     - 296.1 ps
     - 240.2 ps
     - +925.5 ps
   * - FF
     - 178.2 ps (195.7 ps)
     - 240.3 ps
     - 187.2 ps
     - +937.9 ps

The worst ``scan_in`` path is ``scan_in[23]`` into the SI pin of
``u_mc.u_tracker.pre_ready[159]`` at SS and TT, and ``scan_in[24]`` into
``u_mc.u_tracker.pre_ready[95]`` at FF.

The tables below are release 1.3.1's. They come from sign-off's own timing
reports of the layout in r41, its whole sign-off (``build/signoff/timing``),
made by

.. code-block:: text

   python3 scripts/port_timing.py build/signoff/timing --run r41 \
     --netlist build/layout/final.v --hidden 'capture:reg_*' --hidden 'rst_*_n' \
     --hidden 'capture:rank0_rd_*' --hidden 'capture:rank1_rd_*' \
     --hidden 'func:rank0_rd_*' --hidden 'func:rank1_rd_*'

and pasted here unchanged. They are the evidence that the south-edge ports
meet their delays at every corner. Release 1.3's tables (r36) stand in this
document at tag ``v1.3``, release 1.2's (r29) at ``v1.2``, release 1.1's
(r26) at ``v1.1`` and release 1.0's (r22) at ``v1.0``.

The script reads three of sign-off's files in each mode and corner, and the
netlist of the timed layout (``build/layout/final.v``):

- ``sta.tsv`` holds one row for each timed endpoint and path group (about 30,000
  a side), with the worst slack there and the start of that path. Output ports
  are endpoints, so each output's worst path is there exactly.
- An input port shows in ``sta.tsv`` only where its path is its endpoint's
  worst. The script follows each input through the netlist, with the timer's own
  cell arcs from ``sta.tsv``, to every register, macro or output that it
  reaches, and keeps a group's figure only if no such endpoint has a worse row
  that starts elsewhere. Where one has, the group's worst path is in no report,
  the cell reads "not in the reports" and the script fails unless the cell is
  named with ``--hidden``.
- ``setup.rpt`` and ``hold.rpt`` hold the five worst paths of each path group
  (by clock, and the bounded paths), 19 to 25 paths a report, so their union
  holds the five worst of the mode. Port paths appear there only when they are
  among those.

Four groups are hidden in r41, all on setup:

- In capture the register port's inputs are bounded like the resets, and
  ``reg_req`` meets ``rst_reg_n`` (which acts directly in test mode) in the
  logic ahead of ``u_reg.req_in``. That flop's row starts at ``rst_reg_n``
  (451.7 ps at SS, 640.6 ps at TT, 742.4 ps at FF), so the register port's own
  worst setup path in capture is not on record at any corner.
- ``rank0_rd_valid`` and ``rank1_rd_valid`` meet the ``clk_mc`` reset ahead of
  ``u_mc.u_rd_capture.pin_valid[0]`` and ``[1]``. In func at SS those flops'
  rows start at the reset synchronizer (368.9 and 352.0 ps), and in capture at
  SS and TT at ``rst_mc_n`` (250.5 and 234.7 ps at SS, 493.7 and 483.3 ps at
  TT), so the two read groups' worst setup path there is not on record. Their
  paths into those two flops have at least that slack, and the groups' figures
  at the other corners are on record.
- The resets reach most registers through logic that other registers share.
  Their worst setup path is on record in shift and in capture at TT and FF,
  and hidden in func at every corner and in capture at SS. Their hold is not
  checked in any mode.

In capture and shift the resets act directly. In shift the worst path is from
``rst_reg_n`` into ``u_reg.cfg_scale[3]``, bounded at 1.0 ns (58.7 ps of slack
at SS), and the worst into the command outputs starts at ``rst_mc_n`` and is
bounded at 1.0 ns less the 470 ps output budget (136.3 ps at SS into
``accel_bank[3]``).

A setup figure of about 5 ns on ``reg_*`` is the 4.5 ns budget in a 10 ns
period. The least hold slack of a port is 8.6 ps at FF on ``reg_wdata[30]``
(11.8 ps on ``reg_wdata[5]`` in release 1.3).

.. Tables made by scripts/port_timing.py from run r41; do not edit by hand.

.. list-table:: Port groups in func mode (r41), worst slack (ps)
   :header-rows: 1
   :widths: 10 6 7 14 26 7 14 26

   * - Group
     - Corner
     - Setup
     - Port
     - Far register
     - Hold
     - Port
     - Far register
   * - ``snoop_*``
     - SS
     - 247.8
     - ``snoop_rank[0]``
     - ``u_mc.u_snoop.pin_rank[0]$_DFF_P_``
     - 51.4
     - ``snoop_valid[1]``
     - ``u_mc.u_snoop.pin_valid[1]$_SDFF_PP0_``
   * - ``rank0_rd_*``
     - SS
     - not in the reports
     - 
     - 
     - 55.3
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - ``rank1_rd_*``
     - SS
     - not in the reports
     - 
     - 
     - 60.7
     - ``rank1_rd_data[72]``
     - ``u_mc.u_rd_capture.pin_data[328]$_DFF_P_``
   * - ``rank0_wr_*``
     - SS
     - 514.7
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 113.0
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - SS
     - 518.4
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 113.4
     - ``rank1_wr_data[228]``
     - ``u_mc.u_wr_stage.rank1_wr_data[228]$_DFF_P_``
   * - ``accel_*``
     - SS
     - 290.9
     - ``accel_bank[3]``
     - ``u_rst_mc.u_sync.q$_DFF_P_``
     - 111.4
     - ``accel_col[0]``
     - ``u_mc.u_issue.pin_col[0]$_DFF_P_``
   * - ``reg_*``
     - SS
     - 4958.7
     - ``reg_rdata[25]``
     - ``u_reg.reg_rdata[25]$_DFFE_PP_``
     - 21.6
     - ``reg_wdata[30]``
     - ``u_reg.wdata_in[30]$_DFF_P_``
   * - scan and test
     - SS
     - 778.3
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - constant, false path
     - 
     - 
   * - ``rst_*_n``
     - SS
     - not in the reports
     - 
     - 
     - false path
     - 
     - 
   * - ``snoop_*``
     - TT
     - 334.5
     - ``snoop_row[68]``
     - ``u_mc.u_snoop.pin_row[68]$_DFF_P_``
     - 26.9
     - ``snoop_valid[1]``
     - ``u_mc.u_snoop.pin_valid[1]$_SDFF_PP0_``
   * - ``rank0_rd_*``
     - TT
     - 552.7
     - ``rank0_rd_data[27]``
     - ``u_mc.u_rd_capture.pin_data[27]$_DFF_P_``
     - 30.6
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - ``rank1_rd_*``
     - TT
     - 552.4
     - ``rank1_rd_data[147]``
     - ``u_mc.u_rd_capture.pin_data[403]$_DFF_P_``
     - 37.8
     - ``rank1_rd_data[72]``
     - ``u_mc.u_rd_capture.pin_data[328]$_DFF_P_``
   * - ``rank0_wr_*``
     - TT
     - 564.1
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 75.2
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - TT
     - 566.1
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 75.8
     - ``rank1_wr_data[191]``
     - ``u_mc.u_wr_stage.rank1_wr_data[191]$_DFF_P_``
   * - ``accel_*``
     - TT
     - 404.0
     - ``accel_bank[3]``
     - ``u_rst_mc.u_sync.q$_DFF_P_``
     - 75.5
     - ``accel_col[0]``
     - ``u_mc.u_issue.pin_col[0]$_DFF_P_``
   * - ``reg_*``
     - TT
     - 5033.0
     - ``reg_rdata[25]``
     - ``u_reg.reg_rdata[25]$_DFFE_PP_``
     - 13.0
     - ``reg_wdata[30]``
     - ``u_reg.wdata_in[30]$_DFF_P_``
   * - scan and test
     - TT
     - 854.6
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - constant, false path
     - 
     - 
   * - ``rst_*_n``
     - TT
     - not in the reports
     - 
     - 
     - false path
     - 
     - 
   * - ``snoop_*``
     - FF
     - 377.7
     - ``snoop_row[68]``
     - ``u_mc.u_snoop.pin_row[68]$_DFF_P_``
     - 14.7
     - ``snoop_valid[1]``
     - ``u_mc.u_snoop.pin_valid[1]$_SDFF_PP0_``
   * - ``rank0_rd_*``
     - FF
     - 596.5
     - ``rank0_rd_data[186]``
     - ``u_mc.u_rd_capture.pin_data[186]$_DFF_P_``
     - 18.5
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - ``rank1_rd_*``
     - FF
     - 597.1
     - ``rank1_rd_data[147]``
     - ``u_mc.u_rd_capture.pin_data[403]$_DFF_P_``
     - 21.2
     - ``rank1_rd_data[72]``
     - ``u_mc.u_rd_capture.pin_data[328]$_DFF_P_``
   * - ``rank0_wr_*``
     - FF
     - 593.2
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 53.4
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - FF
     - 593.7
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 53.2
     - ``rank1_wr_data[143]``
     - ``u_mc.u_wr_stage.rank1_wr_data[143]$_DFF_P_``
   * - ``accel_*``
     - FF
     - 460.8
     - ``accel_cmd[4]``
     - ``u_rst_mc.u_sync.q$_DFF_P_``
     - 53.4
     - ``accel_row[8]``
     - ``u_mc.u_issue.pin_row[8]$_SDFF_PP0_``
   * - ``reg_*``
     - FF
     - 5074.6
     - ``reg_rdata[25]``
     - ``u_reg.reg_rdata[25]$_DFFE_PP_``
     - 8.6
     - ``reg_wdata[30]``
     - ``u_reg.wdata_in[30]$_DFF_P_``
   * - scan and test
     - FF
     - 896.9
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - constant, false path
     - 
     - 
   * - ``rst_*_n``
     - FF
     - not in the reports
     - 
     - 
     - false path
     - 
     - 

.. list-table:: Port groups in shift mode (r41), worst slack (ps)
   :header-rows: 1
   :widths: 10 6 7 14 26 7 14 26

   * - Group
     - Corner
     - Setup
     - Port
     - Far register
     - Hold
     - Port
     - Far register
   * - ``snoop_*``
     - SS
     - constant, not connected
     - 
     - 
     - constant, not connected
     - 
     - 
   * - ``rank0_rd_*``
     - SS
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - ``rank1_rd_*``
     - SS
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - ``rank0_wr_*``
     - SS
     - 9062.2
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 593.0
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - SS
     - 9065.9
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 593.4
     - ``rank1_wr_data[228]``
     - ``u_mc.u_wr_stage.rank1_wr_data[228]$_DFF_P_``
   * - ``accel_*``
     - SS
     - 136.3
     - ``accel_bank[3]``
     - ``rst_mc_n`` (port)
     - 591.4
     - ``accel_col[0]``
     - ``u_mc.u_issue.pin_col[0]$_DFF_P_``
   * - ``reg_*``
     - SS
     - 9134.6
     - ``reg_rdata[25]``
     - ``u_reg.reg_rdata[25]$_DFFE_PP_``
     - 487.3
     - ``reg_rdata[5]``
     - ``u_reg.reg_rdata[5]$_DFFE_PP_``
   * - scan and test
     - SS
     - 778.3
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - 458.8
     - ``scan_out[6]``
     - ``u_reg.addr_in[3]$_DFF_P_``
   * - ``rst_*_n``
     - SS
     - 58.7
     - ``rst_reg_n``
     - ``u_reg.cfg_scale[3]$_DFFE_PP_``
     - false path
     - 
     - 
   * - ``snoop_*``
     - TT
     - constant, not connected
     - 
     - 
     - constant, not connected
     - 
     - 
   * - ``rank0_rd_*``
     - TT
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - ``rank1_rd_*``
     - TT
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - ``rank0_wr_*``
     - TT
     - 9070.3
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 590.9
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - TT
     - 9072.3
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 591.4
     - ``rank1_wr_data[191]``
     - ``u_mc.u_wr_stage.rank1_wr_data[191]$_DFF_P_``
   * - ``accel_*``
     - TT
     - 253.0
     - ``accel_bank[3]``
     - ``rst_mc_n`` (port)
     - 591.2
     - ``accel_col[0]``
     - ``u_mc.u_issue.pin_col[0]$_DFF_P_``
   * - ``reg_*``
     - TT
     - 9130.0
     - ``reg_rdata[25]``
     - ``u_reg.reg_rdata[25]$_DFFE_PP_``
     - 513.1
     - ``reg_rdata[5]``
     - ``u_reg.reg_rdata[5]$_DFFE_PP_``
   * - scan and test
     - TT
     - 854.6
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - 488.6
     - ``scan_out[6]``
     - ``u_reg.addr_in[3]$_DFF_P_``
   * - ``rst_*_n``
     - TT
     - 253.0
     - ``rst_mc_n``
     - ``accel_bank[3]`` (port)
     - false path
     - 
     - 
   * - ``snoop_*``
     - FF
     - constant, not connected
     - 
     - 
     - constant, not connected
     - 
     - 
   * - ``rank0_rd_*``
     - FF
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - ``rank1_rd_*``
     - FF
     - constant
     - 
     - 
     - constant
     - 
     - 
   * - ``rank0_wr_*``
     - FF
     - 9108.2
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 561.3
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - FF
     - 9108.8
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 561.1
     - ``rank1_wr_data[143]``
     - ``u_mc.u_wr_stage.rank1_wr_data[143]$_DFF_P_``
   * - ``accel_*``
     - FF
     - 310.4
     - ``accel_cmd[4]``
     - ``rst_mc_n`` (port)
     - 561.2
     - ``accel_row[8]``
     - ``u_mc.u_issue.pin_row[8]$_SDFF_PP0_``
   * - ``reg_*``
     - FF
     - 9159.0
     - ``reg_rdata[25]``
     - ``u_reg.reg_rdata[25]$_DFFE_PP_``
     - 499.7
     - ``reg_rdata[7]``
     - ``u_reg.reg_rdata[7]$_DFFE_PP_``
   * - scan and test
     - FF
     - 896.9
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - 479.0
     - ``scan_out[6]``
     - ``u_reg.addr_in[3]$_DFF_P_``
   * - ``rst_*_n``
     - FF
     - 310.4
     - ``rst_mc_n``
     - ``accel_cmd[4]`` (port)
     - false path
     - 
     - 

.. list-table:: Port groups in capture mode (r41), worst slack (ps)
   :header-rows: 1
   :widths: 10 6 7 14 26 7 14 26

   * - Group
     - Corner
     - Setup
     - Port
     - Far register
     - Hold
     - Port
     - Far register
   * - ``snoop_*``
     - SS
     - 247.8
     - ``snoop_rank[0]``
     - ``u_mc.u_snoop.pin_rank[0]$_DFF_P_``
     - 51.4
     - ``snoop_valid[1]``
     - ``u_mc.u_snoop.pin_valid[1]$_SDFF_PP0_``
   * - ``rank0_rd_*``
     - SS
     - not in the reports
     - 
     - 
     - 55.3
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - ``rank1_rd_*``
     - SS
     - not in the reports
     - 
     - 
     - 60.7
     - ``rank1_rd_data[72]``
     - ``u_mc.u_rd_capture.pin_data[328]$_DFF_P_``
   * - ``rank0_wr_*``
     - SS
     - 514.7
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 113.0
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - SS
     - 518.4
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 113.4
     - ``rank1_wr_data[228]``
     - ``u_mc.u_wr_stage.rank1_wr_data[228]$_DFF_P_``
   * - ``accel_*``
     - SS
     - 136.3
     - ``accel_bank[3]``
     - ``rst_mc_n`` (port)
     - 111.4
     - ``accel_col[0]``
     - ``u_mc.u_issue.pin_col[0]$_DFF_P_``
   * - ``reg_*``
     - SS
     - not in the reports
     - 
     - 
     - false path
     - 
     - 
   * - scan and test
     - SS
     - 778.3
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - constant, false path
     - 
     - 
   * - ``rst_*_n``
     - SS
     - not in the reports
     - 
     - 
     - false path
     - 
     - 
   * - ``snoop_*``
     - TT
     - 334.5
     - ``snoop_row[68]``
     - ``u_mc.u_snoop.pin_row[68]$_DFF_P_``
     - 26.9
     - ``snoop_valid[1]``
     - ``u_mc.u_snoop.pin_valid[1]$_SDFF_PP0_``
   * - ``rank0_rd_*``
     - TT
     - not in the reports
     - 
     - 
     - 30.6
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - ``rank1_rd_*``
     - TT
     - not in the reports
     - 
     - 
     - 37.8
     - ``rank1_rd_data[72]``
     - ``u_mc.u_rd_capture.pin_data[328]$_DFF_P_``
   * - ``rank0_wr_*``
     - TT
     - 564.1
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 75.2
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - TT
     - 566.1
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 75.8
     - ``rank1_wr_data[191]``
     - ``u_mc.u_wr_stage.rank1_wr_data[191]$_DFF_P_``
   * - ``accel_*``
     - TT
     - 253.0
     - ``accel_bank[3]``
     - ``rst_mc_n`` (port)
     - 75.5
     - ``accel_col[0]``
     - ``u_mc.u_issue.pin_col[0]$_DFF_P_``
   * - ``reg_*``
     - TT
     - not in the reports
     - 
     - 
     - false path
     - 
     - 
   * - scan and test
     - TT
     - 854.6
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - constant, false path
     - 
     - 
   * - ``rst_*_n``
     - TT
     - 253.0
     - ``rst_mc_n``
     - ``accel_bank[3]`` (port)
     - false path
     - 
     - 
   * - ``snoop_*``
     - FF
     - 377.7
     - ``snoop_row[68]``
     - ``u_mc.u_snoop.pin_row[68]$_DFF_P_``
     - 14.7
     - ``snoop_valid[1]``
     - ``u_mc.u_snoop.pin_valid[1]$_SDFF_PP0_``
   * - ``rank0_rd_*``
     - FF
     - 596.5
     - ``rank0_rd_data[186]``
     - ``u_mc.u_rd_capture.pin_data[186]$_DFF_P_``
     - 18.5
     - ``rank0_rd_valid``
     - ``u_mc.u_rd_capture.pin_valid[0]$_SDFF_PP0_``
   * - ``rank1_rd_*``
     - FF
     - 597.1
     - ``rank1_rd_data[147]``
     - ``u_mc.u_rd_capture.pin_data[403]$_DFF_P_``
     - 21.2
     - ``rank1_rd_data[72]``
     - ``u_mc.u_rd_capture.pin_data[328]$_DFF_P_``
   * - ``rank0_wr_*``
     - FF
     - 593.2
     - ``rank0_wr_data[20]``
     - ``u_mc.u_wr_stage.rank0_wr_data[20]$_DFF_P_``
     - 53.4
     - ``rank0_wr_data[14]``
     - ``u_mc.u_wr_stage.rank0_wr_data[14]$_DFF_P_``
   * - ``rank1_wr_*``
     - FF
     - 593.7
     - ``rank1_wr_data[132]``
     - ``u_mc.u_wr_stage.rank1_wr_data[132]$_DFF_P_``
     - 53.2
     - ``rank1_wr_data[143]``
     - ``u_mc.u_wr_stage.rank1_wr_data[143]$_DFF_P_``
   * - ``accel_*``
     - FF
     - 310.4
     - ``accel_cmd[4]``
     - ``rst_mc_n`` (port)
     - 53.4
     - ``accel_row[8]``
     - ``u_mc.u_issue.pin_row[8]$_SDFF_PP0_``
   * - ``reg_*``
     - FF
     - not in the reports
     - 
     - 
     - false path
     - 
     - 
   * - scan and test
     - FF
     - 896.9
     - ``capture_trigger``
     - ``u_occ_mc.u_sync_trigger.meta$_DFF_P_``
     - constant, false path
     - 
     - 
   * - ``rst_*_n``
     - FF
     - 310.4
     - ``rst_mc_n``
     - ``accel_cmd[4]`` (port)
     - false path
     - 
     - 

.. list-table:: Ports without data timing (r41)
   :header-rows: 1
   :widths: 20 30

   * - Ports
     - Reason
   * - ``clk_mac``
     - clock
   * - ``clk_mc``
     - clock
   * - ``clk_reg``
     - clock
   * - ``clk_scan``
     - clock
   * - ``snoop_col[43:0]``
     - not connected inside

.. list-table:: Worst setup paths in func mode at SS (r41), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mac.u_array.g_direct.dot_x[45]$_DFFE_PP_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_dot_mul.product[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 34.0
     - 904.3
     - ``_119875_`` (XNOR2x2_ASAP7_75t_R) 60.2
     - 0.0
     - -8.6
     - data path, 24 cells
   * - ``u_mac.u_array.g_direct.dot_weight[105]$_DFF_P_``
     - ``u_mac.u_array.g_lane[6].g_used.u_lane.u_dot_mul.product[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 35.0
     - 903.3
     - ``_108445_`` (FAx1_ASAP7_75t_L) 79.0
     - 0.0
     - -7.4
     - data path, 21 cells
   * - ``u_mac.u_array.g_direct.dot_weight[8]$_DFF_P_``
     - ``u_mac.u_array.g_lane[0].g_used.u_lane.u_dot_mul.product[22]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 35.1
     - 900.5
     - ``_127577_`` (OA211x2_ASAP7_75t_R) 59.3
     - 0.1
     - -16.1
     - data path, 25 cells
   * - ``u_mac.u_array.g_direct.dot_x[45]$_DFFE_PP_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_dot_mul.product[17]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 35.3
     - 903.3
     - ``_119865_`` (AO331x1_ASAP7_75t_R) 58.9
     - 0.0
     - -8.6
     - data path, 25 cells
   * - ``u_mac.u_array.g_direct.dot_weight[8]$_DFF_P_``
     - ``u_mac.u_array.g_lane[0].g_used.u_lane.u_dot_mul.product[29]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 36.7
     - 888.9
     - ``_094445_`` (OR4x1_ASAP7_75t_SL) 52.6
     - 0.3
     - -17.2
     - data path, 24 cells

.. list-table:: Worst hold paths in func mode at FF (r41), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``reg_wdata[30]``
     - ``u_reg.wdata_in[30]$_DFF_P_``
     - clk_reg
     - clk_reg
     - 8.6
     - 40.7
     - ``input552`` (BUFx4_ASAP7_75t_L) 23.1
     - 17.4
     - 18.5
     - port hold at zero input delay
   * - ``u_mc.u_wr_stage.rank0_wr_data[130]$_DFF_P_``
     - ``u_mc.u_wr_stage.rank0_wr_data[135]$_DFF_P_``
     - clk_mc
     - clk_mc
     - 9.5
     - 29.3
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[613]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[648]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 9.7
     - 29.6
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_snoop.pin_row[4]$_DFF_P_``
     - ``u_mc.u_snoop.pin_row[2]$_DFF_P_``
     - clk_mc
     - clk_mc
     - 9.8
     - 29.0
     - 
     - 0.1
     - 4.6
     - clock-to-output alone, no logic
   * - ``u_mc.u_wr_stage.rank0_wr_data[150]$_DFF_P_``
     - ``u_mc.u_wr_stage.rank0_wr_data[145]$_DFF_P_``
     - clk_mc
     - clk_mc
     - 9.8
     - 29.2
     - 
     - 0.1
     - 5.6
     - clock-to-output alone, no logic

.. list-table:: Worst setup paths in shift mode at SS (r41), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``rst_reg_n``
     - ``u_reg.cfg_scale[3]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 58.7
     - 918.8
     - ``_123632_`` (AND3x1_ASAP7_75t_R) 105.7
     - 2.0
     - 
     - path bound 1000 ps
   * - ``rst_reg_n``
     - ``u_reg.cfg_scale[1]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 59.0
     - 918.5
     - ``_123632_`` (AND3x1_ASAP7_75t_R) 105.7
     - 2.0
     - 
     - path bound 1000 ps
   * - ``rst_reg_n``
     - ``u_reg.cfg_scale[2]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 59.0
     - 918.5
     - ``_123632_`` (AND3x1_ASAP7_75t_R) 105.7
     - 2.0
     - 
     - path bound 1000 ps
   * - ``rst_reg_n``
     - ``u_reg.cfg_scale[7]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 67.3
     - 910.3
     - ``_123632_`` (AND3x1_ASAP7_75t_R) 105.7
     - 2.0
     - 
     - path bound 1000 ps
   * - ``rst_reg_n``
     - ``u_reg.cfg_mask[55]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 68.0
     - 909.5
     - ``_123632_`` (AND3x1_ASAP7_75t_R) 105.7
     - 2.0
     - 
     - path bound 1000 ps

.. list-table:: Worst hold paths in shift mode at FF (r41), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mc.u_wr_stage.rank0_wr_data[130]$_DFF_P_``
     - ``u_mc.u_wr_stage.rank0_wr_data[135]$_DFF_P_``
     - clk_scan
     - clk_scan
     - 9.5
     - 29.2
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[613]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[648]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 9.7
     - 29.5
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_snoop.pin_row[4]$_DFF_P_``
     - ``u_mc.u_snoop.pin_row[2]$_DFF_P_``
     - clk_scan
     - clk_scan
     - 9.8
     - 29.1
     - 
     - 0.1
     - 4.5
     - clock-to-output alone, no logic
   * - ``u_mc.u_wr_stage.rank0_wr_data[150]$_DFF_P_``
     - ``u_mc.u_wr_stage.rank0_wr_data[145]$_DFF_P_``
     - clk_scan
     - clk_scan
     - 9.8
     - 29.2
     - 
     - 0.1
     - 5.6
     - clock-to-output alone, no logic
   * - ``u_reg.cfg_scale[13]$_DFFE_PP_``
     - ``u_reg.cfg_scale[12]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 9.9
     - 28.8
     - 
     - 0.1
     - 4.7
     - clock-to-output alone, no logic

.. list-table:: Worst setup paths in capture mode at SS (r41), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mac.u_array.g_direct.dot_x[45]$_DFFE_PP_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_dot_mul.product[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 34.0
     - 904.3
     - ``_119875_`` (XNOR2x2_ASAP7_75t_R) 60.2
     - 0.0
     - -8.6
     - data path, 24 cells
   * - ``u_mac.u_array.g_direct.dot_weight[105]$_DFF_P_``
     - ``u_mac.u_array.g_lane[6].g_used.u_lane.u_dot_mul.product[21]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 35.0
     - 903.3
     - ``_108445_`` (FAx1_ASAP7_75t_L) 79.0
     - 0.0
     - -7.4
     - data path, 21 cells
   * - ``u_mac.u_array.g_direct.dot_weight[8]$_DFF_P_``
     - ``u_mac.u_array.g_lane[0].g_used.u_lane.u_dot_mul.product[22]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 35.1
     - 900.5
     - ``_127577_`` (OA211x2_ASAP7_75t_R) 59.3
     - 0.1
     - -16.1
     - data path, 25 cells
   * - ``u_mac.u_array.g_direct.dot_x[45]$_DFFE_PP_``
     - ``u_mac.u_array.g_lane[2].g_used.u_lane.u_dot_mul.product[17]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 35.3
     - 903.3
     - ``_119865_`` (AO331x1_ASAP7_75t_R) 58.9
     - 0.0
     - -8.6
     - data path, 25 cells
   * - ``u_mac.u_array.g_direct.dot_weight[8]$_DFF_P_``
     - ``u_mac.u_array.g_lane[0].g_used.u_lane.u_dot_mul.product[29]$_DFF_P_``
     - clk_mac
     - clk_mac
     - 36.7
     - 888.9
     - ``_094445_`` (OR4x1_ASAP7_75t_SL) 52.6
     - 0.3
     - -17.2
     - data path, 24 cells

.. list-table:: Worst hold paths in capture mode at FF (r41), times in ps
   :header-rows: 1
   :widths: 18 18 6 6 6 6 18 6 6 10

   * - Start
     - End
     - Launch
     - Capture
     - Slack
     - Data path
     - Largest cell
     - Largest wire
     - Skew
     - Limit
   * - ``u_mc.u_wr_stage.rank0_wr_data[130]$_DFF_P_``
     - ``u_mc.u_wr_stage.rank0_wr_data[135]$_DFF_P_``
     - clk_mc
     - clk_mc
     - 9.5
     - 29.3
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_tracker.row[613]$_DFFE_PP_``
     - ``u_mc.u_tracker.row[648]$_DFFE_PP_``
     - clk_mc
     - clk_mc
     - 9.7
     - 29.6
     - 
     - 0.1
     - 5.0
     - clock-to-output alone, no logic
   * - ``u_mc.u_snoop.pin_row[4]$_DFF_P_``
     - ``u_mc.u_snoop.pin_row[2]$_DFF_P_``
     - clk_mc
     - clk_mc
     - 9.8
     - 29.0
     - 
     - 0.1
     - 4.6
     - clock-to-output alone, no logic
   * - ``u_mc.u_wr_stage.rank0_wr_data[150]$_DFF_P_``
     - ``u_mc.u_wr_stage.rank0_wr_data[145]$_DFF_P_``
     - clk_mc
     - clk_mc
     - 9.8
     - 29.2
     - 
     - 0.1
     - 5.6
     - clock-to-output alone, no logic
   * - ``u_reg.cfg_scale[13]$_DFFE_PP_``
     - ``u_reg.cfg_scale[12]$_DFFE_PP_``
     - clk_scan
     - clk_scan
     - 9.9
     - 28.8
     - 
     - 0.1
     - 4.7
     - clock-to-output alone, no logic

Views
-----

``make views`` gathers the hand-off views in ``build/layout/views``, and
``make check-views`` checks them. They are built from the final layout and its
SPEF, which is the same extraction that sign-off makes (the kit's rules in
OpenROAD on the final DEF). They are not committed: the six timing models and
the abstract come to 24.0 MB, over the 20 MB that the repository takes for
views, the gzip form would be compared byte for byte rather than within the
rebuilt check's Liberty tolerance, and every file starts with the layout
tool's own header line. A clean checkout rebuilds them exactly (three builds
of the r19 views were byte-identical).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - file
     - holds
     - how it is built, and what it leaves out
   * - ``hoki_nda_MODE_slow.lib``, ``hoki_nda_MODE_fast.lib`` for func, shift
       and capture
     - a timing model of the block in that mode, at SS (slow) or FF (fast)
     - The timer's model writer on the final database with the final SPEF and
       the mode's constraints, one corner loaded in each session, because with
       both loaded the fast model took the slow corner's clock-to-output. There
       is no TT model. The writer drops path exceptions given with
       ``-through`` or ``-to``, so the crossings' bounds are missing and the
       models may be tighter than the block. No driving cell is set on the
       ports (a driving cell on a clock port adds its delay into every arc),
       and the level above must give its own drive. The delay arcs are
       nominal, so the level above applies its own derate, while the check
       arcs hold the block's 5%. Arcs through the macros rest on their
       typical-only Liberty and are estimates.
   * - ``hoki_nda.lef``
     - the abstract: outline, pins, VDD and VSS straps on M9, obstructions
     - Written once, in the func slow session, with every layer that the block
       uses blocked over the whole outline (M1 to M9 and the implant layers).
   * - ``hoki_nda_pins.csv``
     - the pin order, one row per port (1,517): group, port, direction, edge,
       layer, x and y in um, clock, and the port's max and min budget in ps
     - Written by the func slow session from the layout and from the
       constraints as the timer wrote them, so the budgets are the functional
       mode's.
   * - ``constraints/hoki_nda_MODE.sdc``
     - the constraints of each mode, for the block's ports and clocks
     - Written by the timer in the mode's slow session, with the port budgets
       resolved to numbers and the ports' driving cells set back. They read
       without the sign-off command's procedures, which the project's own
       ``constraints/`` files source. ``make check-views`` reads each back with
       the final netlist and finds the same worst setup and hold slack as the
       project's own constraints, at both corners.
   * - ``hoki_nda.gds``
     - the layout
     - The routed DEF merged with the kit's cell layouts. The memory macros
       are abstracts without a layout in the kit, so their cells are empty.
   * - ``hoki_nda.v``
     - the final netlist, with the scan chains stitched and the clock trees and
       repair buffers in place
     - A copy of the final stage's netlist, without supply pins, taps or
       fillers.
   * - ``hoki_nda.spef``
     - the extraction of the final layout
     - A copy of the final stage's SPEF, equal to sign-off's own at SS.

``make check-views`` times a sample of 21 inputs and 15 outputs, every port
group, in every mode at both corners, once from each model and once in the
flat block, and compares setup, hold and clock-to-output (628 arcs). A model
may differ from the block by 1 ps or 0.5% of the path, or by 2% where the
model is the slower, since the model's writer and OpenROAD read the long reset
path of ``rst_mc_n`` in the test modes up to 0.89% apart, the model always the
slower. A model with one arc scaled by 1.1 fails it.

Release 1.1's views are built in the same way from the ECO's layout by
``make eco1-views`` (``build/eco1/layout/views``) and checked by
``make check-views-eco1``. In r26 their 628 arcs differ from the flat block by
at most 9.04 ps, 1.21% of the path, with the model the slower.

Release 1.2's views are built in the same way from the ECO 2 layout by
``make eco2-views`` (``build/eco2/layout/views``) and checked by
``make check-views-eco2``. In r29 their 628 arcs differ from the flat block by
at most 10.64 ps, 1.19% of the path, with the model the slower. Each of the six Liberty models
is written in a session of its own with one corner loaded, so that the fast
model never takes the slow corner's clock-to-output.

Release 1.3.1's views are built by ``make views`` from its own layout and
checked by ``make check-views``. On the layout of r41 their 636 arcs differ
from the flat block by at most 13.42 ps, 1.50% of the path, with the model the
slower (``rst_mac_n`` setup in shift at SS), and by 1.86 ps (0.32%) at most
where the model is the faster.
