r32: bench runs for the skipped write-back and the capture from power-up
========================================================================

Two runs of the cases bench (``hoki_nda_cases_tb``) and the controller bench
(tests/occ) were written from the specification for two faults of release 1.2,
and run on release 1.2's RTL (``6187a74``, with only ``ID`` set to 0x4E44_4103,
because the bench expects release 1.3's value and otherwise stops at its first
check) and on the mended RTL of ``493fe81``, seed 1, in the simulator of tools/
and in the sign-off's simulator as it builds the bench.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - ``493fe81``
   * - ``write_skip``
     - ``ERROR cycle 1565 (1840301): ARM_WRITE of an operation that will be
       skipped: reg_ack after 213 clk_mc cycles``; with more errors allowed,
       ``ARRAY_BUSY stays set, STATUS 0858`` after the skipped batch and
       gradient words that differ from the model
     - PASS (9 us)
   * - ``capture_cold +verilator+rand+reset+1``
     - ``ERROR cycle 1161 (1365336): capture_cold, session of 1 triggers: 0
       clk_mc pulses, expected 2``
     - PASS (4 us)
   * - tests/occ on the RTL
     - ``clk_mc: 0 rising edges where 2 were expected``; with only release
       1.2's register mux, ``clk_reg: high phase of 8185 ps ends at 1015346``
     - ``OCC PASS: 52 pulse pairs on clk_mc, 52 on clk_mac, 26 mode
       switches`` at seeds 1 to 13

``capture_cold`` fails on release 1.2 only when the controllers' scan-side
flops power up at 1: the sign-off's simulator does that with
``+verilator+rand+reset+1``, and at random start values it failed at 4 of 10
seeds. The simulator of tools/ starts flops at X, which release 1.2's
controllers read as 0, so the run passes there. All twelve main runs, the other
extra runs and the two overflow runs still pass on ``493fe81`` in both
simulators, and the two new runs pass at random-start seeds 1 to 8.

The controller bench on the netlist (``--netlist``) was run only on the layout
of ``9b1a00f`` (the first mends), where it passed; the whole sign-off and the
own checks run it on release 1.3's final netlist.

Weaknesses noted:

- The mended RTL clears the scan-side flops on the edge of the pin's clear, as
  RTL does. With the pins at 0 from time 0 the clear never fires in simulation,
  so the benches start ``test_mode`` and ``scan_en`` at 1 and lower them at
  1 ps, before any clock edge, as the pins settle after power-up in silicon.
- ``capture_cold`` calibrates the controllers' delay at entry and exit with a
  session of no trigger, so a fault that adds the same number of pulses to
  every session would pass. It counts ``clk_mc`` pulses only; ``clk_mac`` is
  covered by the controller bench alone.
- At the same seed the bench's random draws differ between the two simulators
  in ``capture_cold``'s frozen phase (trigger hold times); commands and results
  agree. The cause was not found.
- No bench run covers a push while ``scan_en`` holds the queue in functional
  mode, or a push after ``rst_reg_n`` cuts a waiting ``ARM_WRITE``
  (doc/design_review.rst, R4 and R5).
