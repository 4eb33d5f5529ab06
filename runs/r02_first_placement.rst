r02: first placement of the full design
=======================================

The flow from synthesis through detailed placement on the RTL of commit 0832090, followed by
the checks that CI runs. Timing is at SS (0.63 V, 100 C) with ideal clocks, scan flops in place,
the controllers' clock gates, 5% derates early and late, 10% on the macros, and the setup
uncertainties of the specification.

Outline
-------

The outline follows from the netlist as it will be after the scan swap.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells, each scanned flop counted as its SDFH twin
     - 11,789.1
   * - 13 macros
     - 3,338.1
   * - taps (5,064)
     - 147.7
   * - total
     - 15,274.9

At 52% this asks for a core of about 29,400 um2, since the sizing counts the taps before they
are placed. With the 2.16 um margin and the core height rounded to a multiple of 2.16 um (eight
rows, so that macros flush with the north edge keep their pins on M4 tracks), the die is
250.560 x 125.280 um, the core 246.24 x 120.96 um, and the utilization at the floorplan is
51.28%. This is larger than the plan's 205 x 103 um because the RTL has 14,267 registers
against the 9,500 that the plan assumed.

The 1,350 south pins sit at 0.144 um (every third M5 track) in byte-lane order, with the command
group from 101.7 to 148.8 um. The 151 north pins sit at 0.48 um round the middle of the edge.

Scan
----

14,216 flops were swapped; 51 stayed plain (the two controllers, the register clock mux and the
first stage of each reset synchronizer). The chains do not fit the length limit on 32 ports::

  WARNING: 14216 flops need chains of 464 on 32 scan ports, over the limit of 400

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - length
   * - clk_mc
     - 6,984
     - 16
     - 436 to 437
   * - clk_mac
     - 6,947
     - 15
     - 463 to 464
   * - clk_reg
     - 285
     - 1
     - 285

At most 400 flops a chain and one domain a chain need 18 + 18 + 1 = 37 chains, so SCAN_CHAINS
must rise to at least 37; 40 leaves room for growth. The stitch takes the chain count from the
scan ports, so no flow setting changes with it. A trial with SCAN_CHAINS = 40 given to synthesis
as a parameter stitched 20 chains of 349 to 350 flops on clk_mc, 19 of 365 to 366 on clk_mac and
one of 285 on clk_reg; the floorplan check then passed every target, and placed setup and hold
stayed within 1 ps of the run above (+53.6 ps and +17.8 ps).

Placement and timing
--------------------

Global placement ended at an overflow of 0.099. After repair and detailed placement the design
holds 86,596 cells, 13 macros and 5,064 taps, 15,851 um2 in all, 53.2% of the core. Of the cells
4.9% are SLVT, 29.8% LVT and 65.3% RVT.

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ps)
     - no worse than (ps)
     - worst path
   * - clk_mc
     - +145.4
     - -59
     - ``u_mc.u_queue.entry[28]`` to ``u_mc.u_issue.s3_legal[0]``
   * - clk_mac
     - +52.7
     - -50
     - ``u_mac.u_array.g_lane[1]...u_dot_add.s2_total[3]`` to ``...u_dot_add.sum[30]``
   * - clk_reg
     - +4,994
     - 
     - ``u_reg.reg_rdata[30]`` to the port

Total negative slack is 0 and the worst hold slack +17.7 ps. No path fails. The nearest paths
for the RTL owners, among the 400 worst of each clock:

- clk_mac: the FP32 adders of the lanes (``u_dot_add`` and ``u_upd_add``, stage 2 into the sum
  and stage 1 into stage 2) from +52.7 ps, the update multipliers fed by
  ``u_mac.u_array.scale`` from +55.0 ps, and the adders of ``u_reduce`` from +60.2 ps.
- clk_mc: ``u_mc.u_queue`` into the readiness stage of ``u_mc.u_issue`` (``s3_legal``,
  ``s3_need``) from +145.4 ps, and ``u_mc.u_snoop`` into ``u_mc.u_tracker``, which holds 165 of
  the 200 worst.

Synthesis estimated clk_mac as missed by 26 ps. Placement repair resized 21,611 cells, 18,205
of them to another threshold, and took it to +52.7 ps.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - synthesis
     - 80,089 cells, 14,267 registers, 13,992.6 um2
     - 33
   * - placement stages
     - as above
     - 73
   * - equivalence with the RTL (scan_en at 0, scan_out off)
     - EQUIVALENT, 13 macros compared at their pins
     - 45
   * - floorplan and scan targets
     - 9 of 10 pass, scan_chains fails as above
     - 17
   * - early sign-off on the placed DEF
     - lock, placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL)
     - 563

In a fresh copy of the repository with an empty HOME and no build folder, ``bash .ci/run`` took
11 min 26 s of wall time. It failed where the table above fails and on the bench, which did not
build (``Import package not found: 'hoki_ddr5_pkg'``), and on the design check, which found
``flow/config.mk`` named in design.json and missing.

The floorplan check was also run once on a copy of this DEF with three faults planted: the first
read FIFO bank turned back to R0, ``rank0_rd_data[0]`` and ``rank0_wr_data[0]`` swapped, and one
cell moved next to the command queue macro. It failed halo, orientation and south_order as well
as scan_chains, and exited 1.

Not checked here: the testbench (it did not build yet), hold after a clock tree, routing, and
the shift and capture modes beyond the early checks.
