# Sitiawan-GLM

**Release 1.1 is commit `7a16487`.** It adds the block's stuck-at scan test
and the memory wrappers' test read path that the test needed. Its figures come
from the release run on a clean checkout of that commit, recorded in
[runs/release_1_1.rst](runs/release_1_1.rst), and the scan test's in
[runs/scan_test.rst](runs/scan_test.rst). The commits after it change only
`runs/` and this README.

Release 1.0 is commit `e5a93cc`, recorded in
[runs/release_1_0.rst](runs/release_1_0.rst).

**Since release 1.1** the main branch adds a memory built-in self-test of the
20 SRAMs in each lane (specification, Memory test), balanced scan chains and
the fixes listed under Status. That work is not released: it has no release
run, and the targets table below keeps the figures of release 1.1. The
figures of the new work are in [runs/memory_test.rst](runs/memory_test.rst)
and under Status, from `make signoff` on a clean checkout of commit
`cbaa793`.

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

Every figure below comes from the release run of release 1.1 on a clean
checkout of commit `7a16487`: one `make signoff` (43 minutes on 15 threads, beside a CI run for its first 12),
then `signoff run --release` on the lane and on the top in the same checkout
([runs/release_1_1.rst](runs/release_1_1.rst)). "Release run" in a row names
that run and the check or report that gave the figure. The report excerpts
are in [runs/glm_lane_release.txt](runs/glm_lane_release.txt),
[runs/glm_top_release.txt](runs/glm_top_release.txt),
[runs/glm_lane_signoff.txt](runs/glm_lane_signoff.txt),
[runs/glm_top_signoff.txt](runs/glm_top_signoff.txt) and
[runs/own_checks.txt](runs/own_checks.txt).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults | release run, `signoff run --release` (2 min 53 s) |
| Top release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults | release run, `signoff run --release` (5 min 44 s) |
| Stuck-at test coverage, whole block | at least 95% | **97.18%** of the uncollapsed faults (97.34% collapsed) | release run, `make scan-test` |
| Stuck-at fault coverage | none | 92.92% uncollapsed, 91.53% collapsed | release run, `make scan-test` |
| Stuck-at patterns | none | 2,194 (2,177 capture, 17 shift), 0 masked bits | release run, `make scan-test` |
| Tester time at 25 MHz | none | 2,576,929 cycles, 103.1 ms | release run, `make scan-test` |
| Patterns at the gates | no mismatch | 128 patterns through the chains of the routed netlists, 0 mismatches; planted faults fail and pass as claimed | release run, `make scan-test` |
| Outline | a rectangle about 1:4 (3.8 to 4.2), die area at most 7,000,000 um2 (top) and 1,360,000 um2 (lane) | 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2; lane 1150.08 by 1164.24 um, 1,338,969 um2 | release run, sign-off goals and floorplan check |
| Apply latency | constant, at most 11 cycles | 10 cycles, spread 0 | release run, top sign-off bench |
| Throughput | 4 pixels and 4 pairs a cycle | 4.0 and 4.0 | release run, sign-off bench (`workload`) |
| Lane setup slack, 8.333 ns, slow corner | at least 0 | +0.420 ns | release run, lane sign-off |
| Lane hold slack, fast corner | at least 0 | +0.066 ns | release run, lane sign-off |
| Lane clock insertion, skew | 2.4 ns, 0.25 ns (lane share) | 1.211 ns, 0.173 ns | release run, lane sign-off |
| Lane utilization at the floorplan | 53% | 53.2% | release run, own check `check-utilization` |
| Lane static IR drop, fed at the 570 trunk landings a rail | 0.5% (lane share) | 0.059% | release run, lane sign-off |
| Lane DRC, LVS, antenna | clean | clean; the kit's extra DRC rules in the ordinary run only | release run, lane sign-off (ordinary and `--release`) |
| Top setup and hold, slow and fast | at least 0 | +1.138 ns and +0.076 ns | release run, top sign-off |
| Top DRC, LVS, antenna | clean | clean, lanes as black boxes that their own run passed; the kit's extra DRC rules in the ordinary run only | release run, top sign-off (ordinary and `--release`) |
| Top power at the workload | none | 86.5 mW, each lane at the 19.07 mW of its own run (an estimate, as the sign-off notes) | release run, top sign-off |
| Flat insertion and skew, every corner | 5.1 ns, 0.7 ns | 2.123 ns and 0.273 ns (slow), all 28 SRAM clocks | release run, own check `check-clock-tree` |
| Flat timing across the hierarchy | at least 0 | setup +0.420 ns, hold +0.061 ns (func), both modes, slow and fast | release run, own check `check-flat-timing` |
| Scan enable in shift mode (40 ns) | at least 0 | setup +25.98 ns (slow), hold +0.061 ns (fast); enable pins reached 2.17 ns (earliest, input delay 0) to 15.14 ns (latest, input delay 10 ns) after the clock, slow | release run, own check `check-flat-timing` |
| IR drop at 1.25 times the workload | 2% of 1.2 V, top plus lane | 0.48% VDD, 0.65% VSS | release run, own check `check-ir-em` |
| Current density at 1.25 times the workload, every wire and via | 70% of the LEF DC limit | 47.1% of the allowed (top VSS TopMetal1), 0 over | release run, own check `check-ir-em` |
| Equivalence of the final netlists with the RTL | every point proved | lane 1121 of 1121 points and 2205 of 2214 registers (9 unread, removed), top 543 of 543 and 4701 of 4701 | release run, `eq-final` |
| Scan shift through every chain, routed netlists | every chain | 20 top chains and 4 lane chains | release run, own checks `scan-shift-top`, `scan-shift-lane` |
| No unknown control output after reset | none | none, RTL and lane netlist | release run, own check `reset-x` |
| Hand-off views read back | no mismatch | all views of both levels, and the test files | release run, `make views` |
| Mutants | 26 of 30, 14 of 20 | top 27 and 16, lane 30 and 19 | release run, sign-off mutants |
| Coverage | 90% of lines and branches | top 99.9% and 99.3%, lane 99.8% and 98.7% | release run, sign-off coverage |
| Top global route | no overflow | 0, tightest gcell 89% | release run, top flow's global route |

IR-drop and current-density maps at 1.25 times the workload are in
[runs/maps](runs/maps) with their margins in `maps.txt`, from the run at
commit `dc30b24`, before the test read path; the release 1.1 run moved the
summed drop by less than 0.1 point and the worst current density not at all.
The layout pictures above were rebuilt by the release run, byte for byte as
committed.

## Status

Work after release 1.1, not yet signed off as a release:

- Each lane carries a March C- memory test controller (`rtl/glm_mbist.sv`) that
  reaches its five macros only through their BIST pins, with the ports
  `mbist_en`, `mbist_done` and `mbist_fail[3:0]` at the top. The test takes
  81,929 cycles (0.683 ms at 120 MHz) and reports a failing macro through
  scan-readable flags. The specification, the interface and the integration
  notes describe it, and design review rows V1 to V12 record its review.
- The sign-off bench runs one full memory test with every mode change in its
  `reset` run. `make mbist-faults` plants the stuck-at, transition,
  aliasing and coupling faults of both macro types and both ports into the
  kit's models and checks each lane's and macro's flag; the same bench is the
  sign-off's extra bench, and `make mbist-gates` runs it on a lane netlist.
- The top's flops now lengthen the lanes' chains at the top level, so the 20
  chains come within one flop of their mean (about 714 cells, against 1,173
  before), and the tester time counts the two pulses that release the reset
  synchronizer.
- `make signoff` on a clean checkout of commit `cbaa793`, with both sign-off
  runs repeated with `--record` (runs/signoff.csv): SIGNOFF PASS for
  `glm_lane` (29 checks: setup +0.188 ns, hold +0.040 ns, workload power
  19.74 mW against 19.07 mW) and for `glm_top` (30 checks: setup +1.108 ns,
  hold +0.093 ns, 89.4 mW). Flat timing passed; the flat clock check passed
  over all 56 macro clock pins (insertion 2.128 ns, skew 0.185 ns, slow) once
  its script counted the BIST clock pins, which it had missed in that run; the
  memory test's paths pass at both corners (BIST pins: setup +5.707 ns, hold
  +0.040 ns; port B capture +0.188 ns; compare +0.560 ns); IR drop and current
  density passed. Lane 0 draws 15.20 mW over a whole memory test against
  19.56 mW at the workload, computed the same way. Scan shift (20 chains of
  714), reset-x, both final-netlist proofs (lane 1,129 of 1,129 points, top
  552 of 552) and the views' read-back passed. The stuck-at test on the new
  netlists reached 96.01% test coverage (target 95%) with 3,479 patterns and
  2,491,681 cycles, 99.7 ms at 25 MHz (103.1 ms in release 1.1, whose 2,194
  patterns needed 1,173-cycle loads); 128 patterns at the gates gave no
  mismatch and both planted faults behaved. It ran only after a generator fix
  (commit `e346d95`, a round of more patterns than the simulator's width), and
  the views only after `doc/integration_tables.rst` was regenerated for the
  new ports.
- The random-start runs of CI showed that the controller's clock gate stayed
  shut through a reset that starts at time zero in simulation. Commit
  `deba6f4` holds it open in reset; the clean build above predates it.
- Open: at a release only the sign-off bench counts for mutants, and there
  the top catches 25 of 30 (bar 26). The two new misses change only what the
  top's AND of the lanes' `done` hides (a lane finishing early) or need a
  planted fault (a compare stuck at no mismatch); the planted-fault bench
  catches both in ordinary runs (27 of 30, 17 of 20). The test's power from
  gate-level activity has not been computed, and no release run was made.

Release 1.1:

Release 1.1 is **signed off**: on a clean checkout of commit `7a16487`,
`make signoff` gave SIGNOFF PASS for `glm_lane` (30 checks) and `glm_top`
(31 checks) with every own check, both equivalence proofs, the stuck-at scan
test and the views' read-back passing, and `signoff run --release` then gave
SIGNOFF PASS at both levels with the pending list empty
([runs/release_1_1.rst](runs/release_1_1.rst)). The stuck-at test covers
97.18% of the block's uncollapsed faults against a target of 95%
([runs/scan_test.rst](runs/scan_test.rst)).

Release 1.0 was signed off the same way at commit `e5a93cc`, and its run was
repeated on a replacement machine with the same verdicts and figures; a
stricter antenna deck found no marker on its GDS
([runs/release_1_0.rst](runs/release_1_0.rst)).

The RTL was frozen at commit `a7d146b`. Two RTL changes followed: one for a
failing test (commit `41125e4`, see
[runs/top_signoff_closure.rst](runs/top_signoff_closure.rst)), and the memory
wrappers' test read path for the stuck-at test's coverage (commit `fe672a6`,
design review rows U1 to U6, [runs/scan_test.rst](runs/scan_test.rst)). The
outline was reshaped after the freeze to meet the 1:4 rectangle of the
requirements, within the die area goals that the freeze fixed
([runs/reshape.rst](runs/reshape.rst)).

Not run or not met (each with its reason in
[runs/release_1_1.rst](runs/release_1_1.rst)):

- The kit's density rules are not met at either level: no metal fill is
  drawn, and the chip adds it, inside the lanes too. Sign-off does not check
  density; the kit's density deck, run on the release 1.0 GDS, fails at both
  levels (Metal1 to Metal5 at 10.7 to 22.5% against 35% at the top), with no
  maximum exceeded ([runs/release_1_0.rst](runs/release_1_0.rst), Extra
  checks after the release). It was not run again on release 1.1, which
  changes no supply.
- The release runs left out the kit's extra DRC rules, as the release bars do
  over 10,000 cells; the ordinary runs of the same checkout ran them clean.
- The stuck-at test leaves 13,193 faults AU and 183 ND: the reset network
  stuck inactive, the macro pins that the fold leaves out, the wrappers'
  read data arms, test-mode and clock-gate enables, logic behind held inputs
  and logic that reaches only the data outputs. The generator assumes an
  ideal load and unload, so a fault that breaks the shift fails at the gates
  from the first pattern on. Only 128 of the 2,194 patterns are applied at
  the gates in `make signoff`. Transition-delay faults, at-speed capture, the
  memory arrays (their BIST ports are tied off) and the data outputs are not
  tested.
- Seven top mutants and one lane mutant survive, within the bars. The top's
  are those of release 1.0, and six of them are proved equal to the RTL under
  the inputs the specification allows (`make mutant-proofs`, record in
  [runs/mutants_third.rst](runs/mutants_third.rst)): top 107 by equivalence
  with `test_mode` low (that the top drives each lane's `test_mode` from its
  own port is read from the RTL), top 105 by induction with no assumption,
  top 91 with requests at least 2,048 cycles apart, and top 1 under
  assumptions on lane 0's table words, the timing of table writes and apply
  beats, and bank conflicts. Two steps of the top 1 proof rest on reading
  the RTL and are not proved: that lane 0's table words repeat the entry in
  their two low fields (read from the expander and the top's wiring), and
  that the two copies' row products and blends are equal for equal operands
  and are the sums that the harness writes (read from the apply path below
  the mutated column bit). Top 93 is not proven and rests on reading the RTL
  and a paired simulation ([runs/mutants_second.rst](runs/mutants_second.rst)).
  Top 3 and 4 keep the answers of that second look. The lane's draw changed
  with the new RTL. Its one survivor, lane 107, is the change that release
  1.0 numbered lane 106, which the same proofs cover by induction. Mutants
  inside the wrappers' fold cannot be caught by the bench, which holds
  `test_mode` low; the wrappers' own bench (`make memory-fold`) checks the
  fold.
- The lane's hold slack is +0.066 ns at the fast corner: it meets the limit
  but lies below the flow's 0.1 ns target as the flow extracts it, and the
  ECO stage repairs only slacks below zero.
- The summed VSS drop is 0.65%; the cause of its rise with release 1.0's tap
  stubs was not separated from that of the taller die. The VSS ring has no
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

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model and
its cases, the bench with coverage and mutants at both levels, the bench from
random start states with its self-test, the lane flow
through placement with an equivalence proof of its netlist against the RTL,
the early sign-off of both levels, the floorplan checks, the self-tests of
the project's own checks, the stuck-at test generator's self-tests on a small
circuit (`make scan-test-selftest`) and the memory wrappers' bench (`make
memory-fold`). `.ci/run` installs the generator's pinned Python packages into
`build/venv` first.

`make signoff` rebuilds both levels from a clean checkout to GDS and through
their ECO stage, checks the lane's supply feed points against the top's
layout, runs the sign-off command on the lane and then on the top, and then
runs the project's own checks (flat timing, flat clock insertion and skew, IR
drop and current density at 1.25 times the workload, utilization, scan shift,
four-state reset), the equivalence proofs of both final netlists, the
stuck-at scan test (`make scan-test`: generation, 128 patterns at the gates,
two planted faults, see [dft/README.rst](dft/README.rst)) and `make views`,
which builds and reads back the hand-off views of both levels and hands off
the test files.

The project needs these installed tools:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed
  off.
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and OpenSTA.
- Verilator 5.046.
- Python 3.13 with `venv`, and access to PyPI for the pinned packages of
  [dft/requirements.txt](dft/requirements.txt) (KyuPy, NumPy, Numba, PySAT).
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
| `tests/` | model cases, unit benches, scan and reset benches, the scan test's checks, CI script |
| `dft/` | stuck-at test generator and its make targets |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts of each level |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configurations, locked limits, pending items, own checks |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
