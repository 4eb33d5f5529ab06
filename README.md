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

![Routed layout, cells coloured by owner: command path blue, array orange, register port green, crossings purple, the PHY-facing clock spine red, unnamed logic grey, macros black](doc/img/layout.png)

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, commands, DRAM timing, operations, batches, issue rules, arithmetic, registers, resets |
| [doc/plan.rst](doc/plan.rst) | units, clocks and modes, pipeline, floorplan, clock trees, scan, derived sizes |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the run that covers each |
| [doc/models.rst](doc/models.rst) | the Murphi models of the tracker and issue pipeline |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, the gate-level checks and what they check |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Targets and results

Figures come from the run named. r17 is the layout built from commit
`c35ccf0` (RTL frozen at `cefeedf`, with the one later change that r13's
gate-level failure called for, commit `8eb69ab`); a fresh clone of that commit
rebuilds it byte for byte. Timing and drop are
sign-off's own, on its extraction, at every corner; every figure that the SRAM
macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +36.6 ps (functional and capture), at SS | r17 |
| hold, FF, every mode | met | +10.0 ps in every mode | r17 |
| shift setup and hold | met | setup +158.6 ps (SS), hold +10.0 ps (FF) | r17 |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 17 of 17 | r17 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 299.2 to 304.5, late 346.8 to 352.7 ps; 281 registers outside (**missed**, see Status) | r17, `make check-clocks` |
| clk_mac insertion | at most 350 ps | 320.9 ps (latest late) | r17, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 33.9, clk_mac 11.2, clk_reg 3.5 ps | r17, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 2.32% VDD, 2.88% VSS (estimate: the macros' power rests on their typical Liberty) | r17 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | r17 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3; clocks 15 of 16, every measured item (the 16th was r16's pending row for the slew at TT, now removed) | r17 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on 68 of the die's 338 windows) | r17 |
| outline | 2:1, long edge south | 250.56 x 125.28 um (31,390 um2) | r17 floorplan |
| starting utilization | 52% | 51.5% at floorplan, 55.5% placed | r17, `make check-layout` |
| cells | about 50,000 (ceiling 100,000) | 80,893 synthesized, 93,941 placed (taps and fillers aside) | r17 |
| lane count | 6 to 8, nearest 50,000 cells | 8: 80,354 cells at 8, 87,280 at 7, 81,588 at 6 | r10 |
| Vt mix | SLVT at most 32% | SLVT 3.1% | r17, `make check-layout` |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,215 flops, longest 366; flushed at gate level | r17, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | r17, `make netlist-checks` |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse | pass on both | `make occ-sim`, r17 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | r17 |
| snoop to command latency | 6 clk_mc cycles | 6 (replica compare in every bench run) | bench |
| sustained line rate at d = 256 | at least 0.95 | 0.962 (384 lines in 1,597 clk_mac cycles, 8 lanes) | bench `workload` |
| coverage | 90% of lines and branches | 100% and 100% (the main bench alone 99.7% and 99.5%) | r17 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (the same four survivors as r13, each explained in doc/verification.rst) | r17 |
| protocol models | pass, under 5 minutes each | pass, 110 s and 166 s | `make model` |

## Status

Not signed off. The whole sign-off of r17 passed every check but one, and
that one (clocks) failed only on a pending row of r16 under which nothing
failed any more; the row is removed, and no whole run has been made since.
The run is in [runs/r17_fifth_signoff.rst](runs/r17_fifth_signoff.rst), the
one before it in [runs/r16_fourth_signoff.rst](runs/r16_fourth_signoff.rst),
and the remaining miss, an own check, stands in
[signoff/pending](signoff/pending).

RTL freeze: the RTL is frozen at commit `cefeedf`. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit; the
one since is the scan enable gate of commit `8eb69ab`, for the final netlist's
failure of `reset_mc` (runs/r14). At the 52% starting utilization the
scan-swapped netlist gives a die of 250.56 x 125.28 um (31,390 um2, core
246.24 x 120.96 um) at 51.5% (r17, the floorplan stage's report).

Closed in this state:

- The specification, the two protocol models, the reference model and the
  testbench (12 runs and six more in a second top), coverage and the mutant
  bars (r17; CI run of `58bb21a`, 1,076 s on a fresh clone).
- The full RTL at LANES = 8, chosen after synthesis at 6, 7 and 8 lanes (r10).
- The flow from synthesis to GDS: clock controllers fenced at their ports, a
  designed spine for the PHY-facing registers, a grid with fine M5 straps over
  every memory, routing on M2 to M7 with no router marker, repair on extracted
  wires in functional and shift mode, fillers, and the GDS merged with the
  kit's cell layouts. A fresh clone rebuilds the layout byte for byte.
- Timing in all three modes at SS, TT and FF (sign-off's slack check 51 of 51),
  clock trees, electrical limits, parasitics, crossings, structure, equivalence
  of the final netlist with the synthesized one and with the RTL, the bench on
  both netlists from random starts, placement, grid, static drop, routing, DRC,
  LVS, power and the constraint audits (r17).
- The own checks: floorplan, scan and Vt targets; scan shift, four-state reset,
  clock controllers and chain structure on the final netlist; clock insertion
  and skew on the extracted layout (all pass but the PHY window).
- Hand-off views: `make views` writes a timing model for each mode at the slow
  and the fast corner (one corner loaded in each session, no driving cell on
  the ports), the LEF abstract, and gathers them with the GDS, netlist, SPEF
  and constraints (r17).

Open:

- The clk_mc insertion window at the PHY-facing registers is missed by 0.8 ps
  at its early end and 2.7 ps at its late end (281 of 1,298 registers). With
  the kit's pin-capacitance ranges and the 5% derates a register's late
  arrival is 1.16 times its early one, so the 50 ps window leaves about 1.4 ps
  for spread and centring together; the spine reaches 3.5 to 5.3 ps. Four
  structures were tried (r03, r08, r11 and r13, r15 to r17), so the item stays
  listed with its figure (runs/r14).
- A whole sign-off after the removal of the stale pending row, to show
  SIGNOFF OPEN on record.
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10).
- The hand-off timing models leave out the crossings' path exceptions, which
  their writer drops, so they may be tighter than the block. The views are
  not committed, so sign-off's rebuilt check has nothing to compare.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
signs the design off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench and mutants through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make gds final` | clock trees, global and detailed routing, repair on extracted wires (functional and shift), fillers, extraction, the final DEF, netlist and GDS |
| `make signoff` | everything to GDS, the whole sign-off, then the project's own checks |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, with the GDS, netlist, SPEF and constraints, in build/layout/views |
| `make netlist-checks check-layout check-clocks` | the own checks: scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
