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

Figures come from the run named, on commit `c5ec889`, whose RTL is the frozen
RTL of commit `cefeedf`. Timing and drop are sign-off's own, on its extraction,
at every corner; every figure that the SRAM macros bound rests on their
typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +40.5 ps (functional), +6.6 ps (capture), at SS | r13 |
| hold, FF, every mode | met | +9.3 ps functional, +10.0 ps shift and capture | r13 |
| shift setup and hold | met | setup +105.3 ps (SS), hold +10.0 ps (FF) | r13 |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 17 of 17 | r13 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 298.7 to 302.2, late 346.9 to 351.0 ps; 584 registers outside (**missed**, see Status) | r13, `make check-clocks` |
| clk_mac insertion | at most 350 ps | 297.3 ps (latest late) | r13, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 32.1, clk_mac 11.0, clk_reg 2.6 ps | r13, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 4.83% VDD, 4.63% VSS (**missed**, at the FIFO macros) | r13 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | r13 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on 68 of the die's 338 windows) | r13 |
| outline | 2:1, long edge south | 250.56 x 125.28 um (31,390 um2) | r13 floorplan |
| starting utilization | 52% | 51.4% at floorplan, 55.4% final | r13 |
| cells | about 50,000 (ceiling 100,000) | 80,415 synthesized, 93,595 final (without taps and fillers) | r13 |
| lane count | 6 to 8, nearest 50,000 cells | 8: 80,354 cells at 8, 87,280 at 7, 81,588 at 6 | r10 |
| Vt mix | SLVT at most 32% | SLVT 3.0% | r13, `make check-layout` |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,215 flops, longest 366; flushed at gate level | r13, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | r13 |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse | pass on both | `make occ-sim`, r13 |
| snoop to command latency | 6 clk_mc cycles | 6 (replica compare in every bench run) | bench |
| sustained line rate at d = 256 | at least 0.95 | 0.962 (384 lines in 1,597 clk_mac cycles, 8 lanes) | bench `workload` |
| coverage | 90% of lines and branches | 100% and 100% | CI run of `c5ec889`, r13 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI run of `c5ec889` |
| protocol models | pass, under 5 minutes each | pass, 110 s and 166 s | `make model` |

## Status

Not signed off. Sign-off's verdict on the layout of r13 is in
[runs/r13_third_signoff.rst](runs/r13_third_signoff.rst), and every miss stands
in [signoff/pending](signoff/pending).

RTL freeze: the RTL is frozen at commit `cefeedf`. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit. At
the 52% starting utilization the scan-swapped netlist of that RTL gives a die
of 250.56 x 125.28 um (31,390 um2, core 246.24 x 120.96 um) at 51.4% (r13,
the floorplan stage's report).

Closed in this state:

- The specification, the two protocol models, the reference model and the
  testbench (12 runs and six more in a second top), coverage of 100% of lines
  and branches and the mutant bars (CI run of `c5ec889`, 1,362 s on a fresh
  clone).
- The full RTL at LANES = 8, chosen after synthesis at 6, 7 and 8 lanes (r10).
- The flow from synthesis to GDS: clock controllers fenced at their ports, a
  designed spine for the PHY-facing registers, routing on M2 to M7 with no
  router marker, repair on extracted wires in functional and shift mode,
  fillers, and the GDS merged with the kit's cell layouts.
- Timing in all three modes at SS, TT and FF (sign-off's slack check 51 of 51),
  electrical limits, parasitics, crossings, structure, equivalence of the final
  netlist with the synthesized one and with the RTL, placement, grid, routing,
  LVS and power (r13).
- The own checks: floorplan, scan and Vt targets; scan shift, four-state reset,
  clock controllers and chain structure on the final netlist; clock insertion
  and skew on the extracted layout (all pass but the PHY window).

Open:

- The clk_mc insertion window at the PHY-facing registers is missed by 1.3 ps
  at its early end and 1.0 ps at its late end. With the kit's pin-capacitance
  ranges and the 5% derates a register's late arrival is 1.16 times its early
  one, so the 50 ps window leaves about 2 ps for spread between registers; the
  spine reaches 3.5 ps. Three structures were tried (r03, r08, r11 and r13),
  and a trim of the spine's leaves on the routed database gained nothing, so
  the item stays listed with its best figure.
- Static IR drop is 4.83% (VDD) and 4.63% (VSS) against 3%, at the memory
  macros of the south band, whose M4 supply bars meet the grid only at one or
  two thin M5 straps each. The next step is a macro grid of its own (fine M5
  straps over each macro, joined to M4 and to the core's M6).
- Gate-level runs (sign-off's gatesim, 11 of 24 items): on the synthesized
  netlist every run fails from the second random start (STATUS reads 1000 after
  reset: ARM_ERROR set, QUEUE_EMPTY clear), and on the final netlist
  ``reset_mc`` fails from every start (``rank0_wr_valid`` in a cycle with no
  accelerator write), although the final netlist is proved equal to the
  synthesized one and to the RTL. Neither is traced yet. A first power-up fault
  of this kind (the register domain's reset swallowed by its clock mux) was
  found and fixed (r11).
- Sign-off's audit of clocks, constraints and exceptions (clocks, sdc,
  constrained, exceptions) and its record check had not finished when r13 was
  stopped to land; the early sign-off in CI passes constrained, exceptions and
  sdc on the placed design.
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10).
- Hand-off views beyond GDS, DEF and the netlist (LEF, Liberty per mode) are
  not written yet.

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
