# Sitiawan-GLM

Sitiawan-GLM is the tile-histogram gray-level matching unit of a die-to-die
wafer-inspection image processor. It removes process-driven brightness
differences between a test die and its reference before the defect detector
subtracts them. Four lanes each build joint histograms of 64x64 tiles of one
64-pixel band, fit a monotonic transfer curve per tile, and correct a delayed
test stream by bilinear interpolation between the lookup tables of the four
nearest tiles. The block is built in IHP SG13G2 at 120 MHz as one top level,
`glm_top`, holding four copies of the hardened lane partition `glm_lane`, with
20 SRAM macros.

![Placed top level: four lanes north and south of the logic band](runs/glm_top_place.png)

## Targets and results

Figures come from the runs named in the last column. The lane sign-off, the
top flow run 5 and the own checks were made on the layouts built from commit
`93c1f7e` (RTL frozen at `a7d146b`); the bench and mutant figures are from the
final commit's CI run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Apply latency | constant, at most 11 cycles | 10 cycles, constant over all runs | bench, `signoff run --only bench` |
| Throughput | 4 pixels and 4 pairs a cycle | 4.0 and 4.0 | bench run `workload` |
| Lane setup slack, 8.333 ns, slow corner | at least 0 | +0.746 ns | lane sign-off |
| Lane hold slack, fast corner | at least 0 | +0.051 ns | lane sign-off |
| Lane clock insertion, skew | 2.4 ns, 0.25 ns (lane share) | 1.087 ns, 0.107 ns | lane sign-off |
| Lane utilization at the floorplan | 53% | 53.0% (floorplan), 53.17% (routed) | lane flow, lane sign-off |
| Lane static IR drop | 0.5% (lane share) | 0.071% | lane sign-off |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off |
| Top setup and hold, slow and fast | at least 0 | +1.206 ns and +0.032 ns | top sign-off, run 5 layout |
| Flat insertion and skew, every corner | 5.1 ns, 0.7 ns | 1.783 ns and 0.159 ns (slow), all 28 SRAM clocks | own check `check-clock-tree` |
| Flat timing across the hierarchy | at least 0 | setup +0.746 ns, hold +0.051 ns (func), both modes, slow and fast | own check `check-flat-timing` |
| IR drop at 1.25 times the workload | 2% of 1.2 V, top plus lane | 0.32% VDD, 0.37% VSS (top's drop without the lanes' current, see Status) | own check `check-ir-em` |
| Current density at 1.25 times the workload | 70% of the LEF DC limit | 44.1% of the allowed (Metal1, top), 0 over | own check `check-ir-em` |
| Mutants | 85% of 30, 70% of 20 | top 27 and 17, lane 29 and 18 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | lane 91.6% and 91.4% | `signoff run --only coverage` |

## Status

The design is **not signed off**. The RTL is frozen at commit `a7d146b`; a
later RTL change needs a reason from a report, a review or a failing test. The
outline at the freeze is a lane of 1240.32 by 1077.30 um (53% at the
floorplan) and a die of 1401.60 by 4843.20 um.

Closed:

- Specification, interface, design review (R1 to R11 and S1 to S5), reference
  model, full RTL at `CURVE_POINTS` = 32, self-checking bench with twelve runs.
- Bench, coverage and mutants pass at both levels.
- Both levels placed, clock trees built, routed and streamed to GDS with no
  router DRC. Scan chains stitched (4 per lane, 20 at the top), the lane's
  chains shifted through in simulation.
- The lane's whole sign-off run is open only on the mutant draw that the bench
  has since answered (27 checks pass, DRC and LVS clean).

Open (see `signoff/pending` and the run records):

- The top's whole sign-off run (203 minutes) gives SIGNOFF FAIL with 25
  checks passing. It fails DRC (6,144 Metal1 pin off-grid markers inside lane
  0's outline), gate-level simulation of the final netlist from two random
  starts, LVS and levels (the lane GDS read at the top is not the one the
  lane's own run judged), crossings (no entry for rst_n) and record. Each is a
  row in `signoff/pending`, and none is diagnosed yet. Slack, clocks,
  electrical, routing, grid and antenna pass.
- The top's sign-off power counts the lanes as 0 mW, so the top's drop in the
  own IR check leaves out the lanes' current. The flow's own analysis with the
  lanes at 19.1 mW gave 0.72% on VDD at the workload.
- Flat timing, flat clock insertion and skew and the IR and current density
  check ran on the top's parasitics and current files from the unfinished
  run, and pass. The top's scan shift simulation was last run before the
  synchronizer was taken out of the chains; it is part of `make signoff`.
- `make signoff` has not yet been run from a clean checkout end to end.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model and
its cases, the bench with coverage and mutants at both levels, the lane flow
through placement with an equivalence proof of its netlist against the RTL,
the early sign-off of both levels, the floorplan checks and the self-tests of
the project's own checks.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the lane and then on the top, and then runs the project's
own checks (flat timing, flat clock insertion and skew, IR drop and current
density at 1.25 times the workload, utilization, scan shift, four-state
reset).

The project needs these installed tools:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed
  off.
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and OpenSTA.
- Verilator 5.046.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which lists their versions and the step
  each one runs.

Build output goes to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its reference |
| `model/` | bit-exact reference model |
| `tests/` | model cases, unit benches, scan and reset benches, CI script |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts of each level |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configurations, locked limits, pending items, own checks |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
