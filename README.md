# Hoki-NDA

Hoki-NDA is the near-data accelerator slice of a DDR5 buffered-module buffer
device, in ASAP7. It snoops the host memory controller's commands on one DDR5
subchannel, keeps a replica of the host's bank and rank timing state for two
ranks of 32 banks, and places its own reads into command slots that the host
leaves free on idle ranks, so that the host's own replica of this block can
predict every accelerator command. The lines it reads feed eight lanes of BF16
multiply and FP32 accumulate at 1 GHz that compute the full gradient of
variance-reduced logistic regression; the gradient goes back to DRAM as
accelerator writes.

![Release 1.3 layout: cells by owner (command path blue, array orange, register port green, crossings purple, the PHY-facing clock spine red), macros black](doc/img/layout.png)

Release 1.3 is release 1.2's function with three mends, laid out anew from its
RTL: a write-back whose operation will be skipped no longer leaves the
gradient stream in the array, the clock controllers give their capture pulses
from any power-up state of ``clk_scan``'s flops, and in shift ``scan_in`` and
the strobed outputs carry real input and output delays, so hold at the scan
ports is checked at every corner. ``ID`` reads 0x4E44_4103
(doc/interface.rst, doc/plan.rst section Release 1.3). The sources in rtl/ and
tb/ are release 1.0's with both ECOs' patches applied, so the block is one
design again. Release 1.3 is commit `3b4f20d`, tagged `v1.3`. It is not signed off: its
release run r37 gave SIGNOFF FAIL with 29 checks passing, the faults check failing only because its window fault cannot be judged while the window misses, and the PHY-facing clock window misses by 0.7 ps
at one leaf (Status below).

Release 1.2 is commit `fb7ac59`, tagged `v1.2` (runs/r29, SIGNOFF PASS), the
metal-only ECO 2 on release 1.1; release 1.1 is `8247cda`, tagged `v1.1`
(runs/r26), release 1.0 with ECO 1; release 1.0 is `228968c`, tagged `v1.0`
(runs/r22). The ECO stages (flow/eco1_*.tcl, flow/eco2_*.tcl,
scripts/eco_patch.py, scripts/eco2_patch.py and the others), their patches in
eco/ and their sign-off configurations signoff/hoki_nda_eco1.toml and
signoff/hoki_nda_eco2.toml stay in the tree, outside the build and CI, and run
at tag `v1.2`. The team that places the block finds the outline, pins, power,
clocks, resets, port timing and views, and what each release changes, in
[doc/integration.rst](doc/integration.rst).

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, commands, DRAM timing, operations, batches, issue rules, arithmetic, registers (the traffic counters from release 1.1, the revision and COUNT_OVERFLOW from 1.2), resets, test modes |
| [doc/plan.rst](doc/plan.rst) | units, clocks and modes, pipeline, floorplan, clock trees, scan, derived sizes, ECO 1, ECO 2 with the spare inventory, release 1.3 |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: outline, pin order, power, clocks, resets, port timing at every corner, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the run that covers each, ECO 1, ECO 2 and release 1.3 included |
| [doc/models.rst](doc/models.rst) | the Murphi models of the tracker and issue pipeline |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, the gate-level checks, the planted faults and what they check |
| [eco/](eco/) | the RTL and testbench patches of ECO 1 and ECO 2 and ECO 1's list of spare flops, which apply at `v1.0` and run at `v1.2` |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Targets and results

Figures are those of release 1.3's layout in r37, the release run of commit
`3b4f20d` (the same layout and figures as r36, its whole sign-off with `--record` on the work tree),
unless another run is named; release 1.2's figure follows (r29). Timing and
drop are sign-off's own, on its extraction, at every corner. Every figure that
the SRAM macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +20.2 ps | +21.5 ps | r37 |
| hold, FF, every mode | met | +9.4 ps | +6.3 ps | r37 |
| shift setup | met | +84.9 ps (SS; the resets' 1.0 ns bound less the strobe's 470 ps) | +148.3 ps (outputs bounded at 1.0 ns alone) | r37 |
| hold at the scan ports in shift | checked at every corner | ``scan_in`` +911.5 ps at SS with its 1.0 ns minimum, so the source must hold it 388.5 ps after the pin's edge at SS (238.2 ps at FF); outputs change no sooner than 338.5 ps after the edge at SS (187.3 ps at FF) | not checked (cut) | r37, doc/integration.rst |
| south-edge ports at SS, TT and FF | their stated delays | met in every mode | met | r37, doc/integration.rst |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 18 of 18 | 19 of 19 | r37 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | **not met**: early 299.3 to 301.6, late 347.8 to 350.0 ps, 66 registers below 300 ps, all on one leaf's group (signoff/pending) | early 300.0 to 302.3, late 347.0 to 350.0 ps | r34, `make check-clocks`; the same on sign-off's SPEF, r37, `make check-clocks-signoff` |
| clk_mac insertion | at most 350 ps | 308.6 ps (latest late) | 312.7 ps | r34, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 31.7, clk_mac 15.1, clk_reg 4.1 ps | 36.0, 15.5, 8.0 ps | r34, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 1.64% VDD, 1.62% VSS (estimate) | 1.65% | r37 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | the same | r37 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 18 of 18 | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15 | r37 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on a draw of the die's windows) | pass | r37 |
| outline and pins | 2:1, long edge south, die at most 31,400 um2 | 250.56 x 125.28 um (31,390 um2); pins and pin order from the same scripts | the same | r37, `make check-layout` |
| cells | about 50,000 (ceiling 100,000) | 83,030 synthesized, 98,033 placed | 81,993 and 95,818 | r34 |
| starting utilization | 52% | 52.4% at floorplan, 57.1% placed | 51.5% and 56.3% | r34, `make check-layout` |
| Vt mix | SLVT at most 32% | SLVT 3.5% | 3.1% | r34 |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,466 flops, longest 366; flushed at gate level | 14,459 flops, longest 400 | r34, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | pass | r34 |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse, also with ``clk_scan`` never run since power-up | pass on both (52 pulse pairs a domain, 26 mode switches) | pass on the netlist; the RTL run did not compile, and no run started from stale scan-side flops | r34, `make occ-sim occ-netlist` |
| skipped write-back, capture from power-up | as specified | bench ``write_skip`` and ``capture_cold`` pass | both fail | r32, r37 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | 24 of 24 | r37 |
| COUNT_OVERFLOW when set | each case of the specification | pass: the counter's unit bench at full length, and the preloaded top-level bench | pass | r34, `make saturation` |
| sustained line rate at d = 256, operations whose banks are closed when they start | at least 0.95 | 0.970 (0.904 to 0.920 when every operation changes the row of its banks) | 0.970 | r37, bench `workload`; r31 for the row change |
| line rate at d = 512 and 1,024 through paced reads | one line every 4 clk_mac cycles with 8 lanes, scaling with LANES (4.57 with 7, 5.33 with 6) | **not met**: d = 512 at 7.17, 7.92 and 8.60 cycles a line with 8, 7 and 6 lanes (RATE 42, 38 and 35, DEPTH 2); d = 1,024 at 301 cycles a line on every LANES (RATE 1) | the same | r31, bench `line_rate` |
| coverage, release bars (main bench alone) | 90% of lines and branches | 99.6% and 99.6% | 99.63% and 99.64% | r37 |
| mutants, release bars (main bench alone) | 85% of all, 70% in control | 90.0% of all, 90.0% in control; survivors 0, 90 and 101 | 28 of 30, 18 of 20 | r37 |
| own checks planted as faults | each fails on its bad input | 5 of 6: weak_phy_leaf is not judged, since the window check fails on the clean layout | 9 of 9 | r37, faults check |
| timing models against the flat block | 1 ps or 0.5%, 2% where slower | 636 arcs, largest 1.77 ps (0.21%) | 628 arcs, 10.64 ps (1.19%) | r34, `make check-views` |
| power, workload, SS | | 114.6 mW (estimate) | 114.3 mW | r37 |

## Status

Release 1.3 is not signed off. Its release run r37, from a clean clone of `3b4f20d` with an empty build folder (`make -j 5 signoff SIGNOFF_FLAGS=--release NUM_CORES=8`, 3,698 s), rebuilt the layout with r36's final DEF checksum (SHA-256 prefix 900c5ddb) and gave SIGNOFF FAIL: 29 checks passed, record 19 of 19 included, and faults failed on one item, because the fault planted for the window check cannot be judged while that check fails on the clean layout. The own checks passed but the window. The PHY-facing clock window, an
own check, misses: the registers of one leaf of the ``clk_mc`` spine
(``clk_mc_leaf_4_1``) arrive about 0.7 ps early as a group, and the spine trim
ends at a least room of -0.58 ps. signoff/pending holds that row.

Closed in this state:

- The three mends of release 1.3 (doc/plan.rst, Release 1.3), each with a
  bench run that fails on release 1.2's RTL and passes now (runs/r32): a
  write-back whose operation will be skipped gets no gradient
  (``write_skip``), the controllers' scan-side flops are cleared without a
  clock (``capture_cold`` and the controller bench from stale flops), and the
  shift ports have input and output delays with true minimums, so sign-off
  checks hold there at every corner.
- A review of the first mends worked cases in simulation and found six faults,
  each mended before layout (doc/design_review.rst, R1 to R6).
- The array's line rate at d = 512 and 1,024 through paced reads is listed as
  not met, with the rates reached and the RATE and DEPTH software must use
  (doc/interface.rst, Array; runs/r31).
- The specification's points that a host, driver or bench had to guess, and
  RATE for 7 and 6 lanes (doc/interface.rst).
- CI on a clean clone of `bcf2b6f` with an empty HOME: `.ci/run` took 1,470 s
  and exited 0 (r38; 1,661 s on `a46bb05` beside a whole sign-off, r35).

Open:

- The PHY window (above and signoff/pending). A change of leaf size moves the
  routed wires again, and no threshold flavour of the leaf's tap with the
  best flavour of each of its leaves gives more room on the held wires (r34).
- The line rate at d = 512 and 1,024 (above).
- Release 1.3 has no spare cells; a metal-only change would first need spares
  placed by the flow.
- No bench run covers a push while ``scan_en`` holds the queue in functional
  mode, or a push after ``rst_reg_n`` cuts a waiting ``ARM_WRITE``
  (doc/design_review.rst, R4 and R5); both were found by a review bench
  outside the tree and mended.
- The benches start ``test_mode`` and ``scan_en`` at 1 and lower them at 1 ps,
  since an RTL flop cleared by a pin held low from time 0 sees no clear edge;
  ``capture_cold`` fails on release 1.2 only where flops power up at 1
  (runs/r32).
- The sign-off benches cannot set ``COUNT_OVERFLOW`` (2^20 lines take about
  4 ms, and they may not preload a counter); `make saturation` covers it
  outside sign-off, and the line that sets the live flag is one that
  sign-off's coverage misses.
- Under the release bars mutants 0, 90 and 101 survive (doc/verification.rst).
- The DRC deck runs on a draw of the die's windows in each run; windows that no
  draw reached were not checked.
- The timing models leave out the crossings' path exceptions, which their
  writer drops, so they may be tighter than the block. The views are not
  committed (doc/integration.rst, Views).
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench, but not carried through layout, coverage or mutants (r10, r31).
- The flow counts its port budgets from a memory's clock pin, where sign-off
  counts from a register near the mean arrival.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
signs the design off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench, mutants and coverage through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off, the floorplan check, the saturation benches and the RTL controller bench |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make gds final` | clock trees, global and detailed routing, repair on extracted wires (functional and shift), the spine trim on the routed database, fillers, extraction, the final DEF, netlist and GDS |
| `make signoff` | the layout to GDS and its views, the whole sign-off, then the project's own checks; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, the pin order and the constraints of each mode, with the GDS, netlist and SPEF, in build/layout/views |
| `make occ-sim netlist-checks check-layout check-clocks` | the own checks: the controller bench on the RTL; scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make check-clocks-signoff check-views` | the window and skew on sign-off's own SPEF, after a whole sign-off; the timing models and constraints of the views against the flat block |
| `make saturation` | the traffic counter's unit bench and the preloaded top-level bench of COUNT_OVERFLOW |
| `make picture` | the layout picture |
| `make model` | the two Murphi models (outside CI) |

The ECO stages of releases 1.1 and 1.2 (`make eco1`, `make eco2` and their
checks) run at tag `v1.2`.

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
