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

![Release 1.2 layout: the 42 spare cells that ECO 2 uses in magenta, the free spares in cyan, the rest of release 1.1 pale by owner (command path blue, array orange, register port green, crossings purple, the PHY-facing clock spine red), macros black](doc/img/layout_eco2.png)

Release 1.2 is release 1.1 with ECO 2, a metal-only revision: ``ID[7:0]``
becomes the revision field (0x02) and bit 31 of the traffic counter registers
0x00C to 0x00F becomes ``COUNT_OVERFLOW``, which tells software that the
interval it reads lost a line to a saturated counter (doc/interface.rst). The
change is made in wires and vias alone on release 1.1's routed layout, with 42
of ECO 1's spare cells: no cell is added, removed, moved or resized.
Release 1.2 is commit `fb7ac59`, tagged `v1.2`. Its release run, r29,
rebuilt the three layouts from a clean clone and gave SIGNOFF PASS under the
release bars for release 1.0's, 1.1's and 1.2's configurations, and the
project's own checks passed on all three layouts
([runs/r29_release_1_2.rst](runs/r29_release_1_2.rst)). Release 1.1 is commit
`8247cda`, tagged `v1.1` (runs/r26, its layout in doc/img/layout_eco1.png),
and release 1.0 is commit `228968c`, tagged `v1.0` (runs/r22,
doc/img/layout.png). The team that places the block finds the outline, pins,
power, clocks, resets, port timing and views, and what each release changes,
in [doc/integration.rst](doc/integration.rst).

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, commands, DRAM timing, operations, batches, issue rules, arithmetic, registers (the traffic counters from release 1.1, the revision and COUNT_OVERFLOW from 1.2), resets |
| [doc/plan.rst](doc/plan.rst) | units, clocks and modes, pipeline, floorplan, clock trees, scan, derived sizes, ECO 1, ECO 2 with the spare inventory |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: outline, pin order, power, clocks, resets, port timing at every corner, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the run that covers each, ECO 1 and ECO 2 included |
| [doc/models.rst](doc/models.rst) | the Murphi models of the tracker and issue pipeline |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, the gate-level checks, the planted faults and what they check |
| [eco/](eco/) | the RTL and testbench patches of ECO 1 and ECO 2, and ECO 1's list of spare flops |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Targets and results

Figures are those of release 1.2's layout in r29, the release run of commit
`fb7ac59`, unless another run is named; release 1.1's figure follows
(r26, and its configuration in r29, which gave the same). Timing and drop are
sign-off's own, on its extraction, at every corner. Every figure that the SRAM
macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +21.5 ps | +21.5 ps | r29 |
| hold, FF, every mode | met | +6.3 ps (the counters' scan link, whose leaf took the live flag's flop) | +6.5 ps | r29 |
| shift setup | met | +148.3 ps (SS; new wires' coupling on the ``rst_mc_n`` buffer tree, runs/r27) | +148.7 ps | r29 |
| south-edge ports at SS, TT and FF | their stated delays | met in every mode | met | r29, doc/integration.rst |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 19 of 19 (the held overflow flag one more) | 18 of 18 | r29 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 300.0 to 302.3, late 347.0 to 350.0 ps; none outside; no register moved against release 1.1 | the same ends | r29, `make check-clocks-signoff-eco2 check-arrivals-eco2` |
| ECO 2: base layers, cells | metal only; none added, removed, moved or resized | 0, 0, 0, 0; the GDS differs from release 1.1's on M2 to M7 and vias alone | | r29, frozen check, goals, `make check-gds-eco2` |
| ECO 2: nets rerouted | at most 150 (own target) | 83 | | r29, frozen check and goals |
| ECO 2: spares | from ECO 1's islands outside the I/O band | 39 gates and 3 flops in 9 islands; 358 left outside the band | | r29, `make check-spares-eco2`, doc/plan.rst |
| frozen paths against release 1.1 | the 20 worst of each clock and of shift from ``rst_mc_n`` within 0.5 ps | clk_mc, clk_mac, clk_reg within 0.2 ps, shift within 0.45 ps | | r29, `make compare-paths-eco2` |
| clk_mac insertion | at most 350 ps | 312.7 ps (latest late) | 312.7 ps | r29, `make check-clocks-eco2` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 36.0, clk_mac 15.5, clk_reg 8.0 ps | the same | r29 |
| static IR drop, SS, 2 mW per macro | 3% per rail | 1.65% (estimate) | 1.65% | r29 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | the same | r29 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15 | the same | r29 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on a draw of the die's windows) | pass | r29 |
| outline and pins | 2:1, long edge south, die at most 31,400 um2; kept by the ECOs | 250.56 x 125.28 um (31,390 um2); pins, pin order and outline 0 changes | the same | r29, frozen check |
| cells | about 50,000 (ceiling 100,000) | 81,993 synthesized (the doubly patched RTL), 95,818 placed | 82,931 and 95,818 | r29 |
| starting utilization | 52% | 51.5% at floorplan, 56.3% placed | the same | r29, `make check-layout-eco2` |
| Vt mix | SLVT at most 32% | SLVT 3.1% | 3.1% | r29 |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,459 flops, longest 400; flushed at gate level | 14,456 flops | r29, `make eco2-netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | pass | r29 |
| clock controller simulation, final netlist | two pulses a trigger, no short pulse | pass | pass | r29 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | 24 of 24 | r29 |
| COUNT_OVERFLOW when set | each case of the specification | pass: the counter's unit bench at full length, and the preloaded top-level bench (lost lines before, in and after a copy cycle, across each reset) | | r29, `make eco2-saturation` |
| sustained line rate at d = 256, operations whose banks are closed when they start | at least 0.95 | 0.970 (0.904 to 0.920 when every operation changes the row of its banks) | 0.970 | r29, bench `workload`; r31 for the row change |
| line rate at d = 512 and 1,024 through paced reads | one line every 4 clk_mac cycles with 8 lanes, scaling with LANES (4.57 with 7, 5.33 with 6) | **not met**: d = 512 at 7.17, 7.92 and 8.60 cycles a line with 8, 7 and 6 lanes (RATE 42, 38 and 35, DEPTH 2); d = 1,024 at 301 cycles a line on every LANES (RATE 1) | | r31, bench `line_rate` |
| coverage, release bars (main bench alone) | 90% of lines and branches | 99.63% and 99.64% (the line that sets the live flag among the misses) | 99.75% and 99.76% | r29 |
| mutants, release bars (main bench alone) | 85% of all, 70% in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | r29 |
| own checks planted as faults | each fails on its bad input | 9 of 9 | 8 of 8 | r29, faults check |
| timing models against the flat block | 1 ps or 0.5%, 2% where slower | 628 arcs, largest 10.64 ps (1.19%, the model the slower) | 9.04 ps (1.21%) | r29, `make check-views-eco2` |
| power, workload, SS | | 114.3 mW (estimate) | 114.3 mW | r29 |

## Status

Release 1.2 is signed off: r29 gave SIGNOFF PASS for the three configurations
under the release bars, with the outline goal, the ECOs' own goals and the
planted faults, and the own checks passed on the three layouts. No check of a
whole run is pending. signoff/pending holds four rows, two for each ECO's
early check on its synthesized netlist, which has no scan chains yet (below).
The commits after `fb7ac59` change documents and records only. A first
try, r28 on `7b97f1b`, ran the three sign-offs side by side at four cores each;
they outgrew the machine's 48 GB and the kernel ended release 1.1's, so from
`fb7ac59` the whole sign-off runs them one after the other
([runs/r28_release_trial_memory.rst](runs/r28_release_trial_memory.rst)).

Closed in this state:

- Release 1.0 as signed off in r22, and release 1.1 as signed off in r26. Their
  sources, patches, constraints and flow are unchanged, and in r29 a clean
  clone rebuilt both final DEFs with r26's checksums.
- ECO 2 (doc/plan.rst, ECO 2): the specification of the revision and the flag,
  the second pair of patches in eco/, and scripted stages from release 1.1's
  final database (`make eco2`): the changed cones cut at nets that release
  1.1's layout already has, each proved by a solver, mapped onto the spare
  types and placed on the nearest free spares outside the I/O band; the three
  flops on existing core leaves and in chains of their own domain; every
  unchanged net held as special wiring while the 83 changed nets route;
  extraction with sign-off's extractor and GDS.
- The own checks on the three layouts. ECO 2's configuration plants nine
  faults in its layout's files, its own (a used spare input back on its tie)
  among them, and each fails its check (r29). The GDS check and the path
  comparison against release 1.1 were seen to fail on release 1.0 against
  1.1 (runs/r27).
- The cause of release 1.1's shift-path loss (+157.9 to +148.7 ps): a new
  load on the ``rst_mc_n`` port buffer's net and coupling from ECO 1's new
  wires on its buffer tree (runs/r27).
- CI runs the three benches with mutants and coverage, the two ECOs' early
  checks and the ECO benches outside sign-off, beside release 1.0's steps.
  On a clean clone of `9cbd6bb` (release 1.2 with its records) with an empty
  HOME, `.ci/run` took 1,181 s and exited 0 (r30; 1,138 s on `7b97f1b`).

Open:

- Hold is +6.3 ps, 0.15 ps below release 1.1's. The live flag's flop hangs on
  the leaf that clocks ``count[35]``; a leaf without counter flops would give
  the 0.15 ps back, and it was left since hold meets.
- The PHY window holds with under 0.03 ps of room at both ends, release 1.0's
  room; ECO 2 moved no register.
- The sign-off benches cannot set ``COUNT_OVERFLOW``: 2^20 lines take about
  4 ms, and they may not preload a counter, since the design check refuses
  hierarchical references and the mutants run on a flattened netlist. The
  flag when set is covered by the unit bench and a preloaded top-level bench
  outside sign-off (`make eco2-saturation`), whose mutants do not count; the
  line that sets the live flag is the one line that sign-off's coverage misses.
- The ECOs' early checks run on their synthesized netlists, where the scan
  chains do not exist yet, so two rows of signoff/pending stand for each. The
  whole runs check the same items on the layouts.
- Under the release bars mutants 0, 9, 90 and 101 (release 1.1's) survive, none in the logic of
  either ECO (doc/verification.rst).
- The DRC deck runs on a draw of the die's windows in each run; windows that no
  draw reached were not checked.
- The timing models leave out the crossings' path exceptions, which their
  writer drops, so they may be tighter than the block. The views are not
  committed (doc/integration.rst, Views).
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10).
- Release 1.0's flow counts its port budgets from a memory's clock pin, where
  sign-off counts from a register near the mean arrival. ECO 1's repair counts
  them as sign-off does, but release 1.0's stages are frozen.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
signs the design off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench and mutants through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off and the floorplan check; each ECO's bench, mutants and coverage, its early check and its benches outside sign-off |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make gds final` | clock trees, global and detailed routing, repair on extracted wires (functional and shift), the spine trim on the routed database, fillers, extraction, the final DEF, netlist and GDS |
| `make signoff` | the three layouts to GDS and their views, the whole sign-off of release 1.0's, 1.1's and 1.2's configurations one after the other, then the project's own checks on the three layouts; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, the pin order and the constraints of each mode, with the GDS, netlist and SPEF, in build/layout/views |
| `make netlist-checks check-layout check-clocks` | the own checks: scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make check-clocks-signoff check-views` | the window and skew on sign-off's own SPEF, after a whole sign-off; the timing models and constraints of the views against the flat block |
| `make eco1 eco1-gds eco1-views` | ECO 1 on release 1.0's final database: synthesis of the patched sources, the netlist edits and spare islands, placement of new cells, routing with the held clock nets, repair, the trim's Vt-only pass when needed, fillers, extraction, GDS and views, in build/eco1 |
| `make eco1-netlist-checks check-layout-eco1 check-clocks-eco1 check-views-eco1` | the own checks on the ECO's layout |
| `make check-arrivals-eco1` | the 1,298 PHY-facing arrivals of the ECO against release 1.0's, register by register |
| `make eco1-saturation` | the traffic counter's unit bench, saturation included |
| `make eco2 eco2-gds eco2-views` | ECO 2 on release 1.1's final database: synthesis of the doubly patched sources, the patch mapped onto spares, the spare edits, routing with every unchanged net held, extraction, GDS and views, in build/eco2 |
| `make eco2-netlist-checks check-spares-eco2 check-gds-eco2 check-layout-eco2 check-clocks-eco2 check-views-eco2` | the own checks on the ECO 2 layout, the spare mapping and the GDS's layers against release 1.1 |
| `make check-arrivals-eco2 compare-paths-eco2` | the PHY-facing arrivals and the worst paths of release 1.2 against release 1.1's |
| `make eco2-saturation` | the counter's unit bench and the preloaded top-level bench of COUNT_OVERFLOW |
| `make picture picture-eco1 picture-eco2` | the layout pictures of release 1.0, 1.1 and 1.2 |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
