r27: ECO 2, first layouts and first whole sign-off
==================================================

The metal-only ECO from release 1.1's final database (``make eco2 eco2-gds
eco2-views`` on the work tree of ``5e28396``, about 3 minutes a build on 8
threads), two partial sign-offs of signoff/hoki_nda_eco2.toml while the bench
patch was written, and the whole sign-off with ``--record`` (-j 8, 33 minutes)
on the layout of ``5e28396``. The run wrote the ECO 2 rows of runs/signoff.csv.

The patch
---------

The comparison of the doubly patched synthesis with release 1.1's found three
new registers (the live, held and copied flags) and three changed inputs
(``reg_rdata[0]``, ``[1]`` and ``[31]``). Three attempts at cutting the
changed cones, at placement stage, each with its figures:

.. list-table::
   :header-rows: 1

   * - attempt
     - reused nets
     - mapped gates
     - why it changed
   * - single nets matched by random patterns, proved by the solver
     - 101
     - 201
     - The new synthesis builds the counters' all-ones compare and the read
       multiplexer in another structure than release 1.1's, so the walk went
       down to counter and register bits, and 201 gates would take most of
       the free inverters and NOR2s.
   * - as above, and ANDs and ORs of two or three released nets
     - 31
     - 60
     - ``reg_rdata[31]`` kept its whole multiplexer: patterns never reached
       address 0x00C to 0x00F with the copied flag at 1, so the difference
       term of the changed input looked empty.
   * - as above, a changed input as its released net with a difference term,
       and patterns seeded by the solver's counterexamples
     - 17
     - 39
     - kept

The kept patch: ``reg_rdata[0]`` is its released net with the ID decode term
taken away, ``reg_rdata[1]`` its released net with the same term added, and
``reg_rdata[31]`` its released net OR the copied flag AND a four-net decode of
the read of 0x00C to 0x00F. Every reused net and form is proved equal by the
solver. The 39 gates (13 inverters, 12 NOR2, 8 NAND2, 4 OAI21, 2 AOI21) and 3
flops took spares in nine islands of rows 1 to 4; the ten islands of row 0 are
in the I/O band's rows and were not used.

Faults found and mended on the way:

- The first routed result did not splice: the router's DEF writes a special
  net's macro pins as ``( * addr_in[6] )``, and ECO 1's splice compares pin
  lists literally. Mending it in scripts/held_wires.py would have changed
  release 1.1's flow, whose stages hash that script, so ECO 2 splices with
  scripts/mask_wires.py, which reads that form.
- Two builds with another Python hash seed gave the same spares with other pin
  assignments, because a cell's inputs were walked as a set. They are now
  walked in pin order, and three seeds gave one edit list.
- The layout check of a fault's copy started the whole ECO chain, since it
  depended on the spare list's rule; the checks now only read the list that
  ``make eco2`` writes.

Partial sign-offs
-----------------

Before the bench patch, ``frozen``, ``equiv``, ``crossings``, ``structure``
and ``size`` passed, and the layout and timing groups passed as well. ``power``
and ``ir`` failed, as they had to, because release 1.1's bench expected ``ID``
0x4E444101 on the final netlist (``register 0x000 reads 4e444102``). The
partial run's ``faults`` was stopped when the layout check's copy began to
rebuild ECO 1 (mended above).

Whole sign-off
--------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 229 s
   PASS  crossings    19 of 19 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  coverage     4 of 4 items passed, 871 s
   PASS  slack        51 of 51 items passed, 901 s
   PASS  bench        18 of 18 items passed, 1127 s
   PASS  gatesim      24 of 24 items passed, 1186 s
   PASS  mutants      2 of 2 items passed, 1500 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 312 s
   SIGNOFF PASS hoki_nda_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen``: 0 cells added, 0 removed, 0 resized, 0 moved, 83 nets rerouted;
base layers, pins, pin order and outline unchanged, the clock tree's three new
sinks the excepted spare flops. Mutants 29 of 30 and 18 of 20 with both
benches; survivors 0, 90 and 101, none in the new logic. Coverage misses one
line, ``traffic_count.sv:56`` (``else if (|lost)``), which only the two
benches of ``make eco2-saturation`` reach (doc/verification.rst).

Own checks on the layout of ``5e28396`` (flow parasitics): spares 42 used and
458 free on their ties, chains 40 (longest 400, 14,459 flops), scan shift,
reset and clock controller simulations, floorplan targets, window and skew,
and the arrival comparison with release 1.1 (1,298 registers, 0 moved, the
same ends to the last digit) all pass. ``make check-gds-eco2``: the same
490,681 cells and macros in the same places, 1,808 shapes differ on M2 to M7
and 1,880 via instances, no base layer; on release 1.0 against 1.1 it fails
(979,460 placements differ).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (release 1.1)
     - r27 (ECO 2)
   * - setup, func and capture, SS
     - +21.5 ps
     - +21.5 ps (the same path)
   * - hold, every mode, FF
     - +6.5 ps
     - +6.3 ps (the same link, ``count[17]`` to ``count[35]``)
   * - shift setup, SS
     - +148.7 ps
     - +148.3 ps (the same path from ``rst_mc_n``)
   * - PHY window, early and late ends
     - 300.0082 to 302.2802, 346.9651 to 349.9706 ps
     - the same (flow SPEF)
   * - registers moved against release 1.1
     - 
     - 0
   * - skew clk_mc, clk_mac, clk_reg
     - 36.0, 15.5, 8.0 ps
     - 35.9, 15.5, 8.1 ps (flow SPEF)
   * - IR drop, power
     - 1.65%, 114.3 mW (estimates)
     - 1.65%, 114.3 mW (estimates)
   * - nets rerouted, spares used
     - 
     - 83, 39 gates and 3 flops

Hold lost 0.15 ps because the live flag's flop hangs on the leaf buffer that
clocks ``count[35]``, which now arrives 0.2 ps later. It still meets, so it was
left as it is; a leaf without counter flops would restore it.

The shift path from rst_mc_n
----------------------------

Release 1.1's shift setup from ``rst_mc_n`` fell from +157.9 to +148.7 ps
with no start cell moved. ``make compare-paths-eco2``'s scripts
(scripts/compare_paths.tcl and .py) timed the path stage by stage on both
releases' sign-off SPEFs and give the same slacks to 0.1 ps. No stage explains
it alone:

.. list-table::
   :header-rows: 1

   * - stage
     - net capacitance (fF)
     - delay (ps)
   * - ``input563`` (BUFx4) on ``net563``
     - 1.00 -> 1.61
     - 36.4 -> 37.5
   * - ``rebuffer4354`` (BUFx3) on ``net4354``
     - 22.03 -> 22.82
     - 50.2 -> 51.4
   * - ``rebuffer4471`` (BUFx5) on ``net4471``
     - 25.92 -> 26.31
     - 85.6 -> 86.6
   * - ``rebuffer4412`` (BUFx4) on ``net4412``
     - 20.45 -> 21.32
     - 95.1 -> 96.8
   * - ``rebuffer4298`` (BUFx10) on ``net4298``
     - 39.62 -> 40.44
     - 79.5 -> 80.8
   * - ``rebuffer4273`` (BUFx4) on ``net4273``
     - 20.07 -> 20.41
     - 91.0 -> 92.0

- About 1.7 ps is a new load: ECO 1's inverter ``eco1__097593_`` joined
  ``net563``, the port buffer's output of ``rst_mc_n``, to feed the rebuilt
  reset bypass mux of ``u_rst_mc``. It is the only net of the path whose pins
  changed; timing release 1.1 with that pin disconnected gives +150.4 ps.
- About 7.5 ps is coupling. The five nets of the ``rst_mc_n`` buffer tree have
  the same pins and the same wires in both DEFs and the same resistance in both
  SPEFs, but ECO 1's new wires run beside them and add 0.4 to 1.1 fF of
  coupling each (for ``net4412`` 4.58 -> 5.63 fF). The largest new neighbours
  are outputs of ECO 1's inverters (``eco1__025812_`` 0.53 fF beside
  ``net4354``, ``eco1__025690_`` 0.49 fF beside ``net4298``).

The same comparison of release 1.1 with release 1.2 finds the 20 worst setup
paths of each clock in func mode, and the 20 worst from ``rst_mc_n`` in shift,
among release 1.2's 100 worst, within 0.5 ps each: clk_mc -0.2 to 0, clk_mac
-0.1 to 0, clk_reg -0.2 to +0.1, and the shift paths -0.3 to -0.4 ps (flow
SPEFs). The shift loss is coupling again, 0.10 fF on ``net4354`` and 0.06 fF
on ``net4298`` from the changed nets' new wires; the held nets themselves
are unchanged.

Not checked here: the release bars (the release run, r28); the views and port
tables against release 1.1 beyond ``make check-views-eco2`` (628 arcs, largest
10.65 ps, 1.19%).
