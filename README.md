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

Release 1.0 is commit `228968c`, tagged `v1.0`. Its release run, r22, rebuilt
the layout from a clean clone and gave SIGNOFF PASS under the release bars,
and the project's own checks passed on the same layout
([runs/r22_release.rst](runs/r22_release.rst)). The team that places the block
finds the outline, pins, power, clocks, resets, port timing and views in
[doc/integration.rst](doc/integration.rst).

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, commands, DRAM timing, operations, batches, issue rules, arithmetic, registers, resets |
| [doc/plan.rst](doc/plan.rst) | units, clocks and modes, pipeline, floorplan, clock trees, scan, derived sizes |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: outline, pin order, power, clocks, resets, port timing at every corner, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the run that covers each |
| [doc/models.rst](doc/models.rst) | the Murphi models of the tracker and issue pipeline |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, the gate-level checks, the planted faults and what they check |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Targets and results

Figures come from r22, the release run of commit `228968c` (RTL frozen at
`cefeedf`, with the one later change that r13's gate-level failure called
for, commit `8eb69ab`), unless another run is named. Timing and drop are
sign-off's own, on its extraction, at every corner; every figure that the SRAM
macros bound rests on their typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| functional and capture setup, SS, 5% OCV, uncertainties | met | +21.5 ps (functional and capture) | r22 |
| hold, FF, every mode | met | +9.3 ps (func), +9.7 ps (shift, capture) | r22 |
| shift setup and hold | met | setup +157.9 ps (SS), hold +9.7 ps (FF) | r22 |
| south-edge ports at SS, TT and FF | their stated delays | met in every mode; least setup 232.6 ps in func (snoop_row, SS) and 108.1 ps in capture (rst_mc_n to accel_cmd, bounded), least hold 11.5 ps (rank1_rd_valid, FF) | r22, doc/integration.rst |
| crossings bound | 1.0 ns, `set_max_delay -ignore_clock_latency` | met in every mode; crossings check 17 of 17 | r22 |
| clk_mc insertion at the 1,298 PHY-facing registers, SS, derates | 300 to 350 ps | early 300.0 to 302.3, late 347.0 to 350.0 ps; none outside, on the final SPEF and on sign-off's | r22, `make check-clocks check-clocks-signoff` |
| clk_mac insertion | at most 350 ps | 309.5 ps (latest late) | r22, `make check-clocks` |
| skew per domain (spread of mean arrivals) | at most 80 ps | clk_mc 36.8, clk_mac 15.5, clk_reg 1.9 ps | r22, `make check-clocks` |
| static IR drop, SS, 2 mW per macro | 3% per rail | 1.65% VDD, 1.62% VSS (estimate: the macros' power rests on their typical Liberty) | r22 |
| routing, LVS | no marker, no class beyond a stock block's | router check 6 of 6, LVS 7 of 7 | r22 |
| constraints audit | clocks, sdc, constrained, exceptions | sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15 | r22 |
| DRC | no class beyond a stock block's | pass, 3 of 3 (the deck on 68 of the die's 338 windows; four more draws, seeds 2 to 5, passed) | r22 |
| outline | 2:1, long edge south, die at most 31,400 um2 | 250.56 x 125.28 um (31,390 um2) | r22, goals check |
| starting utilization | 52% | 51.5% at floorplan, 55.5% placed | r22, `make check-layout` |
| cells | about 50,000 (ceiling 100,000) | 80,893 synthesized, 94,009 placed (taps and fillers aside) | r22 |
| lane count | 6 to 8, nearest 50,000 cells | 8: 80,354 cells at 8, 87,280 at 7, 81,588 at 6 | r10 |
| Vt mix | SLVT at most 32% | SLVT 3.1% | r22, `make check-layout` |
| scan chains | at most 400 flops, one domain a chain | 40 chains, 14,215 flops, longest 366; flushed at gate level | r22, `make netlist-checks` |
| four-state reset simulation | no control output unknown after reset | pass | r22, `make netlist-checks` |
| clock controller simulation, RTL and final netlist | two pulses a trigger, no short pulse | pass on both | `make occ-sim`, r22 |
| gate-level bench, synthesized and final netlist | every run from three random starts and all ones | 24 of 24 | r22 |
| snoop to command latency | 6 clk_mc cycles | 6 (replica compare in every bench run) | bench |
| sustained line rate at d = 256 | at least 0.95 | 0.970 (384 lines in 1,584 clk_mac cycles, 8 lanes) | r22, bench `workload` |
| coverage, release bars (main bench alone) | 90% of lines and branches | 99.7% and 99.8% | r23 |
| mutants, release bars (main bench alone) | 85% of all, 70% in control | 28 of 30 (93%), 18 of 20 (90%); r22 at release 1.0: 27 and 16 | r23 |
| own checks planted as faults | each fails on its bad input | 6 of 6 | r22, faults check |
| timing models against the flat block | 1 ps or 0.5%, 2% where slower | 628 arcs, largest 9.39 ps (0.89%) | r22, `make check-views` |
| protocol models | pass, under 5 minutes each | pass, 110 s and 166 s | `make model` |

## Status

Release 1.0 is signed off: r22 gave SIGNOFF PASS (30 checks passed; frozen,
antenna, rebuilt and levels not applicable) with the outline goal and the
planted faults, and the own checks passed on the same layout. No row is
pending, so signoff/pending is absent. The RTL is frozen at `cefeedf`; the
one later change is the scan enable gate of `8eb69ab`, for the final
netlist's failure of `reset_mc` (runs/r14). The commits after `228968c`
change documents and records only.

Closed in this state:

- The specification, the two protocol models, the reference model and the
  testbench (12 runs, and seven more in a second top), coverage and the
  mutant bars, also under the release bars.
- The full RTL at LANES = 8, chosen after synthesis at 6, 7 and 8 lanes (r10).
- The flow from synthesis to GDS: clock controllers fenced at their ports, a
  designed spine for the PHY-facing registers, a grid that gives every macro
  at least two crossings of each rail (r20), routing on M2 to M7 with no
  router marker, repair on extracted wires in functional and shift mode, the
  spine trim on the routed database with sign-off's extraction, fillers, and
  the GDS merged with the kit's cell layouts. Every stage reruns when the
  content of its inputs changes, and a clean clone rebuilt this layout (r22).
- Timing in all three modes at SS, TT and FF, clock trees, electrical limits,
  parasitics, crossings, structure, equivalence, the bench on both netlists,
  placement, grid, static drop, routing, DRC, LVS, power and the constraint
  audits (r22).
- The own checks: floorplan, scan and Vt targets; scan shift, four-state
  reset, clock controllers and chain structure on the final netlist; clock
  insertion window and skew on the final SPEF and on sign-off's; the timing
  models against the flat block. The scan shift, chain, floorplan, four-state
  reset, clock controller and window checks are planted as faults in
  sign-off's faults check and fail there (6 of 6, r22); the model check fails
  on a damaged model (tests/cases/views_damaged.py).
- Hand-off views: `make views` writes a timing model per mode at the slow and
  fast corners (one corner loaded in each session, no driving cell on the
  ports), the LEF abstract, the pin order, the timer's own constraints of each
  mode with the port budgets as numbers, and gathers them with the GDS,
  netlist and SPEF (r22). The south-edge ports meet their stated delays at
  every corner in every mode (doc/integration.rst, Port timing).
- CI takes 381 s on a fresh clone of `ad6140d` (`.ci/run`), its steps run
  side by side within the core count.

Open:

- The PHY window holds with under 0.03 ps of room at both ends (r22). Any
  change of layout, extraction or derates can move registers out, so the
  window check must be run again after every ECO. Sign-off does not measure
  it. A stronger spine was tried and dropped (r21).
- Under the release bars the second top does not count. In r22 four mutants
  that only its runs caught survived in the main bench (9, 12, 93 and 110).
  Since then `one_pair` and `reset_mac` run the second top's every-bank and
  cut write-back sequences, and r23 (commit `0d9767b`, same layout, SIGNOFF
  PASS under the release bars) caught 12, 93 and 110. Mutant 9 still needs a
  register access in shift, which the netlist does not keep. Mutants 0, 90
  and 100 have no test at the ports that the specification allows
  (doc/verification.rst).
- LANES of 6 and 7 are built and checked by the unit bench and the top-level
  bench at 6, but not carried through layout, coverage or mutants (r10).
- The timing models leave out the crossings' path exceptions, which their
  writer drops, so they may be tighter than the block. The views are not
  committed: the six models and the abstract come to 24.0 MB, their gzip form
  would be compared byte for byte rather than within the Liberty tolerance,
  and every file starts with the layout tool's own header line. A clean
  checkout rebuilds them with `make views`, and sign-off's rebuilt check has
  nothing to compare.
- The flow's own port budgets count from a memory's clock pin, where sign-off
  counts from a register near the mean arrival; the views' constraints are
  written with sign-off's reference, but the repair stages judge the ports
  with the other one.
- The DRC deck runs on 68 of the die's 338 windows in each draw. Five draws
  passed on this layout (r22 and `--seed 2` to `5`); windows that no draw
  reached were not checked.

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
| `make signoff` | everything to GDS and the views, the whole sign-off, then the project's own checks; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views` | the hand-off views: a Liberty model per mode at the slow and fast corners, the LEF abstract, the pin order and the constraints of each mode, with the GDS, netlist and SPEF, in build/layout/views |
| `make netlist-checks check-layout check-clocks` | the own checks: scan shift, reset from unknown, clock controllers and chains on the final netlist; floorplan, scan and Vt targets; insertion window and skew on the extracted layout |
| `make check-clocks-signoff check-views` | the window and skew on sign-off's own SPEF, after a whole sign-off; the timing models and constraints of the views against the flat block |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
