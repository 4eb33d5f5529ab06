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

![Placed layout, cells coloured by owner: command path blue, array orange, register port green, crossings purple, unnamed logic grey, macros black](doc/img/layout.png)

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, commands, DRAM timing, operations, batches, issue rules, arithmetic, registers, resets |
| [doc/plan.rst](doc/plan.rst) | units, clocks and modes, pipeline, floorplan, scan, derived sizes |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the run that covers each |
| [doc/models.rst](doc/models.rst) | the Murphi models of the tracker and issue pipeline |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs and what they check |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Targets and results

Figures of the flow come from the run named, on the RTL of commit
`a1b3b73` (the RTL is unchanged since). Timing at placement uses ideal clocks; every figure bounded by
the SRAM macros rests on their typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| clk_mc setup at placement, SS, 5% OCV, 35 ps uncertainty | WNS no worse than -59 ps | +149.9 ps | r06 |
| clk_mac setup at placement, SS, 5% OCV, 30 ps uncertainty | WNS no worse than -50 ps | +39.9 ps | r06 |
| hold at placement | | +17.8 ps | r06 |
| outline | 2:1, long edge south | 250.56 x 125.28 um | r02 |
| starting utilization | 52% | 51.4% at floorplan, 53.1% placed | r06 |
| cells | about 50,000 (ceiling 100,000) | 80,354 synthesized, 86,298 placed | r06 |
| Vt mix | SLVT at most 32% | SLVT 4.3%, LVT 30.3%, RVT 65.4% | r06 |
| scan chains | at most 400 flops, one domain a chain | 40 chains, longest 366 | r06 |
| snoop to command latency | 6 clk_mc cycles | 6 (replica compare in every bench run) | bench |
| sustained line rate at d = 256 | at least 0.95 of one line per 4 clk_mac cycles | 0.962 (384 lines in 1,597 clk_mac cycles) | bench `workload` |
| clk_mc insertion at PHY-facing flops | 300 to 350 ps | 218 to 261 ps, trial tree (estimate) | r03 |
| clk_mac insertion, skew | at most 350 ps, 80 ps | 300 ps, 49 ps, trial tree (estimate) | r03 |
| static IR drop | 3% per rail | 1.83% VDD, 1.59% VSS, trial grid (estimate) | r03 |
| protocol models | pass, under 5 minutes each | pass, 110 s and 166 s | `make model` |
| clock controller simulation (RTL) | two pulses a trigger, no short pulse | pass | `tests/occ/run.sh` |

## Status

Closed in this state: the specification, the reference model and testbench, the
two protocol models, the full RTL at LANES = 8, constraints for the three modes,
and the flow through detailed placement with scan swapped and stitched. Placed
timing at SS meets both fast clocks.

Open:

- Not signed off. Clock trees, routing, GDS and the whole sign-off run are the
  next stage; the early sign-off checks (constraints, exceptions, taps) pass on
  the placed design.
- LANES stays 8. The synthesized design holds about 80,000 cells against the
  estimate of 50,000; 6 or 7 lanes would remove at most about 9,000 of them and
  need the rotation stage in front of the memories, which is not built.
- The clk_mc PHY-facing flops arrive 39 to 82 ps before the 300 ps window opens
  in the trial tree, so their own clock structure must add delay.
- At d = 256 the read FIFO holds about 50 of its 64 words in steady state, so
  DEPTH must stay at 4 or less (doc/interface.rst); at DEPTH 4 the d = 64 run
  measures 0.949.
- The mutant analysis passes (27 of 30 over all modules, 14 of 20 in control
  logic, r07), with nine survivors still to answer (doc/verification.rst).
- The counterexamples of the protocol models (doc/models.rst) are not all
  directed bench cases yet, and no bench run exercises the test modes.
- The [[crossing]] entries of the sign-off configuration have not been checked
  against a final netlist.

## Use

The flow needs the machine's EDA tools (tools/README.rst) and the sign-off
command `signoff`, which is the project's sign-off.

| command | does |
|---|---|
| `bash .ci/run` | what CI runs: `make ci` |
| `make ci` | bench and mutants through sign-off, the flow through detailed placement, equivalence with the RTL, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, scan stitch, detailed placement |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the sign-off run on what is built |

`build/` holds every generated file and is never committed; a stage reruns
when the content of its inputs changes.
