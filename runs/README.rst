Runs
====

One row per flow run that reached a new stage or decided something. Setup WNS
and TNS are at the slow corner, hold is the worst of the slow and fast
corners, and all figures are in ns unless noted. Overflow is global-route
overflow after the router's last pass, DRC the detailed router's count. Area
is the standard-cell area (macros and lanes aside).

Lane run 10 and top run 17 come from the release run of release 1.6 (``make
signoff`` on a clean checkout of commit ``30c5b8a``, ``release_1_6.rst``);
the lane and the top's figures are those of release 1.5, whose top had its
two TopMetal2 tap bars 3 um apart. Lane run 9 and top run 16 come from the
release run of release 1.5 (``make
signoff`` on a clean checkout of commit ``ec13aea``, ``release_1_5.rst``);
the lane is the same as in release 1.4, whose top is recorded in
``release_1_4.rst`` alone. Lane run 8 and top run 15 come from the release run of release 1.3 (``make
signoff`` on a clean checkout of commit ``e394ba4``, ``release_1_3.rst``),
with the fill in; sign-off's slacks do not see the fill (``fill.rst``). Lane
run 7 and top run 14 come from the release run of release 1.2 (``make
signoff`` on a clean checkout of commit ``230a53a``, ``release_1_2.rst``),
with the controller's clock gate open in reset. Lane run 6 and top run 13 come
from ``make signoff`` on a clean checkout of commit ``cbaa793`` (the memory test and the balanced chains), whose sign-off
runs were repeated with ``--record``; they are not a release. Lane run 5 and top run 12 come from the release run of release 1.1 (``make
signoff`` on a clean checkout of commit ``7a16487``, ``release_1_1.rst``),
after the memory wrappers gained their test read path. Lane run 4 and top run
11 come from ``make signoff`` on a clean checkout of commit ``dc30b24``, on the
1:4 outline. The release run of release 1.0
(``make signoff`` on a clean checkout of commit ``e5a93cc``,
``release_1_0.rst``) gave the same figures for both rows. Lane run 3 and top run 6 were the
sign-off of the first outline at ``93302e0``. Top runs 7 to 10 were judged at
global route on the way to the new outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - lane
     - first placement, free port registers
     - detailed placement
     - +0.425
     - 0
     - n/a
     - n/a
     - n/a
     - 183,750
   * - lane
     - port registers pinned at the edge
     - detailed placement
     - +0.091
     - 0
     - -0.217 (ideal clock)
     - n/a
     - n/a
     - 183,750
   * - lane
     - 1: 53% outline, clock tree, hold repair
     - GDS
     - +0.75
     - 0
     - +0.07
     - 0
     - 0
     - 239,254
   * - lane
     - 2: port antenna diodes before global route
     - GDS, sign-off
     - +0.746
     - 0
     - +0.051
     - 0
     - 0
     - 239,920
   * - top
     - 0: placement on the first lane views
     - detailed placement
     - +1.083
     - 0
     - n/a
     - n/a
     - n/a
     - 286,620 (synthesis)
   * - top
     - 1: lanes at 1077.3 um, TopMetal2 trunks 16 um
     - detailed route
     - +1.116 (after the tree)
     - 0
     - +0.051
     - 530
     - 13,700
     - n/a
   * - top
     - 2: vias on a 10 nm grid, layer adjustments
     - GDS
     - +1.215
     - 0
     - +0.036
     - 0
     - 0
     - 391,790 (with fill)
   * - top
     - 3: TopMetal1 jumpers under the inner bar, scan port buffers
     - GDS
     - +1.281
     - 0
     - -0.012
     - 0
     - 64
     - n/a
   * - top
     - 4: stripes on the lane columns, hold margin 0.1
     - GDS
     - +1.296
     - 0
     - +0.062
     - 0
     - 0
     - n/a
   * - top
     - 5: trunks 24 um, rail stacks up to 10 cuts
     - GDS, sign-off
     - +1.197
     - 0
     - +0.042
     - 0
     - 0
     - n/a
   * - lane
     - 3: clock gates open during reset, kit memories named as macros
     - GDS, sign-off (PASS)
     - +0.725
     - 0
     - +0.049
     - 0
     - 0
     - 240,421
   * - top
     - 6: on the views of lane run 3
     - GDS, sign-off (PASS)
     - +1.050
     - 0
     - +0.076
     - 1
     - 0
     - 392,241

   * - lane
     - 4: 1:4 outline, banks south-east, test inputs free in the flow
     - GDS, ECO, sign-off (PASS)
     - +0.464
     - 0
     - +0.023
     - 0
     - 0
     - 244,180
   * - top
     - 7: 140 um spine, 400 um band
     - GDS
     - +0.915 (flow)
     - 0
     - +0.058 (flow)
     - 2 (Metal4, spine beside lane 1)
     - 0
     - n/a
   * - top
     - 8: 120 um spine kept for buses, 480 um band
     - GDS
     - +1.385 (flow)
     - 0
     - +0.091 (flow)
     - 0
     - 0
     - n/a
   * - top
     - 9: as 8, test inputs free in the flow
     - GDS
     - +1.045 (flow)
     - 0
     - +0.082 (flow)
     - 1 (Metal4, spine beside lane 1)
     - 0
     - n/a
   * - top
     - 10: 125 um spine, 470 um band
     - GDS, sign-off stopped before DRC (reset crossing unlisted in shift)
     - +1.232 (flow)
     - 0
     - +0.085 (flow)
     - 0
     - 0
     - n/a
   * - top
     - 11: tap stubs to the die edge
     - GDS, ECO, sign-off (PASS)
     - +1.174
     - 0
     - +0.100
     - 0
     - 0
     - 392,326
   * - lane
     - 5: test read path in the memory wrappers
     - GDS, ECO, sign-off (PASS)
     - +0.420
     - 0
     - +0.066
     - 0
     - 0
     - 247,421
   * - top
     - 12: on lane run 5
     - GDS, ECO, sign-off (PASS)
     - +1.138
     - 0
     - +0.076
     - 0
     - 0
     - 391,680
   * - lane
     - 6: memory test controller (``cbaa793``)
     - GDS, ECO, sign-off (PASS)
     - +0.188
     - 0
     - +0.040
     - 0
     - 0
     - 274,100
   * - top
     - 13: on lane run 6, balanced chains
     - GDS, ECO, sign-off (PASS)
     - +1.108
     - 0
     - +0.093
     - 0
     - 0
     - 392,490
   * - lane
     - 7: release 1.2 (``230a53a``)
     - GDS, ECO, sign-off (PASS)
     - +0.370
     - 0
     - +0.060
     - 0
     - 0
     - 275,477
   * - top
     - 14: on lane run 7, release 1.2
     - GDS, ECO, sign-off (PASS)
     - +1.342
     - 0
     - +0.089
     - 0
     - 0
     - 392,046
   * - lane
     - 8: release 1.3 (``e394ba4``), macros off the core edges, fill stage
     - GDS, ECO, fill, sign-off (PASS)
     - +0.286
     - 0
     - +0.024
     - 0
     - 0
     - 275,322
   * - top
     - 15: on lane run 8, release 1.3, fill stage
     - GDS, ECO, fill, sign-off (PASS)
     - +0.924
     - 0
     - +0.092
     - 0
     - 0
     - 393,093
   * - lane
     - 9: release 1.5 (``ec13aea``), as in release 1.4, fill ECO and refill
     - GDS, ECO, fill, fill ECO, refill, sign-off (PASS)
     - +0.340
     - 0
     - +0.058
     - 5
     - 0
     - 275,370
   * - top
     - 16: on lane run 9, release 1.5, eight-entry pairing FIFO
     - GDS, ECO, fill, fill ECO, refill, sign-off (PASS)
     - +0.957
     - 0
     - +0.060
     - 0
     - 0
     - 401,984
   * - lane
     - 10: release 1.6 (``30c5b8a``), as in release 1.5
     - GDS, ECO, fill, fill ECO, refill, sign-off (PASS)
     - +0.340
     - 0
     - +0.058
     - 5
     - 0
     - 275,370
   * - top
     - 17: on lane run 10, release 1.6, tap bars 5 um apart (TM2.bR)
     - GDS, ECO, fill, fill ECO, refill, sign-off (PASS)
     - +0.957
     - 0
     - +0.060
     - 0
     - 0
     - 401,984

Records
-------

- `First lane placement <lane_place_first.rst>`_: grid and port registers.
- `First mutant draw <mutants_first.rst>`_: survivors answered by tests.
- `Top grid and routing <top_route_first.rst>`_: off-grid vias, the inner
  supply bar and the IR drop of the band.
- `Second look at the mutant survivors <mutants_second.rst>`_: one lane
  survivor caught by pixels on every other cycle, nine reasoned unreachable.
- `Top sign-off closure <top_signoff_closure.rst>`_: gate simulation from
  random starts, the lanes and memories as black boxes in DRC and LVS, and the
  lanes' current in the top's IR drop.
- `Third look at the mutant survivors <mutants_third.rst>`_: six survivors
  proved equal to the RTL under legal inputs, top 93 still open.
- `Reshape to a 1:4 outline <reshape.rst>`_: the new lane and top outline,
  the tap stubs, the scan enable timed in shift, the lane fed at the trunk
  landings, with the five worst paths of each level.
- `Release 1.0 <release_1_0.rst>`_, `release 1.1 <release_1_1.rst>`_,
  `release 1.2 <release_1_2.rst>`_, `release 1.3 <release_1_3.rst>`_,
  `release 1.4 <release_1_4.rst>`_, `release 1.5 <release_1_5.rst>`_ and
  `release 1.6 <release_1_6.rst>`_: the release runs on clean checkouts of
  their commits.
- `Fill <fill.rst>`_: the fill stage of both levels, the density of every
  layer before and after, the timing with the fill, and the power, IR drop
  and current density of the filled layout.
- `Memory test <memory_test.rst>`_: the lanes' memory test controller, its
  planted faults, gate-level run, timing, power and mutants.
- `Stuck-at scan test <scan_test.rst>`_: the test on the netlists of release
  1.2 at 96.02%, against release 1.1, how the coverage was reached, and the
  checks of the test.

Pictures and excerpts
---------------------

- ``glm_lane_place.png``, ``glm_lane_route.png``: the lane after placement and
  after routing.
- ``glm_top_place.png``, ``glm_top_route.png``: the top after placement and
  after routing.
- ``glm_lane_signoff.txt``, ``glm_top_signoff.txt``: excerpts of the sign-off
  reports of the release 1.6 run, and ``glm_lane_release.txt``,
  ``glm_top_release.txt`` of its ``--release`` runs, written with
  ``own_checks.txt`` by ``excerpts.sh`` from the run's logs.
- ``signoff.csv``: the figures that the sign-off command records and compares.
- ``own_checks.txt``: the project's own checks, the equivalence proofs and the
  views' read-back of the same run.
- ``maps/``: IR-drop and current-density maps of both levels at 1.25 times
  the peak workload from the release 1.3 run, with their margins and the
  commit in ``maps.txt``.
