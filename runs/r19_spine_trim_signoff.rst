r19: spine trim on the routed database, seventh whole sign-off
==============================================================

The PHY-facing registers missed the 300 to 350 ps insertion window at SS in every run up to
r17 (281 of 1,298 outside in r17, early 299.2 to 304.5 ps, late 346.8 to 352.7 ps). A register's
late arrival is about 1.16 times its early one, so a register that arrives at 300 ps early
arrives at about 348 ps late, and the window leaves about 2 ps for the spread between registers
and for centring.

Diagnosis
---------

Grouping the registers of r17 by their leaf buffer showed that the spread lay between leaves,
not within them. Each leaf's registers agreed within 1 ps, and each leaf's own span (latest late
less earliest early) was 47.6 to 49.1 ps, under the window's 50 ps. The leaves' windows were
spread over 5 ps, one leaf (``clk_mc_leaf_7_2``) 3 ps later than the rest, because the spine is
balanced in the clock tree stage on placement estimates, and routing then adds different wires
to each leaf.

.. code-block:: text

   leaf                 early (ps)       late (ps)        registers
   clk_mc_leaf_13_2     299.21  299.46   346.85  347.19   18
   clk_mc_leaf_4_0      301.76  302.08   349.85  350.28   22
   clk_mc_leaf_7_2      303.60  304.49   351.46  352.74   21

Trying every drive and Vt flavour of a leaf on the routed wires moved its window in steps of 1
to 2 ps, fine enough to bring each leaf inside. Building the whole spine from SLVT buffers was
also tried on r17's database: the span of every register shrank with its insertion, but the
ratio of late to early stayed at 1.16, so the flavour alone does not widen the room.

Fix
---

``flow/clock_trim.tcl``, a stage between the shift repair and the fillers, reads the extracted
wires and judges each leaf by its two bounding registers. It sizes the delay line ahead of the
spine for the most room summed over the leaves, then each tap and each leaf that lacks 0.8 ps
of room, over 24 cells (BUFx4 to BUFx16f in L, R and SL) with at most 45 ps of edge at SS. The
changed cells are legalized and routed again, and the passes repeat until every leaf has
0.25 ps of room. The same result came at 4 and at 8 threads.

.. code-block:: text

   clk_mc leaves, pass 1: least room -2.74 ps
   clk_mc leaves, pass 1: 25 cells resized
   clk_mc leaves, pass 2: least room -0.58 ps
   clk_mc leaves, pass 2: 18 cells resized
   clk_mc leaves, pass 3: least room 0.13 ps
   clk_mc leaves, pass 3: 2 cells resized
   clk_mc leaves, pass 4: least room 0.32 ps

Its first run used the flow's extraction without reading it back, so the timer saw no wires and
sized every leaf to BUFx4 or BUFx5 in RVT; the stage now writes and reads the SPEF before it
times. The final stage had the same fault in its reports (hold -23.5 ps, where sign-off read
+10.0), and now reads its SPEF back too.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r19
   * - PHY-facing registers, early (ps)
     - 299.2 to 304.5
     - 300.2 to 302.6
   * - PHY-facing registers, late (ps)
     - 346.8 to 352.7
     - 347.1 to 349.3
   * - registers outside 300 to 350 ps
     - 281 of 1,298
     - none
   * - clk_mc skew (ps)
     - 33.9
     - 31.0
   * - setup SS, functional and capture / shift (ps)
     - +36.6 / +158.6
     - +36.6 / +158.6
   * - hold FF, every mode (ps)
     - +10.0
     - +10.0
   * - static drop VDD / VSS
     - 2.32% / 2.88%
     - 2.32% / 2.88%
   * - power (mW)
     - 114.2
     - 114.2

The whole sign-off, ``make signoff SIGNOFF_FLAGS=--record`` from commit 25cd919, ran on the
layout that make had rebuilt from the floorplan once the stage settings changed (its final DEF
equal to that of a trial build of the new stages on r17's routed database), and gave SIGNOFF
PASS:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 5782 s
   PASS  drc          3 of 3 items passed, 6176 s
   PASS  mutants      2 of 2 items passed, 6654 s
   PASS  clocks       15 of 15 items passed, 8103 s
   PASS  sdc          35 of 35 items passed, 8105 s
   SIGNOFF PASS hoki_nda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same ``make signoff`` passed on the same layout: 40 chains of 14,215
flops (longest 366) flushed, four-state reset, clock controllers, utilization 51.50% at the
floorplan and 55.5% placed, SLVT 3.1% of 93,941 cells, and the clock targets above.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +36.6
     - +311.4
     - +375.9
     - +30.9
     - +16.8
     - +10.0
   * - shift
     - +158.6
     - +410.2
     - +549.0
     - +30.9
     - +16.8
     - +10.0
   * - capture
     - +36.6
     - +225.0
     - +295.2
     - +30.9
     - +16.8
     - +10.0

Every figure that a memory macro bounds rests on its typical-only Liberty and is an estimate.
The DRC deck ran on 68 of the die's 338 windows, where 54,532 markers fell in the rules that
stock blocks break too. Three more draws of DRC alone on the same layout (``signoff run --only
drc --seed 2``, ``3`` and ``4``, each with its own ``--out``) passed as well, with 54,580,
56,469 and 56,041 such markers; windows that no draw reached were not checked. The window of 0.25 ps at each leaf holds on the flow's extraction, which
is the one that ``make check-clocks`` reads; sign-off does not measure this window. ``make
views`` wrote the six timing models and the abstract from this layout, each model in a session
of its own.
