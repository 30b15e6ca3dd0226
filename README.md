# Sitiawan-GLM

**Release 1.0 is commit `e5a93cc`** (tag `v1.0`). Its figures come from the
release run on a clean checkout of that commit, recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). The commits after it change
only `runs/` and this README.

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

The routed top is in [runs/glm_top_route.png](runs/glm_top_route.png) and the routed lane in [runs/glm_lane_route.png](runs/glm_lane_route.png).

## Targets and results

Every figure below comes from the release run on a clean checkout of commit
`e5a93cc`: one `make signoff` (25 minutes on 15 threads), then `signoff run
--release` on the lane and on the top in the same checkout
([runs/release_1_0.rst](runs/release_1_0.rst)). "Release run" in a row
names that run and the check or report that gave the figure. The report
excerpts are in [runs/glm_lane_release.txt](runs/glm_lane_release.txt),
[runs/glm_top_release.txt](runs/glm_top_release.txt),
[runs/glm_lane_signoff.txt](runs/glm_lane_signoff.txt),
[runs/glm_top_signoff.txt](runs/glm_top_signoff.txt) and
[runs/own_checks.txt](runs/own_checks.txt). Every figure equals that of the
earlier run at commit `dc30b24`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults | release run, `signoff run --release` (2 min 32 s) |
| Top release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults | release run, `signoff run --release` (5 min 14 s) |
| Outline | a rectangle about 1:4 (3.8 to 4.2), die area at most 7,000,000 um2 (top) and 1,360,000 um2 (lane) | 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2; lane 1150.08 by 1164.24 um, 1,338,969 um2 | release run, sign-off goals and floorplan check |
| Apply latency | constant, at most 11 cycles | 10 cycles, spread 0 | release run, top sign-off bench |
| Throughput | 4 pixels and 4 pairs a cycle | 4.0 and 4.0 | release run, sign-off bench (`workload`) |
| Lane setup slack, 8.333 ns, slow corner | at least 0 | +0.464 ns | release run, lane sign-off |
| Lane hold slack, fast corner | at least 0 | +0.023 ns | release run, lane sign-off |
| Lane clock insertion, skew | 2.4 ns, 0.25 ns (lane share) | 1.180 ns, 0.088 ns | release run, lane sign-off |
| Lane utilization at the floorplan | 53% | 52.9% | release run, own check `check-utilization` |
| Lane static IR drop, fed at the 570 trunk landings a rail | 0.5% (lane share) | 0.069% | release run, lane sign-off |
| Lane DRC, LVS, antenna | clean | clean; the kit's extra DRC rules in the ordinary run only | release run, lane sign-off (ordinary and `--release`) |
| Top setup and hold, slow and fast | at least 0 | +1.174 ns and +0.100 ns | release run, top sign-off |
| Top DRC, LVS, antenna | clean | clean, lanes as black boxes that their own run passed; the kit's extra DRC rules in the ordinary run only | release run, top sign-off (ordinary and `--release`) |
| Top power at the workload | none | 86.5 mW, each lane at the 19.06 mW of its own run (an estimate, as the sign-off notes) | release run, top sign-off |
| Flat insertion and skew, every corner | 5.1 ns, 0.7 ns | 2.146 ns and 0.200 ns (slow), all 28 SRAM clocks | release run, own check `check-clock-tree` |
| Flat timing across the hierarchy | at least 0 | setup +0.464 ns, hold +0.023 ns (func), both modes, slow and fast | release run, own check `check-flat-timing` |
| Scan enable in shift mode (40 ns) | at least 0 | setup +25.95 ns (slow), hold +0.149 ns (fast); enable pins reached 2.27 ns (earliest, input delay 0) to 15.28 ns (latest, input delay 10 ns) after the clock, slow | release run, own check `check-flat-timing` |
| IR drop at 1.25 times the workload | 2% of 1.2 V, top plus lane | 0.42% VDD, 0.66% VSS | release run, own check `check-ir-em` |
| Current density at 1.25 times the workload, every wire and via | 70% of the LEF DC limit | 47.1% of the allowed (top VSS TopMetal1), 0 over | release run, own check `check-ir-em` |
| Equivalence of the final netlists with the RTL | every point proved | lane 1121 of 1121 points and 2205 of 2214 registers (9 unread, removed), top 543 of 543 and 4701 of 4701 | release run, `eq-final` |
| Scan shift through every chain, routed netlists | every chain | 20 top chains and 4 lane chains | release run, own checks `scan-shift-top`, `scan-shift-lane` |
| No unknown control output after reset | none | none, RTL and lane netlist | release run, own check `reset-x` |
| Hand-off views read back | no mismatch | all views of both levels | release run, `make views` |
| Mutants | 26 of 30, 14 of 20 | top 27 and 16, lane 29 and 19 | release run, sign-off mutants |
| Coverage | 90% of lines and branches | top 99.9% and 99.8%, lane 99.8% and 99.5% | release run, sign-off coverage |
| Top global route | no overflow | 0, tightest gcell 92% | release run, top flow's global route |

IR-drop and current-density maps at 1.25 times the workload are in
[runs/maps](runs/maps) with their margins in `maps.txt`, from the run at
commit `dc30b24`, whose IR and current-density figures the release run
repeated. The layout pictures above were rebuilt by the release run, byte
for byte the same.

## Status

Release 1.0 is **signed off**: on a clean checkout of commit `e5a93cc`,
`make signoff` gave SIGNOFF PASS for `glm_lane` (30 checks) and `glm_top`
(31 checks) with every own check, both equivalence proofs and the views'
read-back passing, and `signoff run --release` then gave SIGNOFF PASS at
both levels with the pending list empty. The ECO stage ran on both levels
and found nothing to repair. After the machine was replaced, the same run
was repeated on a clean checkout of `e5a93cc` (2026-12-23, sign-off command
1.6d): both ordinary and both `--release` verdicts were SIGNOFF PASS again,
with every check line, figure and own-check line the same apart from run
times, and the layout pictures rebuilt byte for byte. A stricter copy of
the kit's antenna deck, in which no diode protects a gate, found no marker
at either level's release GDS, lanes included at the top
([runs/release_1_0.rst](runs/release_1_0.rst), Repeated on a replacement
machine, and Extra checks after the release).

The RTL was frozen at commit `a7d146b`, and one RTL change followed for a
failing test (commit `41125e4`, see
[runs/top_signoff_closure.rst](runs/top_signoff_closure.rst)). The outline was
reshaped after the freeze to meet the 1:4 rectangle of the requirements,
within the die area goals that the freeze fixed
([runs/reshape.rst](runs/reshape.rst)).

Not run or not met (each with its reason in
[runs/release_1_0.rst](runs/release_1_0.rst)):

- The kit's density rules are not met at either level: no metal fill is
  drawn, and the chip adds it, inside the lanes too. Sign-off does not check
  density; the kit's density deck, run on the release GDS after the release
  run, fails at both levels (Metal1 to Metal5 at 10.7 to 22.5% against 35%
  at the top), with no maximum exceeded
  ([runs/release_1_0.rst](runs/release_1_0.rst), Extra checks after the
  release). The integration notes, written before that run, still say that
  the density rules were not run.
- The release runs left out the kit's extra DRC rules, as the release bars do
  over 10,000 cells; the ordinary runs of the same checkout ran them clean.
- No ATPG was run. Scan is covered by the shift simulation of every chain
  only; equivalence and the gate simulations hold `scan_en` and `test_mode`
  at 0, and the scan outputs, with the top's scan paths through the lanes,
  are not compared in either level's equivalence.
- Seven top mutants and two lane mutants survive, within the bars. Six of
  them are proved equal to the RTL under the inputs the specification allows
  (`make mutant-proofs`, record in
  [runs/mutants_third.rst](runs/mutants_third.rst)): lane 6 and top 107 by
  equivalence with `test_mode` low (that the top drives each lane's
  `test_mode` from its own port is read from the RTL), lane 106 and top 105
  by induction with no assumption, top 91 with requests at least 2,048
  cycles apart, and top 1 under assumptions on lane 0's table words, the
  timing of table writes and apply beats, and bank conflicts. Two steps of
  the top 1 proof rest on reading the RTL and are not proved: that lane 0's
  table words repeat the entry in their two low fields (read from the
  expander and the top's wiring), and that the two copies' row products and
  blends are equal for equal operands and are the sums that the harness
  writes (read from the apply path below the mutated column bit). Top 93 is
  not proven and rests on reading the RTL and a paired simulation
  ([runs/mutants_second.rst](runs/mutants_second.rst)). Top 3 and 4 keep the
  answers of that second look. No bench test was added, since legal input
  reaches none of them.
- The lane's hold slack is +0.023 ns at the fast corner, at the table memory
  inputs: it meets the limit but lies below the flow's 0.1 ns target as the
  flow extracts it, and the ECO stage repairs only slacks below zero.
- The summed VSS drop rose to 0.66% with the reshape's tap stubs; their
  effect was not separated from that of the taller die. The VSS ring has no
  east TopMetal1 side.
- The top's sign-off times each lane by its Liberty views, which come from one
  nominal extraction at every corner, not flat. The project's own flat timing
  covers that with sign-off's parasitics of each corner, with 280 drivers
  that drive nothing (unused SRAM read bits and the like) left without
  parasitics.
- The own current-density check judges about 5,000 supply segments and vias
  a rail that it does not find in the top's layout at one cut or the minimum
  width, and does not judge connections into cell pins on Metal1.
- The hand-off SPEF of the slow and fast corners scales the nominal
  extraction in resistance and capacitance, unlike sign-off, which scales
  capacitance only.
- The top's power counts each lane at the power of its own run, and the
  activity has no glitch power.
- `.ci/run` takes `PDK_ROOT` from the machine's environment (`/opt/pdk`
  here) and does not set it itself.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model and
its cases, the bench with coverage and mutants at both levels, the bench from
random start states with its self-test, the lane flow
through placement with an equivalence proof of its netlist against the RTL,
the early sign-off of both levels, the floorplan checks and the self-tests of
the project's own checks.

`make signoff` rebuilds both levels from a clean checkout to GDS and through
their ECO stage, checks the lane's supply feed points against the top's
layout, runs the sign-off command on the lane and then on the top, and then
runs the project's own checks (flat timing, flat clock insertion and skew, IR
drop and current density at 1.25 times the workload, utilization, scan shift,
four-state reset), the equivalence proofs of both final netlists and `make
views`, which builds and reads back the hand-off views of both levels.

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
