Verification
============

The testbench ``hoki_nda_tb`` plays the host memory controller, the PHY, the
DRAM and the register master around one ``hoki_nda``, and checks the block at
its ports only. Its models are written from the interface specification and
not from the RTL. It runs in Verilator (``--binary --timing``, as the
sign-off command builds it) and in the simulator of tools/, with the same
results and the same command checksums in both. A second top,
``hoki_nda_cases_tb``, holds the same code and carries the runs beyond the
twelve of design.json: the directed cases of the protocol models'
counterexamples, every bank under host traffic, cut and skipped write-backs,
and capture mode, also from a power-up that never ran ``clk_scan``. The
sign-off command runs it for coverage and mutants as an extra bench.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``tb/ref/hoki_ddr5_pkg.sv``
     - command codes, the timing parameters of the specification, the command
       record
   * - ``tb/ref/hoki_replica_pkg.sv``
     - the host's replica: tracked state, batches, issue rules, credits, LFSR,
       marker, rank idle window and the reset behaviour of ``rst_mc_n``
   * - ``tb/ref/hoki_fp_pkg.sv``
     - BF16 and FP32 arithmetic, the sigmoid table, and the array model that
       keeps weights and gradient
   * - ``tb/hoki_dram_check_pkg.sv``
     - DDR5 checker of the stream that reaches the DRAM
   * - ``tb/hoki_host_pkg.sv``
     - host controller: random traffic, refresh, scripted commands and markers
   * - ``tb/hoki_nda_bench.svh``
     - clocks and resets, PHY and DRAM contents, register driver, the runs and
       the directed cases
   * - ``tb/hoki_nda_tb.sv``
     - the main top: ``LANES`` and the bench's code
   * - ``tests/bench/hoki_nda_cases_tb.sv``
     - the second top, the same for the extra runs
   * - ``tests/lanes/hoki_nda_lanes_tb.sv``
     - the third top, which sets the block's ``LANES`` to 6 or 7

The sign-off command's benches cannot set the block's parameters, so each top
declares its own ``LANES``, which must equal the block's. The array model sums
in the order of the specification for 6, 7 and 8 lanes, and the read credits of
every run scale with ``LANES``: RATE 73 of 256 at eight lanes is 97% of the
array's line rate at d = 256 or less, and the runs write 73 x LANES / 8 with
DEPTH 4. ``rate_d64`` is the exception at 7 lanes, where it writes RATE 58,
because at d = 64 seven lanes take a line every 5.0 cycles and RATE 63 outruns
them (doc/interface.rst, Read credits and LFSR). A third top runs the same
runs at 6 and 7 lanes (below, Top-level bench with 6 and 7 lanes).

Each run's test sequence is one of four processes, one per group of runs.
Verilator makes one C++ function of a process with all the tasks that it
calls, and with every run in one process that function held about 40,000
lambdas once coverage was on, which the C++ compiler cannot assemble.

Every clock is generated in the bench. ``clk_mc`` takes ``+period_ns``,
``clk_mac`` is 1.0 ns unless ``+mac_period_ps`` or ``+mac_phase_ps`` say
otherwise, and ``clk_reg`` and ``clk_scan`` are 10 ns. In ``capture_cold``
``clk_scan`` stays low from power-up. The ``clk_reg`` edges
are placed off the grid of the ``clk_mc`` edges, so that no register access
coincides with a ``clk_mc`` edge. ``scan_in`` is 0 in every run, and
``capture_trigger`` pulses only in ``capture`` and ``capture_cold``. ``scan_en`` is 1 for 50
cycles of ``reset_mc`` in functional mode, and ``test_mode`` is 1 at the end
of ``reset_reg``, of ``capture`` and in the sessions of ``capture_cold``
(capture mode); both are 0 everywhere else. Both start at 1 and fall at 1 ps,
before any clock edge. A flop that the pins clear asynchronously then sees its
clear arrive after power-up, as in silicon. An RTL flop whose clear is held
from time 0 never sees the edge that fires it.

At power-up all three resets are low from time 0. ``rst_reg_n`` rises at
25 ns, and ``rst_mac_n`` and ``rst_mc_n`` at 47 ns (cycle 40), after the
register domain has reset its request flops.

``rst_mc_n`` normally moves at the falling edge of ``clk_mc``. The reset cases
also move it 5 ps after the rising edge that ends its cycle. The synchronizer
then takes it one cycle later, which is the slow phase of a pin that changes
close to that edge.

Cycle scheme
~~~~~~~~~~~~

The bench works at the falling edge of ``clk_mc``. In cycle t it

- reads ``accel_`` and ``rankN_wr_`` of cycle t and compares them with the
  replica and the array model;
- gives the checker DRAM cycle t: the host commands snooped in cycle t - 6
  and the block's own command of cycle t, in slot order;
- lets the host choose its commands for DRAM cycle t + 6 and drives them on
  ``snoop_``;
- lets the replica evaluate DRAM cycle t + 6 with those host commands, which
  gives the command that ``accel_`` must show six cycles later;
- drives ``rankN_rd_data`` and ``rankN_rd_valid`` of cycle t.

The host keeps its own commands legal as a real controller would. It takes a
copy of the checker's state, applies its commands of DRAM cycles t + 1 to
t + 5 and the replica's predictions for the same cycles, and places a command
only where the checker's rules allow it. The accelerator's command of the same
DRAM cycle is chosen after the host's, by the issue rules, so the host never
needs it.

The test sequence itself moves on rising edges of ``clk_mc`` and on falling
edges of ``clk_reg``, so that it never races the cycle process.

What is compared
~~~~~~~~~~~~~~~~

- ``accel_`` in every cycle after reset: valid, command, rank, bank and slot,
  the row of an ACT and the column of an RD or WR. At most one slot may be
  valid, and every field of an idle slot must be 0. Unknown bits fail.
- Write data: ``rankN_wr_valid`` must be 1 in cycles T + 12 and T + 13 of each
  accelerator WR in cycle T and 0 in all other cycles. The line must equal the
  model's gradient bit for bit.
- Registers: reset values, read-back of written values with reserved bits 0,
  unlisted addresses, and ``STATUS`` at points where its value follows from the
  state (after the array is idle, sticky bits as caused by the run).
- The handshake of an ARM_WRITE whose operation the batch will skip (not a
  WRITE_GRAD, or a bank that the working copy of the mask does not share):
  ``reg_ack`` within 10 ``clk_reg`` cycles of the request, as for an
  ARM_READ. An ARM_WRITE that waits for the gradient takes about 25.
- ``reg_rdata`` in every ``clk_reg`` cycle after the first reset: 0 unless
  ``reg_ack`` answers a read, and unchanged while it does. Unknown bits of
  ``reg_ack`` or ``reg_rdata`` fail.
- Every host and accelerator command is checked by the DRAM checker.

A run stops at its first error and prints the cycle, the expected and the
observed value. ``+max_errors=N`` lets it go on, and ``+trace`` prints every
command, the replica's credits and the reason each waiting candidate waits.
``+seed=N`` draws other data and host traffic, ``+host_load=N`` sets the host's
chance per free slot on rank 1 in 1/1000 (300 by default), and ``+quiet_host``
leaves rank 1 without host traffic or refresh.

Reference models
----------------

The replica follows the issue rules of the specification literally, including
the conservative parts (data-bus guard cycles, slot choice from the command
bus alone, the start of credits and LFSR at the batch's first cycle). It keeps
the tracked state in absolute CK numbers rather than countdowns, so it shares
no structure with the RTL.

The arithmetic model computes each sample whole, in the lane order of the
specification (P = ceil(d / LANES) dot cycles, lanes past d adding +0, lanes
from LANES to 7 giving +0 in the z tree), and the sigmoid table from ``real`` arithmetic, rounded once to
BF16. We checked it once against an independent float32 implementation of the
same rules: 250,000 additions, products and roundings, the 256 table entries
(none lies near a rounding tie), and the gradient of 40 samples at d = 256
agreed bit for bit.

The array model is fed with each operation when it becomes current in the
replica, with the lines it names from the DRAM contents. The gradient of a
write-back is the model's at the moment the WRITE_GRAD becomes current. After
``rst_mc_n`` the gradient is not compared until the next CLEAR_GRAD, because
the samples that completed before the reset depend on the array's timing.
After ``rst_mac_n`` it is all +0, as specified.

DRAM checker
~~~~~~~~~~~~

The checker is written from the DDR5 rules and the parameter table, not from
the issue rules. It checks each command at its CK against everything before
it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - rule
     - check
   * - command bus
     - one command per CK, two CKs for ACT, RD, RDA, WR, WRA, MRR, MRW and WRP,
       a two-CK command in slot 3 holding slot 0 of the next cycle
   * - bank state
     - ACT to a closed bank, column commands to an open one, refresh of closed
       banks only
   * - bank timing
     - tRCD, tRP, tRAS, tRC, tRTP, tWR; RDA and WRA precharge at the later of
       their own delay and tRAS
   * - rank and group timing
     - tRRD_S and tRRD_L, tFAW, tCCD_S and tCCD_L for reads, tCCD_S and
       tCCD_L_WR for writes, tWTR_S and tWTR_L from the end of the write burst
   * - refresh
     - tRFC1 after REFab and tRFCsb after REFsb for the banks named
   * - data bus
     - no two bursts of one rank overlap in any CK (reads at RL, writes at WL,
       MRR as a read)

Not checked, because the parameter table does not give them: read-to-write
turnaround beyond burst overlap, tPPD, tREFSBRD and tMRR.

Host, PHY and DRAM
~~~~~~~~~~~~~~~~~~

The host issues random ACT, RD, RDA, WR, WRA, WRP and PREpb to the banks that a
run gives it, and now and then PREsb, PREab, REFsb, MRR, MRW, MPC, the reserved
code and a valid DES. REFsb and REFab come on a schedule per rank. A REFab
closes the rank with PREab first, and a REFsb of banks that the accelerator has
open closes them with PREsb, where the run allows the host to close them. Host
rows have row bit 17 set, so they differ from every accelerator row, except
that in ``host_mix`` the host opens accelerator rows now and then. Fields of
empty snoop slots carry random values.

The PHY returns data for every read burst of either rank, host reads
included, at the specified latency, with ``rankN_rd_valid`` in each cycle that
the burst touches. Accelerator lines come from the bench's DRAM contents, host
reads return random data, and ``rankN_rd_data`` carries random values in all
other cycles. Accelerator writes are captured into the DRAM contents.

Runs
----

The runs below are the ``bench`` entry of design.json. Each ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of 40 us (``+watchdog_us``).
Simulated times are rounded to the microsecond. Every run starts with the
bench's self-test (below).

.. list-table::
   :header-rows: 1
   :widths: 20 60 10

   * - ``+test=``
     - checks
     - sim.
   * - ``workload``
     - d = 256, 8 lines of weights and 7 operations of 64 lines on rank 0, host
       traffic on rank 1 and REFsb of banks that no operation uses. Prints the
       figures, then writes the gradient back at the default ``WRITE_PROB``.
     - 5 us
   * - ``rate_d64``
     - d = 64, 576 lines, with w[0] = 1.0, the other weights near 0 and x[0]
       set so that z passes through all 256 entries of the sigmoid table
     - 5 us
   * - ``host_mix``
     - traffic on both ranks in phases, host bursts on the accelerator's rank,
       REFab, REFsb, PREab, PREsb, two-CK commands in every slot, a marker on
       rank 0, an operation on rank 1, samples across operation boundaries, a
       skipped operation, an incomplete sample dropped by the CLEAR_GRAD after
       it, special BF16 inputs, setting writes during a batch that must act
       only at the next arm, a batch armed while another runs and a marker
       that must do nothing
     - 6 us
   * - ``refab_rate``
     - the workload with one REFab on the accelerator's rank, closed by PREab;
       prints the lower rate
     - 4 us
   * - ``one_pair``
     - twelve operations on one bank pair, each in another row; prints the
       lower rate. Then the sequence of ``every_bank`` (extra bench): every
       bank of both ranks at ``IDLE_WINDOW`` 0 under host traffic on both
       ranks.
     - 18 us
   * - ``reset_mc``
     - ``rst_mc_n`` for 20 cycles in a read batch: commands for f and f + 1
       still sent and none later, queue, batch and sticky bits cleared, a push
       raised during the reset done after it, a PREsb during the reset
       forgotten, a PREsb in cycle u + 3 tracked, a PREsb taken while
       ``scan_en`` is 1 in functional mode (the next batch reads those banks
       first), and an operation on the forgotten banks held until the host
       closes them
     - 4 us
   * - ``reset_mac``
     - ``rst_mac_n`` in a read batch (``MAC_ABORT``, ``GRAD_VALID`` falls, the
       batch's commands unchanged, a ``STATUS`` read right after the reset), a
       write-back of the all-zero gradient, a batch at ``FEATURES`` 1 and
       ``SCALE`` +0 (the array's own values after its reset), recovery with
       CLEAR_GRAD in a batch at d = 512 whose write-back covers g[504] to
       g[511], and ``rst_mac_n`` in a write-back (zero words,
       ``RES_UNDERFLOW``). Then the sweep of ``write_cut`` (extra bench) at
       every other cycle: nine write-backs cut 0, 2, ..., 16 cycles after
       their fourth WR.
     - 21 us
   * - ``reset_reg``
     - ``rst_reg_n`` during a batch while a write waits, a request raised in the
       cycle the reset ends, reset values, the batch's working copies kept, a
       cut push, a cut ARM_READ and an ARM_WRITE cut while it waits for the
       result FIFO, each followed through ``STATUS``; then capture mode:
       ``rst_reg_n`` acting without its synchronizer, reset values, and
       writes and reads on ``clk_scan``
     - 7 us
   * - ``limits``
     - register map, CTRL corner cases, refused arms (nothing pushed, both arm
       bits, two operations for ARM_WRITE, armed and not started, ARM_WRITE
       during a batch), a WRITE_GRAD skipped in a read batch, 64 pushes
       (``QUEUE_FULL``), a 65th (``QUEUE_OVERFLOW``), a batch of 64 operations
       with a skipped one, a sample whose product, z and gradient word saturate,
       a missing ``rankN_rd_valid`` (``RD_MISSING``), a read FIFO overflow at
       d = 1,024 (``RD_OVERFLOW``) and ``CLEAR_ERRORS``
     - 13 us
   * - ``determinism``, three runs
     - d = 128 with host traffic, at ``clk_mac`` 1.0 ns with phases of 370 and
       910 ps and at 0.83 ns
     - 3 us

The extra bench ``hoki_nda_cases_tb`` has these runs. A release judges
coverage and mutants on the main bench alone, so ``one_pair`` and
``reset_mac`` also run the sequences of ``every_bank`` and ``write_cut``.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10

   * - ``+test=``
     - checks
     - sim.
   * - ``protocol_cases``
     - counterexamples 1, 2, 3 and 6 (table below)
     - 8 us
   * - ``reset_cases``
     - counterexamples 5 and 7
     - 3 us
   * - ``reset_fall``
     - counterexample 4; fails on the RTL (Results)
     - 1 us
   * - ``every_bank``
     - one operation in each bank pair and ``ba`` of both ranks, so that the
       accelerator opens, reads and precharges all 64 banks; lengths of 2 to
       8 lines with CLEAR_GRAD and LOAD_WEIGHTS between them; host traffic on
       both ranks, REFsb on rank 0 and ``IDLE_WINDOW`` 0, so that host reads,
       writes and activates bind the accelerator's rank, group and bank timers;
       a write-back of the gradient
     - 16 us
   * - ``write_cut``
     - a weight and a label with exponent field 255, then 17 write-backs cut
       by ``rst_mac_n`` at 0 to 16 cycles after their fourth WR, a whole
       period of the WR pattern; every 128-bit word written must be the
       gradient's or zero
     - 25 us
   * - ``capture``
     - capture mode with a write-back running (below)
     - 2 us
   * - ``write_skip``
     - RATE 67, DEPTH 4, d = 256 and no host traffic. After a first read
       batch, three write-backs whose operation is skipped: a WRITE_GRAD on a
       bank pair that ``MASK_RANK1`` does not share, a READ_SAMPLES as the
       write-back's operation, and an ARM_WRITE right after ``rst_reg_n``,
       which takes the reset masks. Each skipped batch must set ``BAD_OP`` and
       nothing else, and each is followed by a read batch after which the array
       must go idle, and by a write-back that must carry the model's gradient
       word for word.
     - 9 us
   * - ``capture_cold``
     - capture sessions from a power-up with ``clk_scan`` held low, started
       with ``+verilator+rand+reset+1`` (below)
     - 4 us
   * - ``push_scan_en``
     - functional mode with host traffic and ``clk_scan`` running. ``scan_en``
       rises, and 4 ``clk_reg`` cycles later a ``QUEUE_PUSH`` of a
       READ_SAMPLES of 32 lines is raised and held. ``reg_ack`` must stay 0
       for 400 ``clk_reg`` cycles, come within 40 cycles of the fall of
       ``scan_en``, and an ``ARM_READ`` and marker must then run the operation
       exactly once; a write-back checks its gradient.
     - 8 us
   * - ``arm_write_reset``
     - RATE 73, DEPTH 4, d = 256: a read batch of four READ_SAMPLES of 64
       lines, with a WRITE_GRAD pushed while it runs. Its ``ARM_WRITE`` is cut
       2 ``clk_reg`` cycles later by ``rst_reg_n`` held low for 3 cycles, and a
       ``QUEUE_PUSH`` of a READ_SAMPLES raised in the reset is acknowledged
       after it, while the arm still waits (``ARMED`` reads 0). The cut arm
       must complete, the write-back must carry the model's gradient, after it
       ``QUEUE_EMPTY`` and ``BAD_OP`` must read 0, and an ``ARM_READ`` and
       marker must run the READ_SAMPLES once.
     - 6 us

All runs of both benches together take about 6 s of processor time in
Verilator. The twelve main runs take 2.5 s of it (build/so-bench), against
2.2 s before they took on the two sequences.

Directed cases
~~~~~~~~~~~~~~

The cases follow the list of counterexamples in the protocol models' notes,
with the part's timing. Host traffic and refresh are stopped in them, and the
host's commands and the start markers are scripted to the DRAM cycle and slot.
In each case every command is compared with the replica and checked by the
DRAM checker, and the expectation of the list is checked on its own. Where a
case expects a command to wait, the bench also checks that the replica's
candidate waits for the named reason, which shows that the case reached its
situation. M is the marker's DRAM cycle, so the batch's first cycle is M + 1.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - what is checked
   * - 1, repeated precharge
     - ``protocol_cases``
     - the host opens a host row in bank group 0 of the operation and leaves
       rank 0 idle; PREpb of group 0 in slot 0 of M + 1 and ACT of group 1 in
       slot 0 of M + 2
   * - 2, spill from slot 3
     - ``protocol_cases``
     - the marker, a two-CK command of rank 1, in slot 3 of M: the first ACT
       in slot 1 of M + 1, and in a second batch the first PREpb in slot 1 of
       M + 1 and then the ACT of group 1 in M + 2; an MRW of rank 1 in slot 3
       of M + 15, where line 0 becomes ready for its RD: no command in M + 16,
       with the candidate waiting for its slot, and the RD in M + 17
   * - 3, read before an accelerator write
     - ``protocol_cases``
     - a write-back whose rows are open, ``IDLE_WINDOW`` 1 and ``WRITE_PROB``
       256, a host RD in slot 0 of M - 1 on the same rank: no WR in M + 1, with
       the candidate waiting on the data bus, and the WR in slot 2 of M + 2
   * - 4, commands around the fall of ``rst_mc_n``
     - ``reset_fall``
     - ``rst_mc_n`` falls in cycle f of a read batch at both phases, once with
       a command predicted for f + 2 and once with none there and one for
       f + 3: the commands of f and f + 1 sent, none from f + 3 on, and the
       command of f + 2 sent at one phase only
   * - 5, snoops around the rise of ``rst_mc_n``
     - ``reset_cases``
     - a PREpb of the operation's first bank snooped in u + 2 or u + 3, at both
       phases of the rise, and no other precharge: an ACT of that bank for
       u + 3 at both phases and for u + 2 at the fast phase only, where the
       replica takes the snoops from u + 2; nothing at the slow phase. A PREab
       then lets the batch finish.
   * - 6, marker before the arm
     - ``protocol_cases``
     - a sweep of 16 markers placed 0 to 15 cycles after ``clk_reg`` takes the
       ARM_READ request, each with an operation outside the mask, finds the
       first marker cycle that sees the arm (10 or 11 cycles); the markers must
       start batches from that cycle on and never before it. Two real batches
       with the marker one and three cycles before that cycle: no command, the
       batch still armed, and the batch runs at a later marker.
   * - 7, batch after a slice reset
     - ``reset_cases``
     - rows open in both banks of the operation, ``rst_mc_n``, a batch with
       nothing sent to rank 0: no command for 100 cycles; then a PREab, and
       the first ACT exactly tRP after it (``IDLE_WINDOW`` 0)

Counterexample 8 cannot be reached with the part's timing and has no case.

Capture mode
~~~~~~~~~~~~

In ``capture`` a write-back runs at ``WRITE_PROB`` 256 with no host command on
either rank when ``test_mode`` rises. The cycle process stops there, and the
replica's stream is carried on with empty snoops for 400 cycles. The block
runs on for a few cycles until its clock controllers have taken ``test_mode``,
so the bench tries every offset from 0 to 15 cycles. It reads the pins once
before the first ``capture_trigger`` edge and then after each of 63 edges
(trigger high and low for six ``clk_mc`` cycles each): ``accel_`` must show the
stream's command of the block's current cycle, and ``rankN_wr_valid`` the WRs
of 12 and 13 cycles before it, with the current cycle two further on at each
edge. Exactly one offset must fit all 64 readings. The WR pattern (4, 13, 4,
13 cycles, from tCCD_L_WR) makes a fit at any other step unlikely.

``capture_cold`` starts from a power-up with ``clk_scan`` held low, so the
scan side of each clock controller keeps its power-up state. Its sign-off run
passes ``+verilator+rand+reset+1``, which starts every flop at 1, the state in
which a scan-side flag would hold capture off. The simulator of tools/ starts
flops at X, which the RTL's controllers read as 0, so there the run needs that
simulator's own option for a start at 1.

A read batch of eight lines at RATE 1, on a bank pair that ``MASK_RANK0``
shares alone, sends its two ACTs and then one RD every 256 cycles. The cycle
process stops after the ACTs, and the replica's stream is carried on with
empty snoops. From there the bench compares the pins with that stream moved by
an offset, and the PHY returns each RD's line. Between two RDs it runs one
capture session:

- ``test_mode`` rises with ``scan_en`` at 0.
- ``capture_trigger`` rises six cycles later and holds each level for 3 to 6
  cycles, drawn from ``+seed``.
- ``test_mode`` falls eight cycles after the last fall of the trigger.

A session moves the later commands by its cycles of test mode and the
controllers' delay at entry and exit, less the pulses that it gave. The first
session has no trigger and measures that delay. The sessions of 1 to 6
triggers must then give exactly two pulses for each. At the end every RD of the
stream must have been seen, the array must be idle and ``STATUS`` must read
0x0040 with ``GRAD_VALID`` left out, since no CLEAR_GRAD ran.

Figures
~~~~~~~

The rate is measured at the ports over a window of the read batch. The window
opens at an accelerator RD given by the run (RD 72 in ``workload``, after the
weights and the first operation) and closes at the batch's last RD.

- ``FIGURE lines``: accelerator RDs after the opening one, up to the last.
- ``FIGURE mac_cycles``: rising edges of ``clk_mac`` between the two RDs.
- ``FIGURE lanes``: ``LANES``, 8 today.

The rate is lines x 32 / (mac_cycles x lanes), one line every four ``clk_mac``
cycles being 1.0. The other runs print the same quantities on ``RATE`` lines.

The line rate of long samples is measured by ``line_rate``, a run of a group
of its own that the sign-off's lists do not hold. It reads one batch of
LOAD_WEIGHTS (32 lines, on rank 1), CLEAR_GRAD and ``+samples`` samples of
``+d`` elements (4 and 1,024 by default) in operations of 64 lines on rank 0,
with ``+rate`` and ``+depth`` in ``CREDIT`` and no host traffic unless
``+host_load`` is given. ``+banks=N`` puts the operations on N bank pairs and
banks in turn, each with a new row, so that N of 1 or 2 makes every operation
change the row of its banks. ``+batch`` gives the batch as a list instead
(``S32,C,S24,L28`` for sample lines, CLEAR_GRAD and weight lines), read after a
batch that loads the weights, and ``|`` in the list starts a new batch once
``ARRAY_BUSY`` reads 0. The window opens at the end of the first sample. The
run fails on ``RD_OVERFLOW`` and on any gradient word of the write-back that
differs from the model, so ``+test=line_rate +d=512 +samples=16 +rate=42
+depth=2`` passes and the same with ``+rate=43`` fails. Other LANES need a copy
of the top and of the block with that LANES.

Determinism
~~~~~~~~~~~

The replica does not know ``clk_mac``, so a passing replica compare at each
``clk_mac`` phase and period shows that the command stream does not depend on
it. Each run also prints a checksum of each batch's commands, with cycles
counted from the batch's first cycle. The read batch of the three
``determinism`` runs gave 142 commands with checksum ``511626d6`` in each. The
write-back batch starts after an ARM_WRITE, whose acknowledgement waits for
the array, so the host traffic around it differs between the runs. Its
commands still match the replica in each.

Self-test and negative cases
----------------------------

At time 0 every run feeds 20 illegal command pairs (one per rule, for example
an ACT one CK inside tRRD_L, a RD one CK inside tWTR_S, a fifth ACT inside
tFAW) to a fresh checker and fails unless all 20 are flagged. It also checks
fixed cases of the arithmetic (ties to even, flushes, the sigmoid index and
two table entries). A checker with its tFAW test removed made every run fail
with "19 of 20 illegal streams flagged". Finally it computes z of three
samples at d = 64 for 6, 7 and 8 lanes, each with 2^24 in one element and
1.0 in two others placed so that the rounding shows which partial sums and
lane sums meet. The expected values are worked by hand from the summation
order. Array models with the dot pass cut to floor(d / LANES) cycles, with
two partial sums instead of four, and with the lane index of eight lanes
each failed it, at 6 and 7 lanes and, for the partial sums, at 8.

``+inject_illegal`` makes the host send an RD to a closed bank in DRAM cycle
700. The checker stops the run there with "read of a closed bank".

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench reads it as follows.

- A valid DES is an empty slot: no bus use and no host access.
- Timer updates of the tracked-state table apply to UNKNOWN banks too; only
  the state stays UNKNOWN.
- ``rankN_wr_valid`` may still be 1 for write data due up to five cycles after
  ``rst_mc_n`` falls at the pin, and is 0 afterwards.
- Weights are kept across ``rst_mc_n`` and ``rst_mac_n``.
- After a write-back is cut by ``rst_mac_n``, each 128-bit word of a line is
  either the gradient's or zero, and the words written after the cut are
  mostly zero (at least 40 of the 256-bit halves).
- The quiet time of 16 cycles after ``rst_mc_n`` cannot be reached from the
  ports, since a batch needs a push and an arm after the reset. The replica
  models it but no run observes it.
- After a write-back is cut by ``rst_mac_n``, ``RES_UNDERFLOW`` may or may not
  be set, since the specification does not say whether a write after the cut
  still looks at the result FIFO. ``write_cut`` found it set after 5 of its
  17 cuts and the sweep in ``reset_mac`` after 3 of its 9. The first cut in
  ``reset_mac`` expects it, which its timing gives.
- A pin edge 5 ps after a ``clk_mc`` edge stands for the slow phase of an
  edge in the cycle before. A simulation without delays cannot show the
  synchronizer resolving late in any other way.

Traffic counters (release 1.1)
------------------------------

The bench changes of release 1.1 are the patch eco/bench.patch, on top of the
RTL patch. The model (``hoki_traffic`` in the replica package) counts lines at
the ``accel_`` port, RD and RDA as reads and WR and WRA as writes, per rank,
with 20-bit saturation, and keeps its running totals for the last 16,384
cycles. A SNAPSHOT's copy cycle can lie anywhere from the register request to
``reg_ack``. A SNAPSHOT check passes when one cycle in that window gives all
four register values at once, and that cycle then starts the model's next
interval, so the intervals must add up to the lines driven. A SNAPSHOT cut by
``rst_reg_n`` may have copied in any cycle of the cut, or not at all, so when
lines arrive both in the cut and in the window of the SNAPSHOT after it, more
than one pair of copy cycles can fit that SNAPSHOT's values. The model then
keeps the totals of every pair that fits, and the next SNAPSHOT must fit one of
them. Every run, the
extra bench's included, ends with a SNAPSHOT after the last batch, with no line
in its window, so its four values are exact, and reads the registers again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic counter sequences
   * - ``host_mix``
     - SNAPSHOTs back to back while batches read both ranks (three short
       rank-1 operations among the rank-0 ones); a batch armed by ARM_READ and
       SNAPSHOT in one write.
   * - ``one_pair``
     - a SNAPSHOT in mid write-back, so the final values are four different
       counts.
   * - ``reset_mc``
     - ``rst_mc_n`` during a read of a counter register; each register read in
       the first ``clk_reg`` cycle after a reset ends; six SNAPSHOTs with
       ``rst_mc_n`` 2 to 32 cycles after the request, each giving either the
       counts up to the copy or zero, and both outcomes must appear.
   * - ``reset_mac``
     - SNAPSHOTs before and after ``rst_mac_n`` in mid-traffic (the cut batch
       keeps counting); the registers read right after each of the 11 resets.
   * - ``reset_reg``
     - a SNAPSHOT, then ``rst_reg_n`` in mid-traffic: the registers read 0 and
       the next SNAPSHOT returns every line since the earlier copy; two
       SNAPSHOTs cut by ``rst_reg_n``; a counter register as the first access
       after every ``rst_reg_n``, also in capture mode.
   * - ``limits``
     - the registers read 0 before any SNAPSHOT and ignore writes; SNAPSHOT with
       a refused ARM_READ, with ARM_WRITE and with CLEAR_ERRORS. The
       unlisted-address check moves from 0x00C to 0x010.
   * - ``write_cut``, ``capture``
     - (extra bench) a counter register read after each ``rst_mac_n``; the
       lines of the capture pulses and after test mode counted from the
       command stream.

Saturation at 0xFFFFF takes 2^20 lines, about 4 ms at the array's full rate,
which no bench run can reach, and the bench may not preload the counter from
inside the design. The counter module therefore has a unit bench,
tests/traffic/traffic_count_tb.sv (``make saturation``; ``make eco1-saturation`` at ``v1.1``): it runs each
counter up to one below, exactly at and past 0xFFFFF, copies at the ceiling
with a line in the copy cycle, then 200,000 cycles of random lines, copies and
resets against a model. It passes (5.77 million cycles, 5,028 copies, three
counts copied at 0xFFFFF), and it fails on a copy of the counter without the
saturation (``held[2] is 00010, expected fffff``). Its mutants do not count
towards the sign-off bars, so the saturation compare and the counters' top
bits rest on this bench alone.

Readings of the specification for the counters:

- Lines that the pins still carry after ``rst_mc_n`` falls are cleared with
  the counters and belong to no interval (now stated in the specification).
- A SNAPSHOT beside a refused arm copies; the bench saw it copy in ``limits``.
- SNAPSHOT against ``rst_mc_n`` 2 to 20 cycles after the request gave zero (the
  request taken again after the reset), at 26 and 32 cycles the copied counts.
  SNAPSHOT against ``rst_reg_n``: a request raised just after the pin fell did
  not copy, one cut a ``clk_reg`` cycle after the request did.

On the patched design the whole sign-off with both benches (runs/r24) caught
29 of 30 and 18 of 20 mutants, with 100% of lines and branches. Under the
release bars (runs/r25 and r26) the main bench alone reached 99.75% of lines
and 99.76% of branches and caught 28 of 30 and 18 of 20. The survivors are 0,
9, 90 and 101, the same changes as release 1.0's 0, 9, 90 and 100 (the patch
moves the last one's number), and none lies in the counters' logic.

Not checked for the counters: ``rst`` and ``snapshot`` in the same cycle at
the counter's ports, which no port sequence produces (the RTL copies the held
set during the reset).

Revision and count overflow (release 1.2)
-----------------------------------------

The bench changes of release 1.2 are the patch eco/eco2_bench.patch, applied
after ECO 1's patches and the RTL patch of ECO 2. ``ID`` is expected at
0x4E44_4102 (0x4E44_4103 from release 1.3). The counter model also keeps ``COUNT_OVERFLOW``: a live flag that a
line for a counter at 0xFFFFF sets outside the copy cycle, which the copy
cycle hands to the held flag and clears. A SNAPSHOT check now needs one cycle in
its window that explains the four counts and bit 31 together. Every read of
0x00C to 0x00F must have bits ``[30:20]`` at 0 and the same bit 31 in all four
registers, and the final SNAPSHOT of every run checks ``ID`` and all 32 bits
of the four registers against the model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - release 1.2 sequences
   * - ``reset_mc``
     - five ``rst_mc_n`` resets with reads of ``ID`` and 0x00C to 0x00F across
       each and at the first ``clk_reg`` edge after ``clk_mc`` leaves reset.
   * - ``reset_mac``
     - five ``rst_mac_n`` resets, the pin released 1.5 ns after a read request
       of the same registers.
   * - ``reset_reg``
     - five ``rst_reg_n`` resets with the read raised as the pin is released;
       the first access reads ``ID`` and 0 in 0x00C to 0x00F.

No bench run reaches 0xFFFFF, and the benches of the sign-off may not reach
into the design: its design check refuses hierarchical references in the main
bench, and its mutants run on a flattened netlist whose register names are
gone. Two benches outside the sign-off therefore cover the flag when it is set
(``make saturation``; ``make eco2-saturation`` at ``v1.2``):

- The counter's unit bench (tests/traffic/traffic_count_tb.sv) models
  ``held_overflow`` every cycle at full length (about 10 million cycles): a
  line in the copy cycle and in the cycle after it set nothing, a line lost in
  the cycle before the copy is held, and a line lost in the new interval,
  followed by a reset, clears the live flag and keeps the held one.
- tests/overflow/hoki_nda_overflow_tb.sv runs the top level with the counter
  register of rank-0 reads deposited at 0xFFFFF just before a chosen line, a
  preload that stands in for 2^20 lines (about 4 ms). The counter of rank-1
  writes, which a read batch leaves alone, is stamped with the cycle number,
  so that the held set names its copy cycle. ``overflow_edges`` repeats until
  the lost line has fallen at least twice each in the cycle before the copy,
  in it and after it (3, 2 and 2 times in ten trials), and checks that the
  next interval has no flag. ``overflow_resets`` closes a saturated interval
  with a SNAPSHOT, loses more lines, applies ``rst_mc_n`` alone (the copy still
  reads 0xFFFFF with bit 31, the next SNAPSHOT 0 with no flag), then holds the
  flag, loses more lines and applies ``rst_reg_n`` alone (the first access
  reads 0 in all five registers, and the next SNAPSHOT 0xFFFFF with bit 31).

Each new check was seen to fail once on a copy of the RTL with a fault:
``ID`` at 0x4E444101 (``reset_reg``, ``reset_mac``, ``reset_mc`` and the final
SNAPSHOT), the held flag taking a line of the copy cycle (unit bench,
``overflow_edges``), the live flag not cleared at a copy or by reset (unit
bench, ``overflow_edges``, ``overflow_resets``), the copy's bit 31 not cleared
by ``rst_reg_n`` or moved to bit 30 (``overflow_resets``), bit 31 stuck at 1
and the overflow term inverted (``workload``).

The sign-off benches expect bit 31 at 0 throughout, so the line that sets the
live flag (``traffic_count.sv``, ``else if (|lost)``) is the one line of the
RTL that they do not cover; the two benches above cover it.

Register reads run on ``clk_reg``, 8.5 times slower than ``clk_mc``, so a read
"in the first cycle after" ``rst_mc_n`` or ``rst_mac_n`` is a read at the first
``clk_reg`` edge after the fast domain leaves reset, not in one exact
``clk_mc`` or ``clk_mac`` cycle.

In r27 the whole sign-off with both benches caught 29 of 30 and 18 of 20
mutants, with the one line above uncovered. The survivors are 0, 90 and 101,
none in the logic of either ECO. Under the release bars, with the main bench
alone, release 1.2's configuration in r29 caught 28 of 30 and 18 of 20, with
release 1.1's survivors 0, 9, 90 and 101, and covered 99.63% of lines and
99.64% of branches (1,595 of 1,601 and 830 of 833).

Skipped write-backs and capture from power-up
---------------------------------------------

The replica applies one rule to an operation that its batch skips, both when
the operation becomes current and at the arm of a write-back, which it then
marks as getting no gradient. A skipped operation feeds nothing to the array
model, so the gradient of the next write-back is the model's at its own
WRITE_GRAD.

In r32 ``write_skip`` and ``capture_cold`` passed at seed 1 in the simulator of
tools/ and in Verilator, built as the sign-off command builds the benches,
and so did every other run of both benches.
Both also passed in Verilator at seeds 1 to 8 with random start values
(``+verilator+rand+reset+2``). On release 1.2's RTL, with ``ID`` set to
0x4E44_4103 so that the start-up read passes, both failed at seed 1, in
Verilator and in the simulator of tools/ with the controllers started at 1:

.. code-block:: text

   ERROR cycle 1565 (1840301): ARM_WRITE of an operation that will be skipped: reg_ack after 213 clk_mc cycles
   ERROR cycle 1161 (1365336): capture_cold, session of 1 triggers: 0 clk_mc pulses, expected 2

With ``+max_errors`` the first run goes on to ``ARRAY_BUSY stays set, STATUS
0858`` after the skipped batch and to write-back words that differ from the
model. Each of its three skipped write-backs, run alone, failed the same way.
The second run fails only where the controllers start at 1: with every flop
at 0, or at X in the simulator of tools/, it passed on release 1.2, and with
random start values it failed at 4 of 10 seeds. The sign-off command was not
run.

Pushes that the queue must hold back
------------------------------------

``push_scan_en`` and ``arm_write_reset`` cover the two ways in which the arm's
count and the queue could disagree (doc/design_review.rst, R4 and R5). In r39
both passed at seed 1 in the simulator of tools/ and in Verilator, built as
the sign-off command builds the benches, ``arm_write_reset`` also at seeds 2
to 9. On release 1.2's RTL, with ``ID`` set as above, both failed at seed 1:

.. code-block:: text

   ERROR cycle 1063 (1250301): push_scan_en: reg_ack for the QUEUE_PUSH with scan_en at 1, 5 clk_reg cycles after reg_req
   ERROR cycle 2976 (3500301): arm_write_reset: STATUS 0850 after the write-back, expected QUEUE_EMPTY 0 and BAD_OP 0 with the READ_SAMPLES pushed during the arm's wait left for the next batch

The runs leave out a push raised before ``scan_en`` rises, a push with
``clk_scan`` stopped or into a queue that already holds operations, and the
contents of the queue, weights and gradient while ``scan_en`` is held. The
reset cuts the arm at one point and for one length only. The push is taken
100 to 200 ns before the cut arm completes, so a change of the array's timing
shows as a failure of the run's own set-up check (``ARMED`` read as 1). The
run takes a cut arm that is dropped as a failure, although the specification
also allows that outcome.

Not checked
-----------

- Scan shift and the clock controllers' switching into and out of shift
  (their own simulations). In shift the RTL's flops keep their functional
  inputs, while the stitched netlist shifts its chains, so no check at the
  ports holds for both. The runs check the tracker while ``scan_en`` is 1 in
  functional mode, the register domain on ``clk_scan`` in capture mode, and
  the two pulses per trigger of the fast domains.
- ``DESC_OVERFLOW``: no run is known to set it for certain, so its bit is only
  printed.
- A stream confined to one bank group: an operation always alternates two
  groups, so ``one_pair`` (one bank pair with a row change per operation) is
  the nearest case.
- Read-to-write turnaround and the DDR5 parameters missing from the table (see
  the checker).
- The extra bench at gate level. The sign-off command runs only the main
  bench on the netlists.

Results
-------

Before the extra bench was added, all twelve runs passed in Verilator and in
the simulator of tools/, over six seeds each (``+seed``). With the directed
cases, the capture case and the ``LANES``-generic model, the sign-off
command's bench check (build/signoff-tbh) passed all twelve runs, with the
same figures as before: 384 lines in 1,597 ``clk_mac`` cycles in ``workload``,
a rate of 0.962. The extra bench was run in Verilator with seed 1, where all
its runs pass but ``reset_fall``. Neither bench was run in the simulator of
tools/ or over other seeds in this revision.

``reset_fall`` failed on the RTL before commit cefeedf. Where ``rst_mc_n``
fell in the middle of cycle f, the command of f + 2 was sent at both
synchronizer phases, and at the slow phase the command of f + 3 too, which the
specification forbids:

.. code-block:: text

   ERROR cycle 944 (1110301): case 4: the command of f + 2 was sent at both phases
   ERROR cycle 1358 (1597008): MISMATCH cycle 1358: expected none, got RD r0 bg2 ba1 row 0x00000 col 32 slot 0

The command port registers cleared one edge after the synchronized reset
rose. Since cefeedf the command pins are gated by the reset, and every run of
both benches passes: in the CI run of commit c5ec889 the bench passed 18 of 18
items, coverage reached 100% of the RTL's lines and branches (the main bench
alone 99.7% and 99.5%), and the mutant check caught 28 of 30 over all modules
and 18 of 20 in control logic. One exclusion takes out the exponent-255 branch
of the first operand of ``fp32_add``, which no input reaches; ``write_cut``
reaches the exponent-255 branches of the multiplier's weight and of the adder's
second operand, and ``capture`` reaches the capture pulse counter of the clock
controllers. The capture check failed, with no offset fitting, on a copy of the
RTL whose clock controllers give three pulses per trigger.

Before that fix the mutant figures were taken with a copy of the configuration
that left ``reset_fall`` out:

The mutant check (build/signoff-tbh-mut) caught 28 of 30 mutants over all
modules and 18 of 20 in control logic, against bars of 26 and 14. The main
bench alone catches 27 and 14. That run used a copy of the configuration
without ``reset_fall``, on the revision before the runs were spread over four
processes (Bench), which moved code and changed no check. Of the survivors
of the previous mutant run, these are now caught:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - caught by
   * - 12
     - a constant bit in the result FIFO's read data while no word is popped
     - ``write_cut``: a quarter word with bit 98 set after a cut, neither the
       gradient nor zero
   * - 93
     - the group read timer clears one cycle after it is set
     - ``every_bank``: an RD 25 CK inside tWTR_L after a host write
   * - 103
     - the rank read timer keeps the smaller of its old and new values
     - ``every_bank``: an RD inside tWTR_S after a host write
   * - 108
     - an own RD or WR closes bank 43 (rank 1, bg2, ba3) in the tracker
     - ``every_bank``: the second line of that bank waits for an ACT
   * - 110
     - an own ACT leaves the tracker's row of its bank unchanged
     - ``every_bank``: the bank's RD waits for a PREpb

The whole sign-off of runs/r16 and of r19 drew four survivors (0, 9, 90 and
100) and caught 28 of 30 and 18 of 20. Under ``--release`` the second top does
not count, and the release run r22 of release 1.0 caught 27 of 30 and 16 of 20
with the main bench alone (bars 85% and 70%): 12, 93 and 110 survived there
too, since only ``write_cut`` and ``every_bank`` caught them. The main bench
has since taken on those two sequences (below). Mutant 9 now has a run of its own:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - caught by
   * - 9
     - the functional side of ``clk_mc``'s clock controller never parks in
       shift, so its scan gate stays closed and the ``clk_mc`` domain gets no
       clock
     - ``capture`` with ``+shift_first``: no ``reg_ack`` within 64 ``clk_reg``
       cycles for an ARM_READ written in shift

With ``+shift_first`` the second top takes the block through capture into
shift once its resets are done, with every clock running, and writes ARM_READ
with nothing pushed. The refusal is decided in ``clk_mc``, which runs on
``clk_scan`` in shift, and the RTL acknowledges it after 11 ``clk_reg``
cycles (build/h-mut9/so). Back in functional mode ``STATUS`` must show
``ARM_ERROR``, and the named run then follows as usual. The pins are not
compared while the block is in test mode. The specification does not say
whether register accesses complete in shift. The run relies on the RTL's
flops keeping their functional inputs there, which the stitched netlist does
not do (Not checked), so it belongs to the second top, which does not run at
gate level. With it the mutant check
(build/h-mut9/so, the same draw) caught 29 of 30 and 18 of 20.

Three mutants survive, and no test at the ports that follows the
specification can catch them.

- 0 changes the tFAW check of the next operation's second bank, which is
  used when an operation becomes current at T after another one completed at
  T - 1, in the case where the own command of T - 2 was an ACT of the same
  rank. An operation completes either with its last line's RD or WR, or, when
  it is skipped or a CLEAR_GRAD, in the one cycle in which it is current. In
  the first case the last line is current at T - 1, so T - 2 either sent the
  RD or WR of the line before, or had the last line current too, where an ACT
  would hold its RD or WR for tRCD. In the second case the operation became
  current at T - 1, so T - 2 completed the operation before it (with an RD or
  WR, or with nothing sent), or lay outside a batch. The own command of T - 2
  is therefore never an ACT when that check is used.
- 90 lets the sequencer take the descriptor head in the cycle after a pop.
  The descriptor crossing loads its head register and valid flag on the edge
  of the pop, so the head is never stale in that cycle, and every descriptor
  is handled as before, one ``clk_mac`` cycle earlier. Only the array's timing
  changes, and that shows at the ports: in a hand run on the mutant build of
  that draw (build/h-mut9/hand/exp, seed 1), a read batch of 24 to 29
  CLEAR_GRAD operations set ``DESC_OVERFLOW`` on the RTL and not with the
  mutant, and 30 or more set it in both. The specification gives no rate at
  which the array takes operations, so the mutant is itself a valid
  implementation, and a check that catches it would fail a faster array as
  well. No run has one.
- 100 sets the sequencer's settings valid while it is in LOAD, DROP or WRITE.
  The flag can differ only between ``rst_mac_n`` and the first READ_SAMPLES
  taken after it, while the settings hold their reset values (FEATURES 1,
  SCALE +0) and no sample word is counted. There it feeds the start of a dot
  pass, which needs a counted sample, and the match of a READ_SAMPLES
  descriptor. One that matches the reset values is then popped and counted
  at once, where the RTL pops and counts it in the same cycle and loads the
  same values, because with nothing counted the array is quiet.

A release counts the main bench alone for coverage and mutants. On the same
draw the main bench alone caught 27 of 30 and 16 of 20 (build/so-mut-before),
and 12, 93 and 110 survived there although the extra bench catches them. The
sign-off command refuses ``--release`` together with ``--only``, so both
figures were taken with a copy of the configuration without
``[[extra_bench]]``, which counts what a release counts. With ``one_pair`` and
``reset_mac`` running the two sequences (Runs), the main bench alone caught 28
of 30 and 18 of 20 (build/so-mut) and reached 99.7% of the RTL's lines and
99.8% of its branches, against 99.7% and 99.5% before. The sweep adds the
exponent-255 branches of the multiplier's weight and of the adder's second
operand.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - caught in the main bench by
   * - 12
     - a constant bit in the result FIFO's read data while no word is popped
     - ``reset_mac``: a quarter word with bit 98 set, neither the gradient nor
       zero, after four of the nine cuts of the sweep
   * - 93
     - the group read timer clears one cycle after it is set
     - ``one_pair``: an RD of rank 1 bg1 19 CK inside tWTR_L after a host
       write, in the every-bank part
   * - 110
     - an own RD or WR closes bank 43 (rank 1, bg2, ba3) in the tracker
     - ``one_pair``: an ACT to bank 43 while its row is open, in the
       every-bank part

Mutant 93 shows only once in ``one_pair``, because host writes seldom come
just before an RD of the same group. Mutant 9 still survives in the main
bench. Its only catch needs register accesses in shift, which the stitched
netlist does not keep, so it stays in the second top.

With the configuration as committed (build/so-both) every run of both benches
passed, coverage reached 100% of lines and branches, and the mutant check
caught 29 of 30 and 18 of 20, where the sign-off command also reports 93.3%
and 90.0% for the main bench alone. The twelve main runs passed at gate level
(build/so-gates) on the synthesized and the final netlist of the release
build, each from three random starts and from all ones. On the final netlist
each start of ``one_pair`` takes 5 to 7 s and of ``reset_mac`` about 7 s,
against about 4 s for ``limits``.

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - ``clk_mac`` cycles
     - rate
   * - ``workload``
     - 384
     - 1,597
     - 0.962
   * - ``rate_d64``
     - 512
     - 2,158
     - 0.949
   * - ``refab_rate``
     - 256
     - 1,387
     - 0.738
   * - ``one_pair``
     - 176
     - 1,006
     - 0.700
   * - ``determinism``
     - 96
     - 396 to 397 (477 at 0.83 ns)
     - 0.967 to 0.970 (0.805 at 0.83 ns)

With the earlier ``CREDIT`` default of DEPTH 8 the read FIFO overflowed at
d = 256 (``STATUS`` 0x0118). Each operation boundary holds the reads for about
16 cycles (ACT and tRCD of the next pair), a slot taken by the host holds
single reads, and the saved credits then come back as reads two to three
cycles apart (34 RDs in 100 cycles against 28.5 at the steady rate). The
workload gave these results by host load on rank 1 and DEPTH, over six seeds.

.. list-table::
   :header-rows: 1

   * - host load (per slot)
     - DEPTH
     - passing seeds
     - rate
   * - 0 to 20%
     - 8
     - 6
     - 0.970
   * - 25%
     - 8
     - 4
     - 0.970
   * - 30%
     - 8
     - 2
     - 0.970
   * - 40%
     - 8
     - 4
     - 0.970
   * - 30% and 40%
     - 6
     - 2 and 4
     - 0.970
   * - 30%
     - 4
     - 6
     - 0.965 to 0.968
   * - 40%
     - 4
     - 6
     - 0.959 to 0.967

The runs use 30% on rank 1. After an overflow the array keeps a partial
sample and ``ARM_WRITE`` is not acknowledged, as the specification allows.

Unit bench of the rotation stage
--------------------------------

``tests/mac/run.sh --lanes N`` runs the ``clk_mac`` core alone at 6, 7 or 8
lanes against its own reference model. It compares the whole written-back
gradient, checks that each gradient word is read and written once per sample,
and measures the rate, the delay from dot start to update start and the read
FIFO words held. It passes at all three settings (runs/r10), and it was seen to
fail on a collision of two samples at the reduction's top adder, on a collecting
side that completes words one offset early, and on a reduction without its
early capture.

Top-level bench with 6 and 7 lanes
----------------------------------

``make lanes-sim`` (tests/lanes/run.sh) builds hoki_nda with 6 and with 7
lanes and gives each the runs of both sign-off benches, 21 a setting: the main
bench's twelve and the cases bench's, except ``capture +shift_first``, which
needs the cases bench's own code, and ``capture_cold``, which needs the random
power-up values of Verilator's option. Neither touches logic that ``LANES``
changes. Its top sets the block's ``LANES`` by a defparam and stops at time 0
if the block's value differs from the model's, which it was seen to do with
the defparam taken out. The sign-off command cannot run it, and its coverage
and mutants leave out the code that 8 lanes switch off: the rotation and
collection stages, the window walks and the pass lengths. CI and ``make
signoff`` run it in the simulator of tools/. In r44 all 42 runs passed.

Two faults of the rotated array show only with fewer lanes, and each makes
these runs fail at both settings (r44; the errors are those of 6 lanes):

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - fault
     - runs failing
     - first error
   * - ``rtl/mac_array.sv`` line 333, the update window's valid line reset
       to 7'd1 instead of 7'd0
     - ``reset_mac`` alone
     - ``write-back line 5 word 1: g[88] expected 00000000, got 3cbc7400``
   * - ``rtl/mac_sequencer.sv`` line 89, a pass of
       (32 (f + 1) - LANES - 1) / LANES cycles instead of
       (32 (f + 1) + LANES - 1) / LANES
     - 17 of 21 a setting
     - ``workload``: ``write-back line 15 word 0: g[240] expected 3daac980,
       got 00000000``

The first fault sends one window through the update pipeline when a reset
ends. The window walk keeps its position after a pass, so that window lands
on the word after the sample's last and writes the lanes' stale sums there.
It shows where a gradient word beyond d is known: after ``rst_mac_n`` every
word must read +0 until a sample updates it, and ``reset_mac`` writes the whole
gradient back. It is the only run that catches the fault, at either setting.

Gate-level checks
-----------------

Four checks run on a netlist of the layout, outside the sign-off command. The
simulations use the kit's cell models, which exist for the R flavour only and
are repeated under the L and SL names, and the macro models of the bench. Every
flop and memory word starts at X. Without timing every cell is zero delay, so
flops and latches get a clock-to-Q delay of 10 ps, and a flop behind a deeper
clock tree still captures its neighbour's old value.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - what it checks
   * - ``tests/scan/run.sh``
     - Shift mode with the functional clocks running. Each chain gets its own
       1,700-bit pattern (a 0011 part, a walking one, random bits), shifted into
       all 40 ``scan_in`` at once. From ``scan_out`` alone the length L and the
       inversion are found as the one pair for which every sample after the
       flush equals the input of L cycles earlier. A chain fails when its
       pattern never appears, when its output is X after the flush, or when it
       is longer than 400. The run fails when the lengths do not add up to the
       scan flops of the netlist.
   * - ``tests/reset/run.sh``
     - Functional mode with clocks at 1.1765, 1.0 and 10 ns, ``clk_scan``
       stopped and all other inputs 0. The resets are held low for 300 ns,
       released at random points within 10 ns, and the block runs 1.5 us.
       From 150 ns on, every bit of ``accel_*``, ``rankN_wr_valid``,
       ``reg_ack`` and ``reg_rdata`` must be known and 0 at each falling edge
       of its clock. The run also fails if the outputs were not X at the start.
   * - ``tests/occ/run.sh --netlist``
     - The clock-controller bench on the whole block, probed at each
       controller's output cell (``u_occ_mc.u_or.u_or`` and its two
       counterparts, named in the RTL). ``clk_scan`` is held low from
       power-up, so the first capture runs with every scan-side flop still at
       X (below).
   * - ``tests/scan/check_chains.py``
     - On a netlist or a DEF: every chain traced from ``scan_in[k]`` through
       buffers, inverters and SI/QN to ``scan_out[k]``, and every flop's clock
       traced through buffers, inverters and clock gates to a controller. It
       fails on a broken, forked or crossed chain, a chain over 400, two
       domains on a chain, an inverted clock, SE not fed by the AND of ``scan_en``
       and ``test_mode`` (``u_scan_shift``), a
       chain ending on a synchronizer's first stage, a controller flop or reset
       first stage on a chain, a scan flop on no chain, and a controller that
       passes another clock than its own and ``clk_scan``.

``make netlist-checks`` runs all four on the final netlist and DEF. On the
final layouts of runs/r16, r17, r19 and r22 all four pass: 40 chains of 14,215
flops, split by domain as the design plan derives it (section Scan) into 20 on
``clk_mc``, 19 on ``clk_mac`` and one on ``clk_reg``, the longest 366. The
flushed lengths equal the traced ones, every control output
is known and 0 after reset, and the controllers give 48 pulse pairs on each
fast clock over 24 mode switches.

The clock-controller bench also runs on the RTL of the controllers alone
(``tests/occ/run.sh``, ``make occ-sim``). Its sequence is the same at both
levels:

- Functional mode, with ``clk_scan`` not yet started.
- Capture with ``clk_scan`` never run since power-up. Every trigger must give
  exactly two pulses on each fast clock.
- Functional mode again.
- Capture with ``clk_scan`` started at a random point within one period after
  ``test_mode`` rises. The register domain's clock must show no high phase
  other than a whole ``clk_reg`` or ``clk_scan`` one, no low phase under 5 ns,
  and at least 25 rising edges.
- Shift, capture and functional mode, then five rounds of capture, shift,
  capture and functional mode.

In the RTL each scan-side flop is put at time 0 to the value that holds its
scan side open longest: the scan gates enabled, test mode and parking seen,
and the register mux's functional gate seen closed. The values stay, since
``clk_scan`` does not run, unless the design clears them. The test pins fall
from 1 to 0 at 1 ps, after the values are put in, so that a clear from the
pins acts on them. The netlist keeps them at X. In r32 the bench gave
52 pulse pairs on each fast clock over 26 mode switches, on the RTL at seeds 1
to 13 and on the final netlist of the RTL of commit 9b1a00f at seed 1. It
failed on
release 1.2's controllers with ``clk_mc: 0 rising edges where 2 were
expected``, and with release 1.2's register mux alone with ``clk_reg: high
phase of 8185 ps ends at 1015346``. The ``occ_gate_open`` fault still prints
its line below.

The faults check of the sign-off command plants a bad input for each own check,
the four above and the floorplan and clock targets of the layout. Each is a
``[[fault]]`` entry of signoff/hoki_nda.toml, whose script in tests/faults/
damages one built file in a copy of the project and its build. The check runs
with ``make -o`` on that file, because the copy holds no databases and make
would otherwise start the layout again. It must pass on the clean copy and
fail on the damaged one with the text below. All six did so on the r19 layout,
and on the r20 layout once the reset and clock faults found their cells by
structure rather than by the repair buffers' names. In the release run r22
the faults check passed 6 of 6 in 194 s.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - fault
     - target
     - damage
     - printed
   * - ``chain_two_domains``
     - ``scan-structure``
     - the first flop of chain 5, on ``clk_mc``, clocked from a ``clk_mac``
       leaf (final.v)
     - ``domains clk_mac 1, clk_mc 348``
   * - ``chain_cut``
     - ``scan-sim``
     - SI of the last flop of chain 5 tied to 0 (final.v)
     - ``chain  5 FAIL: pattern never appears``
   * - ``reset_cut_reg_ack``
     - ``reset-sim``
     - the register reset taken off the next state of ``reg_ack`` (final.v)
     - ``unknown after reset: reg_ack[0]``
   * - ``occ_gate_open``
     - ``occ-netlist``
     - the functional clock gate of ``u_occ_mc`` always enabled (final.v)
     - ``clk_mc: 43 rising edges where 0 were expected``
   * - ``macro_turned``
     - ``check-floorplan``
     - the west weight memory turned from FN to N (place_detail.def)
     - the orientation target fails on that memory, now R0
   * - ``weak_phy_leaf``
     - ``check-clocks``
     - ``clk_mc_leaf_7_1`` a BUFx4 in place of its own size (final.def)
     - ``FAIL  phy_insertion``, with the leaf's 21 snoop registers outside on r20

The faults of earlier placed netlists are not part of sign-off: a scan input
tied to X, swapped, joined, crossed and bypassed chains, an inverter in a clock,
a chain ending on a ``meta`` stage, a controller fed the wrong clock, a reset
never asserted or its synchronizer fed X, an output tied high, and the r16
netlist whose scan enable gate takes ``scan_en`` on both inputs. Each of them
failed its check once.

The reset check does not see a missing ``rst_mac_n``, because without a batch
no ``clk_mac`` state reaches the checked outputs. Capture mode and memory writes
in shift are not simulated.

Layout and view checks
----------------------

Three more own checks run after the sign-off command in ``make signoff``.

- ``make check-clocks`` times the PHY window, the ``clk_mac`` insertion and
  the skew of each domain on the final SPEF, and ``make check-clocks-signoff``
  does the same on the SPEF that sign-off extracted from the same layout. On
  r19 the two differed (0 and 312 registers outside), because the flow then
  used the layout tool's own extractor. Since r20 the final SPEF is made by
  the extractor that sign-off runs, and the two agree. The second one was seen
  to fail on r19's layout, and the first one fails on the ``weak_phy_leaf``
  fault.
- ``make check-layout`` holds the final DEF to the floorplan, scan and Vt
  targets, as ``make check-floorplan`` holds the placed one.
- ``make check-views`` holds each timing model to the flat block at a sample
  of ports of every group, in every mode at both corners, and reads each
  timer-written SDC back into the final netlist. The tolerances and their
  reasons are in the integration notes (Views). It was seen to fail on a
  model with one arc scaled by 1.1 (``tests/cases/views_damaged.py``), on a
  garbled line and on a missing file.
