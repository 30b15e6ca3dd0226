# Sitiawan-GLM

**Release 1.2 is commit `230a53a`.** It adds a memory built-in self-test of
the 20 SRAMs in each lane (specification, Memory test), balances the 20 scan
chains, and compares the four lanes in test mode in the sign-off bench. Its
figures come from the release run on a clean checkout of that commit,
recorded in [runs/release_1_2.rst](runs/release_1_2.rst), with the memory
test's in [runs/memory_test.rst](runs/memory_test.rst) and the scan test's in
[runs/scan_test.rst](runs/scan_test.rst). The commits after it change only
`runs/` and this README.

Release 1.1 is commit `7a16487` ([runs/release_1_1.rst](runs/release_1_1.rst)),
and release 1.0 is commit `e5a93cc`
([runs/release_1_0.rst](runs/release_1_0.rst)).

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

Every figure below comes from the release run of release 1.2 on a clean
checkout of commit `230a53a`: one `make signoff`, then `signoff run
--release` on the lane and on the top in the same checkout
([runs/release_1_2.rst](runs/release_1_2.rst)). "Release run" in a row names
that run and the check or report that gave the figure. The report excerpts
are in [runs/glm_lane_release.txt](runs/glm_lane_release.txt),
[runs/glm_top_release.txt](runs/glm_top_release.txt),
[runs/glm_lane_signoff.txt](runs/glm_lane_signoff.txt),
[runs/glm_top_signoff.txt](runs/glm_top_signoff.txt) and
[runs/own_checks.txt](runs/own_checks.txt).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults | release run, `signoff run --release` (3 min 26 s) |
| Top release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults | release run, `signoff run --release` (6 min 30 s) |
| Memory test, fault-free | every lane passes, `mbist_done` after edge 81,928 | all four lanes pass, `mbist_fail` 0, `mbist_done` after edge 81,928, RTL and routed lane netlist | release run, sign-off bench run `reset`, `make mbist-faults`, `make mbist-gates` |
| Memory test, planted faults | each sets its own lane's bit and macro's flag, and no other | 21 faults in 7 runs (stuck-at, transition, aliasing, coupling in a word and between words, both macro types and both ports): all pass; self-test fails as it must; one fault at the gates sets its lane's bit | release run, `make mbist-faults`, `make mbist-gates` |
| Memory test cycles | none | 81,929, 0.683 ms at 120 MHz | release run, sign-off bench run `reset` |
| Memory test paths, slow and fast | at least 0 | BIST pins setup +5.762 ns, hold +0.060 ns (fast); port B capture setup +0.456 ns; compare setup +2.899 ns, hold +0.241 ns (fast); latest `*_BIST_EN` 4.693 ns after the clock (slow) | release run, own check `check-bist-timing` |
| Lane power during the memory test | below the peak workload, or IR checked at 1.25 times it | 15.93 mW against 20.19 mW at the workload, same method (lane 0, typical) | release run, own check `check-test-power` |
| Stuck-at test coverage, whole block | at least 95% | **96.02%** of the uncollapsed faults (97.05% collapsed) | release run, `make scan-test` |
| Stuck-at fault coverage | none | 92.18% uncollapsed, 91.71% collapsed | release run, `make scan-test` |
| Stuck-at patterns | none | 3,658 (3,636 capture, 22 shift), 0 masked bits | release run, `make scan-test` |
| Scan chains | longest within 5% of the mean | 20 chains, longest 715, mean 714.0 (1,173 in release 1.1) | release run, top placement log and `scan-shift-top` |
| Tester time at 25 MHz | none | 2,619,845 cycles, 104.8 ms, with the two reset-release pulses (103.1 ms in release 1.1) | release run, `make scan-test` |
| Patterns at the gates | no mismatch | 128 patterns through the chains of the routed netlists, 0 mismatches; planted faults fail and pass as claimed | release run, `make scan-test` |
| Outline | a rectangle about 1:4 (3.8 to 4.2), die area at most 7,000,000 um2 (top) and 1,360,000 um2 (lane) | 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2; lane 1150.08 by 1164.24 um, 1,338,969 um2 | release run, sign-off goals and floorplan check |
| Apply latency | constant, at most 11 cycles | 10 cycles, spread 0 | release run, top sign-off bench |
| Throughput | 4 pixels and 4 pairs a cycle | 4.0 and 4.0 | release run, sign-off bench (`workload`) |
| Lane setup slack, 8.333 ns, slow corner | at least 0 | +0.370 ns | release run, lane sign-off |
| Lane hold slack, fast corner | at least 0 | +0.060 ns | release run, lane sign-off |
| Lane clock insertion, skew | 2.4 ns, 0.25 ns (lane share) | 1.108 ns, 0.130 ns | release run, lane sign-off |
| Lane utilization at the floorplan | 53% | 54.9% | release run, own check `check-utilization` |
| Lane static IR drop, fed at the 570 trunk landings a rail | 0.5% (lane share) | 0.093% | release run, lane sign-off |
| Lane DRC, LVS, antenna | clean | clean; the kit's extra DRC rules in the ordinary run only | release run, lane sign-off (ordinary and `--release`) |
| Top setup and hold, slow and fast | at least 0 | +1.342 ns and +0.089 ns | release run, top sign-off |
| Top DRC, LVS, antenna | clean | clean, lanes as black boxes that their own run passed; the kit's extra DRC rules in the ordinary run only | release run, top sign-off (ordinary and `--release`) |
| Top power at the workload | none | 91.7 mW, each lane at the 20.37 mW of its own run (an estimate, as the sign-off notes) | release run, top sign-off |
| Flat insertion and skew, every corner | 5.1 ns, 0.7 ns | 2.100 ns and 0.361 ns (slow), all 56 macro clock pins | release run, own check `check-clock-tree` |
| Flat timing across the hierarchy | at least 0 | setup +0.370 ns, hold +0.060 ns (func), both modes, slow and fast | release run, own check `check-flat-timing` |
| Scan enable in shift mode (40 ns) | at least 0 | setup +26.05 ns (slow), hold +0.198 ns (fast); enable pins reached 2.25 ns (earliest, input delay 0) to 15.03 ns (latest, input delay 10 ns) after the clock, slow | release run, own check `check-flat-timing` |
| IR drop at 1.25 times the workload | 2% of 1.2 V, top plus lane | 0.48% VDD, 0.72% VSS | release run, own check `check-ir-em` |
| Current density at 1.25 times the workload, every wire and via | 70% of the LEF DC limit | 50.0% of the allowed (top VSS TopMetal1), 0 over | release run, own check `check-ir-em` |
| Equivalence of the final netlists with the RTL | every point proved | lane 1129 of 1129 points, top 552 of 552 | release run, `eq-final` |
| Scan shift through every chain, routed netlists | every chain | 20 top chains and 4 lane chains | release run, own checks `scan-shift-top`, `scan-shift-lane` |
| No unknown control output after reset | none | none, RTL and lane netlist | release run, own check `reset-x` |
| Hand-off views read back | no mismatch | all views of both levels, and the test files | release run, `make views` |
| Mutants, sign-off bench alone (binds at a release) | 26 of 30, 14 of 20 | top 27 and 15, lane 29 and 18 | release run, `signoff run --release` |
| Mutants with the planted-fault bench | 26 of 30, 14 of 20 | top 28 and 17, lane 29 and 20 | release run, ordinary sign-off runs |
| Coverage | 90% of lines and branches | top 99.8% and 98.8%, lane 99.7% and 97.9%, by the sign-off bench alone | release run, `signoff run --release` |
| Top global route | no overflow | 0, tightest gcell 87% | release run, top flow's global route |

IR-drop and current-density maps at 1.25 times the workload are in
[runs/maps](runs/maps) with their margins in `maps.txt`, from the run at
commit `dc30b24`, before the test read path and the memory test; the release
1.2 run gives its summed drop and worst current density in the table above.

## Status

Release 1.2 is **signed off**: on a clean checkout of commit `230a53a`,
`make signoff` gave SIGNOFF PASS for `glm_lane` (30 checks) and `glm_top`
(31 checks) with every own check, the memory test at RTL and at the gates,
both equivalence proofs, the stuck-at scan test and the views' read-back
passing, and `signoff run --release` then gave SIGNOFF PASS at both levels
with the pending list empty ([runs/release_1_2.rst](runs/release_1_2.rst)).

- Each lane carries a March C- memory test controller (`rtl/glm_mbist.sv`)
  that reaches its five macros only through their BIST pins, with the ports
  `mbist_en`, `mbist_done` and `mbist_fail[3:0]` at the top. The test takes
  81,929 cycles (0.683 ms at 120 MHz) and reports a failing macro through
  scan-readable flags. The specification, the interface and the integration
  notes describe it, and design review rows V1 to V12 record its review.
- The sign-off bench runs one full memory test with every mode change in its
  `reset` run, and compares the four lanes in test mode after a whole test
  and after a reset in mid-test. `make mbist-faults` plants stuck-at,
  transition, aliasing and coupling faults of both macro types and both ports
  into the kit's models; it is the sign-off's extra bench, and `make
  mbist-gates` runs it on a routed lane netlist.
- The 20 scan chains come within one flop of their mean (714 cells, against
  1,173 in release 1.1), and the tester time counts the two pulses that
  release the reset synchronizer.

The RTL was frozen at commit `a7d146b`. Three RTL changes followed: one for a
failing test (commit `41125e4`, see
[runs/top_signoff_closure.rst](runs/top_signoff_closure.rst)), the memory
wrappers' test read path for the stuck-at test's coverage (commit `fe672a6`,
design review rows U1 to U6, [runs/scan_test.rst](runs/scan_test.rst)), and
the memory test (commits `cbaa793` and `deba6f4`, design review rows V1 to
V12, [runs/memory_test.rst](runs/memory_test.rst)). The outline was reshaped
after the freeze to meet the 1:4 rectangle of the requirements, within the
die area goals that the freeze fixed ([runs/reshape.rst](runs/reshape.rst)).

Not run or not met (each with its reason in
[runs/release_1_2.rst](runs/release_1_2.rst)):

- The kit's density rules are not met at either level: no metal fill is
  drawn, and the chip adds it, inside the lanes too. Sign-off does not check
  density; the kit's density deck, run on the release 1.0 GDS, fails at both
  levels (Metal1 to Metal5 at 10.7 to 22.5% against 35% at the top), with no
  maximum exceeded ([runs/release_1_0.rst](runs/release_1_0.rst), Extra
  checks after the release). It was not run again on later releases.
- The release runs left out the kit's extra DRC rules, as the release bars do
  over 10,000 cells; the ordinary runs of the same checkout ran them clean.
- The memory test does not test data retention, the bit-mask pins, dynamic
  and linked faults, or faults that only a simultaneous access to both ports
  shows. Three top mutants in the controllers (7, 90 and 101) show only with
  a memory fault, so only the planted-fault bench catches them, and top 99,
  lane 1's BIST write strobe without a reset, survives every bench; that it
  changes no pin that matters is read from the RTL, not proved.
- The stuck-at test leaves 20,285 faults AU and 147 ND: the reset network
  stuck inactive, the macro pins that the fold leaves out, the wrappers'
  read data arms and the port B capture inputs, test-mode and clock-gate
  enables, logic behind held inputs and logic that reaches only the data
  outputs. The generator assumes an ideal load and unload, so a fault that
  breaks the shift fails at the gates from the first pattern on. Only 128 of
  the 3,658 patterns are applied at the gates in `make signoff`.
  Transition-delay faults, at-speed capture and the data outputs are not
  tested. The tester time (104.8 ms) did not fall with the balanced chains,
  because the controllers' faults raised the pattern count by two thirds.
- The functional mutant survivors keep the answers of
  [runs/mutants_third.rst](runs/mutants_third.rst) (this draw's top 2, 4, 6,
  92 and 96 are release 1.1's top 1, 3, 4, 91 and 93; top 2 is now caught by
  the lanes' comparison in test mode). `make mutant-proofs` proves six of the
  earlier survivors equal to the RTL under the inputs the specification
  allows, with the assumptions and unproved reading steps listed there; top
  93 rests on reading the RTL and a paired simulation
  ([runs/mutants_second.rst](runs/mutants_second.rst)).
- The lane's hold slack is +0.060 ns at the fast corner: it meets the limit
  but lies below the flow's 0.1 ns target as the flow extracts it, and the
  ECO stage repairs only slacks below zero.
- The lane's workload power is 20.37 mW, against 19.07 mW in release 1.1 and
  19.74 mW on the memory test's first clean build; the last step was not
  traced to the controller's clock gate or to the layout.
- The summed VSS drop is 0.72%, and the VSS ring has no east TopMetal1 side.
- The top's sign-off times each lane by its Liberty views, which come from one
  nominal extraction at every corner, not flat. The project's own flat timing
  covers that with sign-off's parasitics of each corner.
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
circuit (`make scan-test-selftest`), the memory wrappers' bench (`make
memory-fold`) and the planted-fault memory test bench with its self-test
(`make mbist-faults mbist-faults-selftest`). `.ci/run` installs the generator's pinned Python packages into
`build/venv` first.

`make signoff` rebuilds both levels from a clean checkout to GDS and through
their ECO stage, checks the lane's supply feed points against the top's
layout, runs the sign-off command on the lane and then on the top, and then
runs the project's own checks (flat timing, flat clock insertion and skew, IR
drop and current density at 1.25 times the workload, utilization, the memory
test's paths and power, scan shift, four-state reset), the planted-fault
memory test at RTL and on a routed lane netlist, the equivalence proofs of both final netlists, the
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
