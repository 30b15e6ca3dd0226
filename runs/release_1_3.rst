Release 1.3
===========

Release 1.3 is commit ``e394ba4`` (``git rev-parse e394ba4`` gives the full
name). It delivers both levels filled, with the kit's density rules met on
the whole die and the timing measured with the fill in (``fill.rst``), moves
the lane's macros off the core edges to open its channels, proves top mutant
99, and traces the lane's power rise of release 1.2. The RTL is release
1.2's. Its figures come from the release run recorded here, on a clean
checkout of that commit with ``build/`` linked to an empty folder under
``/var/cache``. The commits after it change only ``runs/`` and the README.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB. A CI run of the same
commit on a fresh clone, with an empty HOME, ran beside ``make signoff`` for
its first 15 minutes (30 steps passed, 14 min 40 s).

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Build and sign-off
     - ``make signoff`` (both levels to GDS and through their ECO and fill
       stages, the lane's supply feed check, ``signoff run`` on the lane and
       on the top, the own checks with the timing with fill, the lane's and
       the whole die's density and the decoupling capacitance, the memory
       test at RTL and at the gates, scan shift, reset, the equivalence proofs
       of both final netlists, the stuck-at scan test and ``make views``)
     - 73 min 11 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top`` (31 checks, density on the whole die); every own check, both proofs, the memory test, the scan test and every view passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 6 min 54 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 20 min 9 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults

The pending list (``signoff/pending``) is empty. The two release runs
started side by side once ``make signoff`` had finished both sign-off runs,
while its own checks, scan test and views were still running; they read only
the layouts, views and reports of the sign-off runs. The working tree was
clean after ``make signoff``, so the pictures were rebuilt byte for byte as
committed. A first release run, of commit ``866afb9``, failed only the top's
``record`` check: its wire length had been recorded before the lane's last
fill change rebuilt the top. Commit ``e394ba4`` re-records that figure and
changes nothing else.

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_. The IR-drop and
current-density maps of this run are in ``maps/``.

What the release bars changed
-----------------------------

- **DRC.** Both levels are over 10,000 cells, so the release runs checked the
  kit's main rules and, at the top, the density rules. The ordinary runs in
  the same checkout ran the main and the extra rules and passed (629 s for
  the lane, 1,030 s for the top with density).
- **Benches.** By the design's own bench alone the top catches 27 of 30
  mutants (bar 26) and 15 of 20 in control logic (bar 14), and the lane 29 of
  30 and 18 of 20; with the planted-fault bench the ordinary runs give the
  top 28 and 17 and the lane 29 and 20. Coverage by the own bench alone is
  99.7% of lines and 97.9% of branches in the lane.
- **Not applicable in both kinds of run:** ``frozen``, ``rebuilt``, ``faults``
  and, for the lane, ``levels``.

Figures
-------

The ``record`` check passed 17 of 17 items for the lane and 19 of 19 for the
top in the ordinary runs, against ``signoff.csv``. Its lane figures were
recorded from a whole run with ``--record`` on a development build of the
same flow, and the top's slack and wire length from ``--only`` runs with
``--record`` on the rebuilt top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die
     - 1150.08 by 1164.24 um, 1,338,969 um2
     - 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2
   * - Setup slack, slow corner (8.333 ns), as sign-off extracts
     - +0.286 ns (+0.370 in 1.2)
     - +0.924 ns (+1.342)
   * - Hold slack, worst corner, as sign-off extracts
     - +0.024 ns, fast (+0.060)
     - +0.092 ns, fast (+0.089)
   * - Slack with the fill grounded (own extraction)
     - setup +0.060 ns, hold +0.055 ns
     - setup +0.729 ns, hold +0.092 ns
   * - Clock insertion, skew, slow corner
     - 1.274 ns, 0.144 ns
     - 2.020 ns, 0.133 ns (lanes by their views)
   * - Standard-cell area, placed cells
     - 275,322 um2, 15,290
     - 393,093 um2, 15,404 at its own level
   * - Wire length, router violations, DRC markers
     - 965,351 um, 0, 0
     - 1,407,902 um, 0, 0
   * - Global route overflow, tightest gcell (flow)
     - 0, 89%
     - 0, 92%
   * - Power at the workload
     - 20.08 mW (20.37 in 1.2), leakage 0.033 mW
     - 90.70 mW, each lane at 20.08 mW
   * - Static IR drop (sign-off, ideal supplies)
     - 0.117%
     - 0.460%
   * - Bench: apply latency, pixels and pairs a cycle
     - 10 cycles, 4, 4
     - 10 cycles (spread 0), 4, 4

Own checks in the same run (``own_checks.txt``):

- Timing with the fill grounded (``check-fill-timing``): every slack at or
  above zero, lane setup +0.060 ns and hold +0.055 ns, flat the same, top
  alone +0.729 ns and +0.092 ns (``fill.rst``).
- Density: lane passes every rule but TopMetal2's, whole die passes every
  rule (``check-density-lane``, ``density-top``); both self-tests failed as
  they must.
- Decoupling capacitance: 1.285 nF a lane, 1.482 nF at the top's rows.
- Flat timing: func setup +0.286 ns (slow), hold +0.024 ns (fast); shift
  setup +7.963 ns, hold +0.066 ns; ``scan_en`` setup +25.450 ns, hold
  +0.075 ns (fast).
- Flat clock tree: 2.179 ns and 0.354 ns (slow), 1.379 and 0.232 (typical),
  0.919 and 0.160 (fast), 56 of 56 macro clock pins.
- Memory test timing: BIST pins setup +5.561 ns, hold +0.049 ns (fast); port
  B capture setup +0.413 ns; compare setup +1.863 ns, hold +0.236 ns (fast);
  latest ``*_BIST_EN`` 3.979 ns (slow). Test power 15.63 mW against 19.93 mW
  at the workload, the same way.
- Summed IR drop at 1.25 times the workload: VDD 7.70 mV (0.64%), VSS
  7.77 mV (0.65%); worst current density 49.4% of the allowed (top VSS
  TopMetal1).
- Scan shift: 4 lane chains of 599 and 20 top chains of 714 (one of 715).
  Reset: no unknown control output. Equivalence: lane 1129 of 1129 points,
  2400 of 2409 registers; top 552 of 552.
- Stuck-at test: 3,740 patterns, 96.17% test coverage uncollapsed (97.09%
  collapsed), fault coverage 92.32%; 128 patterns at the gates with no
  mismatch, planted faults as claimed. Views: every view read back.


Findings on release 1.2
-----------------------

**Stale maps.** ``maps/`` held the maps of commit ``dc30b24``. It now holds
this run's own maps from ``check-ir-em`` with ``maps.txt`` naming the commit,
copied by ``make record-maps`` after the run, as at every release from now.

**Design review V4.** The row named no run for the test's power. It now
names the own check ``check-test-power`` (15.93 mW over a whole memory test
against 20.19 mW at the workload, release 1.2).

**Top mutant 99.** Proved with a formal harness (``make
mutant-formal-top99_proof``), with a bad task that fails. What it leaves
unproved is listed in ``memory_test.rst``.

**Lane power.** Release 1.2's lane drew 20.37 mW at the workload against
19.74 mW on a clean build of commit ``cbaa793``. The lane was rebuilt at both
commits and sign-off's power reports were compared by group and by instance. The
whole rise of 0.637 mW is in the clock group, in the tree of the ungated
``clk`` ahead of the clock gates.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``cbaa793``
     - Release 1.2
     - Release 1.3
   * - Total
     - 19.736
     - 20.373
     - 20.079
   * - Clock
     - 1.870
     - 2.507
     - 2.238
   * - Sequential
     - 4.319
     - 4.312
     - 4.351
   * - Combinational
     - 1.796
     - 1.801
     - 1.734
   * - Macros
     - 11.751
     - 11.753
     - 11.755

Release 1.2's tree had fewer but larger buffers (51 ``sg13g2_buf_16``
against 8, 48 ``sg13g2_buf_4`` against 105) and was one or two levels
shallower. The trees behind the four clock gates, the flops, the logic, the
hold buffers and the macros each moved by less than 0.01 mW, and the workload
activity was the same on every port and flop output. The only lane change
between the two commits is the controller's clock gate enable (``| ~rst_n``,
commit ``deba6f4``), and swapping that one file gives each commit the
other's figure exactly. The change altered the synthesized netlist, so the
placement and then the tree came out differently. Builds of both commits at
placement densities of 0.59 and 0.61 put the newer RTL 0.26 to 0.31 mW below
the older one, and the clock power alone ranged from 1.76 to 2.51 mW over
these builds. The rise is therefore placement scatter of the clock tree, not
a cost of the gate change, and a single build cannot resolve a power change
of about 0.5 mW or less. The fill stage's decoupling cells raised the lane's leakage from 0.004 to
about 0.03 mW.

**Lane congestion.** The lane's tightest global-route gcell was 98% in
release 1.2, at (748.8, 489.6) to (777.6, 518.4) um, just above the
north-west corner of the highest table bank, on Metal3 and Metal5. The two
lower banks faced each other across their channel against the east core
edge, so the channel opened only to the west, and 141 routes entered it from
there, all turning at that corner: the table write data and address, the
banks' read data, the interpolation's bank logic and the memory test's data
and address bus to all five macros (about 48 nets of it new in release 1.2).
The histogram channel, flush with the west edge, funnelled its wires to the
scan logic round the east end of the lower histogram macro in the same way.
The histogram pair now stands 40 um off the west core edge and the banks
40 um off the east one, with hard placement blockages keeping both strips
free of cells, so that each channel opens at both ends, and global placement
pads each cell by one site, which thins the interpolation and curve-fit
arithmetic that became the next hot spot (commit ``81f6ca3``). Either
opening alone reached 93 to 95%, and padding alone 93%.

.. list-table::
   :header-rows: 1

   * - Lane, global route
     - Release 1.2
     - Release 1.3
   * - Tightest gcell
     - 98%, table corner
     - 89%, east mouth of the histogram channel
   * - Overflow
     - 0
     - 0
   * - Wire length after global route
     - 1,241,418 um
     - 1,262,557 um
   * - Sign-off setup, slow, and hold, fast
     - +0.370 ns, +0.060 ns
     - +0.286 ns, +0.024 ns

The lane's routed wire is 1.8% longer and the tightest path moved into the
histogram channel (``u_hist1`` read data into ``u_fill.hist1_word``), where
setup lost 84 ps. Hold fell to +0.024 ns at the fast corner, from
``u_fill.write_valid`` into ``u_hist1``. Both stay above zero, and the ECO stage found nothing to
repair, because it repairs only slacks below zero.

Not run or not met
------------------

- **Timing with fill.** Sign-off's extraction reads no fill, so its slacks
  are those of the layout without fill. The project's own extraction with
  the fill grounded gives every slack at or above zero, but it takes the
  lane's setup from +0.279 ns to +0.060 ns (own extraction) on a path whose
  two weak drivers sit on long nets in the histogram channel. Grounded fill
  is a bound; floating fill adds less. No repair ran on the filled layout
  and no fill keep-out follows the critical nets (``fill.rst``).
- **Lane hold.** +0.024 ns at the fast corner (sign-off, from
  ``u_fill.write_valid`` into ``u_hist1``), against +0.060 ns in release 1.2,
  after the macros moved off the core edges. The ECO stage repairs only
  slacks below zero, so it did not act.
- **Density margins.** Metal2 and Metal3 stand at 36.1% on the whole die
  against the global minimum of 35%. A later ECO must meet them again, and
  the fill stage runs after it.
- **Top global route.** The top's tightest gcell is 92%, against 87% in
  release 1.2, after the top was rebuilt on the new lane views; it has no
  overflow.
- **Extra DRC rules in the release runs.** Left out by the release bars; they
  passed in the ordinary runs of the same checkout.
- **Memory test.** Data retention, the bit-mask pins, dynamic and linked
  faults and faults that only a simultaneous access to both ports shows are
  not tested. Top mutants 7, 90 and 101 show only with a memory fault and are
  caught by the planted-fault bench alone. Top 99 is proved harmless at the
  controller's ports; the macros' reading of ``*_BIST_WEN`` and the lane's
  test-mode fold in the reset window are not proved (``memory_test.rst``).
- **Stuck-at test.** AU and ND faults as counted in ``scan_test.rst``; the
  generator assumes an ideal load and unload; transition-delay faults and the
  data outputs are not tested; only 128 patterns are applied at the gates.
  The tester time did not fall (pattern count, not chain length).
- **Mutants.** The functional survivors of release 1.1 keep their answers
  (``mutants_third.rst``). ``make mutant-proofs`` and its self-test, with the
  new top 99 proof, were run outside the release run and passed.
- **VSS drop** and no east TopMetal1 side on the VSS ring.
- **Own current-density check.** About 5,000 supply segments and vias a rail
  at the top are judged at one cut or the minimum width; connections into
  cell pins on Metal1 are not judged.
- **Views' parasitics.** The hand-off SPEF of the slow and fast corners
  scales the nominal extraction in resistance and capacitance, and counts
  the fill as grounded.
- **Lane views at the top.** The top's sign-off times each lane by Liberty
  views from one nominal extraction with the fill grounded at every corner;
  the flat timing check covers the paths across the lane edge.
- **``scan_out`` in equivalence.** Not compared in either level's
  equivalence; the scan shift check and the stuck-at test's gate-level run
  exercise them.
- **Top power.** Each lane counts with the power of its own run; the activity
  has no glitch power.
- **Sign-off's RTL check.** 36 lane and 24 top compare points rest on 20,000
  random cycles there; the project's own proofs of the final netlists prove
  every point.


Review after the release
------------------------

A review of the fill stage, its checks and the floorplan change found no
fault in the fill's geometry and these faults in its records and checks:

- The integration notes said the lane's timing views come from the same
  corner extraction as the hand-off SPEF. They come from one nominal
  extraction with the fill grounded, at every corner, as before the fill.
  Corrected after the release, with the plan's sentence on the blocked
  strips (only the west strip beside the lower histogram macro is blocked).
- ``level_timing.tcl`` did not fail on unannotated drivers, and the fill and
  density self-tests would pass on a missing input. Fixed after the release;
  every timing log of this run reports 0 unannotated drivers.
- The integration notes give 1.489 nF at the top and 6.63 nF in all, from an
  earlier top build; this run gives 1.482 nF and 6.62 nF.
