r44: the top-level bench with 6 and 7 lanes
===========================================

Two one-line faults of the rotated array passed every test of CI: the update
window's valid line in ``rtl/mac_array.sv`` (line 333) reset to 7'd1, and the
pass length in ``rtl/mac_sequencer.sv`` (line 89) computed as
(32 (f + 1) - LANES - 1) / LANES. Both lie in code that only 6 and 7 lanes
build. The sign-off command's benches may not set a parameter, and its
coverage and mutants leave that code out, so no test of CI built it at the
top level; the unit bench ``tests/mac`` builds it but is not in CI.

The new top ``tests/lanes/hoki_nda_lanes_tb.sv`` sets the block's ``LANES`` by
a defparam, and ``make lanes-sim`` runs the main bench's twelve runs and nine of
the cases bench's eleven with 6 and with 7 lanes, in the simulator of tools/,
seed 1. CI and ``make signoff`` now run it. The RTL is unchanged.

First runs
----------

On the RTL of ``f111129`` and its bench, 38 of the 42 runs passed at once.
Three failures came from the bench and one was its setting:

- ``reset_reg`` at 6 and 7 lanes:

  .. code-block:: text

     ERROR cycle 2798 (3290301): reset_reg, SNAPSHOT after rst_reg_n: lines 41 0 0 0 overflow 0 fit no copy cycle from 2568 (42 0 0 0 overflow 0) to 2610 (42 0 0 0 overflow 0)

  A probe of the counters' copy cycles (a monitor of the held set, not kept)
  showed the block copying in cycles 1903 (the cut SNAPSHOT), 2005 (the
  SNAPSHOT after it) and 2583, with 47, 23 and 41 lines: correct counts.
  The bench took the first pair of copy cycles that fitted 23 lines, cut copy
  1880 and a copy near 2001, one line earlier than the block's pair, so the
  next interval expected 42. With eight lanes the lines fell so that only one
  pair fitted. The bench now keeps the totals of every pair that fits and
  lets the next SNAPSHOT fit any of them; at 6 lanes nine pairs fitted and
  the next SNAPSHOT fitted the block's.
- ``rate_d64`` at 7 lanes: ``read FIFO overflow in the read batch, STATUS
  0118``. The run read at RATE 63, which the specification says outruns seven
  lanes at d = 64. It now reads at RATE 58 with 7 lanes.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - 6 lanes
     - 7 lanes
   * - as it stands
     - 21 of 21 pass
     - 21 of 21 pass
   * - valid line reset to 7'd1
     - ``reset_mac`` fails: ``write-back line 5 word 1: g[88] expected
       00000000, got 3cbc7400``; 20 pass
     - ``reset_mac`` fails: ``g[88] expected 00000000, got bd9b4760``; 20
       pass
   * - pass length with - LANES - 1
     - 17 fail, first ``workload``: ``write-back line 15 word 0: g[240]
       expected 3daac980, got 00000000``
     - 17 fail, first ``workload``, the same line

The faulty files were given by ``tests/lanes/run.sh --rtl FILE``. With
eight lanes both faults lie in code that is not built. The top was also seen
to stop at time 0 with its defparam taken out (``the design runs 8 lanes,
the bench models 6``).

The benches at eight lanes, with the bench's changes, passed the sign-off
command's lock, design, bench (18 of 18), coverage and mutant checks in
``make bench`` (``BENCH_JOBS=10``, about 15 minutes), with release 1.3.1's figures: 99.6%
of lines and branches and 90.0% of mutants in both draws by the main bench
alone, and with both benches survivor 0 of the whole draw and 90 and 101 of
the control draw.

The whole sign-off on ``2fa5ddb`` (r46, ``make -j 5 signoff NUM_CORES=8``, from
an empty build folder) gave SIGNOFF PASS with 30 checks passing, record 19 of
19 and faults 6 of 6 among them, and every own check passed, ``make
lanes-sim`` (42 of 42) included. It rebuilt release 1.3.1's final DEF (SHA-256
prefix 2b2520c0) and gave its figures.

Not run
-------

- The two left-out runs (``capture +shift_first`` and ``capture_cold``) at 6
  and 7 lanes, Verilator builds of the new top, and seeds other than 1.
- Any netlist with 6 or 7 lanes: synthesis, layout and gate-level runs stay
  at eight lanes.
- The first fault is caught by one run, ``reset_mac``, at each setting.
