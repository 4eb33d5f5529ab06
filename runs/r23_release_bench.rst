r23: release bars with the main bench's new sequences
=====================================================

In the release run r22 the main bench alone caught 27 of 30 and 16 of 20
mutants, and 12, 93 and 110 survived because only the second top's
``write_cut`` and ``every_bank`` caught them. ``one_pair`` now goes on to the
every-bank sequence and ``reset_mac`` ends with a sweep of nine cut
write-backs (doc/verification.rst, Runs). The design, the layout and the
mutant draw are unchanged.

The run was ``make final gds`` and ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` from a clean clone of commit ``0d9767b`` with an empty build
folder. Its final DEF and netlist equal r22's byte for byte.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 901 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 2465 s
   PASS  faults       6 of 6 items passed, 178 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoki_nda: 30 passed; not applicable: frozen, antenna, rebuilt, levels

==========================================  ================  ================
figure (main bench alone, release bars)     r22               r23
==========================================  ================  ================
mutants, all modules                        27 of 30          28 of 30
mutants, control                            16 of 20          18 of 20
lines                                       99.7%             99.7%
branches                                    99.5%             99.8%
==========================================  ================  ================

The survivors are 0, 9, 90 and 100 (doc/verification.rst). Every other figure
equals r22's, and the own checks passed on the same layout. Not run here: a
CI run of this commit.
