r07: mutant survivors answered
==============================

The function checks (``--only lock,design,bench,mutants``) with the bench of commit 0ebccc9,
after r05 left six survivors over all modules.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - mutants caught, all modules
     - 24 of 30 (80%)
     - 27 of 30 (90%, bar 85%)
   * - mutants caught, control logic
     - 14 of 20 (70%)
     - 14 of 20 (70%, bar 70%)
   * - bench
     - 18 of 18 items
     - 18 of 18 items

The new checks: ``reg_rdata`` in every ``clk_reg`` cycle (catches the rdata clear in
``reg_port``), capture mode at the end of ``reset_reg`` with the register domain on
``clk_scan`` and its reset pin acting directly (catches ``clock_mux`` and ``reset_sync``), and
d = 512 in the second batch of ``reset_mac``, whose write-back reaches g[504] to g[511]
(catches ``grad_mem``'s valid bit 63).

Still surviving: the tFAW bound by slot in ``bank_check`` (no case written yet), the
controller's parking in functional mode with ``scan_en`` high (a case was added in
``reset_mc`` and did not catch it), and one mutant that ``reset_mac`` fails when run by hand
but that the analysis recorded as surviving; in control logic the six of r05. Each needs a
look before the next landing.
