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
