r03: trial clock tree and supply drop
=====================================

A first clock tree on the placement of r02 (``make cts``), to see where insertion delay lands
against the window of the specification, and a static drop estimate on that database
(``make ir-estimate``). Both are trials: the tree has no settings of its own yet beyond the
buffer list, a skew bound of 60 ps and M5 wire figures for the clock, and timing uses
estimated parasitics at SS with 5% derates.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - earliest early (ps)
     - latest late (ps)
     - skew (ps)
     - target
   * - clk_mc, all registers
     - 7,005
     - 217.7
     - 262.4
     - 44.7
     - 300 to 350 at the south port registers, skew 80
   * - clk_mc, 1,298 south port registers
     - 
     - 217.7
     - 260.9
     - 
     - 300 to 350
   * - clk_mac
     - 6,977
     - 251.0
     - 300.1
     - 49.1
     - at most 350, skew 80
   * - clk_reg
     - 289
     - 158.1
     - 186.3
     - 28.2
     - 

Mean arrivals are 238.7 ps (clk_mc) and 272.5 ps (clk_mac). The cap of finding 13 holds with
50 ps to spare on clk_mac. On clk_mc the opposite edge binds: the south port registers arrive
39 to 82 ps before the window opens, so their structure must add delay (a spine along the I/O
band centred on 325 ps) rather than save it.

The trial showed two faults of a stock tree, which the clock stage must handle:

- The controllers' own flops hang on the balanced tree (``u_occ_mac.func_open`` at 299 ps)
  while the clock pin of their gate is reached at 54 ps, which costs 236 ps (clk_mc) and 267 ps
  (clk_mac) of gating setup. They need a short clock of their own beside the gate.
- The builder copied the output OR of every controller, 11 copies in all (such as
  ``clone_1_u_clkmux_reg_u_or_u_or``), and sized them up to OR2x6 in SLVT. Copies of the
  controllers' cells should be barred.

Setup after the tree is +36.5 ps. Hold reads -249 ps, all at input ports whose delays still
count from the ideal clock, since this trial does not read the constraints again after the
tree; it says nothing about the hold budget.

Supply drop
-----------

Power is the timer's with every signal toggling 0.1 per clock, plus 2 mW for each macro:
51.6 mW. Each rail has bumps on a 40 um grid (18 over the die, VDD and VSS offset by 20 um in x),
and each bump feeds its nearest M9 strap of the net as nine points along 16 um, the width of its
pad.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop (mV)
     - share of 0.63 V
     - limit
   * - VDD
     - 11.5
     - 1.83%
     - 3%
   * - VSS
     - 10.0
     - 1.59%
     - 3%

The first attempt ran on the placement before the tree and read 18.3%. The worst points were
the controllers' OR gates, which drove 7,000 sinks without a tree, and the analysis warned that
618 cells drew no current, the first of them ``scan_en_l1_0`` (``tools/log_excerpts.rst``).
The 618 cells were the scan enable tree, which the stitch had added without supply connections.
Every stage now ends by connecting supplies and stops if any cell keeps an open supply pin, and
the estimate reads the database with its tree.

Not checked here: routed parasitics, the fast corner, the shift and capture trees, and the drop
with the activity of the workload.
