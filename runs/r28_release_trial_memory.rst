r28: release 1.2 trial, three sign-offs side by side, one ended for memory
==========================================================================

The first release run of release 1.2, from a clean clone of ``7b97f1b`` beside
the project's lock copy, with an empty build folder, by ``make -j 5 signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`` on a machine of 15 cores and 48 GB. At
that commit the whole sign-off ran the three configurations side by side at 4
cores each.

What it gave
------------

The three layouts rebuilt from the clean clone in about 15 minutes, and their
final DEFs have the checksums of the earlier builds: release 1.0 ``17a546a2``
(as r22 and r26), release 1.1 ``d8a2c675`` (as r26), release 1.2 ``4170605a``
(as r27).

About 25 minutes into the three sign-offs the machine ran out of memory. The
kernel's log shows the three sign-off processes at 7.3, 9.3 and 8.7 GB and
seven timing and DRC processes at 1.7 to 6.1 GB, about 48 GB in all, and it
ended the largest sign-off process, release 1.1's (``hoki_nda_eco1``). That
run's log stops after its ``macros`` check (1,473 s) with no verdict, so the
release run failed.

The other two ran to their end:

.. code-block:: text

   SIGNOFF PASS hoki_nda: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hoki_nda_eco2: 31 passed; not applicable: antenna, rebuilt, levels

(about 61 and 64 minutes at 4 cores each). The own checks that ran after them
passed on all three layouts, with the lines of r26 and r27 (chains, scan,
reset, clock controllers, floorplan, window and skew on both extractions, the
spare check, the GDS check, the arrival comparisons and the path comparison);
the view check of release 1.2 gave 628 arcs, largest difference 10.64 ps,
largest share 1.19% of the path (r27: 10.65 ps). The top-level make was
stopped during the last path comparison, once a new release run had been set
going; that comparison had passed for clk_mc and clk_mac by then.

What it decided
---------------

The whole sign-off now runs the three configurations in turn, each at 8 cores
(``SIGNOFF_JOBS``), and prints the exit status of each (commit ``fb7ac59``).
r27 ran a single sign-off at 8 cores to its end. Release 1.2's release
run is r29, from a clean clone of ``fb7ac59``.
