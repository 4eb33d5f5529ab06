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

Figures come from the run named. r19 is the layout built from commit
`25cd919` (RTL frozen at `cefeedf`, with the one later change that r13's
gate-level failure called for, commit `8eb69ab`), which adds to r17's layout the
spine trim on the routed database; r17 is the same layout without that stage.
A fresh clone rebuilds the layout byte for byte (r17). Timing and drop are
sign-off's own, on its extraction, at every corner; every figure that the SRAM
macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +36.6 ps (functional and capture), at SS | r19 |
| hold, FF, every mode | met | +10.0 ps in every mode | r19 |
| shift setup and hold | met | setup +158.6 ps (SS), hold +10.0 ps (FF) | r19 |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 17 of 17 | r19 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 300.2 to 302.6, late 347.1 to 349.3 ps; none outside (r17 without the trim: 281 outside) | r19, `make check-clocks` |
| clk_mac insertion | at most 350 ps | 320.9 ps (latest late) | r19, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 31.0, clk_mac 11.2, clk_reg 3.5 ps | r19, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 2.32% VDD, 2.88% VSS (estimate: the macros' power rests on their typical Liberty) | r19 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | r19 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15 | r19 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on 68 of the die's 338 windows) | r19 |
| outline | 2:1, long edge south | 250.56 x 125.28 um (31,390 um2) | r19 floorplan |
| starting utilization | 52% | 51.5% at floorplan, 55.5% placed | r19, `make check-layout` |
| cells | about 50,000 (ceiling 100,000) | 80,893 synthesized, 93,941 placed (taps and fillers aside) | r19 |
| lane count | 6 to 8, nearest 50,000 cells | 8: 80,354 cells at 8, 87,280 at 7, 81,588 at 6 | r10 |
| Vt mix | SLVT at most 32% | SLVT 3.1% | r19, `make check-layout` |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,215 flops, longest 366; flushed at gate level | r19, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | r19, `make netlist-checks` |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse | pass on both | `make occ-sim`, r19 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | r19 |
| snoop to command latency | 6 clk_mc cycles | 6 (replica compare in every bench run) | bench |
| sustained line rate at d = 256 | at least 0.95 | 0.970 (384 lines in 1,584 clk_mac cycles, 8 lanes) | r19, bench `workload` |
| coverage | 90% of lines and branches | 100% and 100% (the main bench alone 99.7% and 99.5%) | r19 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (the same four survivors as r13, each explained in doc/verification.rst) | r19 |
| protocol models | pass, under 5 minutes each | pass, 110 s and 166 s | `make model` |

## Status

Signed off on r19: the whole sign-off gave SIGNOFF PASS (28 checks passed,
the rest not applicable) and the project's own checks passed on the same
layout, including the clk_mc insertion window at the PHY-facing registers. The
run is in [runs/r19_spine_trim_signoff.rst](runs/r19_spine_trim_signoff.rst);
r18 ([runs/r18_sixth_signoff.rst](runs/r18_sixth_signoff.rst)) passed the
command on r17's layout, where the own check of that window still failed.
No row is pending, so signoff/pending is removed.

RTL freeze: the RTL is frozen at commit `cefeedf`. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit; the
one since is the scan enable gate of commit `8eb69ab`, for the final netlist's
failure of `reset_mc` (runs/r14). At the 52% starting utilization the
scan-swapped netlist gives a die of 250.56 x 125.28 um (31,390 um2, core
246.24 x 120.96 um) at 51.5% (r19, the floorplan stage's report).

Closed in this state:

- The specification, the two protocol models, the reference model and the
  testbench (12 runs and six more in a second top), coverage and the mutant
  bars (r19; CI run of `25cd919`, 1,742 s on a fresh clone).
- The full RTL at LANES = 8, chosen after synthesis at 6, 7 and 8 lanes (r10).
- The flow from synthesis to GDS: clock controllers fenced at their ports, a
  designed spine for the PHY-facing registers, a grid with fine M5 straps over
  every memory, routing on M2 to M7 with no router marker, repair on extracted
  wires in functional and shift mode, an ECO stage that sizes the spine again
  on the extracted wires, fillers, and the GDS merged with the kit's cell
  layouts. A fresh clone rebuilds the layout byte for byte (r17; the trim
  stage gave the same result at 4 and 8 threads, r19).
- Timing in all three modes at SS, TT and FF (sign-off's slack check 51 of 51),
  clock trees, electrical limits, parasitics, crossings, structure, equivalence
  of the final netlist with the synthesized one and with the RTL, the bench on
  both netlists from random starts, placement, grid, static drop, routing, DRC,
  LVS, power and the constraint audits (r19).
- The own checks: floorplan, scan and Vt targets; scan shift, four-state reset,
  clock controllers and chain structure on the final netlist; clock insertion
  window and skew on the extracted layout (r19).
- Hand-off views: `make views` writes a timing model for each mode at the slow
  and the fast corner (one corner loaded in each session, no driving cell on
  the ports), the LEF abstract, and gathers them with the GDS, netlist, SPEF
  and constraints (r19).

Open:

- The PHY window holds with 0.25 ps of room at the tightest leaf, on the
  flow's extraction; sign-off does not measure it, so only the own check
  stands for it, and a change of extraction rules could move it.
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10); 8 is
  the chosen setting.
- The hand-off timing models leave out the crossings' path exceptions, which
  their writer drops, so they may be tighter than the block. The views are
  not committed, so sign-off's rebuilt check has nothing to compare.
- The DRC deck runs on 68 of the die's 338 windows in each draw. Besides the
  draw of r19, three more (`--seed 2`, `3` and `4`, DRC alone) passed on the
  same layout; the windows that no draw reached were not checked.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
signs the design off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench and mutants through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make gds final` | clock trees, global and detailed routing, repair on extracted wires (functional and shift), the spine trim on the routed database, fillers, extraction, the final DEF, netlist and GDS |
| `make signoff` | everything to GDS, the whole sign-off, then the project's own checks |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, with the GDS, netlist, SPEF and constraints, in build/layout/views |
| `make netlist-checks check-layout check-clocks` | the own checks: scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
