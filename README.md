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

![Release 1.1 layout: the cells that ECO 1 added in magenta, its 50 spare islands in cyan, release 1.0's cells pale by owner (command path blue, array orange, register port green, crossings purple, the PHY-facing clock spine red), macros black](doc/img/layout_eco1.png)

Release 1.1 is release 1.0 with ECO 1, four traffic counters that give the
accelerator's share of each rank's read and write lines (doc/interface.rst,
registers 0x00C to 0x00F and ``CTRL`` bit 3 ``SNAPSHOT``), made on release
1.0's routed layout with pins, outline and every release cell kept in place.
Release 1.1 is commit `8247cda`, tagged `v1.1`. Its release run, r26, rebuilt
both layouts from a clean clone and gave SIGNOFF PASS under the release bars
for release 1.0's configuration and for the ECO's, and the project's own checks
passed on both layouts ([runs/r26_release_1_1.rst](runs/r26_release_1_1.rst)).
Release 1.0 is commit `228968c`, tagged `v1.0` (runs/r22, its layout in
doc/img/layout.png). The team that places the block finds the outline, pins,
power, clocks, resets, port timing and views, and what release 1.1 changes, in
[doc/integration.rst](doc/integration.rst).

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, commands, DRAM timing, operations, batches, issue rules, arithmetic, registers (the traffic counters from release 1.1), resets |
| [doc/plan.rst](doc/plan.rst) | units, clocks and modes, pipeline, floorplan, clock trees, scan, derived sizes, ECO 1 |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: outline, pin order, power, clocks, resets, port timing at every corner, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the run that covers each, ECO 1 included |
| [doc/models.rst](doc/models.rst) | the Murphi models of the tracker and issue pipeline |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, the gate-level checks, the planted faults and what they check |
| [eco/](eco/) | ECO 1's RTL and testbench patches and its list of spare flops |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Targets and results

Figures are those of release 1.1's layout in r26, the release run of commit
`8247cda`, unless another run is named; release 1.0's figure follows where
they differ (r22, and the release configuration in r26, which gave the same).
Timing and drop are sign-off's own, on its extraction, at every corner. Every
figure that the SRAM macros bound rests on their typical-only Liberty and is
an estimate.

| target | limit | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +21.5 ps | +21.5 ps | r26 |
| hold, FF, every mode | met | +6.5 ps (func, shift, capture; a new scan link of the counters) | +9.3 ps (func), +9.7 ps (shift, capture) | r26 |
| shift setup | met | +148.7 ps (SS) | +157.9 ps | r26 |
| south-edge ports at SS, TT and FF | their stated delays | met in every mode; least setup 231.4 ps in func (snoop_row, SS) | 232.6 ps | r26, doc/integration.rst |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 18 of 18 (the counters' held set one more) | 17 of 17 | r26 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 300.0 to 302.3, late 347.0 to 350.0 ps; none outside; no register moved by over 0.01 ps against release 1.0 (largest shift 0.0020 ps) | the same ends | r26, `make check-clocks-signoff-eco1 check-arrivals-eco1` |
| clk_mac insertion | at most 350 ps | 312.7 ps (latest late) | 309.5 ps | r26, `make check-clocks-eco1` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 36.0, clk_mac 15.5, clk_reg 8.0 ps | 36.8, 15.5, 1.9 ps | r26 |
| static IR drop, SS, 2 mW per macro | 3% per rail | 1.65% (estimate) | 1.65% | r26 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | the same | r26 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15 | the same | r26 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on a draw of the die's windows) | pass | r26 |
| outline and pins | 2:1, long edge south, die at most 31,400 um2; kept by the ECO | 250.56 x 125.28 um (31,390 um2); pins, pin order and outline 0 changes | 250.56 x 125.28 um | r26, frozen check |
| ECO: start cells | none moved or resized | 0 moved, 0 resized | | r26, frozen check and goals |
| ECO: cells added, removed, nets rewired | at most 2,500, 200, 3,000 (own targets) | 1,932 (550 of them spare cells), 123, 2,248 | | r26, frozen check and goals |
| spare cells | about 50 islands, about 500 cells, off every chain | 50 islands, 550 cells, 50 spare flops tied off | | r26, `make eco1-netlist-checks` |
| cells | about 50,000 (ceiling 100,000) | 82,931 synthesized, 95,818 placed | 80,893 and 94,009 | r26 |
| starting utilization | 52% | 51.5% at floorplan, 56.3% placed | 55.5% placed | r26, `make check-layout-eco1` |
| Vt mix | SLVT at most 32% | SLVT 3.1% | 3.1% | r26 |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,456 flops, longest 400; flushed at gate level | 14,215 flops, longest 366 | r26, `make eco1-netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | pass | r26 |
| clock controller simulation, final netlist | two pulses a trigger, no short pulse | pass | pass | r26 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | 24 of 24 | r26 |
| traffic counter saturation | saturates at 0xFFFFF | pass, 5.77 million cycles of the counter's unit bench, three counts copied at 0xFFFFF | | r26, `make eco1-saturation` |
| sustained line rate at d = 256 | at least 0.95 | 0.970 | 0.970 | r26, bench `workload` |
| coverage, release bars (main bench alone) | 90% of lines and branches | 99.75% and 99.76% | 99.7% and 99.8% (r23) | r26 |
| mutants, release bars (main bench alone) | 85% of all, 70% in control | 28 of 30, 18 of 20 | the same | r26 |
| own checks planted as faults | each fails on its bad input | 8 of 8 | 6 of 6 | r26, faults check |
| timing models against the flat block | 1 ps or 0.5%, 2% where slower | 628 arcs, largest 9.04 ps (1.21%, the model the slower) | 9.39 ps (0.89%) | r26, `make check-views-eco1` |
| power, workload, SS | | 114.3 mW (estimate) | 114.3 mW | r26 |

## Status

Release 1.1 is signed off: r26 gave SIGNOFF PASS for both configurations under
the release bars, with the outline goal, the ECO's own goals and the planted
faults, and the own checks passed on both layouts. No check of a whole run is
pending. signoff/pending holds two rows for the ECO's early check on its
synthesized netlist, which has no scan chains yet (below). The commits after
`8247cda` change documents and records only.

Closed in this state:

- Release 1.0 as signed off in r22: the specification, the protocol models,
  the reference model and testbench, the RTL at LANES = 8, the flow from
  synthesis to GDS and the hand-off views. Its sources, constraints and flow are
  unchanged, and in r26 a clean clone rebuilt its final DEF with r22's checksum.
- ECO 1 (doc/plan.rst, ECO 1): the specification of the counters, the RTL
  and bench patches in eco/, and scripted stages from release 1.0's final
  database (`make eco1`): the patched cones found by a solver-checked netlist
  comparison, new cells placed with every start cell locked, new registers on
  the core trees' existing leaf buffers and ahead of the first flops of chains
  of their own domain, 50 spare islands, the 101 PHY-facing clock nets held as
  special wiring while the changed nets route, repair on extracted wires with
  the port budgets counted from the mean clock arrival, fillers, extraction
  and GDS. The trim's Vt-only pass runs when a PHY-facing register moves by
  over 0.01 ps, and none did.
- The own checks on both layouts: chains, scan shift, four-state reset and
  clock controllers on the final netlists, floorplan, scan and Vt targets, the
  window and skew on both SPEFs, the register-by-register arrival comparison,
  and the timing models. The ECO's configuration plants eight faults in its
  layout's files, its own two (a resized PHY-facing leaf, a clocked spare
  flop) among them, and each fails its check (r26).
- CI runs the ECO's bench with mutants and coverage, its early check, and the
  counter's unit bench beside release 1.0's steps. It took 888 s on a fresh
  clone of `8247cda` with an empty HOME (`.ci/run`), beside r26's layouts.

Open:

- Hold fell from +9.3 to +6.5 ps. The least hold path is a new scan link
  between two counter flops, at FF, which the ECO's repair left above 0 but
  below the release flow's 10 ps margin.
- The PHY window holds with under 0.03 ps of room at both ends. The ECO moved
  no register by more than 0.002 ps, so the room is release 1.0's.
- Saturation of the counters is simulated only by the counter's unit bench,
  since 2^20 lines take about 4 ms. Its mutants do not count towards the
  sign-off bars.
- The ECO's early check runs on its synthesized netlist, where the scan
  chains do not exist yet. The shift mode's hold exception on scan flops and
  the scan ports' bounds match nothing there, so two rows of signoff/pending
  stand for that check only. The whole run checks both on the ECO's layout.
- Under the release bars mutants 0, 9, 90 and 101 survive, the same changes as
  release 1.0's survivors 0, 9, 90 and 100, all in release 1.0's logic
  (doc/verification.rst).
- The DRC deck runs on a draw of the die's windows in each run; windows that no
  draw reached were not checked.
- The timing models leave out the crossings' path exceptions, which their
  writer drops, so they may be tighter than the block. The views are not
  committed (doc/integration.rst, Views).
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10).
- Release 1.0's flow counts its port budgets from a memory's clock pin, where
  sign-off counts from a register near the mean arrival. The ECO's repair
  counts them as sign-off does, but release 1.0's stages are frozen.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
signs the design off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench and mutants through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off and the floorplan check; the ECO's bench, mutants and coverage, its early check and the counter's unit bench |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make gds final` | clock trees, global and detailed routing, repair on extracted wires (functional and shift), the spine trim on the routed database, fillers, extraction, the final DEF, netlist and GDS |
| `make signoff` | both layouts to GDS and their views, the whole sign-off of release 1.0's configuration and of the ECO's side by side, then the project's own checks on both layouts; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, the pin order and the constraints of each mode, with the GDS, netlist and SPEF, in build/layout/views |
| `make netlist-checks check-layout check-clocks` | the own checks: scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make check-clocks-signoff check-views` | the window and skew on sign-off's own SPEF, after a whole sign-off; the timing models and constraints of the views against the flat block |
| `make eco1 eco1-gds eco1-views` | ECO 1 on release 1.0's final database: synthesis of the patched sources, the netlist edits and spare islands, placement of new cells, routing with the held clock nets, repair, the trim's Vt-only pass when needed, fillers, extraction, GDS and views, in build/eco1 |
| `make eco1-netlist-checks check-layout-eco1 check-clocks-eco1 check-views-eco1` | the own checks on the ECO's layout |
| `make check-arrivals-eco1` | the 1,298 PHY-facing arrivals of the ECO against release 1.0's, register by register |
| `make eco1-saturation` | the traffic counter's unit bench, saturation included |
| `make picture picture-eco1` | the layout pictures of release 1.0 and 1.1 |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
