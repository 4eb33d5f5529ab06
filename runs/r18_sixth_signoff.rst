r18: sixth whole sign-off, on the layout of r17
===============================================

``make signoff SIGNOFF_FLAGS=--record`` from commit 640d359, on the layout of r17 (commit
c35ccf0, unchanged since). The run differs from r17 only in signoff/pending, where the stale row
for the clock slew at TT is gone and the own row ``phy_insertion`` stands alone.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4369 s
   PASS  drc          3 of 3 items passed, 4802 s
   PASS  mutants      2 of 2 items passed, 5218 s
   PASS  clocks       15 of 15 items passed, 6873 s
   PASS  sdc          35 of 35 items passed, 6875 s
   SIGNOFF PASS hoki_nda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command passed every check it makes: 28 checks, with frozen, antenna, rebuilt, levels and
faults not applicable. Its figures equal r17's (setup +36.6 ps at SS in functional and capture
mode, +158.6 ps in shift, hold +10.0 ps at FF in every mode, drop 2.88% on the worse rail,
114.2 mW, array line rate 0.970 from 384 lines in 1,584 ``clk_mac`` cycles).

The design was still not signed off on this layout, because the project's own check of the
PHY insertion window failed on it (281 of 1,298 registers outside 300 to 350 ps, r17). The own
checks that this ``make signoff`` ran after the command did not judge r17's layout: the flow
scripts had changed in the work tree during the run (the spine trim stage of commit c280a4a),
so make rebuilt the layout before the checks, and they passed on that new layout. That layout
was then signed off as a whole in r19.
