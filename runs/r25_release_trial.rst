r25: both configurations under the release bars, before the ECO's own targets
=============================================================================

A clean clone of ``fcd8b18`` in a folder beside no lock copy, with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``, which built
release 1.0's layout and the ECO's to GDS with their views, ran the sign-off of
both configurations side by side (-j 4 each, about 57 minutes for the ECO's), then
the project's own checks on both layouts and the arrival comparison on the two
sign-off SPEFs. The whole command took 97 minutes.

Both configurations gave SIGNOFF PASS, and every own check passed:

.. code-block:: text

   SIGNOFF PASS hoki_nda: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS hoki_nda_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS  arrivals  1298 registers, 0 moved, 0 outside 300 to 350 ps

The run decided two things, and it is not the release run:

- ``lock`` was not applicable, since the clone had no lock copy to compare
  with. The release run is made from a clone that has one.
- The ECO's configuration had no targets of its own. The frozen check's
  figures of this run (cells added 1,932, removed 123, resized 0, moved 0,
  nets with new wiring 2,248) became the bounds of ``8247cda`` (doc/plan.rst,
  ECO 1).

The layouts equal those of r22 and r24: release 1.0's final DEF has the same
checksum as the r22 build, and the ECO's figures equal r24's. The ECO's views
passed ``make check-views-eco1`` (628 arcs, largest difference 9.04 ps, the
largest share 1.21% of the path, the model the slower). On sign-off's own
SPEFs the largest arrival shift of a PHY-facing register is 0.0020 ps
(``rank1_wr_data[158]``), against 0.0044 ps on the flow's SPEFs in r24.

Under the release bars the ECO's main bench reached 99.75% of lines and 99.76%
of branches and caught 28 of 30 and 18 of 20 mutants. The survivors are 0, 9,
90 and 101, the same changes as release 1.0's survivors 0, 9, 90 and 100, all
in release 1.0's logic.
