r31: line rate of long samples through paced reads
==================================================

The specification gave d = 512 at 5.4 ``clk_mac`` cycles a line and d = 1,024 at
9.4 (6.7 and 12.1 with 6 lanes), both with the read FIFO kept full. Reads are
paced by credits and the FIFO takes lines without back-pressure, so that
condition cannot be had without dropped lines. We measured what paced reads
reach instead, and three points of the read-credit section with them.

All runs are the main bench's new ``line_rate`` run in the simulator, on the
RTL and bench of commit ``5e2e7f6`` with the new run added, and copies of the
top and of ``rtl/hoki_nda.sv`` with LANES 7 and 6. Unless a list says
otherwise, a batch holds LOAD_WEIGHTS (32 lines, rank 1), CLEAR_GRAD and the
samples in operations of 64 lines on rank 0, with SCALE -0.5 and no host
traffic. A run is clean when it passes, that is with no ``RD_OVERFLOW`` and the
exact gradient at the write-back. Each limit was found by bisection of RATE
between 1 and 255, with 16 samples at d = 512 and 8 at d = 1,024, and then
confirmed by one run at it and one at the next RATE up. DEPTH was bisected
between 1 and 63 at the limit. The figures took 1,035 runs, 4 at a time, and
the confirmations below 76 more.

Cause
-----

The sequencer starts a dot pass only when the whole sample is in the read
FIFO, and each word stays until the update pass has read it. At d = 1,024 a
sample fills all 64 words, so the first line of a sample finds room only once
the update pass of the sample before has begun. That is one dot pass and the
reduction after the sample's last line, P + 57 to 58 ``clk_mac`` cycles
(about 185 at 8 lanes). RATE 2 brings a line every 150 ns and drops lines, and
RATE 1 (301 ns) is the only clean setting at every LANES. At d = 512 two samples fit, and
17 line times must cover the same span. With 57 to 58 cycles this gives the
limits below for all three LANES. The rate is not restored in this release,
and the README lists it as a miss.

.. code-block:: text

   NOTE line_rate: d 512, RATE 42, DEPTH 2, LANES 8, banks 16
   NOTE line_rate: 7.17 clk_mac cycles a line
   BENCH PASS
   NOTE line_rate: d 512, RATE 43, DEPTH 2, LANES 8, banks 16
   ERROR cycle 2942 (3460301): line_rate: RD_OVERFLOW at RATE 43 DEPTH 2, STATUS 0158
   NOTE line_rate: d 1024, RATE 2, DEPTH 1, LANES 8, banks 16
   ERROR cycle 38078 (44780301): line_rate: RD_OVERFLOW at RATE 2 DEPTH 1, STATUS 0158

Limits
------

.. list-table::
   :header-rows: 1

   * - d
     - LANES
     - DEPTH
     - largest clean RATE
     - first failing RATE
     - ``clk_mac`` cycles a line
   * - 512
     - 8
     - 1; 2 and 4
     - 42
     - 43
     - 7.26; 7.17
   * - 512
     - 7
     - 1; 2 and 4
     - 38
     - 39
     - 8.02; 7.92
   * - 512
     - 6
     - 1; 2 and 4
     - 35
     - 36
     - 8.70; 8.60
   * - 1,024
     - 8, 7, 6
     - 1, 2 and 4
     - 1
     - 2
     - 301.06

Without host traffic DEPTH 63 was clean at every limit, because nothing holds
a read for long enough to save more than the credits of an operation
boundary. With the bench's host load on rank 1 (``+host_load=300``), which
holds the weights' reads, the largest clean DEPTH at d = 512 was 6, 18 and 18
over seeds 1 to 3 with 8 lanes, 11, 20 and 21 with 7, and 12, 22 and 22 with
6. At d = 1,024 DEPTH 63 stayed clean with it. The limits at DEPTH 1 and 2
were also clean with seeds 2 and 3, with and without that host load. The
specification therefore gives DEPTH 2, which wins back the operation
boundaries, and DEPTH 1 at d = 1,024.

.. list-table::
   :header-rows: 1

   * - figure of the specification
     - before
     - after
   * - d = 512, cycles a line, LANES 8, 7, 6
     - 5.4, 5.9, 6.7 (read FIFO kept full)
     - 7.17, 7.92, 8.60 (RATE 42, 38, 35, DEPTH 2)
   * - d = 1,024, cycles a line, LANES 8, 7, 6
     - 9.4, 10.6, 12.1 (read FIFO kept full)
     - 301 (RATE 1, DEPTH 1)

Read credits at d = 256
-----------------------

With 16 operations of 64 lines (128 samples) and DEPTH 4 the largest clean
RATE was 75, 65 and 56 with 8, 7 and 6 lanes, at 4.01, 4.63 and 5.38 cycles a
line, and RATE 76, 66 and 57 dropped lines. The RATE for 97% of the line rate is 73,
63 and 54, and all three were clean, also with host traffic. At d = 64, RATE
63 with 7 lanes dropped lines and 58 was clean (largest clean 62 for this
batch of 512 lines), while RATE 54 with 6 lanes was clean.

.. list-table::
   :header-rows: 1

   * - layout (``+banks``), rate at RATE 73 x LANES / 8, DEPTH 4
     - LANES 8
     - LANES 7
     - LANES 6
   * - every operation on closed banks (16)
     - 0.971
     - 0.957
     - 0.957
   * - banks of the operation two before, new row (2)
     - 0.920
     - 0.919
     - 0.931
   * - banks of the operation before, new row (1)
     - 0.904
     - 0.916
     - 0.929

Over the window's 15 operation boundaries the row change cost 13.1, 11.3 and
8.9 DRAM cycles an operation in the second layout and 17.5, 12.2 and 9.5 in
the third, against 14 cycles of tRP and about 20 of tRTP + tRP. DEPTH 4 wins
back more of it at the lower RATE of fewer lanes. With the host load on rank 1
the rates moved by 0.009 at most.

Mixed batches
-------------

LOAD_WEIGHTS and CLEAR_GRAD are taken only when no sample is in flight, and no
dot pass starts behind them before that, while their own lines and those
behind them keep coming at RATE. Such an operation at the start of a batch
armed with the array idle waits for nothing. One behind samples holds every
line behind it until the samples ahead have finished their update passes.
Bisection on RATE for batches given by ``+batch`` (after a batch that loads the
weights) gave these limits, each one below 255 confirmed at the next RATE up:

.. list-table::
   :header-rows: 1

   * - batch (d = 256 unless given)
     - DEPTH
     - LANES 8
     - LANES 7
     - LANES 6
   * - ``S32,C,S24,L28``
     - 4; 1
     - 49; 55
     - 44; 50
     - 41; 43
   * - ``S64,S64,C,S64``
     - 4; 1
     - 49; 52
     - 44; 45
     - 41; 42
   * - ``S64,S64,L32,S64``
     - 4
     - 58
     - 55
     - 52
   * - ``S64,S64,C,S16,C,S16,C,S16,C,S64``
     - 4
     - 38
     - 33
     - 30
   * - ``S64,S64,C,S8,C,S8,C,S8,C,S8,C,S64``
     - 4
     - 29
     - 26
     - 24
   * - ``C,S64,S64`` and ``L28,S64,S64``
     - 4
     - 76
     - 67
     - 59
   * - ``S64,S64|C,S64`` and ``S64,S64|C,S8|C,S8|C,S8|C,S64``
     - 4
     - 76
     - 67
     - 59
   * - ``S32|C,S24|L28``
     - 4
     - 255 (no limit)
     - 255
     - 255
   * - d = 512, ``S64,S64,C,S64,S64``
     - 1; 2
     - 34; 33
     - 29; 29
     - 26; 26
   * - d = 512, ``S64,S64,L32,S64,S64`` and ``S64,S64|C,S64,S64``
     - 1
     - 42
     - 38
     - 35
   * - d = 1,024, ``S64,C,S64``
     - 1
     - 1
     - 1
     - 1

The batch that first showed it, ``S32,C,S24,L28`` with DEPTH 4, dropped lines at
RATE 73, 63 and 54 and was clean at 49, 44 and 41. Split at each such
operation into batches armed once ``ARRAY_BUSY`` reads 0 (``|``), it was clean
at 73, 63 and 54 with host traffic for seeds 1 to 3. The specification gives
that rule, and the bounds of a single such operation for batches that cannot
be split.

Commands
--------

Each run is one call of ``tools/simulate.sh FILES.f hoki_nda_tb 1``, where
FILES.f lists the macro models, the RTL of design.json (the copy of
``rtl/hoki_nda.sv`` for LANES 7 and 6), the bench files with the copy of the
top, ``-Itb`` and the plusargs, for example:

.. code-block:: text

   +test=line_rate +d=512 +samples=16 +rate=42 +depth=2
   +test=line_rate +d=1024 +samples=8 +rate=1 +depth=1 +watchdog_us=400
   +test=line_rate +d=256 +samples=128 +rate=73 +depth=4 +banks=2
   +test=line_rate +d=256 +rate=49 +depth=4 +batch=S32,C,S24,L28
   +test=line_rate +d=256 +rate=54 +depth=4 +batch=S32|C,S24|L28 +host_load=300 +seed=2

The bisection and the confirmations ran from a scratch script that calls the
same. Each simulation took 1 to 2 s.

Checks beyond the measurement
-----------------------------

- The confirmation runs (38) gave the same verdicts and figures on the working
  tree, and the main points (d = 512 at RATE 42 and 43 with 8 and 6 lanes, d =
  1,024 at RATE 1 and 2, d = 256 at RATE 73 on two layouts, RATE 54 with 6
  lanes) gave the same on the release 1.2 sources of ``6187a74``.
- The twelve runs of design.json passed on the working tree with the new run
  in the bench.
- The bench with the new run was built in Verilator, where ``line_rate``
  passed with a split list at RATE 42 (d = 512) and failed with
  ``RD_OVERFLOW`` at RATE 43.

Not run
-------

- Host traffic or refresh on the samples' rank. A read held there shortens the
  gap to the next one, which at d = 1,024 can drop a line even at RATE 1.
- A batch with LOAD_WEIGHTS or CLEAR_GRAD first that is armed before the array
  is idle.
- d other than 64, 256, 512 and 1,024, the number of lines dropped in a
  failing run, and gate-level runs.
- Coverage, mutants and sign-off. The new run is in no list of the sign-off.
