r24: ECO 1, first layout and first whole sign-off
=================================================

The first whole ECO from release 1.0's final database (``make eco1`` on the
work tree of ``65232dc``, 3 to 6 minutes a build on 8 threads), then the whole
sign-off of signoff/hoki_nda_eco1.toml with ``--record`` (-j 4, 73 minutes).
The run renewed the ECO's rows of runs/signoff.csv.

Builds before the run
---------------------

Three faults were found and mended on the way, each at placement or earlier:

- The first edit list named the new registers without the escaped brackets
  that the database gives every register of the release
  (``pin_data\[145\]``), so the SPEF of the first ECO layout carried names that
  the timer read as bus bits (STA-1648, 2,001 warnings). The edit list now
  escapes them.
- The chain stitch put the new registers behind each chain's last flop and
  moved the scan_out buffer's input. In the release several functional loads
  of the last flops hang behind those buffers, so 17 inputs of the queue and
  the tracker changed function (a random comparison of the ECO's netlist with
  the new synthesis found them, 0 on release 1.0's). The new registers now go
  ahead of each chain's first flop, and only SI pins are rewired.
- The new registers' SE pins took the nearest leaf of the scan enable tree. The
  release's repairs made parts of that tree from inverter pairs, so some leaves
  carry the inverted enable, and 21 new registers took SI in functional mode
  (sign-off's equivalence check failed them, and the workload failed on the
  netlist). They now take the SE net of the nearest release scan flop.

The first repair on extracted wires padded 358 narrow hold ends of the
release's scan paths with buffers, at a margin of 0 (RSZ-9495); it now aims
just under 0 and adds nothing. The repair stage left the 13 macros PLACED
instead of FIXED (the floorplan check's ``macros`` target failed on it); the
stage now restores each start cell's status. That last fix came after this
run, and changes only the placement status in the DEF.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  crossings    18 of 18 items passed, 751 s
   PASS  slack        51 of 51 items passed, 1875 s
   PASS  gatesim      24 of 24 items passed, 3270 s
   PASS  drc          3 of 3 items passed, 3491 s
   PASS  mutants      2 of 2 items passed, 3790 s
   ERROR faults       7 of 8 items passed, 356 s
           error reset_cut_reg_ack: the fault's build failed, which is no catch
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hoki_nda_eco1 (not signed off): 29 passed; failed: faults

The release's fault on ``reg_ack`` cuts one gate of the release's netlist,
which the ECO rebuilt with the read multiplexer. The ECO's configuration now
plants ``reset_hold_reg_ack`` (reg_ack fed back its own value), which the
reset check fails (``unknown after reset: reg_ack[0]``). The other seven faults
failed their checks as they should.

``frozen``: 1,932 cells added (1,365 of the patched logic, 550 spare cells and
17 of the repair at placement), 123 removed (the read
multiplexer, cones and hold buffers that the rewired inputs left without a
load), 0 resized, 0 moved, 2,248 nets with new wires. The 101 held nets are
the release's, entry for entry in the DEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.0)
     - r24 (ECO 1)
   * - setup, worst of all modes, SS
     - +21.5 ps (clk_mac lane)
     - +21.5 ps (the same path)
   * - hold, worst, FF
     - +9.3 ps (``reg_wdata[6]``)
     - +6.5 ps (a new SI link, ``count[17]`` to ``count[35]``)
   * - PHY window, early and late ends (four decimals, flow SPEF)
     - 300.0082 to 349.9706 ps
     - 300.0087 to 349.9712 ps, 0 registers moved by over 0.01 ps
   * - skew clk_mc / clk_mac / clk_reg
     - 36.8 / 15.5 / 1.9 ps
     - 36.0 / 15.5 / 8.0 ps
   * - static drop VDD / VSS
     - 1.65 / 1.62%
     - 1.65 / 1.62%
   * - power, workload, SS
     - 114.3 mW
     - 114.3 mW
   * - wire length
     - 567.3 mm
     - 594.1 mm
   * - cells synthesized
     - 80,893
     - 82,931
   * - mutants (all / control), coverage (lines / branches), both benches
     - 27 of 30, 16 of 20; 99.7 / 99.5% (main bench alone)
     - 29 of 30, 18 of 20; 100 / 100%
   * - DRC stock markers, routing violations
     - 81,268, 0
     - 82,411, 0

The counters' line class comes from ``out_rd``, ``out_wr`` and ``out_rank``
beside the pin registers, and the counters, held set and copy sit between the
issue unit and the register port. The largest arrival shift at a PHY-facing
register is 0.0044 ps, from coupling to new wires nearby, so the trim's
Vt-only pass had nothing to do. The ``clk_reg`` skew grew from 1.9 to 8.0 ps
because its 14 leaf buffers took 80 new registers.

Not checked in this run: the ECO's views (built in the release run), and the
arrival comparison on sign-off's own SPEFs, since release 1.0 was not signed
off in the same build folder.
