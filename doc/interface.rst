Hoki-NDA interface
==================

This is the behaviour of ``hoki_nda`` as seen at its ports and registers.
It is written so that a testbench and a host-side replica can be built from it
alone. Timing parameters and encodings are given once, in the tables below.

Conventions
-----------

- A *cycle* is a ``clk_mc`` cycle. A value is "in cycle t" when it is present at
  a port during cycle t and sampled at the rising edge that ends it. Outputs
  are driven from registers, so an output "in cycle t" changes just after the
  edge that starts cycle t.
- The DRAM clock (CK) runs at four times ``clk_mc`` (DDR5-6800, CK = 3.4 GHz).
  CK number ``4T + s`` is slot ``s`` (0 to 3) of *DRAM cycle* T.
- All timing parameters are in CK and are fixed in the design.
- Bit fields are written ``[msb:lsb]``. Reserved register bits read 0.

Ports
-----

South edge, ``clk_mc`` domain. Every input is registered at its pin and every
output comes from a register at its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk_mc``
     - in
     - 1
     - 850 MHz, DRAM CK/4 from the PHY
   * - ``rst_mc_n``
     - in
     - 1
     - reset of the ``clk_mc`` domain, active low, asynchronous at the pin
   * - ``snoop_valid``
     - in
     - 4
     - bit s: a host command in slot s
   * - ``snoop_cmd``
     - in
     - 16
     - ``[4s+3:4s]``: command code of slot s
   * - ``snoop_rank``
     - in
     - 4
     - bit s: rank of slot s
   * - ``snoop_bank``
     - in
     - 20
     - ``[5s+4:5s]``: bank of slot s, ``{bg[2:0], ba[1:0]}``
   * - ``snoop_row``
     - in
     - 72
     - ``[18s+17:18s]``: row of slot s (ACT), or mode register address in ``[7:0]`` (MRR, MRW)
   * - ``snoop_col``
     - in
     - 44
     - ``[11s+10:11s]``: column of slot s (RD, WR), or MRW data in ``[7:0]``
   * - ``accel_valid`` ... ``accel_col``
     - out
     - 160
     - the accelerator's commands, same fields as ``snoop_``; at most one slot valid per cycle; in a valid slot row is significant for ACT and col for RD and WR, and the other fields are 0; every field of an idle slot is 0
   * - ``rank0_rd_data``, ``rank1_rd_data``
     - in
     - 256
     - read data of each rank, one half of a 64-byte line per cycle
   * - ``rank0_rd_valid``, ``rank1_rd_valid``
     - in
     - 1
     - the PHY has read data in this cycle
   * - ``rank0_wr_data``, ``rank1_wr_data``
     - out
     - 256
     - accelerator write data, one half line per cycle
   * - ``rank0_wr_valid``, ``rank1_wr_valid``
     - out
     - 1
     - accelerator write data in this cycle

North edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk_mac``, ``rst_mac_n``
     - in
     - 1
     - 1.0 GHz array clock and its reset, active low
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1
     - 100 MHz register clock and its reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - register request and direction
   * - ``reg_addr``
     - in
     - 12
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data while ``reg_ack`` answers a read, 0 at every other time
   * - ``clk_scan``
     - in
     - 1
     - 100 MHz test clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test mode and scan shift enable; both 0 in functional operation
   * - ``capture_trigger``
     - in
     - 1
     - each rising edge asks both clock controllers for one launch and capture pulse pair
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan chain ends; the chains are stitched after placement, and ``scan_out`` is 0 in the RTL

Host commands
-------------

Command codes on ``snoop_cmd`` and ``accel_cmd``. The length is the number of
CK that the command occupies on the command bus, starting at its slot. A
two-CK command in slot 3 also occupies slot 0 of the next DRAM cycle.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - CK
     - effect on the tracked state
   * - 0
     - DES
     - 0
     - none (same as an invalid slot)
   * - 1
     - ACT
     - 2
     - opens ``row`` in the bank
   * - 2
     - RD
     - 2
     - read burst
   * - 3
     - RDA
     - 2
     - read burst, then auto-precharge
   * - 4
     - WR
     - 2
     - write burst
   * - 5
     - WRA
     - 2
     - write burst, then auto-precharge
   * - 6
     - PREpb
     - 1
     - closes the bank
   * - 7
     - PREsb
     - 1
     - closes bank ``ba`` in all eight bank groups
   * - 8
     - PREab
     - 1
     - closes every bank of the rank
   * - 9
     - REFab
     - 1
     - all-bank refresh of the rank
   * - 10
     - REFsb
     - 1
     - same-bank refresh of bank ``ba`` in all eight bank groups
   * - 11
     - MRR
     - 2
     - mode register read (a read burst on the data bus)
   * - 12
     - MRW
     - 2
     - mode register write
   * - 13
     - WRP
     - 2
     - write pattern (bank timing of a write, no data burst)
   * - 14, 15
     - MPC, reserved
     - 1
     - none

A host command in cycle t at the snoop port reaches the DRAM in DRAM cycle
t + 6. The accelerator drives its command for DRAM cycle T at ``accel_`` in
cycle T. The host controller keeps its own commands legal against every
accelerator command, which its replica of this block predicts.

The *start marker* is an MRW whose mode register address (``row[7:0]``) is
127, on either rank. It is an ordinary MRW for the tracker.

A *host access* to a rank is any valid host command to it other than REFab and
REFsb. A valid DES is treated exactly as an invalid slot: it occupies no CK and
is not a host access.

DRAM timing
-----------

Fixed parameters, DDR5-6800 at 16 Gb, in CK.

.. list-table::
   :header-rows: 1

   * - name
     - CK
     - name
     - CK
   * - RL
     - 56
     - WL
     - 54
   * - burst (BL16)
     - 8
     - tRCD
     - 56
   * - tRP
     - 56
     - tRAS
     - 109
   * - tRC
     - 165
     - tRTP
     - 26
   * - tWR
     - 102
     - tRRD_S
     - 8
   * - tRRD_L
     - 17
     - tFAW
     - 46
   * - tCCD_S
     - 8
     - tCCD_L
     - 17
   * - tCCD_L_WR
     - 68
     - tWTR_S
     - 9
   * - tWTR_L
     - 34
     - tRFC1
     - 1003
   * - tRFCsb
     - 442
     - PHY read delay
     - 8 (2 cycles)
   * - PHY write delay
     - 8 (2 cycles)
     -
     -

A read at CK q has its burst on the rank's data bus in CK q+RL to q+RL+7, and
a write in CK q+WL to q+WL+7. Read data of DRAM data cycle k appears at
``rankN_rd_data`` in cycle k+2. Write data driven at ``rankN_wr_data`` in cycle
k reaches the data bus in DRAM data cycle k+2.

Accelerator operations
----------------------

Software pushes 28-bit operations into a 64-entry queue (``QUEUE_PUSH``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[27:26]``
     - type: 0 READ_SAMPLES, 1 LOAD_WEIGHTS, 2 CLEAR_GRAD, 3 WRITE_GRAD
   * - ``[25]``
     - rank
   * - ``[24:23]``
     - bank group pair p: bank groups 2p and 2p+1
   * - ``[22:21]``
     - bank within the group, ``ba``
   * - ``[20:5]``
     - row ``[15:0]`` (row ``[17:16]`` is 0)
   * - ``[4:0]``
     - count: the operation moves 2 x (count + 1) lines

Line i of an operation (i from 0) lies in bank group 2p + (i mod 2), bank
``ba``, column (i div 2) x 16, so consecutive lines alternate between the two
bank groups. WRITE_GRAD always moves 64 lines and ignores count. CLEAR_GRAD
moves no line and ignores the other fields, so the shared-bank mask never
skips it.

A line is 64 bytes. Its first half (bits ``[255:0]``) is the first of the two
data words; element e of a line is bits ``[16e+15:16e]`` (BF16) or
``[32e+31:32e]`` (FP32).

- READ_SAMPLES: the lines form a stream of samples of d/32 lines each
  (``FEATURES``). A sample may run over into the next READ_SAMPLES operation.
- LOAD_WEIGHTS: the lines are the snapshot weights w[0] onwards, 32 per line.
- CLEAR_GRAD: the gradient becomes all zero, and valid.
- WRITE_GRAD: line L carries g[16L] to g[16L+15] as FP32.

Batches
-------

Operations run in batches. Pushes are counted; a write of ``ARM_READ`` or
``ARM_WRITE`` to ``CTRL`` makes the operations pushed since the previous
accepted arm into the armed batch, and loads the working copies of every
setting register (``MASK_RANK0`` to ``SCALE``). A refused arm leaves them for
the next one. The arm is acknowledged once the count and the settings are
stored in ``clk_mc``; a push after that belongs to the next batch.
Setting registers written later take effect at the next arm, so a batch always
runs on the values that were current when it was armed.

- An arm is refused (``ARM_ERROR``) when a batch is already armed and not
  started, when no operation was pushed since the previous accepted arm, when
  both arm bits are set, and for ``ARM_WRITE`` when a batch is running, when
  other than exactly one operation was pushed, or while the result FIFO or the
  descriptor crossing is not ready. A ``CTRL`` write with bits 3 to 0 all 0 is
  acknowledged and does nothing (bits 2 to 0 in release 1.0).
- ``ARM_WRITE`` arms a write-back batch, whose single operation must be
  WRITE_GRAD. The array first streams the gradient into the result FIFO, and
  the arm is acknowledged only when the result FIFO is full. The acknowledgement
  therefore takes a few hundred ``clk_mac`` cycles after the array finishes its
  work. If either crossing loses its ready state while the arm waits, the arm
  is acknowledged with ``ARM_ERROR`` and nothing is armed. The batch holds the
  one operation counted at the arm. A push taken while the arm waits, which is
  possible only after a ``rst_reg_n`` has cut the arm's request, belongs to the
  next batch.
- A write-back batch whose operation will be skipped (not a WRITE_GRAD, or a
  bank of its pair not set in the ``MASK_RANKn`` value taken at the arm) gets
  no gradient. Its arm is acknowledged as soon as it is stored, the batch skips
  the operation with ``BAD_OP`` when it starts, and the array and the result
  FIFO are left as they were, so later batches run as if it had not been armed.
- The working copies are taken when ``clk_mc`` first sees the arm, while the
  register port still holds the settings.
- The armed batch starts at the next start marker. Its first command can be in
  DRAM cycle M + 1, where M is the marker's DRAM cycle. A marker with no armed
  batch, or during a running batch, does nothing. A marker at the snoop port in
  cycle t starts only a batch whose arm ``clk_mc`` had completed by cycle t;
  software that waits for ``reg_ack`` always meets this. The host sends no
  start marker between the write of ``ARM_READ`` or ``ARM_WRITE`` and its
  acknowledgement.
- The batch runs its operations strictly in order and ends in the DRAM cycle
  that issues the last line's RD or WR (or at once, for CLEAR_GRAD alone). A
  marker in that last cycle does nothing.
- An operation stays in the queue, and counts towards ``QUEUE_FULL``, until it
  is complete.

Issue rules
-----------

The issue rules decide, for each DRAM cycle T of a running batch, whether the
accelerator sends a command, which, and in which slot. They use only the host
commands of DRAM cycles up to and including T, the accelerator's own commands
of earlier cycles, the batch's operations, the working copies of the settings,
the credit counter and the LFSR. The host's replica evaluates the same rules.

Tracked state
~~~~~~~~~~~~~

For each of the 64 banks: a state (UNKNOWN, CLOSED, OPEN with its row) and
three ready times ``act_ready``, ``col_ready`` and ``pre_ready``. For each
rank: ``rd_ready_s``, ``wr_ready_s``, ``act_ready_s``, the CKs of its last four
ACTs, and for each of its 8 bank groups ``rd_ready_l``, ``wr_ready_l`` and
``act_ready_l``. For each rank and each future cycle: the data bus flags
``rd_busy``, ``wr_busy``, ``rd_block`` and ``wr_block``. "x = max(x, v)" is
written ``x ^= v``. A command at CK q (host or accelerator) updates:

.. list-table::
   :header-rows: 1

   * - command at q
     - update
   * - ACT
     - bank OPEN(row); ``act_ready ^= q+tRC``; ``col_ready ^= q+tRCD``; ``pre_ready ^= q+tRAS``;
       rank ``act_ready_s ^= q+tRRD_S``; group ``act_ready_l ^= q+tRRD_L``; q joins the last four ACTs
   * - RD, MRR
     - ``pre_ready ^= q+tRTP`` (RD only); rank ``rd_ready_s ^= q+tCCD_S``; group ``rd_ready_l ^= q+tCCD_L``; read burst
   * - RDA
     - as RD, then bank CLOSED and ``act_ready ^= q+tRTP+tRP``
   * - WR, WRP
     - ``pre_ready ^= q+WL+8+tWR``; rank ``wr_ready_s ^= q+tCCD_S`` and ``rd_ready_s ^= q+WL+8+tWTR_S``;
       group ``wr_ready_l ^= q+tCCD_L_WR`` and ``rd_ready_l ^= q+WL+8+tWTR_L``; write burst (WR only)
   * - WRA
     - as WR, then bank CLOSED and ``act_ready ^= q+WL+8+tWR+tRP``
   * - PREpb, PREsb, PREab
     - each bank named: CLOSED, ``act_ready ^= q+tRP``
   * - REFab, REFsb
     - each bank named: CLOSED, ``act_ready ^= q+tRFC1`` (REFsb: ``q+tRFCsb``)
   * - MRW, MPC
     - none

MRR, MRW, REFab, PREab and MPC name no bank group for the group timers, and
MRR counts as a read of group 0 for ``rd_ready_l``. A bank leaves UNKNOWN only
through a PREpb, PREsb, PREab, REFab or REFsb that names it; an ACT, RDA or WRA
to an UNKNOWN bank updates its ready times as in the table and leaves it
UNKNOWN.

A data burst in CK x to x+7 occupies cycles ``x div 4`` to ``(x+7) div 4`` of
its rank's data bus. A read burst sets ``rd_busy`` on those cycles and
``wr_block`` on them and on one cycle either side; a write burst sets
``wr_busy`` and ``rd_block`` likewise.

Command choice
~~~~~~~~~~~~~~

The current operation is the first one of the batch with lines not yet issued,
and line i is its first line whose RD or WR is not yet issued. For a line, the
*needed* command in its bank is: nothing if the bank is UNKNOWN, ACT of the
operation's row if CLOSED, PREpb if OPEN with another row, and RD (WR in a
write-back batch) if OPEN with the operation's row.

In DRAM cycle T, candidate A is line i's needed command. Candidate B is line
i+1's needed command if line i+1 exists in the same operation and that command
is ACT or PREpb. The accelerator sends A if A is legal, else B if B is legal,
else nothing. An operation other than CLEAR_GRAD whose two banks are not both
set in the shared-bank mask is skipped in the cycle it becomes current, with
``BAD_OP``, and so is a WRITE_GRAD in a read batch or any other operation in a
write-back batch.
CLEAR_GRAD is complete in the cycle it becomes current. A skipped operation or
a CLEAR_GRAD is current for that one DRAM cycle and sends nothing in it. The
next operation becomes current in the cycle after the last line's RD or WR, or
after the one cycle of a skipped operation or CLEAR_GRAD.

The slot of a command is chosen from the command bus alone. The other
conditions are then checked at that slot, and a later slot is not tried.

A command at CK p = 4T + s is legal when all of these hold:

- the bank is set in the shared-bank mask, and the rank had no host access in
  DRAM cycles T - W to T, where W is ``IDLE_WINDOW``;
- the command bus is free in the CKs the command needs: RD only in slot 0 and
  WR only in slot 2 (the slots whose burst starts on a cycle boundary), ACT in
  the lowest slot s of 0 to 2 with s and s+1 free, PREpb in the lowest free
  slot;
- ACT: the bank is CLOSED, p >= ``act_ready``, p >= rank ``act_ready_s``, p >=
  group ``act_ready_l``, and p >= (fourth-last ACT of the rank) + tFAW;
- PREpb: the bank is OPEN and p >= ``pre_ready``;
- RD: p >= ``col_ready``, rank ``rd_ready_s``, group ``rd_ready_l``; the
  burst's two cycles are free of ``rd_busy`` and ``rd_block``; no accelerator
  RD in DRAM cycle T-1; and the credit count is at least 1;
- WR: p >= ``col_ready``, rank ``wr_ready_s``, group ``wr_ready_l``; the
  burst's two cycles are free of ``wr_busy`` and ``wr_block``; no accelerator WR
  in DRAM cycles T-3 to T-1; and ``lfsr[7:0] < WRITE_PROB``.

Read credits and LFSR
~~~~~~~~~~~~~~~~~~~~~

The credit count c and an 8-bit accumulator a start at 0 in the batch's first
DRAM cycle T0, and the LFSR starts at ``LFSR_SEED`` (0 is taken as 1). After
each DRAM cycle T of the batch:

- a' = a + RATE; the carry k is 1 when a' >= 256, and a becomes a' mod 256;
- c becomes min(DEPTH, c - r + k), where r is 1 if T sent an RD;
- the LFSR steps once: ``lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``.

A batch with RATE = 0 never sends an RD, and one with ``WRITE_PROB`` = 0 never
sends a WR, so neither ends before a reset of ``clk_mc``.

With LANES 8, RATE = 73 gives one line every 3.51 cycles (4.13 ns), 97% of
the array's line rate at d of 256 or less. With fewer lanes the line rate
depends on d (section Array). At d = 256 the same share takes RATE 63 with 7
lanes (4.78 ns a line against the array's 4.63) and RATE 54 with 6 lanes (5.58
ns against 5.38), and both ran clean in r31. RATE 63 is too fast for 7 lanes
at d = 64, where the array needs 5.0 cycles a line. It dropped lines there in
r31, where RATE 58 ran clean.

DEPTH lets the issue catch up after an operation boundary, but its burst of
reads lands in the read FIFO on top of the samples held there. At d = 256 the
FIFO holds about 50 words in steady state, so DEPTH must be 4 or less: with
DEPTH 8 the ``workload`` and ``refab_rate`` runs overflow it, with 4 they pass
at a rate of 0.965, and with 3 the rate falls to 0.950.

The rate of 0.95 or more at d = 256 holds for operations whose two banks are
closed when they start, for example operations that each have banks of their
own after a precharge. Candidate B looks only inside the current operation, so
a bank left open with another row is precharged only when its operation has
become current. The first RD of that operation then waits tRP (14 DRAM
cycles) longer, or about tRTP + tRP (20 cycles) when the banks are those of the
operation just before, and DEPTH 4 wins back only part of this. These rates
were measured at d = 256 with RATE 73 x LANES / 8 and DEPTH 4, in units of one
line every 32 / LANES ``clk_mac`` cycles (r31, 16 operations of 64 lines):

.. list-table::
   :header-rows: 1

   * - banks of each operation
     - LANES 8
     - LANES 7
     - LANES 6
   * - closed at its start
     - 0.971
     - 0.957
     - 0.957
   * - open with another row, last used two operations before
     - 0.920
     - 0.919
     - 0.931
   * - open with another row, used by the operation before
     - 0.904
     - 0.916
     - 0.929

Against closed banks, a row change at an operation's start cost 13.1, 11.3
and 8.9 DRAM cycles with 8, 7 and 6 lanes when the banks were last used two
operations before, and 17.5, 12.2 and 9.5 when the operation before used them.

LOAD_WEIGHTS and CLEAR_GRAD wait until every sample ahead of them has updated
the gradient (section Array), while the lines behind them keep arriving at
RATE and stay in the read FIFO until the array takes them. Software must
therefore place these operations first in a read batch and arm that batch
only once ``ARRAY_BUSY`` reads 0, as it does after a write-back. They then
wait for nothing, and the batch runs at the RATE of its samples. A batch that
carries one of them behind samples must keep RATE low enough for the FIFO to
hold every line that arrives until the samples ahead have finished their
update passes. With one such operation in the batch these bounds held in r31,
and one RATE step more dropped lines:

.. list-table::
   :header-rows: 1

   * - samples
     - DEPTH
     - LANES 8
     - LANES 7
     - LANES 6
   * - d = 256
     - 4
     - 49
     - 44
     - 41
   * - d = 256
     - 1
     - 52
     - 45
     - 42
   * - d = 512
     - 1
     - 34
     - 29
     - 26

Each further one before the array has caught up lowers the bound. At d = 256
with a CLEAR_GRAD after each of four samples, RATE 29, 26 and 24 was the
largest clean setting with 8, 7 and 6 lanes. At d = 1,024 the bound is RATE 1
as for samples alone.

Data
~~~~

An accelerator RD in DRAM cycle T takes its line from ``rankN_rd_data`` in
cycles T+16 (first half) and T+17. The block expects ``rankN_rd_valid`` in both
cycles; where it is 0 the word is taken as it is and ``RD_MISSING`` is set.
Read data in other cycles is ignored.

An accelerator WR in DRAM cycle T drives its line at ``rankN_wr_data`` in cycles
T+12 (first half) and T+13, with ``rankN_wr_valid``. The data come from the
result FIFO, which is looked at once for each line, 7 cycles after its WR. The
words that it then holds, up to four, are sent, the rest of the line is zero,
and ``RES_UNDERFLOW`` is set if any word was missing; a write is never delayed
for data.
Because the FIFO is full at the arm and WRs are four cycles apart, this
happens only after a ``rst_mac_n``.

Read lines go into the 32-line read FIFO without any back-pressure. A line is
kept or dropped as a whole, by the FIFO's state at its first half; a dropped
line sets ``RD_OVERFLOW``. After ``RD_OVERFLOW`` the array's sample framing is
lost, and a later operation may wait until a reset of either fast domain.

Every READ_SAMPLES, LOAD_WEIGHTS and CLEAR_GRAD that the batch does not skip is
passed to the array through the 16-entry descriptor crossing when it becomes
current, and so is the gradient request of an ``ARM_WRITE`` when the arm is
taken (unless its operation will be skipped). Such an operation is in flight
until the array takes it. The array takes them in order: a READ_SAMPLES with
the ``FEATURES`` and ``SCALE`` of the samples ahead of it at once, and any
other operation once every complete sample ahead of it has updated the gradient
and its own work is done (its lines loaded as weights, or the gradient streamed
into the result FIFO). At most 16 operations can be in flight, and ``clk_mc``
sees a freed entry a few cycles after the array takes it. An operation that
becomes current with 16 in flight is not passed and sets ``DESC_OVERFLOW``,
but its lines are still issued. The array then takes later lines against the
wrong operations, and a later operation may wait until a reset of either fast
domain. The weights, the gradient and ``GRAD_VALID`` are undefined until that
reset and a following LOAD_WEIGHTS and CLEAR_GRAD. An ``ARM_WRITE`` whose
gradient request finds the crossing full waits until such a reset, which
refuses it with ``ARM_ERROR``.

Array
-----

The array processes samples of d BF16 elements (d = 32 x (``FEATURES`` + 1),
64 to 1,024). Element d-1 of each sample is its label y (0.0 or 1.0), and
x' is the sample with element d-1 replaced by 1.0 (the bias input). For each
sample, with snapshot weights w and gradient g:

- z = sum over j of w[j] x x'[j], in FP32, in the order below;
- s = BF16(``SCALE`` x BF16(sigmoid_table(z) - y));
- g[j] = g[j] + s x x'[j] for every j < d, in FP32.

Operations reach the array in order.

- LOAD_WEIGHTS, CLEAR_GRAD and WRITE_GRAD, and a READ_SAMPLES operation with
  other ``FEATURES`` or ``SCALE``, take effect only after every complete sample
  ahead of them has updated the gradient. A sample that is still incomplete at
  that point is dropped, with its lines.
- Lines of a LOAD_WEIGHTS operation past the 32nd are discarded, and weights
  that it does not reach keep their values.
- ``weight_mem`` keeps its contents through ``rst_mc_n`` and ``rst_mac_n``.
- WRITE_GRAD sends the gradient as it stands, also while ``GRAD_VALID`` is 0.
  After a ``rst_mac_n`` every gradient word reads as +0 until a sample updates
  it.
- With the read FIFO kept full, d of 64 to 256 runs at one line every
  32 x P / d ``clk_mac`` cycles, where P = ceil(d / LANES) is the number of
  dot cycles of a sample (see the summation order below). That is one line
  every 32 / LANES cycles, or up to 10% more where d is not a multiple of
  LANES.
- From d = 512 on, a sample fills half or all of the read FIFO's 64 words. A
  dot pass starts only when the whole sample is in the FIFO, and each word
  stays there until the update pass has read it. Because the FIFO takes lines
  without back-pressure, the lines must come slowly enough that it never
  fills, so RATE and not the array sets the rate. The table gives, for d =
  512 and 1,024, the rate reached at the largest RATE with no line dropped,
  and the RATE and DEPTH that software must use. Both rates are far below
  the array's rate of one line every 32 / LANES cycles.

  .. list-table:: ``clk_mac`` cycles per line
     :header-rows: 1

     * - LANES
       - d = 64 to 256, read FIFO kept full
       - d = 512, paced reads
       - d = 1,024, paced reads
     * - 8
       - 4.0
       - 7.17 (RATE 42, DEPTH 2)
       - 301 (RATE 1, DEPTH 1)
     * - 7
       - 4.57 to 5.0
       - 7.92 (RATE 38, DEPTH 2)
       - 301 (RATE 1, DEPTH 1)
     * - 6
       - 5.33 to 5.5
       - 8.60 (RATE 35, DEPTH 2)
       - 301 (RATE 1, DEPTH 1)

  The figures come from run r31 with no host command on the samples' rank.
  One RATE step more drops lines at every LANES. DEPTH 2 wins back the hold at
  each operation boundary (DEPTH 1 gives 7.26, 8.02 and 8.70 cycles at d =
  512 with 8, 7 and 6 lanes). A larger DEPTH gains nothing more, and it
  returns the reads held by host traffic as a burst. With the bench's host
  load on the other rank, d = 512 dropped lines from DEPTH 7 (LANES 8). At d =
  1,024 the first line of a sample finds room only once the update pass of
  the sample before has begun, so RATE 1 (one credit in 256 DRAM cycles) is
  the only clean setting. Batches that mix LOAD_WEIGHTS or CLEAR_GRAD with
  samples need a lower RATE or a rule (section Read credits and LFSR).

Arithmetic
~~~~~~~~~~

- BF16 x BF16 products are formed exactly in FP32 and then flushed: a result
  below the smallest normal FP32 becomes +0, one above the largest finite value
  becomes the largest finite value with its sign.
- FP32 additions round to nearest, ties to even. A zero result is +0. A result
  below the smallest normal becomes +0; an overflow becomes the largest finite
  value with its sign.
- Every input with a zero exponent field is read as +0. An input with an
  exponent field of 255 is read as the largest finite value of its own format
  (BF16 0x7F7F, FP32 0x7F7FFFFF) with its sign.
- BF16(v) rounds FP32 v to nearest even at bit 16, with the same flushes.

Summation order
~~~~~~~~~~~~~~~

With LANES lanes (6, 7 or 8), the dot pass takes P = ceil(d / LANES) cycles.
In dot cycle c (0 to P-1) lane l forms p = w[j] x x'[j] for j = LANES x c + l
and adds it into its partial sum ``ps[l][c mod 4]``. A lane whose j is d or
more adds +0. The partial sums start at +0. Then
``L[l] = (ps[l][0] + ps[l][1]) + (ps[l][2] + ps[l][3])``, lanes from LANES to 7
give +0, and z = ((L0 + L1) + (L2 + L3)) + ((L4 + L5) + (L6 + L7)).

Sigmoid table
~~~~~~~~~~~~~

The index is k = floor(16 z) clamped to -128 to 127, plus 128. Entry k is
BF16(1 / (1 + exp(-(k - 128 + 0.5) / 16))), rounded to nearest even from the
exact value. The table is generated by ``rtl/gen/sigmoid_table.py``.

Update
~~~~~~

The update pass of a sample adds s x x'[j] into g[j] for j = 0 to d-1 in the
same lane order. Gradient words beyond d keep their values.

Registers
---------

The register port is a four-phase handshake in ``clk_reg``: the host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them;
the block raises ``reg_ack`` when the access is done (with ``reg_rdata`` for a
read) and holds it until ``reg_req`` falls; then it lowers ``reg_ack``, and the
next request may start in the cycle after. ``reg_ack`` for a read (and for any
write that does not wait for ``clk_mc``) rises on the second rising edge of
``clk_reg`` after ``reg_req`` rises. A write to ``QUEUE_PUSH``, or to ``CTRL``
with any of bits 3 to 0 set, waits for ``clk_mc`` and takes about 6 cycles, or
longer while ``clk_mc`` is in reset or an arm waits for the result FIFO.
Accesses to unlisted addresses are acknowledged, read 0 and write nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x4E44_4103
     - block identifier; ``[7:0]`` is the revision: 0x01 in releases 1.0 and 1.1, 0x02 in release 1.2, 0x03 from release 1.3 (the reset column gives release 1.3's value)
   * - 0x001
     - ``CTRL``
     - W
     -
     - bit 0 ``ARM_READ``, bit 1 ``ARM_WRITE``, bit 2 ``CLEAR_ERRORS``, bit 3 ``SNAPSHOT`` (from release 1.1); reads 0
   * - 0x002
     - ``STATUS``
     - R
     - 0x40
     - see below
   * - 0x003
     - ``QUEUE_PUSH``
     - W
     -
     - ``[27:0]`` operation; reads 0
   * - 0x004
     - ``MASK_RANK0``
     - RW
     - 0
     - bit b: bank b (``{bg, ba}``) of rank 0 may be used by the accelerator
   * - 0x005
     - ``MASK_RANK1``
     - RW
     - 0
     - the same for rank 1
   * - 0x006
     - ``IDLE_WINDOW``
     - RW
     - 16
     - ``[11:0]`` W, in cycles
   * - 0x007
     - ``CREDIT``
     - RW
     - 0x0449
     - ``[7:0]`` RATE, ``[13:8]`` DEPTH (0 is taken as 1)
   * - 0x008
     - ``WRITE_PROB``
     - RW
     - 64
     - ``[8:0]``: a WR may go when ``lfsr[7:0]`` is below it (256 and above: always)
   * - 0x009
     - ``LFSR_SEED``
     - RW
     - 0xACE1
     - ``[15:0]``
   * - 0x00A
     - ``FEATURES``
     - RW
     - 7
     - ``[4:0]``: d = 32 x (value + 1); 0 is taken as 1
   * - 0x00B
     - ``SCALE``
     - RW
     - 0x3F80
     - ``[15:0]`` BF16 scale (1.0 at reset)
   * - 0x00C
     - ``RD_LINES_RANK0``
     - R
     - 0
     - ``[19:0]`` lines read from rank 0 in the last snapshot interval (from release 1.1); bit 31 ``COUNT_OVERFLOW`` (from release 1.2)
   * - 0x00D
     - ``RD_LINES_RANK1``
     - R
     - 0
     - the same for reads from rank 1 (from release 1.1); bit 31 ``COUNT_OVERFLOW`` (from release 1.2)
   * - 0x00E
     - ``WR_LINES_RANK0``
     - R
     - 0
     - ``[19:0]`` lines written to rank 0 in the last snapshot interval (from release 1.1); bit 31 ``COUNT_OVERFLOW`` (from release 1.2)
   * - 0x00F
     - ``WR_LINES_RANK1``
     - R
     - 0
     - the same for writes to rank 1 (from release 1.1); bit 31 ``COUNT_OVERFLOW`` (from release 1.2)

``STATUS`` bits. Each bit is brought into ``clk_reg`` by its own synchronizer,
so it shows a change within three ``clk_reg`` cycles; bits are not sampled
together.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``ARMED``
     - a batch is armed and waits for its marker
   * - 1
     - ``RUNNING``
     - a batch is running
   * - 2
     - ``WRITE_BATCH``
     - the armed or running batch is a write-back
   * - 3
     - ``ARRAY_BUSY``
     - the array holds work (an operation, a sample or a gradient stream in progress)
   * - 4
     - ``GRAD_VALID``
     - the gradient holds only completed samples since the last CLEAR_GRAD
   * - 5
     - ``QUEUE_FULL``
     - the queue holds 64 operations
   * - 6
     - ``QUEUE_EMPTY``
     - the queue is empty
   * - 8
     - ``RD_OVERFLOW``
     - sticky: a read line found the read FIFO full
   * - 9
     - ``RES_UNDERFLOW``
     - sticky: a write found the result FIFO short
   * - 10
     - ``RD_MISSING``
     - sticky: ``rankN_rd_valid`` was 0 in an expected cycle
   * - 11
     - ``BAD_OP``
     - sticky: an operation was skipped
   * - 12
     - ``ARM_ERROR``
     - sticky: an arm was refused
   * - 13
     - ``QUEUE_OVERFLOW``
     - sticky: a push found the queue full and was dropped
   * - 14
     - ``MAC_ABORT``
     - sticky: a ``rst_mac_n`` cut a running batch
   * - 15
     - ``DESC_OVERFLOW``
     - sticky: more than 16 operations were in flight to the array

Sticky bits clear on ``CLEAR_ERRORS`` and on the reset of the domain that holds
them (bits 8 to 15: ``clk_mc``).

Bits 0 to 2 of a ``CTRL`` write act as described under Batches, and at most one
of ``ARM_READ`` and ``ARM_WRITE`` may be set. ``CLEAR_ERRORS`` and ``SNAPSHOT``
may be combined with either, and with each other.

Traffic counters
----------------

From release 1.1 the block counts the accelerator's data lines, so that
software can measure the accelerator's share of each rank's bandwidth. Four
20-bit counters in ``clk_mc`` count lines read from rank 0, read from rank 1,
written to rank 0 and written to rank 1. A line is one accelerator command with
a data burst at the ``accel_`` port: RD or RDA counts as a read and WR or WRA as
a write, for the rank in ``accel_rank`` of its slot. The line counts in the
cycle in which the command is driven at the port. ACT, PRE and every host
command count nothing. A counter that holds 0xFFFFF stays there until the next
``SNAPSHOT`` (saturation, about 4 ms at the array's full rate).

A ``CTRL`` write with bit 3 (``SNAPSHOT``) set acts in one cycle, the copy
cycle, which is the cycle in which ``clk_mc`` takes the write (the same cycle in
which an arm in the same write takes its working copies):

- the held set takes the four counts of every line driven before the copy cycle;
- the counters restart from the lines driven in the copy cycle itself, so a line
  in that cycle counts in the new interval, and no line is lost or counted twice;
- the write is acknowledged only after the copy, and after whatever else its
  other bits ask for (for ``ARM_WRITE``, once the result FIFO is full, or at
  once for a write-back whose operation will be skipped).

The copy is made whatever the other bits do, also when an arm in the same write
is refused. With ``ARM_WRITE`` the copy cycle is the cycle in which ``clk_mc``
first takes the write, not the later one in which the arm completes.

The held set is a set of registers in ``clk_mc`` without a reset, written only
by a ``SNAPSHOT``. The register port serves 0x00C to 0x00F from a copy of it in
``clk_reg``, which is loaded when the acknowledgement of the ``SNAPSHOT`` write
arrives in ``clk_reg``, before ``reg_ack`` rises. The four registers are thus
loaded together, and a read returns the set of the last acknowledged
``SNAPSHOT`` until the next one is acknowledged. They read 0 after
``rst_reg_n`` until then.

Software takes an interval's counts with one ``SNAPSHOT`` write followed by
reads of 0x00C to 0x00F. The lines of an interval are those driven from the
copy cycle of one ``SNAPSHOT`` up to the cycle before the copy cycle of the next
(or from the end of a ``rst_mc_n``, whichever is later).

Count overflow
~~~~~~~~~~~~~~

Present from release 1.2; in releases 1.0 and 1.1 bit 31 of 0x00C to 0x00F
reads 0.

``COUNT_OVERFLOW``, bit 31 of each of 0x00C to 0x00F, is 1 when a line of the
interval that these registers hold went uncounted: in some cycle of the
interval other than its first (the copy cycle that opened it), a line was
driven for a counter that already held 0xFFFFF. The four registers show the one
flag of the interval. It does not say which counter lost lines: a counter that
reads 0xFFFFF may have lost lines, and one that reads less lost none.

- A live flag in ``clk_mc`` rises at the end of a cycle that is not a copy
  cycle and in which a line is driven for a counter holding 0xFFFFF. It stays
  set until the next copy cycle or ``rst_mc_n``.
- In the copy cycle the held set takes the live flag as it stands at the start
  of that cycle, together with the four counts, and the live flag restarts at
  0. A line in the copy cycle restarts its counter (at 1) and is never lost, so
  it never sets a flag, whatever its counter held.
- The register copy in ``clk_reg`` takes the held flag together with the counts,
  on the same synchronized acknowledgement of the ``SNAPSHOT`` write, so bit 31
  and bits ``[19:0]`` of the four registers always come from the same copy
  cycle.
- The held flag has no reset, like the held set; the copy reads 0 after
  ``rst_reg_n`` until the next ``SNAPSHOT`` is acknowledged.

Bits ``[30:20]`` of 0x00C to 0x00F read 0.

Where requests meet
-------------------

- Host and accelerator commands to one bank or rank: the accelerator's command
  for DRAM cycle T is legal against every host command up to T and against its
  own earlier commands (issue rules). Host commands after T are the host's to
  keep legal; its replica knows every accelerator command.
- Rank-wide commands (PREab, REFab) and REFsb or PREsb close every bank they
  name in the cycle of their DRAM slot. An accelerator operation whose bank is
  closed by one simply issues ACT again when legal.
- Refresh does not count as a host access, so it does not restart the idle
  window. An all-bank refresh on the rank the accelerator reads holds its reads
  for about tRP + tRFC1 + tRCD (about 340 ns); the read FIFO covers much less,
  so the array idles for about 300 ns in every tREFI (3.9 us) and the rate falls
  by about 8%. Same-bank refresh of a bank that an operation does not use costs
  nothing.
- Two accelerator bursts never overlap on the return path: RDs are at least two
  cycles apart.
- The accelerator's command for cycle T never makes a host command of cycle T
  illegal, so the host needs its prediction for T only for later cycles.
- Queue full: a push to a full queue is acknowledged and dropped, with
  ``QUEUE_OVERFLOW``. Queue empty: an arm with no new operation is refused.
- Read FIFO full: the line is dropped (``RD_OVERFLOW``); the issue never waits on
  FIFO space. Result FIFO empty at a WR: zeros are sent (``RES_UNDERFLOW``).
- Register writes during a batch change the registers at once and the batch's
  working copies only at the next arm. A push during a batch joins the next
  batch. A read of ``STATUS`` is always allowed.
- Marker and arm: the batch is fixed at the arm's acknowledgement, so a push
  that crosses near a marker never joins the batch that the marker starts.
- ``SNAPSHOT`` and a line: a line driven in the copy cycle counts in the new
  interval; a line in any earlier cycle is in the held set. Software cannot know
  the copy cycle to the cycle, so with traffic running it can rely only on the
  sum over consecutive intervals, which is exactly the number of lines driven.
  With no traffic from the write's start to its acknowledgement, the registers
  give every line since the previous copy cycle.
- ``SNAPSHOT`` and saturation: a counter at 0xFFFFF gives 0xFFFFF to the held
  set and restarts at 0 or 1, like any other.
- ``SNAPSHOT`` and a lost line (from release 1.2): a line for a counter at
  0xFFFFF in the cycle before the copy cycle is lost, and the held flag, and so
  the registers after that ``SNAPSHOT``, show it. A line for a counter at
  0xFFFFF in the copy cycle is not lost: its counter restarts at 1, the held
  set has 0xFFFFF, and neither the held flag nor the new interval's flag is set
  by it. A line for a counter at 0xFFFFF in the cycle after the copy cycle
  finds its counter at 0 or 1 and is counted; a line lost in any later cycle of
  the new interval sets the live flag, which the next ``SNAPSHOT`` holds.
- A lost line and a line to another counter: only a line for a counter at
  0xFFFFF sets the flag. A line for a counter below 0xFFFFF counts as always,
  whatever the other counters hold, and a counter at 0xFFFFF that receives no
  line sets nothing.
- ``SNAPSHOT`` and ``rst_mc_n``: the counters clear. If the copy cycle came
  before ``clk_mc`` entered reset and its acknowledgement reached ``clk_reg``,
  the registers read the counts up to the copy cycle. Otherwise ``clk_mc`` takes
  the still-raised request again once it leaves reset, and the registers read
  the counts since the end of the reset (0, since no batch runs until the next
  arm). The four registers always come from the same copy cycle.
- ``SNAPSHOT`` and ``rst_reg_n``: the copy clears and the handshake ends. The
  copy cycle happens once or not at all; if it happened, the counts up to it are
  in the held set only, and the next ``SNAPSHOT`` returns the lines since it.
- From release 1.2, ``COUNT_OVERFLOW`` follows the counts in each of these
  cases: it is taken, held, copied, kept and cleared exactly where and when the
  counts are.
- Reads of 0x00C to 0x00F while ``clk_mc`` or ``clk_mac`` is in reset return the
  copy, so they are allowed at any time and return the last set.

Resets
------

Each reset is asserted and released through a two-stage synchronizer of its
own domain, so the domain enters and leaves reset on one clock edge, two to
three cycles after the pin. Its clock must run during reset. In ``test_mode``
the synchronizers are bypassed. The synchronizer of ``rst_reg_n`` runs on the
ungated ``clk_reg``, because after power-up the register domain's clock mux can
hold its output for up to three cycles; ``rst_reg_n`` held low over two rising
edges of ``clk_reg`` resets the register domain from any start state. Each
fast clock controller can hold its clock for as long after power-up, so
``rst_mc_n`` and ``rst_mac_n`` are held low for at least five cycles of their
clocks.

At power-up the three resets are asserted together, and ``rst_mc_n`` and
``rst_mac_n`` rise no earlier than 40 ns (four ``clk_reg`` cycles) after
``rst_reg_n`` falls. Until the register domain's first clock edge its request
flops hold whatever they powered up with, and a fast domain already out of
reset would take such a request as a push or an arm.

``rst_mc_n`` alone
  The queue, batch, credits, tracker and the ``clk_mc`` sides of the crossings
  clear. Every bank becomes UNKNOWN. ``accel_valid`` and ``rankN_wr_valid`` are
  0 from the reset until the next batch starts, and the issue unit sends nothing
  for 16 cycles after the reset ends (longer than any burst or rank timer that
  a snoop lost in the synchronizer could hold). The host knows of the slice
  reset and resets its replica with it. Where ``rst_mc_n`` falls in cycle f, the
  accelerator's commands for DRAM cycles f and f+1 are sent, the one for f+2 is
  sent or not depending on the synchronizer, and none after it; the host
  asserts ``rst_mc_n`` only in a cycle for which its replica predicts no command
  for f+2. ``rankN_wr_valid`` may be 1 up to cycle f+5 and is 0 from f+6 until
  the next batch starts. Where ``rst_mc_n`` rises in cycle u, the tracker takes the snoops
  from cycle u+2 or u+3 on, so the host sends no command to a rank with shared
  banks in snoop cycle u+2, and its replica restarts with every bank UNKNOWN
  from the snoop of cycle u+3. The host precharges the shared banks (one PREab
  a rank, say) after every ``rst_mc_n``. After the reset every tracked ready time
  is clear and each rank counts as having had no host access. The array drops its samples in progress
  and the FIFO contents, and ``GRAD_VALID`` falls.
  The four traffic counters clear and count again from the end of the reset.
  The lines that the pins still carry after ``rst_mc_n`` falls (cycles f to
  f+2 above) are cleared with the counters and belong to no interval.
  The held set and the register copy keep their values, so reads of 0x00C to
  0x00F return the last set, also during the reset and in the first cycle
  after it.
  From release 1.2 the live ``COUNT_OVERFLOW`` flag clears with the counters,
  so lines lost before the reset, also those of cycles f to f+2, are in no
  interval's flag; the held flag and the copy's bit 31 keep their values, so a
  saturated interval that a ``SNAPSHOT`` closed before the reset still reads
  0xFFFFF with bit 31 set after it.

``rst_mac_n`` alone
  The lanes, partial sums, scale queue, sequencer and the ``clk_mac`` sides of
  the crossings clear, and ``GRAD_VALID`` falls until the next CLEAR_GRAD. The
  running batch in ``clk_mc`` carries on to its end, exactly as the replica
  predicts: its read data is dropped, also for its reads still in flight after
  it ends, its writes send zeros, and ``MAC_ABORT`` is set (only when the
  crossing's ready state falls while a batch runs). Its remaining operations are
  not passed to the array. If it is a write-back, ``RES_UNDERFLOW`` may or may
  not be set.
  The traffic counters, the held set and the copy are unaffected, and the lines
  of the running batch keep counting as they are driven; so are the live and
  held ``COUNT_OVERFLOW`` flags (from release 1.2).

``rst_reg_n`` alone
  The registers return to their reset values and the handshake ends. When
  ``rst_reg_n`` falls the host lowers ``reg_req``, and raises no request in
  that ``clk_reg`` cycle or the next. A request that is up after the reset is a
  new access, so a push held across the reset would be queued twice. A batch
  that is armed or running keeps its working copies and carries on. A push or an
  arm whose handshake is cut is either completed once, whole, or not at all;
  ``STATUS`` shows which.
  The register copy of the traffic counts clears, so 0x00C to 0x00F read 0
  from the first access after the reset until the next ``SNAPSHOT`` is
  acknowledged. The counters and the held set in ``clk_mc`` are unaffected, so a
  ``SNAPSHOT`` after the reset returns every line since the previous copy
  cycle.
  From release 1.2 the copy's ``COUNT_OVERFLOW`` clears with the counts, so
  bit 31 of 0x00C to 0x00F reads 0 from the first access after the reset; the
  live and held flags in ``clk_mc`` keep their values, so the next ``SNAPSHOT``
  shows whether the interval it closes lost a line. ``ID`` reads 0x4E44_4103 in
  every cycle, also in the first after each reset ends.

Crossing FIFOs
  The side entering reset holds its pointers and asks the far side to clear;
  both sides clear only after that handshake, so no pointer jumps while the far
  side reads it. Neither side accepts a transfer until both are out of reset and
  the handshake is complete. Each crossing is ready again at most 20 ``clk_mc``
  cycles after the later of the two resets ends.

Test modes
----------

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every scan flop is clocked by
``clk_scan``. In ``capture`` (``test_mode`` = 1, ``scan_en`` = 0) each fast
clock controller gives exactly two functional-rate pulses for each rising edge
of ``capture_trigger``, and the register domain runs on ``clk_scan``. Memories
are not written while ``scan_en`` is 1.

In functional mode (``test_mode`` = 0) ``scan_en`` only holds the memories
(queue, weights, gradient and the crossing FIFOs); every clock keeps running and
the tracker keeps following the snoop port. A ``QUEUE_PUSH`` waits, without
``reg_ack``, until ``scan_en`` falls. The scan flops shift only while
``scan_en`` and ``test_mode`` are both 1. In capture mode the register domain
runs on ``clk_scan`` and its reset pin acts directly, so register accesses
complete on ``clk_scan`` edges. When ``test_mode`` falls, the register domain's
clock mux withholds the first three rising edges of ``clk_reg`` that see it low
(as it can after power-up), and a register access in progress takes as much
longer.

Test mode is entered and left through capture: ``scan_en`` falls before
``test_mode``, and ``clk_scan`` runs or is held low while either changes. The
first ``capture_trigger`` edge comes at least four ``clk_scan`` cycles after
``scan_en`` falls, or four functional cycles after ``test_mode`` rises, and the
trigger holds each level for at least three functional cycles. In functional
mode the fast clocks do not depend on ``clk_scan``, which may be stopped.
