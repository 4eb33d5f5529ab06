r05: bench and mutants through sign-off
=======================================

The sign-off's function checks (``--only lock,design,bench,mutants``) on the RTL and bench of
commit e581760.

Yosys reading of the RTL
------------------------

The first mutant run stopped before drawing any mutant, because every bench run failed on the
RTL as Yosys reads it, while all passed in Verilator on the RTL as written::

  ERROR cycle 1691 (1988616): MISMATCH cycle 1691: expected ACT r0 bg6 ba0 row 0x01002 col 0
  slot 1, got DES r0 bg0 ba0 row 0x1b56f col 0 slot 1

Commands in slot 0 were right and those in slots 1 to 3 came out as DES. Runs with one core at a
time replaced by its Yosys reading passed for ``mac_core`` and ``reg_port``, which pointed at
``mc_core``. There the command port registers and the queue's window flags were cleared as a
whole and then had one bit set by a variable index in the same process; that bit was lost. Both
now set each slot by a loop over constant indices. Equivalence of the placed netlist with the
RTL had passed before the change, because the equivalence reference reads the RTL as written.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench (12 runs)
     - 18 of 18 items, 151 s
     - 18 of 18 items, 151 s
   * - mutants, all modules
     - not run (no clean bench on the Yosys reading)
     - 24 of 30 caught (80%, bar 85%), 2 proved equivalent
   * - mutants, control logic
     - not run
     - 14 of 20 caught (70%, bar 70%)

Survivors over all modules: the tFAW bound of an ACT by slot (``bank_check``), the clock
controller and register clock mux in test modes (``occ``, ``clock_mux``), the test-mode reset
bypass (``reset_sync``), ``reg_rdata`` after an access (``reg_port``) and the valid bit of
gradient word 63 (``grad_mem``, reached only with d of 512 or more). The bench runs only in
functional mode and at d of 256 or less, which explains each; they are answered with further
bench cases.
