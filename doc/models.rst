Protocol models
===============

The tracker and the issue rules are checked by two Murphi models before their
RTL is written. ``model/messages.m`` follows every command as a message between
the host controller, the accelerator, the banks and the data bus of one rank,
and it treats a message that a bank or the bus does not expect in its state as
an error. ``model/pipeline.m`` follows the command path S0 to S5 of the plan
cycle by cycle, with its tables, bypasses and reset, and compares every command
at the ``accel_`` pins with the one that the host's replica predicts.

Both are explicit-state models for Rumur (Debian package ``rumur``). ``make -C
model`` generates each verifier, compiles it with ``-O2 -mcx16`` and runs it on
four threads, with its log in ``build/model``. The run is not part of CI.

Size and timing
---------------

Both models use the smallest size at which requests collide: one rank of two
banks (bank groups 0 and 1 with one bank each, ``ba`` 0), two rows, and a
second rank that only occupies the command bus. Each batch uses both banks, so
consecutive lines alternate between them as in the part.

- A read batch holds two READ_SAMPLES operations of two lines each, on row 0
  and then row 1.
- A write-back batch holds one WRITE_GRAD operation of four lines on row 1.

The timers are scaled down. The scaling keeps every relation that the issue
rules or the pipeline depend on:

- RL mod 4 = 0 and WL mod 4 = 2, so reads in slot 0 and writes in slot 2 start
  on a cycle boundary, and RL - WL = 2 as in the part.
- The burst and tCCD_S stay 8 CK.
- tRCD, tRP, tRAS, tRTP and WL + 8 + tWR exceed 7 CK, and tRRD_S exceeds 6 CK,
  which the S4 bypass needs.
- tRP, tRAS, tRTP and WL + 8 + tWR are at least 16 CK, which the late fold of
  the accelerator's own command needs.

.. list-table::
   :header-rows: 1

   * - parameter
     - part (CK)
     - models (CK)
   * - RL, WL
     - 56, 54
     - 4, 2
   * - tRCD
     - 56
     - 8
   * - tRP, tRAS, tRTP
     - 56, 109, 26
     - 16, 16, 16
   * - tWR
     - 102
     - 6
   * - tRRD_S, tCCD_S
     - 8, 8
     - 8, 8
   * - tCCD_L, tCCD_L_WR
     - 17, 68
     - 12, 12
   * - tWTR_S, tWTR_L
     - 9, 34
     - 2, 4
   * - tRFC1
     - 1003
     - 16
   * - ``IDLE_WINDOW``
     - 16 cycles (reset value)
     - 1 cycle
   * - quiet time after ``rst_mc_n``
     - 16 cycles
     - 10 cycles
   * - credits
     - RATE 73 of 256, DEPTH 8
     - RATE 3 of 4, DEPTH 2
   * - write throttle
     - 16-bit LFSR, ``WRITE_PROB`` 64
     - 3-bit LFSR (x^3 + x^2 + 1), WR while it is below 4

tRC is left out because it equals tRAS + tRP (165 = 109 + 56), so the precharge
rule already implies it. tRRD_L and the group timers collapse onto the bank,
and tFAW cannot bind with two banks because four ACTs then span at least tRC.

The host sends at most one command per DRAM cycle. To bound the state space a
run of the messages model holds two host commands and one slice reset besides
the start markers, and starts from each bank closed or open with either row. A
run of the pipeline model starts with both banks closed and holds two host
commands, or one and a reset. Commands to a bank (ACT, RD, WR, PREpb, PREab) go in slot 0 or 3, and
REFab and the other rank's two-CK commands in any slot, so every slot pattern
that the accelerator's slot choice reacts to, the spill from slot 3 included,
is reached. Idle fields (the row of a closed bank, the slot of an empty
command, the credits of a write-back batch) are undefined, which keeps the
state count down.

Messages model
--------------

A step is one DRAM cycle. The host chooses a command that its own view of the
banks accepts, the replica and the block's tracker both fold it and choose the
accelerator's command by the issue rules, and the two commands are delivered to
the banks in slot order. The accelerator thus decides with every host command
up to its own cycle, as the issue rules say. How the pipeline achieves that is
left to the pipeline model.

Each bank is a phase machine (IDLE, ACTIVE with row and owner, PRECHARGING,
REFRESHING) with its own waits, written apart from the tracker's ready times.
The data bus holds a tag (bank, row, column) in each busy cycle, and the read
port shows the bus two cycles later. The accelerator registers the line that
each RD expects in the two port cycles after RL.

The model reports these as errors:

- a message that the bank does not expect: ACT to an open bank or before tRP,
  RD or WR to a closed bank or to another row than the sender expects, a column
  command before tRCD, tCCD or tWTR, PRE before tRAS, tRTP or tWR, REFab with a
  bank not precharged, any command during refresh, two commands in one CK, and
  a burst that overlaps another or has no free cycle at a turnaround;
- a replica command that differs from the block's, and a host view of the banks
  that differs from the banks, so the host never reads a row that an
  accelerator ACT changed without knowing it;
- an accelerator PREpb to a row that the host opened while the host has
  accessed the rank within the idle window (ownership);
- a tracker state that disagrees with the banks (a bank CLOSED in the tracker
  but open, or OPEN with another row);
- read data at the port that is not the line of the accelerator's own RD, and
  lines that arrive out of order (data and order);
- 24 cycles in a row without a line while the batch runs and the host sends
  nothing (deadlock).

The slice reset clears the tracker, the replica and the batch in one step, with
the banks as they were. The host may then arm a batch again.

Pipeline model
--------------

A step is one ``clk_mc`` cycle c. The host's command is snooped in c and
reaches the DRAM in c + 6. The host side works at DRAM cycle c + 6: it keeps a
view of the DRAM, written as elapsed times since each command, and the replica,
which evaluates the issue rules with every host command up to c + 6 and every
own command before it. The replica's commands wait in a queue until they reach
the pins.

The block side holds the registers of the plan:

.. list-table::
   :header-rows: 1

   * - stage
     - register after cycle c
     - content in the model
   * - S0
     - snoop of cycle c (DRAM c + 6)
     - host command
   * - S1
     - decoded snoop (DRAM c + 5)
     - host command and the armed flag for a marker
   * - S2
     - tables with host commands up to DRAM c + 4
     - bank state, ready times as countdowns, data-bus flags, slot occupancy
       and spill, idle window, marker
   * - S3
     - readiness for DRAM c + 3
     - bank state and row, ACT, PREpb, RD and WR legal per bank, slots, idle,
       recent WR
   * - S4
     - decision for DRAM c + 2
     - command, operation walk, credits and LFSR
   * - S5
     - output for DRAM c + 1
     - command at the pins

S3 folds the own command of T - 2 (in S4) into a copy of the tables. S4 drops a
candidate when the own command of T - 1 (its own previous output) went to the
same bank, or when both are ACT, both RD or both WR. The tables fold the own
command of DRAM cycle T at the end of cycle T - 1, together with the host
commands of T + 3, so the own command lands after the host commands of T + 1
to T + 3.

``rst_mc_n`` falls and rises with a synchronizer delay of two or three cycles,
chosen at each edge. In reset every register takes its reset value (banks
UNKNOWN), and after it S4 sends nothing for the quiet time. The host resets its
replica at the fall and clears its tracked state for the snoops from three
cycles after the rise. An arm is requested by the host and stored by the block
some cycles later.

The model reports these as errors: a pin command that differs from the
replica's, an accelerator command that the DRAM view does not accept against
every host and own command up to its cycle, a line issued out of order, an own
command that makes the host's command of the same cycle illegal, and 24 cycles
in a row without a line while the batch runs and the host sends nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - messages
     - 2,070,081
     - 7,089,910
     - 110 s
     - no error
   * - pipeline
     - 3,653,420
     - 6,936,012
     - 166 s
     - no error

Generating and compiling the two verifiers adds about a minute, so ``make -C
model`` took 5 min 34 s in all. With the rules of the specification neither
model found a fault of data or order: every accelerator RD returned the line of
its own row, the lines came in order, and every command was legal at the
banks. Both results hold only with the host rules of the next section in force.

Each model was also run once with a rule removed, in a copy under
``build/model``, to see that it catches the fault:

.. list-table::
   :header-rows: 1

   * - model
     - change in the copy
     - error
     - states
   * - messages
     - no spill of a slot-3 command into the next cycle
     - two commands in one CK
     - 7,148
   * - messages
     - WR without the ``rd_busy`` check
     - burst overlaps another
     - 18,910
   * - messages
     - banks CLOSED instead of UNKNOWN after the reset
     - tracker disagrees with the banks
     - 87
   * - messages
     - no idle window
     - accelerator closes a row that the host is using
     - 855
   * - messages
     - quiet host allowed with UNKNOWN banks after a reset
     - batch stalls
     - 1,665,026
   * - messages
     - RATE 0
     - batch stalls
     - 899,922
   * - messages
     - ``WRITE_PROB`` 0
     - batch stalls
     - 1,469,626
   * - pipeline
     - no S4 drop for the same bank as T - 1
     - pin command differs from the replica
     - 345,408
   * - pipeline
     - no spill of a slot-3 command
     - accelerator command illegal at the DRAM
     - 2,689
   * - pipeline
     - tRP of 12 CK
     - pin command differs from the replica
     - 744,367
   * - pipeline
     - tRAS of 12 CK
     - pin command differs from the replica
     - 441,953
   * - pipeline
     - reset falls while a command is predicted two cycles later
     - pin command differs from the replica
     - 171,045
   * - pipeline
     - host command in the snoop cycle two after the reset rises
     - pin command differs from the replica
     - 821,513
   * - pipeline
     - marker between arm request and store
     - pin command differs from the replica
     - 651,645
   * - pipeline
     - marker checked against the armed flag in S4 instead of S1
     - pin command differs from the replica
     - 893,961

Decisions for the specification
-------------------------------

Each of these was needed for the models to pass, or was chosen while they were
written. Each is written as the sentence that the specification should carry.

1. After ``rst_mc_n`` a batch issues nothing in a bank until the host has sent a
   PREpb, PREsb, PREab, REFab or REFsb that names it, so the host sends one
   (for example a PREab on each shared rank) after every slice reset.
2. ``rst_mc_n`` falling in cycle f stops the accelerator's commands from DRAM
   cycle f + 2 or f + 3. The commands for f and f + 1 are sent and those from
   f + 3 on are not. The host asserts ``rst_mc_n`` only in a cycle for which its
   replica predicts no command in DRAM cycle f + 2, or it treats that command
   as possibly sent.
3. ``rst_mc_n`` rising in cycle u, the tracker sees the snoops from cycle u + 2
   or u + 3. The host sends no command to the accelerator's ranks in cycle
   u + 2, and its replica tracks the snoops from cycle u + 3 on.
4. A start marker starts the armed batch when the batch is armed in the cycle
   after the marker's snoop, in which S1 decodes it. The host sends no start
   marker between an arm request and its acknowledgement.
5. The tracker folds the accelerator's command of DRAM cycle T at the end of
   cycle T - 1, after the host commands up to T + 3. This is correct because no
   host command can change the state of a bank within 15 CK of an accelerator
   command to it (tRP, tRAS, tRTP and WL + 8 + tWR are all 16 CK or more).
6. S3 folds the accelerator's command of T - 2 into its copy of the tables. S4
   drops a candidate when the command of T - 1 went to the same bank, or when
   both are ACT, both RD or both WR. This is exact for the fixed timing because
   every same-bank follow-up takes more than 7 CK and tRRD_S more than 6 CK.
7. The accelerator's command for DRAM cycle T never makes a host command of T
   illegal, because a host access stops the accelerator and a refresh blocks
   its ACT and leaves no bank open. The host needs the prediction for T only
   for its commands of later cycles.
8. ACT takes the lowest slot of 0 to 2 with two free CKs, and its timing is
   checked at that slot only. A later free pair in the same cycle is not tried.
9. A PREpb to a closed bank raises ``act_ready`` by tRP in the tracker, although
   the DRAM treats it as no operation. The replica does the same.
10. A ``RATE`` of 0 holds every read batch, and a ``WRITE_PROB`` of 0 every
    write-back batch, forever. Either 0 is taken as 1, as for ``DEPTH``, or the
    specification states that such a batch never ends.
11. The data-bus flags are the only guard between a host read and an
    accelerator WR, because the timing table has no read-to-write timer.

The models also show three things that need no change.

- The quiet time after ``rst_mc_n`` never delays a command. The first ACT
  needs a precharge or refresh snooped after the reset and then tRP, so in the
  part it comes at least 20 cycles after the reset ends (6 for the snoop and 14
  for tRP), against a quiet time of 16. The pipeline model passes with the
  host free to send the marker at any time after the arm.
- The idle window keeps the host's rows to the host, but no command depends on
  it for its timing. With it taken out of the rules the messages model reports
  only the ownership error (an accelerator PREpb to a row that the host opened
  in the same cycle), and with that check also removed it passes
  (1,712,661 states).
- The rule against an accelerator RD in DRAM cycle T - 1 never decides
  anything, because tCCD_S already keeps reads two cycles apart. Without it the
  messages model passes with the same 2,070,081 states.

Counterexamples as testbench cases
----------------------------------

The traces are in scaled timing. Each case below gives the order of events and
the cycle offsets that do not depend on the scaling.

1. Repeated precharge. The host opens a row other than the operation's in bank
   group 0 and leaves the rank idle. The batch's first line needs PREpb in
   group 0 in DRAM cycle T, and group 1 is closed and ready for ACT in T + 1.
   Expect PREpb (bg0) in T and ACT (bg1) in T + 1, never a second PREpb to
   group 0 in T + 1. Without the S4 drop the block repeated the PREpb.
2. Spill from slot 3. The host sends a two-CK command to the other rank in
   slot 3 of DRAM cycle T - 1 while the accelerator's next command is ready in
   T. Expect no accelerator command in slot 0 of T (ACT and PREpb go to slot 1,
   RD waits for T + 1).
3. Read before an accelerator write. A write-back batch whose row is open, and
   a host RD in slot 0 of DRAM cycle T - 2 on the same rank, with
   ``IDLE_WINDOW`` of 0 or 1. Expect no accelerator WR in T, whose burst would
   follow the host's read burst without a free cycle.
4. Commands around the fall of ``rst_mc_n``. With a batch running, drive
   ``rst_mc_n`` low in cycle f at both synchronizer phases, once where the
   replica predicts a command for DRAM f + 2 and once where it predicts none
   there but one in f + 3. Expect the commands of f and f + 1, nothing from
   f + 3 on, and in the first run a command in f + 2 at one phase only.
5. Snoops around the rise of ``rst_mc_n``. Release in cycle u, send a PREpb to
   one shared bank snooped in cycle u + 2, arm and start a batch without any
   other precharge. At one phase the block sends ACT to that bank, at the other
   it sends nothing. With the PREpb moved to u + 3 both phases send the ACT.
6. Marker before the arm. Snoop a start marker in cycle m and complete an arm
   whose store in ``clk_mc`` falls in cycle m + 1 to m + 3. Expect no command
   until a later marker.
7. Batch after a slice reset. Open rows in both shared banks, reset, arm and
   start a batch, and send nothing to the rank. Expect no accelerator command.
   Then send PREab. Expect ACT after tRP.
8. Reordered fold. Not reachable with the part's timing. The trace, with tRP of
   12 CK, is an own PREpb in DRAM cycle T and a host ACT of the same bank in
   T + 3, after which the tracker held the bank CLOSED while it was open. The
   tracker's RTL should assert that tRP, tRAS, tRTP and WL + 8 + tWR are at
   least 16 CK.

What the models leave out
-------------------------

- The second rank's banks and the data buses of two ranks, bank groups with
  more than one bank, REFsb, PREsb, RDA, WRA, MRR, WRP and MPC from the host,
  and the shared-bank mask with ``BAD_OP`` and CLEAR_GRAD.
- More than two host commands in a run (or one with a reset), host commands to
  a bank in slots 1 and 2, a second batch after the first has ended other than
  after a reset, and a batch armed while another runs.
- The write data path, the read FIFO, ``rst_mac_n``, ``rst_reg_n`` and the
  register port.
- Liveness in general: the deadlock check bounds the stall at 24 cycles while
  the host sends nothing. A host that keeps slot 0 busy on the other rank in
  every cycle holds reads back for as long as it does so, and is not covered.
