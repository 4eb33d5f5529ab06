Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. Each finding below has its failing case, its severity, the
fix that is now in the plan and the interface specification, and the test or run
that covers it. Bench runs are named by their ``+test=`` plusarg (doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - Reads held back by the read FIFO's fill level made the issue cycle depend
       on the ``clk_mac`` pointer after a synchronizer, so a read landed in DRAM
       cycle c+6 or c+7 by clock phase and the host's replica mispredicted.
     - high
     - The choice depends only on snoops, own commands, working copies loaded at
       the arm, the batch's operations, the credit counter and an LFSR that
       starts at the batch. Batches start at a snooped marker; overflow and
       underflow are sticky errors.
     - ``determinism`` runs at other ``clk_mac`` phases and periods, each
       compared cycle by cycle with the replica; the replica compare in every run.
   * - 2
     - S4 at cycle t+4 holds snoops only up to t+3, yet the plan bypassed host
       commands of t+4 and t+5; a REFab snooped at t+4 reached the DRAM four
       cycles after an accelerator ACT.
     - medium
     - The command for DRAM cycle T accounts for host commands up to T only; the
       host keeps later ones legal through its replica.
     - pipeline Murphi model; ``host_mix`` (PREab and REFab at every offset from an
       accelerator decision) with the DRAM timing checker.
   * - 3
     - A host RD in CK 2 and 3 shows as one decoded command, so the accelerator
       could take slot 3 and collide, and a slot-3 command spills into the next
       cycle.
     - high
     - Occupancy per CK with command lengths; an accelerator command needs two
       free CKs inside one cycle.
     - ``host_mix`` (two-CK host commands at each slot) and the checker's
       command-bus check.
   * - 4
     - A read in slot 2 returns over three words with a 128-bit offset and
       overlaps the next burst.
     - medium
     - RD only in slot 0 and WR only in slot 2 (the slots whose burst starts on a
       cycle boundary); both words of every burst reserved; RDs two cycles apart.
     - ``host_mix`` (aligned slot taken by the host); messages Murphi model's data
       bus.
   * - 5
     - An all-bank refresh of the idle rank stalls the array for about 240 ns in
       every tREFI, below 95%.
     - high
     - Refresh does not restart the idle window, the workload uses same-bank
       refresh, and the loss with all-bank refresh is stated.
     - ``workload`` rate figure; ``refab_rate`` records the lower rate.
   * - 6
     - Back-to-back reads in one bank group are tCCD_L apart, 80% of the rate.
     - medium
     - Consecutive lines of an operation alternate between two bank groups, and
       the shared-bank mask covers both.
     - ``workload``; ``one_pair`` (one bank pair with a row change per operation) records the lower rate, since an operation always alternates two bank groups.
   * - 7
     - Passes in lockstep lose the reduction latency on every sample (25% of the
       rate at d = 64).
     - high
     - The dot pass runs ahead of the update pass with a queue of scale values;
       R and the FIFO occupancy at d = 256 are stated in the plan.
     - ``workload`` (d = 256) and ``rate_d64`` rate figures.
   * - 8
     - ``rst_mc_n`` mid-sample took the write pointer from 37 to 0 in one edge
       and the reader saw a false count.
     - high
     - The side entering reset holds its pointers; both ends clear after a
       handshake; either reset drops the work in flight.
     - ``reset_mc``, ``reset_mac`` (each reset alone mid-traffic, an access in the
       first cycle after it ends).
   * - 9
     - An asynchronously asserted reset reached some flops before an edge and
       others after, so an ``accel_`` slot could go out half reset.
     - high
     - Each reset is asserted and released through its own synchronizer, with a
       test-mode bypass.
     - the crossings check's reset scheme (pass, runs/r11, r13 and r16); the
       reset runs; the four-state reset simulation on the final netlist
       (``tests/reset``, pass, runs/r13 and r16).
   * - 10
     - ``rst_mc_n`` alone left the accelerator's row open while the replica
       expected a precharge.
     - medium
     - The slice reset is known to the host, whose replica resets with it; the
       accelerator drives nothing until the next batch; a bank is used again only
       after a precharge or refresh of it is seen.
     - ``reset_mc`` checks no command before the marker and no access to a bank
       not yet seen closed.
   * - 11
     - The macros alone spent the IR-drop budget with one source point per bump.
     - high
     - Each bump is a line of source points under its pad, and bump pitch and
       strap widths are derived from the first netlist's power.
     - signoff's ir check at SS with the bumps' feed points of
       ``signoff/power_sources.toml`` (4.8% in runs/r13, 2.32% and 2.88% in
       runs/r16); a grid run at the trial placement (runs/r03).
   * - 12
     - 52% of 190 x 95 um left too little room per cell once the scan flops are
       placed.
     - medium
     - The outline is derived from the scan-swapped netlist, with a column for
       the tracker and a ten-row I/O band.
     - the floorplan script's utilization at the trial placement (runs/).
   * - 13
     - A stock LVT tree with the controller and derate reached about 378 ps on
       ``clk_mac``.
     - medium
     - Each controller beside its port, SLVT clock buffers allowed, a balanced
       structure for the PHY-facing flops.
     - insertion estimate from a trial clock tree (runs/r03); the insertion and
       skew check on the extracted layout (``make check-clocks``, runs/r08,
       r11, r13 and r16); the window met after the spine trim on the routed
       database (runs/r19).
   * - 14
     - At 6 lanes each lane would cycle through all four ``grad_mem`` macros in
       the 1 GHz loop.
     - medium
     - Below 8 lanes a rotation stage with its own cycle; each gradient word is
       read and written once per sample, and the loop distance is 8 cycles
       against at least 10 between two reads of one word.
     - synthesis at 6, 7 and 8 lanes (runs/r10); the unit bench ``tests/mac``
       at 6, 7 and 8 lanes; the top-level bench at 8 (chosen) and 6.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 15
     - A write was issued only once its line was staged in ``clk_mc``, and the
       line arrived from ``clk_mac`` one cycle earlier or later by phase, so the
       replica mispredicted the write.
     - high
     - The write-back arm is acknowledged only when the result FIFO is full.
       After the marker, WRs follow ``clk_mc`` rules alone, at least four cycles
       apart, and a short FIFO sends zeros with a sticky error.
     - ``determinism`` (write-back at other ``clk_mac`` phases and periods);
       ``reset_mac`` (write-back cut by ``rst_mac_n``).
   * - 16
     - The write-throttle LFSR stepped from a seed loaded through a crossing,
       so the replica did not know how many steps it had taken.
     - high
     - The LFSR starts from the seed in the batch's first DRAM cycle, and the
       credit counter starts there too.
     - replica compare in every run with writes (``workload``, ``determinism``).
   * - 17
     - ``rst_mac_n`` alone aborted the batch in ``clk_mc`` at a phase-dependent
       cycle, leaving the replica expecting commands that never came.
     - high
     - ``clk_mc`` finishes the batch's command schedule, drops its read data,
       sends zeros for lost writes and reports ``MAC_ABORT``.
     - ``reset_mac`` (replica compare through the end of the batch).
   * - 18
     - ``rst_reg_n`` alone was unspecified and could change the settings that
       the issue unit used during a batch.
     - high
     - Working copies are loaded at the arm and are unaffected by
       ``rst_reg_n``; a cut handshake completes once or not at all.
     - ``reset_reg`` (replica compare through the batch; queue count after a cut
       push).
   * - 19
     - A push that crossed near the marker joined the batch or not by clock
       phase.
     - high
     - The batch's operation count is fixed at the arm, acknowledged only once
       stored in ``clk_mc``.
     - ``host_mix`` (operations pushed and armed while another batch runs
       form the next batch; the replica compare shows the count).

Checked and held
----------------

The six-register snoop-to-command count, the controller delay estimate, macro
bit counts and the two-clock register files, the ``grad_mem`` loop against a
revisit after 8 cycles, FIFO write bandwidth (27.2 GB/s against 16 GB/s), the
640, 420 and 470 ps port budgets, pin capacity of the south edge, the one-cycle
bank state update, the scan chain count and the 1.0 ns crossing bound.

ECO 1
-----

The traffic counters of release 1.1 (doc/plan.rst, section ECO 1) were reviewed
before the ECO was scripted, against the requirements, the plan and the
release's figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - E1
     - The flow's own extraction read 9% more wire capacitance than sign-off's,
       which in r19 put 312 registers 0.8 ps early on sign-off's figures while
       the flow's passed. With 0.03 ps of room no trim meets both.
     - high (not a fault since r20)
     - The window is held on sign-off's extraction, which the release's final
       stage and every ECO stage use (OpenROAD from the DEF).
     - the window check on the ECO layout on the flow's and on sign-off's
       parasitics (``make check-clocks-eco1``, ``check-clocks-signoff-eco1``).
   * - E2
     - Nothing held the PHY-facing arrivals. A new wire beside a leaf net or a
       resized PHY-facing register moves about 20 registers out of the window,
       and a change on the controller's output net moves all 1,298.
     - high
     - The controller's output net, the spine, its delay line and the 64 leaf
       nets (101 nets) are handed to the router as special wiring and spliced
       back unchanged. The spine, the leaves and their registers are
       dont_touch in every repair. The counters take their line class from the
       command path's ``out_rd``, ``out_wr`` and ``out_rank`` registers.
     - the register-by-register arrival comparison with release 1.0
       (``make check-arrivals-eco1``, fault ``eco1_leaf_resized``); the 101 held
       nets compared with release 1.0's DEF; runs/r24.
   * - E3
     - SNAPSHOT copies 0x186A0, the acknowledge reaches ``clk_reg`` about 24 ns
       later, and ``rst_mc_n`` clearing the held set at 24.8 ns gave the
       ``clk_reg`` capture at 25 ns a mix such as 0x08620.
     - medium
     - The held set has no reset. Reads come from a ``clk_reg`` copy loaded on
       the synchronized acknowledge and cleared by ``rst_reg_n``, so a reset of
       ``clk_mc`` alone leaves the registers at the last set.
     - ``reset_mc`` (``rst_mc_n`` 2 to 32 cycles after a SNAPSHOT request and
       in mid-read, both outcomes seen), reads in the first cycle after every
       reset in ``reset_mc``, ``reset_mac`` and ``reset_reg``.
   * - E4
     - A spare flop with its clock tied cannot shift, so one stitched into a
       350-flop chain loses all ahead of it, and one left off makes the chain
       check count 50 flops on no chain.
     - medium
     - Spare flops have D, SI, SE and CLK on their island's tie cell, stay off
       every chain and are listed by name (eco/spare_flops.txt) for the chain
       checks and in the ``[frozen]`` table.
     - the chain check on the ECO netlist and DEF, the scan shift simulation,
       fault ``spare_clocked``.
   * - E5
     - The 80 held-set paths timed as synchronous between the 1,176.5 ps and
       10 ns clocks fail by about 300 ps.
     - medium (not a fault)
     - The release's constraints already bound every ``clk_mc`` to ``clk_reg``
       path by clock pair (1.0 ns, no hold) in func and capture. The ECO's
       configuration lists the held set as a qualified crossing with its reason.
     - sign-off's crossings and exceptions checks on the ECO.

Checked and held for the ECO: the SNAPSHOT boundary (a line in the copy cycle
counts in the new interval), coherence of the four reads with one request at a
time, the acknowledge's 10 ns against the 1.0 ns data bound, saturation after
about 4 ms, ``rst_mac_n`` alone, chain room for about 160 new ``clk_mc`` flops
and 81 ``clk_reg`` flops (the ``clk_reg`` chain at 365), no new ports,
utilization near 56%, drop, setup of a 20-bit counter and hold at FF.

ECO 2
-----

The metal-only revision of release 1.2 (doc/plan.rst, section ECO 2) was
reviewed before it was scripted, against the requirements, the plan and release
1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - Release 1.1's window ends are 300.0087 and 349.9712 ps, so the early end
       has 0.0087 ps of room. Islands (2,0) and (7,0) lie inside the south I/O
       band and (6,0) on its top edge. With only the 101 PHY-facing clock nets
       held, the router moves unheld neighbours, and a neighbour moved off a
       leaf net takes coupling away, so a few registers arrive earlier by more
       than the room and less than the comparison's 0.01 ps threshold. The only
       remedy that ECO 1 had was the trim's Vt pass, and a Vt swap changes
       implant layers.
     - high
     - Every unchanged net is held as special wiring while the changed nets
       route, and spliced back with its own wiring (the whole-mask method). No
       island with a cell in the band's rows is used (all ten of row 0), and
       the netlist stage stops if a changed net has a pin in the band. A moved
       leaf is mended by rerouting the net that moved it, never by Vt or size.
       The frozen check's figures are goals: nothing added, removed, moved or
       resized, and at most 150 nets rerouted.
     - the window check and the register-by-register comparison with release
       1.1 on the ECO 2 layout (``make check-clocks-eco2``,
       ``check-arrivals-eco2``, fault ``eco2_leaf_resized``), sign-off's frozen
       check with ``base_layers``; runs/r27.
   * - M2
     - Rank-0 reads at RATE 73 saturate a counter after 4.33 ms. A sticky
       ``STATUS`` bit would (a) be cleared by a ``rst_mc_n`` that leaves the
       held set and the copy, so 0xFFFFF reads with the flag at 0, (b) flag the
       open interval while software reads a clean closed one, and (c) with
       ``SNAPSHOT`` and ``CLEAR_ERRORS`` together, never flag the interval that
       the write closes, and clear ``RD_OVERFLOW`` and the other errors with
       every interval.
     - medium
     - ``COUNT_OVERFLOW`` is bit 31 of 0x00C to 0x00F. A live flag restarts
       with the counters in the copy cycle, the held set takes it, and the
       ``clk_reg`` copy takes it with the counts on the same acknowledge.
     - the testbench's lost line before, in and after a copy cycle,
       ``rst_mc_n`` alone after a saturated interval, ``rst_reg_n`` alone with
       the flag held, reads in the first cycle after each reset, the final
       check of every run; the counter's unit bench at full length.
   * - M3
     - A new synchronizer for the flag "with no logic between" its stages
       cannot match the design's synchronizer: that resets both stages
       synchronously, while the spare scan flop has no reset pin and only QN.
       Built without a reset gate, with reset asserted and the first stage at
       1, the RTL's second stage goes to 0 and the netlist's to 1.
     - low
     - With M2's fix the flag crosses with the counts under the existing
       acknowledge, so no synchronizer is built. The held flag is listed as a
       qualified crossing, by the spare flop's name.
     - sign-off's equiv, rtl and crossings checks on the ECO 2 layout; runs/r27.

Checked and held for ECO 2: gate counts by type against the islands near the
counters and the register port, the ``clk_reg`` chain (about 367 flops) and the
``clk_mc`` chains at 400 (a new ``clk_mc`` flop goes into a shorter chain), new
sinks on ``clk_reg`` leaves, the crossing wire of 95 to 145 um inside the
1.0 ns bound and the slew limit (a spare buffer past about 140 um, estimates),
the copy-cycle exclusion, ``rst_mac_n`` alone, hold on the counters' leaf (1 to
2.5 ps less, estimate) and no load on the held controller net.

Release 1.3
-----------

Four faults were found in signed-off release 1.2 at its ports and in its
constraints, and one shortfall against the line-rate requirement (rows F1 to
F4). The mends of release 1.3 (doc/plan.rst, Release 1.3) were then reviewed
against the specification by working cases through the RTL, in simulation
(rows R1 to R6).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - F1
     - A write-back batch on an unshared bank (or with a READ_SAMPLES as its
       operation) is skipped with ``BAD_OP`` after its arm has filled the
       result FIFO. No WR drains it, the sequencer stays in its write state,
       the next read batch's samples are never processed (``STATUS`` 0x0058),
       and the next write-back sends the stale stream.
     - high
     - The arm checks the last pushed operation against the mask, as the
       skip rule does, and a write-back that will be skipped gets no gradient.
     - bench runs of the skipped write-back (both reasons, and after a
       ``rst_reg_n``), each followed by a read batch and a compared
       write-back; runs/r32.
   * - F2
     - With ``clk_scan`` held low from power-up, a fast clock controller's
       scan-side open flag keeps its power-up value. At 1 it holds capture
       off, and no pulse reaches the domain in any capture.
     - high
     - The controllers' scan-side flops are cleared without a clock while
       ``scan_en`` is low, and the register clock mux's while ``test_mode``
       is low (its functional side then taken as open).
     - the capture from power-up in the bench, the controller simulations
       from stale scan-side flops on RTL and netlist; runs/r32.
   * - F3
     - The shift constraints cut hold from ``scan_in`` and into the strobed
       outputs. ``clk_scan`` reaches a chain's first flop 230 to 370 ps after
       ``scan_in`` does, so a source with less delay shifts every pattern by
       one bit, and no check sees it.
     - medium
     - ``scan_in`` changes 1.0 to 5.0 ns after ``clk_scan`` rises, and the
       outputs are strobed with 470 ps of setup and no hold; hold is checked
       at every corner and the requirement is in doc/integration.rst.
     - sign-off's slack check in shift at SS, TT and FF.
   * - F4
     - The Array table gave 5.4 and 9.4 cycles a line at d = 512 and 1,024
       with the read FIFO kept full, which paced reads cannot give: RATE 50
       at d = 512 and RATE 2 at d = 1,024 drop lines.
     - medium
     - Not mended. The specification gives the rate that paced reads reach
       and the RATE and DEPTH software must use, and the README lists it as
       not met.
     - bench ``line_rate``; runs/r31.
   * - R1
     - The first mend of F2 counted the scan side's flag only after a shift.
       With a stale flag at 1, ``scan_en`` rising 1.5 ns into a capture pulse
       pair opened the scan gate at once, and a 36 ps low phase split the
       pair.
     - medium
     - The asynchronous clear of F2, under which every shift starts from a
       closed scan side and waits for the functional side to park.
     - controller simulation from stale flops; runs/r32.
   * - R2
     - The first mend of the register mux gated its scan enable with a
       ``clk_reg`` flag, a crossing into a ``clk_scan`` clock gate without a
       synchronizer (sign-off's crossings check listed it).
     - medium
     - Removed with the asynchronous clear.
     - sign-off's crossings check.
   * - R3
     - Leaving test mode and entering it again about 23 ns later, with
       ``clk_scan`` held low, gave a scan pulse and a ``clk_reg`` pulse 6 ns
       apart at the register mux.
     - low
     - The clear sets the mux's synchronized functional-gate flag to open, so
       every entry waits for the functional gate to be seen closed.
     - controller simulation.
   * - R4
     - A ``QUEUE_PUSH`` while ``scan_en`` holds the queue in functional mode
       was acknowledged and counted but not written, so the arm's check and
       the queue saw different operations.
     - low
     - A push waits until ``scan_en`` falls.
     - bench run ``push_scan_en`` (r39).
   * - R5
     - After ``rst_reg_n`` cuts a waiting ``ARM_WRITE``, a new push counted
       into the write-back batch, which then held two operations.
     - medium
     - The write-back batch takes the one operation counted at its arm, and
       later pushes go to the next batch.
     - bench run ``arm_write_reset`` (r39).
   * - R6
     - The shift hold requirement at the scan ports stood only in the
       constraints.
     - medium
     - doc/integration.rst gives it with the earliest output change at each
       corner.
     - doc/integration.rst, port timing.
