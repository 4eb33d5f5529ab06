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

Figures come from the run named. r16 is the layout built from the files of
commit `30ba85a` (RTL frozen at `cefeedf`, with the one later change that
r13's gate-level failure called for, commit `8eb69ab`). Timing and drop are
sign-off's own, on its extraction, at every corner; every figure that the SRAM
macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +24.5 ps (functional and capture), at SS | r16 |
| hold, FF, every mode | met | +8.8 ps functional, +10.0 ps shift and capture | r16 |
| shift setup and hold | met | setup +197.0 ps (SS), hold +10.0 ps (FF) | r16 |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 17 of 17 | r16 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 298.8 to 303.3, late 346.4 to 351.4 ps; 653 registers outside (**missed**, see Status) | r16, `make check-clocks` |
| clk_mac insertion | at most 350 ps | 322.5 ps (latest late) | r16, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 32.5, clk_mac 11.9, clk_reg 2.9 ps | r16, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 2.32% VDD, 2.88% VSS (estimate: macro power from the specification) | r16 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | r16 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3; clocks 12 of 15 (slew at TT **missed**, see Status) | r16 |
| DRC | no class beyond a stock block's | pass, 3 of 3 | r16 |
| outline | 2:1, long edge south | 250.56 x 125.28 um (31,390 um2) | r16 floorplan |
| starting utilization | 52% | 51.5% at floorplan, 55.5% placed | r16, `make check-layout` |
| cells | about 50,000 (ceiling 100,000) | 80,893 synthesized, 93,972 placed (taps and fillers aside) | r16 |
| lane count | 6 to 8, nearest 50,000 cells | 8: 80,354 cells at 8, 87,280 at 7, 81,588 at 6 | r10 |
| Vt mix | SLVT at most 32% | SLVT 2.2% | r16, `make check-layout` |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,215 flops, longest 366; flushed at gate level | r16, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | r16, `make netlist-checks` |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse | pass on both | `make occ-sim`, r16 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | r16 |
| snoop to command latency | 6 clk_mc cycles | 6 (replica compare in every bench run) | bench |
| sustained line rate at d = 256 | at least 0.95 | 0.962 (384 lines in 1,597 clk_mac cycles, 8 lanes) | bench `workload` |
| coverage | 90% of lines and branches | 100% and 100% (the main bench alone 99.7% and 99.5%) | r16 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (the same four survivors as r13, each explained in doc/verification.rst) | r16 |
| protocol models | pass, under 5 minutes each | pass, 110 s and 166 s | `make model` |

## Status

Not signed off. Sign-off's verdict on the layout of r16 is in
[runs/r16_fourth_signoff.rst](runs/r16_fourth_signoff.rst), and every miss
stands in [signoff/pending](signoff/pending).

RTL freeze: the RTL is frozen at commit `cefeedf`. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit; the
one since is the scan enable gate of commit `8eb69ab`, for the final netlist's
failure of `reset_mc` (runs/r14). At the 52% starting utilization the
scan-swapped netlist gives a die of 250.56 x 125.28 um (31,390 um2, core
246.24 x 120.96 um) at 51.5% (r16, the floorplan stage's report).

Closed in this state:

- The specification, the two protocol models, the reference model and the
  testbench (12 runs and six more in a second top), coverage and the mutant
  bars (r16; CI run of `30ba85a`, 1,401 s on a fresh clone).
- The full RTL at LANES = 8, chosen after synthesis at 6, 7 and 8 lanes (r10).
- The flow from synthesis to GDS: clock controllers fenced at their ports, a
  designed spine for the PHY-facing registers, a grid with fine M5 straps over
  every memory, routing on M2 to M7 with no router marker, repair on extracted
  wires in functional and shift mode, fillers, and the GDS merged with the
  kit's cell layouts.
- Timing in all three modes at SS, TT and FF (sign-off's slack check 51 of 51),
  electrical limits, parasitics, crossings, structure, equivalence of the final
  netlist with the synthesized one and with the RTL, the bench on both netlists
  from random starts, placement, grid, static drop, routing, DRC, LVS and
  power (r16).
- The own checks: floorplan, scan and Vt targets; scan shift, four-state reset,
  clock controllers and chain structure on the final netlist; clock insertion
  and skew on the extracted layout (all pass but the PHY window).
- Hand-off views: `make views` writes a timing model for each mode at the slow
  and the fast corner (one corner loaded in each session, no driving cell on
  the ports), the LEF abstract, and gathers them with the GDS, netlist, SPEF
  and constraints.

Open:

- The clk_mc insertion window at the PHY-facing registers is missed by 1.2 ps
  at its early end and 1.4 ps at its late end. With the kit's pin-capacitance
  ranges and the 5% derates a register's late arrival is 1.16 times its early
  one, so the 50 ps window leaves about 1.4 ps for spread and centring
  together; the spine reaches 3.5 to 4.5 ps. Four structures were tried (r03,
  r08, r11 and r13, r15 and r16), so the item stays listed with its figure
  (runs/r14).
- Clock slew at TT: 85.0 ps against 60 ps at the 7 scan-side clock pins of
  the clk_mc controller, which hung on the clk_scan port buffer's net across
  the whole die (r16, the only failing item of sign-off's clocks check). The
  clock-tree stage now gives them a buffer of their own; the layout with it
  has not yet had a whole sign-off.
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10).
- The hand-off views are built but not compared by sign-off's rebuilt check,
  since none is committed.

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
| `make netlist-checks check-layout check-clocks` | the own checks: scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
