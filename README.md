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

![Release 1.3.1 layout: cells by owner (command path blue, array orange, register port green, crossings purple, the PHY-facing clock spine red), macros black](doc/img/layout.png)

Release 1.3.1 is release 1.2's function with three mends, laid out anew from
its RTL: a write-back whose operation will be skipped no longer leaves the
gradient stream in the array, the clock controllers give their capture pulses
from any power-up state of ``clk_scan``'s flops, and in shift ``scan_in`` and
the strobed outputs carry real input and output delays, so hold at the scan
ports is checked at every corner. ``ID`` reads 0x4E44_4103
(doc/interface.rst, doc/plan.rst section Release 1.3). The sources in rtl/ and
tb/ are release 1.0's with both ECOs' patches applied, so the block is one
design. Release 1.3.1 has release 1.3's RTL and a ``clk_mc`` spine whose levels
take a smaller buffer, which puts the PHY-facing registers inside their
insertion window with room (doc/plan.rst, Clock trees). It is commit `28723b6`, tagged `v1.3.1`, signed off in its release run r42. Release 1.3
(commit `3b4f20d`, tag `v1.3`, runs/r37) missed that window by 0.7 ps at one
leaf and was not signed off.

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

Figures are those of release 1.3.1's layout in r42, its release run from a
clean clone of `28723b6`, which found r41's figures to the last digit, unless
another run is named; release 1.3's figure follows (r37, where the window
missed). Timing and
drop are sign-off's own, on its extraction, at every corner. Every figure that
the SRAM macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | release 1.3.1 | release 1.3 | run |
|---|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +34.0 ps | +20.2 ps | r42 |
| hold, FF, every mode | met | +8.6 ps | +9.4 ps | r42 |
| shift setup | met | +58.7 ps (SS, ``rst_reg_n`` into ``u_reg.cfg_scale[3]`` under the resets' 1.0 ns bound) | +84.9 ps | r42 |
| hold at the scan ports in shift | checked at every corner | ``scan_in`` +955.1 ps at SS with its 1.0 ns minimum, so the source must hold it 395.7 ps after the pin's edge at SS (240.3 ps at FF); outputs change no sooner than 339.6 ps after the edge at SS (187.2 ps at FF) | 388.5 and 238.2 ps; 338.5 and 187.3 ps | r42, doc/integration.rst |
| south-edge ports at SS, TT and FF | their stated delays | met in every mode | met | r42, doc/integration.rst |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 18 of 18 | 18 of 18 | r42 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 300.6 to 302.9, late 346.2 to 349.6 ps; every leaf 0.40 ps or more inside | **not met**: early 299.3 to 301.6, late 347.8 to 350.0 ps, 66 registers below 300 ps | r42, `make check-clocks` and on sign-off's SPEF `make check-clocks-signoff` |
| clk_mac insertion | at most 350 ps | 306.3 ps (latest late) | 308.6 ps | r42, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 33.0, clk_mac 14.2, clk_reg 3.8 ps | 31.7, 15.1, 4.1 ps | r42, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 1.64% VDD, 1.61% VSS (estimate) | 1.64% VDD, 1.62% VSS | r42 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | the same | r42 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 18 of 18 | the same | r42 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on a draw of the die's windows) | pass | r42 |
| outline and pins | 2:1, long edge south, die at most 31,400 um2 | 250.56 x 125.28 um (31,390 um2); pins and pin order from the same scripts | the same | r42, `make check-layout` |
| cells | about 50,000 (ceiling 100,000) | 83,030 synthesized, 96,884 placed | 83,030 and 98,033 | r42 |
| starting utilization | 52% | 52.4% at floorplan, 56.9% placed | 52.4% and 57.1% | r42, `make check-layout` |
| Vt mix | SLVT at most 32% | SLVT 3.4% | 3.5% | r42 |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,466 flops, longest 366; flushed at gate level | the same | r42, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | pass | r42 |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse, also with ``clk_scan`` never run since power-up | pass on both (52 pulse pairs a domain, 26 mode switches) | pass | r42, `make occ-sim occ-netlist` |
| skipped write-back, capture from power-up, pushes held by ``scan_en`` and by a waiting ``ARM_WRITE`` | as specified | bench ``write_skip``, ``capture_cold``, ``push_scan_en`` and ``arm_write_reset`` pass; release 1.2's RTL fails all four | no bench run for the last two | r32, r39 |
| top-level bench with 6 and 7 lanes | every run of both benches but two that need the cases bench's code or Verilator | 42 of 42 pass; two faults of the rotated array fail 1 and 17 runs a setting | not run | r44, `make lanes-sim` |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | 24 of 24 | r42 |
| COUNT_OVERFLOW when set | each case of the specification | pass: the counter's unit bench at full length, and the preloaded top-level bench | pass | r42, `make saturation` |
| sustained line rate at d = 256, operations whose banks are closed when they start | at least 0.95 | 0.970 (0.904 to 0.920 when every operation changes the row of its banks) | 0.970 | r42, bench `workload`; r31 for the row change |
| line rate at d = 512 and 1,024 through paced reads | one line every 4 clk_mac cycles with 8 lanes, scaling with LANES (4.57 with 7, 5.33 with 6) | **not met**: d = 512 at 7.17, 7.92 and 8.60 cycles a line with 8, 7 and 6 lanes (RATE 42, 38 and 35, DEPTH 2); d = 1,024 at 301 cycles a line on every LANES (RATE 1) | the same | r31, bench `line_rate` |
| coverage, release bars (main bench alone) | 90% of lines and branches | 99.6% and 99.6% (99.9% and 99.9% with both benches, r41) | 99.6% and 99.6% | r42 |
| mutants, release bars (main bench alone) | 85% of all, 70% in control | 90.0% of all (27 of 30), 90.0% in control (18 of 20); survivors 0, 9, 28 and 90, 101 (with both benches 29 of 30, r41) | 90.0% and 90.0% | r42 |
| own checks planted as faults | each fails on its bad input | 6 of 6 | 5 of 6 (the window fault could not be judged) | r42, faults check |
| timing models against the flat block | 1 ps or 0.5%, 2% where slower | 636 arcs, largest 13.42 ps (1.50%, the model the slower, ``rst_mac_n`` setup in shift at SS) | 636 arcs, largest 1.77 ps (0.21%) | r42, `make check-views` |
| power, workload, SS | | 114.4 mW (estimate) | 114.6 mW | r42 |

## Status

Release 1.3.1 is signed off. Its release run r42, from a clean clone of
`28723b6` with an empty build folder (`make -j 5 signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`, 4,030 s), rebuilt the layout with r41's
final DEF checksum (SHA-256 prefix 2b2520c0) and gave SIGNOFF PASS: 30 checks
passed, record 19 of 19 and faults 6 of 6 among them, and every own check
passed, the PHY window on the flow's and on sign-off's SPEF included. Before it,
r41 (the whole sign-off with `--record` on the work tree) gave SIGNOFF PASS
with the same figures.

Closed in this state:

- The PHY window: the ``clk_mc`` spine's root and levels take a BUFx8, which
  brings a register's late arrival from 1.163 to at most 1.156 times its early
  one, and the trim leaves every leaf at least 0.40 ps inside the window
  (runs/r40, r41). signoff/pending is empty and has been removed.
- The three mends of release 1.3 (doc/plan.rst, Release 1.3), each with a
  bench run that fails on release 1.2's RTL and passes now (runs/r32): a
  write-back whose operation will be skipped gets no gradient
  (``write_skip``), the controllers' scan-side flops are cleared without a
  clock (``capture_cold`` and the controller bench from stale flops), and the
  shift ports have input and output delays with true minimums, so sign-off
  checks hold there at every corner.
- The two ways in which the arm's count and the queue could disagree, each
  with a bench run that fails on release 1.2's RTL and passes now (runs/r39):
  a push while ``scan_en`` holds the queue (``push_scan_en``) and a push after
  ``rst_reg_n`` cuts a waiting ``ARM_WRITE`` (``arm_write_reset``).
- The top-level bench runs with 6 and 7 lanes as well (`make lanes-sim`, in
  CI), and fails on the two faults of the rotated array that only fewer lanes
  build (runs/r44). The whole sign-off with it, r46 on `2fa5ddb`, gave SIGNOFF
  PASS with every own check passing and release 1.3.1's layout and figures.
- A review of the first mends worked cases in simulation and found six faults,
  each mended before layout (doc/design_review.rst, R1 to R6).
- The array's line rate at d = 512 and 1,024 through paced reads is listed as
  not met, with the rates reached and the RATE and DEPTH software must use
  (doc/interface.rst, Array; runs/r31).
- CI on a clean clone of `28723b6` with an empty HOME: `.ci/run` took 1,757 s
  and exited 0 (r43).

Open:

- The line rate at d = 512 and 1,024 (above).
- Release 1.3.1 has no spare cells; a metal-only change would first need
  spares placed by the flow.
- The window's room is 0.40 ps at the tightest leaf, limited by that leaf's
  own registers' spread; a later change of the layout must check it again.
- The held-push runs each try one case: a push raised after ``scan_en``
  with ``clk_scan`` running into an empty queue, and a cut at one point and
  for one length (doc/verification.rst).
- Under the release bars mutants 0, 9 and 28 of the whole draw and 90 and 101
  of the control draw survive; 9 and 28, in the clock controller, are caught
  only by the cases bench (runs/r42). None has a new test yet.
- The benches start ``test_mode`` and ``scan_en`` at 1 and lower them at 1 ps,
  since an RTL flop cleared by a pin held low from time 0 sees no clear edge;
  ``capture_cold`` fails on release 1.2 only where flops power up at 1
  (runs/r32).
- The sign-off benches cannot set ``COUNT_OVERFLOW`` (2^20 lines take about
  4 ms, and they may not preload a counter); `make saturation` covers it
  outside sign-off, and the line that sets the live flag is one that
  sign-off's coverage misses.
- The DRC deck runs on a draw of the die's windows in each run; windows that no
  draw reached were not checked.
- The timing models leave out the crossings' path exceptions, which their
  writer drops, so they may be tighter than the block. The views are not
  committed (doc/integration.rst, Views).
- LANES of 6 and 7 are checked by the unit bench and by the top-level bench's
  runs (`make lanes-sim`, in CI), but not carried through layout, and the
  sign-off command's coverage and mutants leave out the code that 8 lanes
  switch off (r10, r31, r44). Of the two faults that only fewer lanes show
  (doc/verification.rst), the update window's reset value is caught by one run
  alone, ``reset_mac``.
- The flow counts its port budgets from a memory's clock pin, where sign-off
  counts from a register near the mean arrival.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
signs the design off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench, mutants and coverage through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off, the floorplan check, the saturation benches, the RTL controller bench and the bench with 6 and 7 lanes |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make gds final` | clock trees, global and detailed routing, repair on extracted wires (functional and shift), the spine trim on the routed database, fillers, extraction, the final DEF, netlist and GDS |
| `make signoff` | the layout to GDS and its views, the whole sign-off, then the project's own checks; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, the pin order and the constraints of each mode, with the GDS, netlist and SPEF, in build/layout/views |
| `make occ-sim netlist-checks check-layout check-clocks` | the own checks: the controller bench on the RTL; scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make check-clocks-signoff check-views` | the window and skew on sign-off's own SPEF, after a whole sign-off; the timing models and constraints of the views against the flat block |
| `make saturation` | the traffic counter's unit bench and the preloaded top-level bench of COUNT_OVERFLOW |
| `make lanes-sim` | the top-level bench's runs with 6 and 7 lanes |
| `make picture` | the layout picture |
| `make model` | the two Murphi models (outside CI) |

The ECO stages of releases 1.1 and 1.2 (`make eco1`, `make eco2` and their
checks) run at tag `v1.2`.

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
