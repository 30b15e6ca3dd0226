# Sitiawan-GLM

**Release 1.6 is commit `30c5b8a`.** The two 14 um TopMetal2 tap bars on
each short edge of the top are 5 um apart instead of 3 um, which the kit's
recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a
run of more than 50 um, and a new own check, `check-tm2-space`, judges that
rule on the top's GDS, because the kit's deck as run here reports nothing
for it. The RTL, the lane and every signal route of the top are those of
release 1.5. Its figures come from the release run on a clean checkout of
that commit, recorded in [runs/release_1_6.rst](runs/release_1_6.rst). The
commits after it change `runs/`, this README and the integration notes.

Release 1.5 is commit `ec13aea` ([runs/release_1_5.rst](runs/release_1_5.rst)),
in which every build start of frame records a pairing entry, release 1.4
is commit `5dab403` ([runs/release_1_4.rst](runs/release_1_4.rst)), which
added the launch-on-capture transition-delay test
([runs/atspeed_test.rst](runs/atspeed_test.rst)) and the fill ECO stage,
release 1.3 is commit `e394ba4` ([runs/release_1_3.rst](runs/release_1_3.rst)),
release 1.2 is commit `230a53a` ([runs/release_1_2.rst](runs/release_1_2.rst)),
release 1.1 is commit `7a16487` ([runs/release_1_1.rst](runs/release_1_1.rst)),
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

Every figure below comes from the release run of release 1.6 on a clean
checkout of commit `30c5b8a`: one `make signoff`, then `signoff run
--release` on the lane and on the top in the same checkout
([runs/release_1_6.rst](runs/release_1_6.rst)). "Release run" in a row names
that run and the check or report that gave the figure. The report excerpts
are in [runs/glm_lane_release.txt](runs/glm_lane_release.txt),
[runs/glm_top_release.txt](runs/glm_top_release.txt),
[runs/glm_lane_signoff.txt](runs/glm_lane_signoff.txt),
[runs/glm_top_signoff.txt](runs/glm_top_signoff.txt) and
[runs/own_checks.txt](runs/own_checks.txt).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults** | release run, `signoff run --release` (6 min 37 s) |
| Top release verdict | SIGNOFF PASS, nothing open | **SIGNOFF PASS glm_top: 31 passed; not applicable: frozen, rebuilt, faults** | release run, `signoff run --release` (18 min 33 s) |
| At-speed mode `atspeed`, 8.333 ns, lane | at least 0, slow and fast | setup +0.563 ns (slow), hold +0.059 ns (fast) | release run, lane sign-off |
| At-speed mode, top (lanes by their views) | at least 0, slow and fast | setup +0.957 ns, hold +0.060 ns | release run, top sign-off |
| At-speed mode, flat across the hierarchy | at least 0, slow and fast | setup +0.621 ns, hold +0.044 ns | release run, own check `check-flat-timing` |
| Transition test coverage, whole block | at least 85% | **65.72% (not met)**; the scan path and the clock network set the limit (`runs/atspeed_test.rst`) | release run, `make transition-test`, `make transition-test-target` |
| Transition patterns and tester time at 25 MHz | none | 4,845 patterns, 3,498,812 cycles, 140.0 ms (stuck-at: 3,813 patterns, 110.0 ms) | release run, `make transition-test`, `make scan-test` |
| Transition patterns at the gates | no mismatch; planted faults caught | 128 launch-on-capture patterns through the chains of the routed netlists, 0 mismatches; a slow-to-rise fault on a lane cell and a slow-to-fall fault on a top cell each fail at their first detecting pattern and at none before | release run, `make transition-test` |
| Launch-cycle power, busiest pattern | none | 176.3 mW for the block against 90.9 mW at the workload (same method): top's own cells 55.4 mW against 11.2 mW, worst lane 31.9 mW against 19.9 mW; pattern 3248, 5,349 flops switching | release run, own check `check-launch-power` |
| IR drop at 1.25 times the launch-cycle power | 2% of 1.2 V, top plus lane | 0.97% VDD, 1.24% VSS (11.59 mV and 14.86 mV, top plus the worst lane) | release run, own check `check-launch-power` |
| Current density at 1.25 times the launch-cycle power | 70% of the LEF DC limit | 95.2% of the allowed (top VSS TopMetal1), 0 over; the limit is reached at 1.05 times this power | release run, own check `check-launch-power` |
| Density, whole die | every rule of the kit's density deck, global and in windows | passes: Activ 38.42%, Metal1 to Metal5 38.01 to 45.38% (Metal2 36.10%, Metal3 36.10%), TopMetal1 36.53%, TopMetal2 59.40% | release run, top sign-off `drc` with `[decks] density = true`, own check `density-top` |
| Density, lane | every rule but TopMetal2's, which the top draws | passes: Activ 38.75%, Metal1 to Metal5 37.44 to 49.03%, TopMetal1 35.36% | release run, own check `check-density-lane` |
| Timing with fill after the fill ECO (own extraction) | setup at least 0.20 ns with the fill grounded (slow), hold at least 0.03 ns without fill (fast), every mode | lane setup +0.317 ns (fill grounded, slow), hold +0.064 ns (without fill, fast); top alone +0.776 ns and +0.096 ns; flat +0.317 ns and +0.048 ns (func); `atspeed` lane +0.349 ns and +0.064 ns, flat +0.348 ns and +0.048 ns; `scan_en` +25.76 ns and +0.049 ns (release 1.3: lane and flat setup +0.060 ns with the fill grounded, no repair) | release run, own check `check-fill-timing` |
| Decoupling capacitance | none | 6.60 nF for the block: 1.285 nF a lane, 1.459 nF in the top's rows | release run, `decap-capacitance` |
| Memory test, fault-free | every lane passes, `mbist_done` after edge 81,928 | all four lanes pass, `mbist_fail` 0, `mbist_done` after edge 81,928, RTL and routed lane netlist | release run, sign-off bench run `reset`, `make mbist-faults`, `make mbist-gates` |
| Memory test, planted faults | each sets its own lane's bit and macro's flag, and no other | 21 faults in 7 runs (stuck-at, transition, aliasing, coupling in a word and between words, both macro types and both ports): all pass; one fault at the gates sets its lane's bit | release run, `make mbist-faults`, `make mbist-gates` |
| Memory test cycles | none | 81,929, 0.683 ms at 120 MHz | release run, sign-off bench run `reset` |
| Memory test paths, slow and fast | at least 0 | BIST pins setup +5.558 ns, hold +0.070 ns (fast); port B capture setup +0.417 ns; compare setup +3.251 ns, hold +0.236 ns (fast); latest `*_BIST_EN` 3.995 ns after the clock (slow) | release run, own check `check-bist-timing` |
| Lane power during the memory test | below the peak workload, or IR checked at 1.25 times it | 15.63 mW against 19.93 mW at the workload, same method (lane 0, typical) | release run, own check `check-test-power` |
| Stuck-at test coverage, whole block | at least 95% | **96.19%** | release run, `make scan-test` |
| Stuck-at fault coverage | none | 92.37% uncollapsed, 91.80% collapsed | release run, `make scan-test` |
| Stuck-at patterns | none | 3,813 (3,793 capture, 20 shift) | release run, `make scan-test` |
| Scan chains | longest within 5% of the mean | 20 chains, longest 720, mean 719.2 | release run, top placement log and `scan-shift-top` |
| Tester time at 25 MHz | none | 2,749,895 cycles, 110.0 ms, with the two reset-release pulses (107.5 ms in release 1.4) | release run, `make scan-test` |
| Patterns at the gates | no mismatch | 128 patterns through the chains of the routed netlists, 0 mismatches; planted faults fail and pass as claimed | release run, `make scan-test` |
| Outline | a rectangle about 1:4 (3.8 to 4.2), die area at most 7,000,000 um2 (top) and 1,360,000 um2 (lane) | 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2; lane 1150.08 by 1164.24 um, 1,338,969 um2 | release run, sign-off goals and floorplan check |
| Apply latency | constant, at most 11 cycles | 10 cycles, spread 0 | release run, top sign-off bench |
| Throughput | 4 pixels and 4 pairs a cycle | 4.0 and 4.0 | release run, sign-off bench (`workload`) |
| Lane setup slack, 8.333 ns, slow corner | at least 0 | +0.340 ns (without fill, as sign-off extracts) | release run, lane sign-off |
| Lane hold slack, fast corner | at least 0 | +0.058 ns (without fill) | release run, lane sign-off |
| Lane clock insertion, skew | 2.4 ns, 0.25 ns (lane share) | 1.274 ns, 0.148 ns | release run, lane sign-off |
| Lane utilization at the floorplan | 53% | 54.9% | release run, own check `check-utilization` |
| Lane static IR drop, fed at the 570 trunk landings a rail | 0.5% (lane share) | 0.117% | release run, lane sign-off |
| Lane DRC, LVS, antenna | clean | clean with the fill in; the kit's extra DRC rules in the ordinary run only | release run, lane sign-off (ordinary and `--release`) |
| Lane global route | no overflow | **5 tracks over on 5 gcell edges** (Metal3 1, Metal5 4), which detailed routing resolves; tightest gcell 89%. Release 1.3 had the same report and was recorded as 0 | release run, lane flow's global route |
| Top setup and hold, slow and fast | at least 0 | +0.957 ns and +0.060 ns (without fill; lanes by views with the slow bound at slow and the fast bound at fast) | release run, top sign-off |
| Top DRC, LVS, antenna | clean | clean with the fill in and the density rules on the whole die, lanes as black boxes that their own run passed; the kit's extra DRC rules in the ordinary run only | release run, top sign-off (ordinary and `--release`) |
| Top TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR, which the kit's deck misses here) | 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um, no marker | 0 markers on the whole die (7 on release 1.5's layout, where the tap bars were 3 um apart) | release run, own check `check-tm2-space` |
| Top power at the workload | none | 91.6 mW, each lane at the 20.08 mW of its own run (an estimate, as the sign-off notes) | release run, top sign-off |
| Flat insertion and skew, every corner | 5.1 ns, 0.7 ns | 2.282 ns and 0.387 ns (slow), all 56 macro clock pins | release run, own check `check-clock-tree` |
| Flat timing across the hierarchy | at least 0 | setup +0.340 ns, hold +0.044 ns (func), every mode, slow and fast, without fill | release run, own check `check-flat-timing` |
| Scan enable in shift mode (40 ns) | at least 0 | setup +25.91 ns (slow), hold +0.054 ns (fast); enable pins reached 2.26 ns (earliest, input delay 0) to 14.85 ns (latest, input delay 10 ns) after the clock, slow | release run, own check `check-flat-timing` |
| IR drop at 1.25 times the workload | 2% of 1.2 V, top plus lane | 0.63% VDD, 0.64% VSS | release run, own check `check-ir-em` |
| Current density at 1.25 times the workload, every wire and via | 70% of the LEF DC limit | 49.9% of the allowed (top VSS TopMetal1), 0 over | release run, own check `check-ir-em` |
| Equivalence of the final netlists with the RTL | every point proved | lane 1129 of 1129 points, top 552 of 552 | release run, `eq-final` |
| Scan shift through every chain, routed netlists | every chain | 20 top chains and 4 lane chains | release run, own checks `scan-shift-top`, `scan-shift-lane` |
| No unknown control output after reset | none | none, RTL and lane netlist | release run, own check `reset-x` |
| Hand-off views read back | no mismatch | all views of both levels, and the test files | release run, `make views` |
| Mutants, sign-off bench alone (binds at a release) | 26 of 30, 14 of 20 | top 27 and 15, lane 29 and 18 | release run, `signoff run --release` |
| Mutants with the planted-fault bench | 26 of 30, 14 of 20 | top 28 and 17, lane 29 and 20 | release run, ordinary sign-off runs |
| Coverage | 90% of lines and branches | lane 99.7% and 97.9%, top 99.8% and 98.8%, by the sign-off bench alone | release run, `signoff run --release` |
| Top global route | no overflow | 0, tightest gcell 91% (84% in release 1.4) | release run, top flow's global route |

IR-drop and current-density maps at 1.25 times the workload are in
[runs/maps](runs/maps) with their margins in `maps.txt`, from the release
1.3 run's own IR and current-density check.

## Status

Release 1.6 is **signed off**: on a clean checkout of commit `30c5b8a`,
`make signoff` gave SIGNOFF PASS for `glm_lane` (30 checks) and `glm_top`
(31 checks), in the modes `func`, `shift` and `atspeed`, with every own
check, the fill ECO and refill stages, the timing with fill, both
equivalence proofs, the stuck-at and the at-speed tests at the gates, the
launch-cycle power check and the views' read-back passing, and `signoff run
--release` then gave SIGNOFF PASS at both levels with the pending list empty
([runs/release_1_6.rst](runs/release_1_6.rst)).

- The two TopMetal2 tap bars on each short edge of the top are 5 um apart,
  as the kit's recommended rule TM2.bR asks beside a line wider than 5 um
  over a run of more than 50 um; they were 3 um apart, 7 markers, up to
  release 1.5. The own check `check-tm2-space` judges that rule on the top's
  GDS in `make signoff`, and its self-test runs in CI.
- Every build start of frame records a pairing entry: one with an error of
  its own, one inside a frame and one in the 1,024 cycles after a framing
  error record an entry with no completed tile row, whose apply frame passes
  in bypass. The FIFO holds eight entries, and a start of frame that finds
  it full loses the pairing, after which every apply frame is unpaired until
  reset (interface specification, Build framing). Five model-versus-RTL
  cases and two bench runs cover the three kinds and the overflow, and each
  failed on the previous RTL.
- A launch-on-capture transition-delay test of the whole block
  ([runs/atspeed_test.rst](runs/atspeed_test.rst)), generated in two time
  frames, applied through the real chains and checked against planted late
  transitions. Its coverage misses the 85% target: with `scan_en` low at
  both pulses the scan path can neither launch nor capture, and clock-network
  faults are not modelled.
- Mode `atspeed` (`test_mode` high, `scan_en` low, 8.333 ns) times the
  capture, the memory wrappers' folds included, at both levels and flat.
- A fill ECO stage repairs each level on the parasitics of its filled layout
  (setup with the fill grounded, hold without fill), and the fill stage runs
  again after it ([runs/fill.rst](runs/fill.rst)). The lane's setup with the
  fill grounded rose from +0.060 ns to +0.317 ns and its hold to +0.064 ns.
- The lane's timing views and the hand-off SPEF take the slow bound (fill
  grounded) at the slow corner and the fast bound (no fill) at the fast one.

The RTL was frozen at commit `a7d146b`, and four RTL changes followed: one
for a failing test (commit `41125e4`, see
[runs/top_signoff_closure.rst](runs/top_signoff_closure.rst)), the memory
wrappers' test read path for the stuck-at test's coverage (commit `fe672a6`,
design review rows U1 to U6, [runs/scan_test.rst](runs/scan_test.rst)), and
the memory test (commits `cbaa793` and `deba6f4`, design review rows V1 to
V12, [runs/memory_test.rst](runs/memory_test.rst)), and the pairing of
every build start of frame (commit `d7ae982`,
[runs/release_1_5.rst](runs/release_1_5.rst)). No ECO script or metal patch
of an earlier layout is left over: the layout stages are scripted and ran on
the new RTL, and the ring change of release 1.6 (commit `30c5b8a`) is in the
top's supply script, from which the top was laid out again. The outline was reshaped
after the freeze to meet the 1:4 rectangle of the requirements, within the
die area goals that the freeze fixed ([runs/reshape.rst](runs/reshape.rst)).

Not run or not met (each with its reason in
[runs/release_1_6.rst](runs/release_1_6.rst),
[runs/release_1_5.rst](runs/release_1_5.rst) and
[runs/release_1_4.rst](runs/release_1_4.rst)):

- **TM2.bR in the sign-off command's DRC.** The kit's deck reports no
  marker for this rule on this machine, even on two wide bars 3 um apart, so
  the sign-off's `drc` check does not judge it; the own check
  `check-tm2-space` stands in, on the top's GDS (the lane draws no
  TopMetal2).
- **Pairing change.** No design review of its own. Which entries the apply
  side removes once pairing is lost, and the tile-row count after the
  overflow, do not show at the outputs and are not tested.

- **Transition test coverage.** 65.72% against the target of 85%
  (`atspeed_test.rst`). Two attempts to raise it fell short, and a third
  within the protocol would stay under 76% even with every ND fault
  outside the clock network detected. `make transition-test-target` checks the
  target and fails; `make signoff` guards a floor of 64%. The scan path's
  faults (AU), the clock network's (ND, not modelled) and the flops that a
  held port loads at the launch set the limit.
- **Launch-cycle checks.** Static, one cycle: the droop right after the
  launch edge, glitch power and the shift's power are not analysed. The
  current density at 1.25 times the busiest pattern's power stands at
  95.2% of the allowed.
- **At-speed patterns at the gates.** Zero-delay, 128 of them; the timing
  at 120 MHz rests on mode `atspeed`.
- **Lane global route.** The final global route reports 5 tracks over on
  5 gcell edges, which detailed routing resolves with no DRC fault. Release
  1.3's report was the same and was recorded as 0.
- **Density margins.** Metal2 and Metal3 stand at 36.1% and 36.1% on the
  whole die against the global minimum of 35%.
- **Extra DRC rules in the release runs.** Left out by the release bars; they
  passed in the ordinary runs of the same checkout.
- **Memory test.** Data retention, the bit-mask pins, dynamic and linked
  faults and faults that only a simultaneous access to both ports shows are
  not tested. Top mutants 7, 90 and 101 show only with a memory fault and are
  caught by the planted-fault bench alone. Top 99 is proved harmless at the
  controller's ports; the macros' reading of `*_BIST_WEN` and the lane's
  test-mode fold in the reset window are not proved (`memory_test.rst`).
- **Functional macro pins.** The gates that hold the memory enables low in
  test mode, and any cell between a wrapper's fold tap and a macro pin, are
  tested by neither the scan tests nor the memory test (design review W1).
- **Stuck-at test.** AU and ND faults as counted in `scan_test.rst`; the
  generator assumes an ideal load and unload; the data outputs are not
  tested; only 128 patterns are applied at the gates.
- **Mutants.** The functional survivors of release 1.1 keep their answers
  (`mutants_third.rst`). `make mutant-proofs` was not part of the release run.
- **VSS drop** and no east TopMetal1 side on the VSS ring.
- **Own current-density check.** About 5,000 supply segments and vias a rail
  at the top are judged at one cut or the minimum width; connections into
  cell pins on Metal1 are not judged.
- **Views' parasitics.** The hand-off SPEF and the lane's views scale the
  nominal extraction in resistance and capacitance for the slow and fast
  corners; the typical view keeps the fill grounded.
- **`scan_out` in equivalence.** Not compared in either level's
  equivalence; the scan shift check and the scan tests' gate-level runs
  exercise them.
- **Top power.** Each lane counts with the power of its own run; the activity
  has no glitch power.
- **Sign-off's RTL check.** 36 lane and 24 top compare points rest on 20,000
  random cycles there; the project's own proofs of the final netlists prove
  every point.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model and
its cases, the bench with coverage and mutants at both levels, the bench from
random start states with its self-test, the lane flow
through placement with an equivalence proof of its netlist against the RTL,
the early sign-off of both levels, the floorplan checks, the self-tests of
the project's own checks, the stuck-at test generator's self-tests on a small
circuit (`make scan-test-selftest`), the transition test's self-tests on the
same circuit (`make transition-test-selftest`), the memory wrappers' bench (`make
memory-fold`) and the planted-fault memory test bench with its self-test
(`make mbist-faults mbist-faults-selftest`). `.ci/run` installs the generator's pinned Python packages into
`build/venv` first.

`make signoff` rebuilds both levels from a clean checkout to GDS and through
their ECO, fill, fill ECO and refill stages, checks the lane's supply feed
points against the top's layout, and runs the sign-off command on the lane
and then on the top. Two groups then run side by side: the project's own
checks (flat timing in every mode, flat clock insertion and skew, IR drop and
current density at 1.25 times the workload, utilization, timing with the
fill, the lane's and the whole die's density, the TopMetal2 space beside wide
lines (`check-tm2-space`), the decoupling capacitance, the
memory test's paths and power, the planted-fault memory test at RTL and on a
routed lane netlist, scan shift, four-state reset and the equivalence proofs
of both final netlists), and the scan tests (`make scan-test` and `make
transition-test`: generation, 128 patterns at the gates and planted faults
each, see [dft/README.rst](dft/README.rst)) with the launch-cycle power check
(`check-launch-power`). `make views` then builds and reads back the hand-off
views of both levels and hands off the test files. After a release run,
`make record-maps` copies that run's IR and current-density maps into
`runs/maps` with the commit that drew them.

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
