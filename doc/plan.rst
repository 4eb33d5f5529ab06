Hoki-NDA design plan
====================

Hoki-NDA is the near-data accelerator slice of a DDR5 buffered-module buffer
device. One slice sits on one DDR5 subchannel and serves two ranks through
separate DRAM-side ports. It snoops the host memory controller's decoded
commands, keeps a copy of the host's bank and rank timing state, and places its
own reads into command slots that the host leaves free on idle ranks. The data
feeds an array of BF16 multiply and FP32 accumulate lanes that computes the
full gradient of variance-reduced logistic regression (SVRG). The gradient goes
back to DRAM through accelerator writes.

The block is one flat level, ``hoki_nda``, in ASAP7. What it does at its ports
is in the interface specification (doc/interface.rst); this plan covers how it
is built.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used in
   * - ``clk_mc``
     - PHY, DRAM CK/4, south edge
     - 1.1765 ns
     - func, capture
   * - ``clk_mac``
     - device PLL, north edge
     - 1.000 ns
     - func, capture
   * - ``clk_reg``
     - sideband controller, north edge
     - 10 ns
     - func
   * - ``clk_scan``
     - test pin, north edge
     - 10 ns
     - shift, and the register domain in capture

The three functional clocks are asynchronous to each other. Every path between
them is a synchronized crossing, bounded by ``set_max_delay
-ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``. There are no
clock groups.

- ``func``: ``test_mode`` = 0, ``scan_en`` = 0.
- ``shift``: ``test_mode`` = 1, ``scan_en`` = 1; every scan flop runs on
  ``clk_scan``.
- ``capture``: ``test_mode`` = 1, ``scan_en`` = 0; each clock controller gives a
  launch and capture pulse pair at the functional rate. Paths between domains
  are not captured (the patterns mask them) and keep their functional bound.

Each fast clock passes through its own clock controller (``occ_mc``,
``occ_mac``) next to its port. The controller holds a glitch-free clock mux
built from the kit's clock-gate cells (shift clock or gated functional clock),
a two-stage synchronizer for ``capture_trigger``, and a pulse counter that
opens the functional gate for exactly two cycles per trigger edge. The register
domain has a plain glitch-free mux to ``clk_scan``. Controller flops are not
scanned.

Resets are active low. Each goes through a two-flop synchronizer in its own
domain for both assertion and release, so that every flop of the domain enters
and leaves reset on the same edge; all flops use this synchronous reset,
because no ASAP7 scan flop has an asynchronous one. In ``test_mode`` the
synchronizer is bypassed so that the tester drives reset.

Insertion delay, port to flop through the controller, at SS on the extracted
layout with the 5% derates: ``clk_mc`` 300 to 350 ps at every PHY-facing flop,
so nominal arrivals there lie within about 316 to 333 ps; ``clk_mac`` at most
350 ps late. Skew at most 80 ps in each domain. The PHY-facing flops get a
balanced structure of their own along the I/O band.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``snoop_in``
     - clk_mc
     - snoop registers at the pins, slot decode
   * - ``cmd_tracker``
     - clk_mc
     - bank state for 2 ranks x 32 banks, rank and group timers, data-bus flags
   * - ``issue_unit``
     - clk_mc
     - batch control, operation walk, command choice, credits, LFSR
   * - ``cmd_queue``
     - clk_mc
     - one ``fakeram7_64x28``, 64 operations
   * - ``rd_capture``, ``wr_stage``
     - clk_mc
     - read data capture into the read FIFO; write data from the result FIFO
   * - ``read_xfer``
     - clk_mc to clk_mac
     - four ``fakeregfile_64x64``, a 64 x 256-bit FIFO with Gray pointers
   * - ``result_xfer``
     - clk_mac to clk_mc
     - two ``fakeregfile_64x64``, a 64 x 128-bit FIFO with Gray pointers
   * - ``desc_xfer``
     - clk_mc to clk_mac
     - 16-entry flop FIFO of operation descriptors
   * - ``mac_sequencer``
     - clk_mac
     - descriptor walk, sample framing, dot and update pass control
   * - ``mac_array``
     - clk_mac
     - LANES lanes, each a dot MAC and an update MAC
   * - ``weight_mem``
     - clk_mac
     - two ``fakeram7_128x64`` (1,024 BF16)
   * - ``grad_mem``
     - clk_mac
     - four ``fakeregfile_128x64`` 1R1W (1,024 FP32), with a valid bit per word
   * - ``reduce_sigmoid``
     - clk_mac
     - partial-sum reduction, sigmoid table, scale
   * - ``reg_port``
     - clk_reg
     - register file, handshakes to ``clk_mc``
   * - ``occ_mc``, ``occ_mac``
     - own
     - clock controllers

Size by unit
~~~~~~~~~~~~

The first plan set the whole block at about 50,000 cells and 9,500 registers,
and gave no size by unit. Flat synthesis of the RTL gives 80,906 cells (the 13
macros included, 80,893 without them), 14,267 registers and 14,055.8 um2
(``make synth`` on the RTL of commit 74b3965), and fewer lanes save nothing
(run r10). The table below shows where the cells lie.

Flat synthesis keeps no module borders, so the figures below come from a second
synthesis with the same settings that keeps every module (``make unit-size``,
on the work tree of commit 74b3965, with the RTL and constraints of that
commit). Logic is still optimised across the borders there, and the cells are
then sorted back into their modules. Because the kept modules give the clock
controllers' gate pins hierarchical names, that run reads the functional
constraints with those pin names rewritten. A unit's figures add up its own
modules over all their instances. The target fails unless these sums equal the
total that synthesis reports for the whole hierarchy, and they do. Cells and
area include the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - share
     - registers
     - macros
     - area (um2)
   * - ``cmd_tracker``
     - 1
     - 25,235
     - 30.8%
     - 3,285
     - 0
     - 3,249.1
   * - ``issue_unit`` with ``bank_check``
     - 1
     - 4,391
     - 5.4%
     - 310
     - 0
     - 557.9
   * - ``snoop_in``
     - 1
     - 925
     - 1.1%
     - 408
     - 0
     - 159.2
   * - ``cmd_queue``
     - 1
     - 778
     - 0.9%
     - 173
     - 1
     - 183.9
   * - ``batch_ctrl``
     - 1
     - 836
     - 1.0%
     - 298
     - 0
     - 133.0
   * - ``rd_capture``
     - 1
     - 1,166
     - 1.4%
     - 828
     - 0
     - 285.6
   * - ``wr_stage``
     - 1
     - 2,925
     - 3.6%
     - 1,062
     - 0
     - 472.3
   * - ``mc_core``, own logic
     - 1
     - 1,754
     - 2.1%
     - 0
     - 0
     - 96.9
   * - ``read_xfer``
     - 1
     - 579
     - 0.7%
     - 103
     - 4
     - 977.9
   * - ``result_xfer``
     - 1
     - 291
     - 0.4%
     - 100
     - 2
     - 504.0
   * - ``desc_xfer``
     - 1
     - 1,941
     - 2.4%
     - 583
     - 0
     - 300.0
   * - ``mac_lane``
     - 8
     - 22,505
     - 27.4%
     - 3,136
     - 0
     - 2,915.8
   * - ``mac_array``, own logic
     - 1
     - 2,143
     - 2.6%
     - 725
     - 0
     - 345.1
   * - ``reduce_sigmoid``
     - 1
     - 11,614
     - 14.2%
     - 2,508
     - 0
     - 1,604.4
   * - ``grad_mem``
     - 1
     - 884
     - 1.1%
     - 129
     - 4
     - 1,196.1
   * - ``weight_mem``
     - 1
     - 161
     - 0.2%
     - 0
     - 2
     - 705.7
   * - ``mac_sequencer``
     - 1
     - 1,234
     - 1.5%
     - 280
     - 0
     - 182.5
   * - ``mac_core``, own logic
     - 1
     - 667
     - 0.8%
     - 1
     - 0
     - 37.3
   * - ``reg_port``
     - 1
     - 735
     - 0.9%
     - 284
     - 0
     - 129.7
   * - ``occ``
     - 2
     - 94
     - 0.1%
     - 40
     - 0
     - 15.9
   * - ``clock_mux``
     - 1
     - 18
     - 0.0%
     - 8
     - 0
     - 3.4
   * - ``reset_sync``
     - 3
     - 18
     - 0.0%
     - 6
     - 0
     - 2.5
   * - ``scan_shift``
     - 1
     - 1
     - 0.0%
     - 0
     - 0
     - 0.1
   * - ``hoki_nda``, own logic
     - 1
     - 1,115
     - 1.4%
     - 0
     - 0
     - 60.0
   * - total
     -
     - 82,010
     - 100%
     - 14,267
     - 13
     - 14,118.2

The hierarchical run comes out 1,104 cells (1.4%) and 62.4 um2 (0.4%) above
the flat one, with the same 14,267 registers, and its estimate misses
``clk_mac`` by 36 ps where the flat netlist misses it by 4 ps. Synthesis
dissolves modules without registers into the unit above them, so the four
``bank_check`` instances count in ``issue_unit`` and ``fp32_to_bf16`` in
``reduce_sigmoid``. At 8 lanes the array takes its direct path, and
``lane_window``, ``lane_rotate`` and ``lane_collect`` are not built. One of the
three reset synchronizers is the register clock mux's own. The top level's own
cells are mostly inverters (881 of 1,115). The ``clk_mc`` core holds 38,010
cells (46%) and the ``clk_mac`` core 39,208 (48%).

Four units hold 78% of the cells and lie well above the rest.

- ``cmd_tracker`` holds 31% of the cells. Its 3,285 registers are exactly the
  state that the tracker needs. Each of the 64 banks keeps a 17-bit row, three
  countdowns of 8, 6 and 8 bits, and its open, known and two age bits (2,752
  registers). The bank group timers add 304, the rank, refresh, four-activate,
  idle and data bus timers 220, and the command bus flags 9. The logic is
  replicated per bank. Every bank decodes the four snoop slots and the own
  command by itself, takes the last of four rows, and runs three five-way
  priority picks of 10-bit candidates, each followed by a countdown and a
  maximum. That comes to about 390 cells a bank, the group and rank timers
  included.
- ``mac_lane`` (8 instances, 27%) and ``reduce_sigmoid`` (14%) are mostly FP32
  arithmetic. The 21 FP32 adders, two in each lane and five in the reduction,
  take 1,033 to 1,313 cells and 132 registers each, 22,995 cells in all (28% of
  the block). Each one swaps its operands by size, aligns the smaller with a
  27-bit shifter and sticky bit, adds or subtracts 28 bits, counts leading
  zeros, normalizes with a second 28-bit shifter and rounds, over three register
  stages. The 17 BF16 multipliers add 5,223 cells. The reduction's own logic
  (4,997 cells) holds 1,800 registers, mostly the 32 partial sums that each dot
  pass hands over, in four buffers of eight words (1,024 flops), and the
  line registers of its pair and lane adders (512).
- ``issue_unit`` holds 4,391 cells on only 310 registers, 14 cells a register
  against about 5.7 for the block. The cause is wide multiplexers. Each of its
  four bank checks (two operations, two bank groups each) takes its bank's
  state out of the tracker through a 32:1 multiplexer of 41 bits (row, three
  countdowns, open and known) and its group's timers through an 8:1
  multiplexer of 19 bits.

Each of the other units holds under 4% of the cells. The largest of them are
``wr_stage``, whose four-word line buffer and two 256-bit pin registers take
1,024 of its 1,062 registers, and ``desc_xfer``, whose 16-entry descriptor FIFO
of 30 bits is built from flops as planned.

We therefore plan the block at about 81,000 cells after synthesis (80,906,
14,267 registers, 14,056 um2) and about 94,000 placed (93,941 in run r19, taps
and fillers aside). The synthesized count stays 19% below the ceiling of
100,000 cells in the locked limits. Most of the growth over the first plan lies
in the tracker's bank state and the FP32 datapath, whose size follows from the
bank count and the arithmetic of the interface specification.

Command path
------------

The host's commands reach the DRAM exactly 6 cycles after the snoop port, and
the block drives its command for the same DRAM cycle at cycle t+6, so the
snoop-to-command latency is six registers.

.. list-table::
   :header-rows: 1

   * - stage
     - register at end of cycle
     - work
   * - S0
     - t
     - snoop registers at the pins (640 ps input budget)
   * - S1
     - t+1
     - decode rank, bank, command class and CK occupancy of the 4 slots
   * - S2
     - t+2
     - bank, group and rank state update from the host commands (4 slots to 64 banks)
   * - S3
     - t+3
     - readiness of the candidates' banks, groups, rank, data bus and slots
   * - S4
     - t+4
     - command choice, credit and LFSR, slot choice
   * - S5
     - t+5
     - command output registers at the pins (470 ps output budget)

The command for DRAM cycle T = t+6 takes account of every host command up to
DRAM cycle t+6, which S2 has folded into the state by the time S3 reads it.
S2 folds the accelerator's own command of DRAM cycle t+3 together with the
host commands of t+6; a host command of the two cycles between them that sets
the same bank's state takes precedence. The own commands of T-2 and T-1 are
not in the state yet when S3 and S4 evaluate T, so they reach S3 and S4 as
blocking conditions: an own ACT or PREpb blocks every command to its bank, an
own RD or WR blocks a further RD, WR or PREpb to that bank, and an own ACT
blocks any ACT on that rank. The late fold of the own command is correct
because tRP, tRAS, tRTP and WL+8+tWR are all 16 CK or more, so no host command
of the cycles between can depend on it. The start marker is matched against the
armed batch in S1.

Timers are kept as countdowns relative to the current DRAM cycle, in CK, and
saturate at 0, so every "p >= ready" test is a compare of a countdown against
the slot offset.

Determinism
~~~~~~~~~~~

The host's replica must predict every accelerator command, so the choice
depends only on snooped host commands, the accelerator's own commands, working
copies loaded at the arm, the batch's operations, the credit counter and an
LFSR that starts at the batch's first cycle. Read pacing never looks at FIFO
space, and write-back data is in the result FIFO before the batch is armed.
Overflow and underflow are sticky errors rather than stalls.

Accelerator
-----------

The array takes one 64-byte line every 32/LANES ``clk_mac`` cycles for d from
64 to 256, every 4 cycles with LANES = 8. Each lane has a BF16 multiplier and a
3-stage FP32 adder for the dot pass, and the same pair for the update pass.

- With 8 lanes the dot pass reads a 256-bit FIFO word every other cycle, and
  each lane keeps 4 interleaved partial sums, so the adder's three-cycle loop
  never stalls.
- ``reduce_sigmoid`` takes the 32 partial sums at the end of each dot pass and
  reduces them in the fixed order of the specification with pipelined adders
  on a static schedule that accepts a new sample every 8 cycles (the shortest
  pass with 8 lanes). Its latency R runs from the last product to the scale
  value.
- The update pass reads and writes ``grad_mem`` 8 FP32 at a time, each word
  once per sample. The read-to-write distance must stay below the shortest
  time between two update passes, so that a second read of the same word
  never falls inside the loop.
- The two passes run on different samples at once. The dot pass runs ahead by
  up to ceil(R/P) + 1 samples, and the scale values wait in an 8-entry queue.
  The passes take turns at the FIFO read port (dot on even cycles, update on
  odd ones), and each FIFO word is released when the update pass has read it.

The figures below are from the array's own testbench with the FIFO kept full.

.. list-table::
   :header-rows: 1

   * - LANES
     - 8
     - 7
     - 6
   * - shortest pass (d = 64)
     - 8
     - 10
     - 11
   * - P at d = 256
     - 32
     - 37
     - 43
   * - R
     - 35
     - 35 + (P mod 2)
     - 35 + (P mod 2)
   * - ceil(R/P) at d = 256
     - 2
     - 1
     - 1
   * - update start after dot start
     - P + 39
     - P + 40 + (P mod 2)
     - P + 40 + (P mod 2)
   * - gradient read-to-write distance
     - 5
     - 8
     - 8
   * - FIFO words held at d = 256
     - 52
     - 50
     - 48

FIFO occupancy at d = 256 (16 words a sample): a sample's words stay in the
FIFO from its dot start until its update pass has read them, 2P + 39 cycles
with 8 lanes and 2P + 41 with 7 or 6. That is about three sample times at each
setting, one sample in update, one in reduction or dot and the next arriving,
or 48 to 52 words. The remaining words cover the reads in flight (at most
DEPTH + 4 lines). A simulation of the array alone with random arrivals at 97%
of its rate peaked at 63 of the 64 words at d = 256 (43 to 55 for d up to
192), and the array's own testbench peaked at 63 or 64 at each setting, so
d = 256 has almost no headroom against bursts of reads after a stall.

Rotation stage
~~~~~~~~~~~~~~

Below 8 lanes a window of LANES elements (j = LANES x c to LANES x c +
LANES - 1 in dot cycle c) straddles the 8-element words of ``weight_mem``,
``grad_mem`` and the FIFO halves. A rotation stage with a register cycle of its
own sits between the memories and the lanes, so no rotation mux feeds a
multiplier or adder in the same cycle. At 8 lanes it reduces to wires and the
array keeps the timing above.

- Each pass walks its windows with a counter of the window's start word and
  element offset. A window that reaches a new word reads that word once, the
  weight word one cycle after the window and the gradient word one cycle
  later still. A new FIFO word is read in the window's cycle or the next.
- The word enters a buffer of two words, the newest and the one before. In the
  next cycle each lane takes its element by the window's offset, from the older
  word where the window starts there and from the newest where it ends there,
  into the lane's operand register. Past the end of the sample the buffers take
  zeros, so a lane with j of d or more adds +0.
- A pass reads a FIFO word in its own turn at the port, or one cycle late, and
  then takes its lower half straight from the read data. It keeps the word for
  the upper half. Passes therefore start in any cycle, and samples start P
  cycles apart, odd or even.
- The lane sums of a window are rotated back by the same offset and merged into
  the gradient word in progress. The word is written when a window reaches its
  last element, which is the window after the one that read it, so every
  gradient word is read once and written once per sample.
- The gradient word is read in stage 2 of the window that first reaches it and
  written in stage 9 of the next window, a read-to-write distance of 8 cycles.
  Update passes start at least 10 cycles apart (P = 10 at d = 64 with 7
  lanes), so the next read of the word comes at least 2 cycles after the
  write.
- The dot pass has two more stages, so the update pass starts later, as in
  the table. With P odd the last four dot cycles give the partial sums in a
  rotated order. The reduction then starts one cycle later and takes the first of them
  a cycle ahead, and the two pairs of each lane swap places in L[l], which
  changes no bit.
- The top adder of the reduction forms z and, 6 to 11 cycles after its first
  use, sigmoid(z) - y. Samples that start 9 or 11 cycles apart (P = 11 at
  d = 64 with 6 lanes) would meet on it, so below 8 lanes sigmoid(z) - y has
  an adder of its own.

Gradient clear is lazy: CLEAR_GRAD clears the 128 valid bits of ``grad_mem``
in one cycle, and a word whose bit is clear reads as zero.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - edge
     - prefix
     - signals
     - clock
     - budget
   * - south
     - ``snoop_``
     - 4 slots: valid, command, rank, bank, row, column (160 pins)
     - clk_mc
     - input 640 ps
   * - south
     - ``rank0_rd_``, ``rank1_rd_``
     - 256-bit data and valid
     - clk_mc
     - input 420 ps
   * - south
     - ``rank0_wr_``, ``rank1_wr_``
     - 256-bit data and valid
     - clk_mc
     - output 470 ps
   * - south
     - ``accel_``
     - 4 slots, as the snoop (160 pins)
     - clk_mc
     - output 470 ps
   * - north
     - ``reg_``
     - request, acknowledge, write, 12-bit address, 32-bit data each way
     - clk_reg
     - 4.5 ns in and out
   * - north
     - test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``capture_trigger``, ``clk_scan``
     - clk_scan
     -

The south edge follows the PHY's byte-lane order, lane 0 at the west. For byte
lane k the pins run rank 0 read, rank 1 read, rank 0 write, rank 1 write, 8 bits
each. Lanes 0 to 15 take the west part, the command group (``clk_mc``,
``rst_mc_n``, snoop, accel, valids) the middle, lanes 16 to 31 the east part.
Port delays count from the mean clock arrival at the registers.

Unit boundaries
---------------

The top level ``hoki_nda`` holds the clock controllers, the reset
synchronizers, the three crossings and three cores, one per domain. Internal
resets are synchronous and active high (``rst``), taken from the reset
synchronizer of the domain. Names below are the module ports.

``mc_core`` (``clk_mc``): ``snoop_in``, ``cmd_tracker``, ``bank_check``,
``issue_unit``, ``cmd_queue``, ``batch_ctrl``, ``rd_capture``, ``wr_stage`` and
the south-edge registers, with the timing parameters in ``dram_timing_pkg``.

.. code-block:: text

   clk, rst, scan_en (holds the queue macro in shift)
   south ports as in the interface specification (snoop_*, accel_*, rank*_rd_*, rank*_wr_*)
   push_req, push_data[27:0] -> push_ack            four-phase, from clk_reg (raw, synchronized here)
   ctrl_req, ctrl_cmd[2:0]   -> ctrl_ack            CTRL bits 2:0, four-phase, from clk_reg
   cfg_mask[63:0], cfg_idle[11:0], cfg_rate[7:0], cfg_depth[5:0], cfg_prob[8:0],
   cfg_seed[15:0], cfg_features[4:0], cfg_scale[15:0]   held stable by reg_port while ctrl_req is 1
   status_mc[15:0]                                  STATUS bit positions 0-2, 5-6, 8-15; others 0
   rdf_wr_en, rdf_wr_data[255:0]; rdf_full, rdf_ready
   resf_rd_en; resf_rd_data[127:0] (the cycle after rd_en), resf_count[6:0], resf_ready
   desc_push, desc_data[29:0]; desc_full, desc_ready

A line is written into the read FIFO as two words with ``rdf_wr_en`` in
consecutive cycles, whole or not at all: its first word needs two free words,
and ``rdf_full`` is 1 in the cycle of a word that the FIFO refuses. The
``*_ready`` flags, ``rdf_words``, ``resf_count`` and ``desc_valid`` are
registers, and a read of address ``rdf_head + k``, for k below ``rdf_words``,
returns the k-th oldest word.

A descriptor is ``{type[1:0], lines[6:0], features[4:0], scale[15:0]}``, pushed
when an operation becomes current (WRITE_GRAD: at the arm). ``lines`` is the
number of lines (0 to 64). ``*_ready`` is 1 when both ends of that crossing are
out of reset and its clear handshake is done; while it is 0 writes are dropped,
reads return 0 and counts read 0. A fall of ``rdf_ready`` during a batch is a
``rst_mac_n``: ``mc_core`` sets ``MAC_ABORT`` and drops the rest of the batch's
data.

``mac_core`` (``clk_mac``): ``mac_sequencer``, ``mac_array``,
``reduce_sigmoid``, ``weight_mem``, ``grad_mem``.

.. code-block:: text

   clk, rst, scan_en (holds the memories in shift)
   rdf_words[6:0], rdf_head[5:0], rdf_rd_en, rdf_rd_addr[5:0], rdf_rd_data[255:0] (the cycle after rd_en),
   rdf_release (frees the oldest word), rdf_ready
   resf_wr_en, resf_wr_data[127:0]; resf_full, resf_ready
   desc_valid, desc_data[29:0], desc_pop; desc_ready
   array_busy, grad_valid

A fall of ``rdf_ready`` or ``desc_ready`` while ``clk_mac`` is out of reset is a
``rst_mc_n``: the array drops its work and ``grad_valid`` falls.

``reg_port`` (``clk_reg``): register file and handshakes.

.. code-block:: text

   clk, rst, reg_req, reg_write, reg_addr[11:0], reg_wdata[31:0] -> reg_ack, reg_rdata[31:0]
   push_req, push_data[27:0] <- push_ack;  ctrl_req, ctrl_cmd[2:0] <- ctrl_ack
   cfg_* as above;  status_mc[15:0], array_busy, grad_valid (raw, synchronized here)

A request is raised only while the matching acknowledgement, as synchronized,
is 0, and its data is held until that acknowledgement rises. ``push_data`` and
``ctrl_cmd`` have no reset, so that ``rst_reg_n`` never changes them under a
request that ``clk_mc`` may already have seen.

Crossings: ``read_xfer``, ``result_xfer`` and ``desc_xfer`` each take both
clocks and both internal resets and run the clear handshake themselves.
Macros stand behind wrappers (``sram_64x28``, ``sram_128x64``, ``rf_64x64``,
``rf_128x64``) with registered reads: data is valid in the cycle after the read
enable. Clock gates stand behind ``clock_gate`` (the kit's ICG cell) and
synchronizers behind ``sync_2ff``.

Floorplan
---------

The block is a 2:1 rectangle with its long edge south, sized for 52% starting
utilization (cells, taps and macros over the core) from the synthesized and
scan-swapped netlist. The first such netlist (runs/r02) gives:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells, each scanned flop counted as its scan twin
     - 11,789
   * - 13 macros
     - 3,338
   * - taps
     - 148
   * - total
     - 15,275

At 52% the core needs 29,375 um2. With a 2.16 um margin and the core height a
multiple of 2.16 um, so that macros flush with the north edge keep their pins on
M4 tracks, the die is 250.56 x 125.28 um and the utilization at the floorplan
51.3%. This is larger than the first estimate of 205 x 103 um because the RTL
holds about 14,300 registers against the 9,500 first assumed (the tracker's
per-bank rows and timers, and the lane and reduction pipelines).

- South band: the I/O registers along the whole edge. The tracker, issue unit
  and command queue sit above the command group in the middle.
- The four read-FIFO macros stand just north of the I/O band, macro m above
  byte lanes 8m to 8m+7, pins facing the channel between their write side
  (south) and read side (north). The two result-FIFO macros stand one in each
  half.
- North half: the lanes, with the four ``grad_mem`` macros and two
  ``weight_mem`` macros along the north edge above the lanes that they serve.
  Reduction, sigmoid and scale sit in the middle, the register port at the
  north edge centre.
- Macros keep a 2 um halo, and their pins face the logic that they serve.

Signals route on M2 to M7 (M1 carries the cell pins and rails). M8 and M9 carry
only power. The grid is M1/M2 rails, M5 and M6 straps every 5.4 um, M7 straps
every 5.4 um, and M8 and M9 straps 2.0 um wide every 10 um, fed from bumps at a
40 um pitch, each modelled as a 16 um line of source points on the M9 strap
nearest its pad. Over each memory a grid of its own lays M5 straps every
1.08 um, joined to the macro's M4 supply bars, and M6 straps every 2.7 um,
joined to the core's M7.

Each memory draws 2 mW, 3.2 mA at 0.63 V, and its current reaches M7 only
where an M6 strap of its rail crosses an M7 strap of the same rail above it.
At the core's pitch alone each 8.4 um bar of a register file met one or two M5
straps, and the south band's macros dropped 4.8% (runs/r13), which the fine
M5 straps cured. With the M6 straps every 5.4 um and the M7 straps every
10.8 um, the command queue's memory (14.6 x 6.0 um) still met two VDD M6 straps
but only one VSS strap, and one VSS M7 strap against two VDD. Its whole VSS
current then came up one via stack (4.5 mA) after up to 9 um of 0.29 um M6, and
VSS dropped 2.88% against 2.32% on VDD (runs/r19). Which rail is worse at a
macro follows from where the strap pattern happens to fall, so the grid now
gives every macro at least two crossings of each rail: M7 straps every 5.4 um
take 20% of M7, where the signals use little (29 mm of wire in r19), and the
macros' own M6 straps every 2.7 um bring two of each rail over the 6 um memory.
The drop fell to 1.65% on VDD and 1.62% on VSS (runs/r20), an estimate since
the macros' power is their typical Liberty's.

Clock trees
-----------

Each clock controller is fenced at the core edge beside its clock port (an
8 x 2.16 um region), so that the raw clock reaches its gates and flops over a
few microns. The controllers' own flops stay on the raw port clock, and the
tree builder starts behind each controller's output gate. The clock ports'
nets are not given to the builder, and it may not copy the output gates.

``clk_mc`` leaves its controller through two head buffers, one for the
PHY-facing registers and one for the rest of the domain.

- The 1,298 registers on the south ports hang on a spine of their own along
  the I/O band, at the registers' mean height, below the read FIFO macros: a
  binary tree of four levels with equal wires at every level, ending in 16
  taps spread evenly over the band. Each register goes to the tap over its
  part of the band, and each tap drives leaf buffers of about 20 registers,
  cut in order of x, each leaf at the middle of its registers. So every
  register sees the same stages from the controller on. Each leaf then takes
  the size that brings its registers to the common centre, because the
  leaves' own loads differ by a few registers (runs/r14).
- A delay line of buffers at the spine's head takes the registers' window to
  its centre, 325 ps. The line is cut in whole buffers and then trimmed by
  choosing the size of the head and of each delay buffer. The spine's root and
  levels keep a BUFx8, chosen for the spread between early and late arrival
  (below).
- The rest of ``clk_mc`` is built by the tree builder behind its own head,
  with a delay line centred on 310 ps, so that paths between the port
  registers and the core see little skew.
- ``clk_mac`` and ``clk_reg`` are built by the tree builder behind their
  controllers, with a skew bound of 20 ps.
- ``clk_scan`` reaches all three controllers from its port buffer at the north
  edge; the ``clk_mc`` controller, at the south edge, takes it through a
  buffer of its own beside it, so that its scan-side flops see a sharp edge
  (runs/r16).

At SS with the 5% derates the late arrival at a register is about 1.16 times
its early arrival, not 1.105, because the kit's pin capacitances are given as
ranges, 25 to 38% apart, and the early analysis takes the smaller value. A
register whose early arrival is 300 ps thus arrives late at about 348 ps, and
the 300 to 350 ps window leaves about 2 ps for the spread between registers
and for centring together (runs/r08). How far apart a stage's early and late
delays lie depends on how much of its load is pins rather than wire. With the
spine's levels at BUFx12f and a longer delay line, release 1.3's first layout
came to a late/early ratio of 1.163 at the registers, which leaves about 1 ps.
On that layout a smaller buffer at the root and the three levels above the
taps added delay at about 1.05 ps late per ps early on the long spine wires,
where the delay line's buffers cost about 1.14, so the levels take a BUFx8
and the line is shorter by the delay they add. The ratio fell to 1.151 to 1.156,
which leaves about 3 ps (runs/r40). The spine is built for the least spread,
but it is balanced on placement estimates, and the routed leaf wires spread
the leaves over 5 ps (runs/r17).

After routing, an ECO stage (``flow/clock_trim.tcl``) therefore sizes the
spine again on the extracted wires. Each leaf is judged by its earliest early
and its latest late arrival. The delay line ahead of the spine is sized first,
to move all leaves to where most of them have room, then each tap and each
leaf that is still short of room takes the drive and Vt flavour, of 24, that
leaves its registers the most room, with at most 45 ps of edge at SS. The
changed cells are legalized and routed again, and the passes repeat until
every leaf has 0.5 ps of room at both ends, or until a pass changes no cell.
Each reroute moves the leaves
again by up to 1 ps, so only the first two passes size the delay line, which
moves every leaf, and a last pass changes only Vt flavours, whose cells have
the same outline and pins, so that the wires stay as extracted (runs/r20).

The stage and the final reports extract the wires with the same extractor and
rules as sign-off, on the DEF. The layout tool's own extraction read 9% more
wire capacitance on the same layout (101.1 against 92.1 pF in r19), which
moved the leaves by about 1 ps: r19's window held on the flow's figures but
put 312 registers 0.8 ps early on sign-off's (runs/r20).

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by placement
after a first global placement. With at most 400 flops a chain and one domain a
chain, the 14,215 scan flops (6,984 on ``clk_mc``, 6,947 on ``clk_mac`` and 284
on ``clk_reg``) need at least 18 + 18 + 1 = 37 chains. The block has 40 scan
ports, which leaves room for growth. The stitch gives each domain its share of
the 40 chains by flop count, rounded to 20, 20 and 1. It takes the one chain
too many from ``clk_mac``, whose 19 chains come out shorter than 19 on
``clk_mc`` would. The chain check traces 20 chains of 349 to 350 flops on
``clk_mc``, 19 of 365 to 366 on ``clk_mac`` and one of 284 on ``clk_reg`` in
the routed layout of run r19. The scan flop has QN only, so chains invert.
Controller flops and the first stage of each reset synchronizer stay plain, and
no chain ends on a synchronizer's first stage.

Every SE pin is driven through a buffer tree from one kit AND cell
(``u_scan_shift``) of ``scan_en`` and ``test_mode``. The cell stands in the RTL
with nothing reading it, so synthesis keeps it, and the scan swap joins the SE
pins to its output. In functional mode ``scan_en`` then holds only the
memories, as the specification allows, and never shifts the chains.

ECO 1: traffic counters and spare cells
---------------------------------------

Release 1.1 adds the traffic counters of doc/interface.rst (four 20-bit
saturating counters in ``clk_mc``, ``CTRL`` bit 3 ``SNAPSHOT`` and the
registers 0x00C to 0x00F) as an ECO on release 1.0's routed database. The RTL
and bench changes are the patches in eco/, which make applies to a copy of the
sources under build/eco1/src. The sources, constraints and flow of release 1.0
are unchanged, so ``make`` still builds release 1.0's database, and
signoff/hoki_nda.toml still signs it off.

The logic:

- ``traffic_count`` in ``mc_core`` counts lines from the issue unit's
  ``out_rd``, ``out_wr`` and ``out_rank``, registers of the command path that
  sit beside the ``accel_`` pin registers and are set in the same cycle. No new
  wire reaches the south band's pin registers.
- ``batch_ctrl`` decodes ``SNAPSHOT`` in the cycle in which it takes a ``CTRL``
  write, the same cycle in which an arm takes its working copies, and the held
  set (80 flops, no reset) takes the counts there.
- ``reg_port`` copies the held set into 80 ``clk_reg`` flops when the
  synchronized acknowledge of the write ends its handshake, and serves reads
  from that copy. The held set crosses as a qualified crossing, under the
  release's 1.0 ns bound between ``clk_mc`` and ``clk_reg``.

The stages, each saving its database (build/eco1/layout):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - edits
     - The patched RTL through the release's synthesis script. The two
       synthesized netlists are compared input by input (every register,
       memory and output port), by random patterns on all of them and by a
       solver on every input of the two changed modules (``reg_port`` and
       ``batch_ctrl``). The 241 new registers and the 26 inputs whose function
       changed (``reg_rdata[19:0]``, ``ctrl_cmd[2:0]``, ``ctrl_req``,
       ``reg_ack``, ``state[0]``) get their fan-in cones from the new netlist,
       1,124 gates. A difference outside the changed modules stops the stage.
   * - eco1_netlist
     - The edits on a copy of release 1.0's final database, then the sweep of
       logic that the rewired inputs left without a load (123 cells, most of
       them the old read multiplexer and its hold buffers), then 50 spare
       islands.
   * - eco1_place
     - Fillers out, every start cell locked, new cells at the mean place of the
       cells they share a net with, legalized. New registers on the nearest
       leaf buffers of their domain's core tree (at most 4 a ``clk_mc`` leaf, 8
       a ``clk_reg`` leaf), SE on the net of the nearest release scan flop,
       and into chains ahead of the first flops of the chains of their domain
       that lie nearest. Sizing and threshold swaps of new cells only.
   * - eco1_route
     - The 101 held nets as special wiring, the changed nets routed, the held
       nets' own wiring spliced back.
   * - eco1_repair
     - Repair of new cells on extracted wires, with the port budgets counted
       from the mean clock arrival of the registers, macros left out, as
       sign-off counts them. The release's flow counted them from a memory's
       clock pin, which this stage does not copy.
   * - eco1_reroute
     - The repaired nets routed as in eco1_route.
   * - final
     - Fillers, extraction with sign-off's extractor, reports, GDS.

Spare cells stand in 50 islands on a 10 by 5 grid over the core, each a tie
cell, two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a buffer and a
scan flop, 550 cells in all. Every input is on the island's tie cell, the
flop's D, SI, SE and clock too, so that a later change can be made in metal
alone. The spare flops stay off the chains and are listed by name in
eco/spare_flops.txt, for the chain checks and the ``[frozen]`` table. A change
that uses one stitches it then.

What is held, and how:

- The clock controller's output net, the spine, its delay line and the 64 leaf
  nets of the 1,298 PHY-facing registers keep their cells, sizes and wiring.
  The router moves fixed wires of ordinary nets, so the routing stages hand it
  these 101 nets as special wiring (scripts/held_wires.py) and splice their
  original wiring back into the routed DEF. Every repair treats the spine, the
  leaves and the PHY-facing registers as dont_touch.
- Every start cell keeps its place and size: it is locked and dont_touch
  while new cells are placed and repaired. Hold repair aims just under 0,
  because at 0 it pads every narrow hold end of the frozen logic too.
- The PHY-facing arrivals are compared with release 1.0's register by
  register (``make check-arrivals-eco1``). The trim's Vt-only pass is for the
  case that a leaf moves; in run r24 none moved by more than 0.01 ps, so it
  did not run.

The ECO is held to release 1.0's limits, and to its own targets on the
frozen check's figures, as goals in signoff/hoki_nda_eco1.toml:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - cells moved, cells resized
     - 0
     - every start cell is locked and dont_touch
   * - cells added
     - at most 2,500
     - 1,365 cells of patched logic and 550 spare cells, the rest for repair
   * - cells removed
     - at most 200
     - only the dead part of the changed cones (123 in r24)
   * - nets with new wiring
     - at most 3,000
     - the new cells' nets and their neighbours' (2,248 in r24)

ECO 2: metal-only revision
--------------------------

Release 1.2 adds the revision field of ``ID`` and the ``COUNT_OVERFLOW`` flag
of doc/interface.rst to release 1.1 in metal alone: the base layers of release
1.1 are taken as made. No cell is added, removed, moved or resized, no cell
changes its Vt flavour, and the fill stays. The RTL and bench changes are a
second pair of patches in eco/ (``eco2_rtl.patch``, ``eco2_bench.patch``),
which make applies after ECO 1's to a copy of the sources under
build/eco2/src. Release 1.0's and 1.1's sources, patches, constraints and flow
are unchanged.

The logic:

- ``traffic_count`` keeps a live flag, set by a line for a counter at
  0xFFFFF outside the copy cycle and cleared by ``rst_mc_n`` and by the copy
  cycle, and a held flag without a reset that the copy cycle loads with the
  held set.
- ``reg_port`` copies the held flag with the counts on the synchronized
  acknowledge, clears the copy on ``rst_reg_n``, and serves it as bit 31 of
  0x00C to 0x00F. ``ID`` reads 0x4E44_4102.

The stages, each saving its database (build/eco2/layout):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - edits
     - The doubly patched RTL through the release's synthesis script, and the
       comparison with release 1.1's synthesized netlist as in ECO 1: random
       patterns on every input, a solver on the inputs of ``reg_port`` and
       ``traffic_count``. It finds three new registers and three changed
       inputs (``reg_rdata[0]``, ``[1]`` and ``[31]``). Each changed cone is
       walked from its register input towards its leaves, and a net ends the
       walk where release 1.1's layout already has it, found by patterns of
       several densities and proved by the solver; so do ANDs and ORs of two
       to six such nets (resubstitution), and for a changed input, its
       released net with a difference term. What remains is mapped onto the
       spare types (NAND2, NOR2, inverter, AOI21, OAI21) by a cover of its
       AND-inverter graph, and each gate and flop takes a free spare of its
       type in the island nearest its nets. A cone that the free spares
       cannot hold stops the stage. The mapped patch is checked on the same
       patterns against the patched netlist (scripts/eco2_patch.py).
   * - eco2_netlist
     - The edits on a copy of release 1.1's final database: spare pins leave
       their tie only where the patch uses them. The three flops take the
       nearest core leaf buffer of their domain outside the band, and go into
       a chain of their own domain with room, between two neighbouring flops
       near them, with SE from the second one's net. The stage stops if the
       cell count changes, a changed net has a pin in the band, or a used
       spare input is still on its tie. The changed nets lose their wires.
   * - eco2_route
     - Every unchanged net (98,279) as special wiring with its own shapes, the
       changed nets routed, the unchanged nets' wiring spliced back
       (scripts/mask_wires.py). The router may add no cell.
   * - final
     - Supplies, extraction with sign-off's extractor, reports, GDS. The fill
       is release 1.1's.

What is held, and how:

- Every unchanged net keeps its wiring, held as special wiring while the
  changed nets route (the whole-mask method), so no neighbour of a
  PHY-facing leaf net moves. In r27, 83 nets were rerouted and the 1,298
  PHY-facing arrivals are those of release 1.1 to the last digit.
- No island with a cell in the south I/O band's rows is used, and no changed
  net has a pin in the band. A PHY-facing leaf that moves is mended by
  rerouting the net that moved it, never by Vt or size.
- Timing is mended by rewiring or another spare only.

Spare inventory after ECO 2 (r27). Ten islands, row 0, lie in the band's rows
and are not used by a metal change.

.. list-table::
   :header-rows: 1

   * - type
     - in 50 islands
     - outside the band
     - used by ECO 2
     - left outside the band
   * - NAND2
     - 100
     - 80
     - 8
     - 72
   * - NOR2
     - 100
     - 80
     - 12
     - 68
   * - inverter
     - 100
     - 80
     - 13
     - 67
   * - AOI21
     - 50
     - 40
     - 2
     - 38
   * - OAI21
     - 50
     - 40
     - 4
     - 36
   * - buffer
     - 50
     - 40
     - 0
     - 40
   * - scan flop
     - 50
     - 40
     - 3
     - 37

The used spares lie in islands (4,3), (4,4), (5,1) to (5,4), (6,1), (6,2) and
(7,1). The flops are (5,3) for the held flag and (6,1) for the live flag, on
``clk_mc`` core leaves, and (5,4) for the copy, on a ``clk_reg`` core leaf.

The ECO is held to release 1.0's limits, and to its own targets on the frozen
check's figures, as goals in signoff/hoki_nda_eco2.toml:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - cells added, removed, moved, resized
     - 0
     - a metal-only change
   * - nets with new wiring
     - at most 150
     - the spares' own nets, the reused nets that gain an input, the tie nets
       that lose one, three clock leaves, three scan links and the three read
       data inputs (83 in r27), with room for a repair by rewiring

Release 1.3: a new layout
-------------------------

Release 1.3 is release 1.2's function with three mends, laid out anew from its
RTL by the flow of release 1.0. The sources in rtl/ and tb/ are release 1.0's
with both ECOs' patches applied, so the block is one design again and make
builds one layout. The ECO stages, their patches in eco/ and their sign-off
configurations stay in the tree and run at tag ``v1.2``.

A new layout was chosen over a third ECO because the write-back mend needs seven
registers and two 64-to-1 lookups of the mask in ``batch_ctrl``, some 400 gates
of the spare types against 358 free spares outside the I/O band, and because it
makes the block one design again. The flow reaches closure on the merged RTL
without new settings but one: the clock spine's levels take a smaller buffer,
so that the PHY-facing registers fit the window with room (Clock trees above,
runs/r40). Release 1.3.1 is release 1.3's RTL laid out with that spine, and is
the layout that make builds.

The mends:

- A write-back batch whose operation will be skipped gets no gradient.
  ``batch_ctrl`` keeps the type and banks of the last pushed operation, which
  is a write-back batch's only one, and checks them against the mask when the
  arm is taken, as ``cmd_queue`` does when the operation becomes current. Such
  an arm is acknowledged once stored, and the array and the result FIFO are
  left as they were (doc/interface.rst, Batches).
- The scan-side flops of each fast clock controller (the open flag and its
  three synchronizers) are cleared without a clock while ``scan_en`` is low,
  and those of the register domain's clock mux while ``test_mode`` is low,
  with the mux's copy of the functional gate's state taken as open. Before
  ``clk_scan`` has run these ``clk_scan`` flops hold their power-up values,
  which could hold capture off or open a scan gate while a functional one was
  still open. Every shift and every entry into test mode now starts from a
  closed scan side and waits for the functional side's handshake. They are
  the only flops with an asynchronous clear (``sync_2ff_clear`` and
  ``DFFASRHQNx1``), and stay off the chains as every controller flop does.
- The write-back batch holds the one operation counted at its arm, and a push
  waits while ``scan_en`` holds the queue, so the arm's check always sees the
  operation that the queue will run.
- In shift, ``scan_in`` changes 1.0 to 5.0 ns after the registers' mean
  ``clk_scan`` arrival, and the outputs are strobed with 470 ps of setup and
  no hold, a minimum output delay of 470 ps (constraints/shift.sdc, and as ``[[timing.port]]`` entries of the
  sign-off configuration, since the specification gives the scan ports no
  budget). The 1.0 ns is the source's hold requirement, because ``clk_scan``
  reaches a chain's first flop through its controller and a core tree,
  several hundred picoseconds after ``scan_in`` reaches its SI pin
  (doc/integration.rst, Port timing).

``ID`` reads 0x4E44_4103. Release 1.3 holds no spare cells: the spare islands
of release 1.1 were cells of the ECO, not of the flow, so a later metal-only
change of this layout would first need spares placed by the flow.
