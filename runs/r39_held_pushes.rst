r39: bench runs for pushes that the queue must hold back
========================================================

Two runs of the cases bench (``hoki_nda_cases_tb``) were written from the
specification for the two mends of release 1.3 that had no bench run
(doc/design_review.rst, R4 and R5), and run on release 1.2's RTL (``6187a74``
with only ``ID`` set to 0x4E44_4103, as in r32) and on the current RTL, seed 1,
in the simulator of tools/ and in Verilator built as the sign-off command builds
the benches.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - current RTL
   * - ``push_scan_en``
     - ``ERROR cycle 1063 (1250301): push_scan_en: reg_ack for the QUEUE_PUSH
       with scan_en at 1, 5 clk_reg cycles after reg_req``
     - PASS (6,471 ``clk_mc`` cycles); ``reg_ack`` 3 ``clk_reg`` cycles after
       ``scan_en`` fell
   * - ``arm_write_reset``
     - ``ERROR cycle 2976 (3500301): arm_write_reset: STATUS 0850 after the
       write-back, expected QUEUE_EMPTY 0 and BAD_OP 0 with the READ_SAMPLES
       pushed during the arm's wait left for the next batch``
     - PASS (5,383 ``clk_mc`` cycles), also at seeds 2 to 9

On release 1.2 ``arm_write_reset`` first prints ``STATUS 001d after the cut
ARM_WRITE``, so it reaches its case: the push was taken while the arm waited,
and the arm then completed. ``write_skip``, ``capture`` and the main run
``workload`` still pass on the current RTL, and the sign-off command's bench
check (``--only bench``) passed 18 of 18. That check runs the main bench's
twelve runs only; the cases bench runs under coverage and mutants, which were
not run here. The weaknesses of both runs are listed in doc/verification.rst.
