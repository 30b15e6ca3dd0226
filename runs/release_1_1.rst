Release 1.1
===========

Release 1.1 is commit ``7a164875c813a11d609d17d50d0560e7f6759233``
(``7a16487``). It adds the block's stuck-at scan test to release 1.0 and the
memory wrappers' test read path that the test needed (``scan_test.rst``). Its
figures come from the release run recorded here, on a clean checkout of that
commit with ``build/`` linked to an empty folder under ``/var/cache``. The
commits after it change only ``runs/`` and the README.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB, with the sign-off command
at version 1.6d. For its first twelve minutes a CI run of the same commit on a
fresh clone, with an empty HOME and no ``PDK_ROOT``, ran beside ``make
signoff`` (28 steps passed, 11 min 58 s), so the wall time of ``make signoff``
is longer than it would be alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Build and sign-off
     - ``make signoff`` (both levels to GDS and through the ECO stage, the
       lane's supply feed check, ``signoff run`` on the lane and on the top,
       the own checks, the equivalence proofs of both final netlists, the
       stuck-at scan test and ``make views``)
     - 42 min 38 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top``
       (31 checks); every own check, both proofs, the scan test and every view
       passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 2 min 53 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 5 min 44 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt,
       faults

The pending list (``signoff/pending``) is empty. The release runs read the
layouts, views and reports that ``make signoff`` built in the same checkout.
The checkout's working tree was clean after the run, so the layout pictures
and the integration tables were rebuilt byte for byte as committed.

The same release run on commit ``ee5550e``, which differs only in the
specification's paragraph on how pins are classed and in ``.ci/run``'s
default ``PDK_ROOT``, had given the same verdicts and every figure the same
apart from run times (``make signoff`` 37 min 08 s).

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_.

What the release bars changed
-----------------------------

- **DRC.** Both levels are over 10,000 cells (the lane has 10,476 logic and
  13,891 placed cells, the top 10,755 and 15,229 at its own level), so the
  release runs checked the kit's main rules only. The ordinary runs in the
  same checkout ran the main and the extra rules and passed (398 s for the
  lane, 707 s for the top).
- **Benches.** No extra bench is configured, so the release runs' bench,
  coverage and mutant figures are those of the ordinary runs.
- **Not applicable in both kinds of run:** ``frozen``, ``rebuilt``, ``faults``
  and, for the lane, ``levels``.

Figures
-------

The ``record`` check passed 17 of 17 items for the lane and 19 of 19 for the
top in both kinds of run, against ``signoff.csv`` as recorded after the
change by whole runs of both levels with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die
     - 1150.08 by 1164.24 um, 1,338,969 um2
     - 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2
   * - Setup slack, slow corner (8.333 ns)
     - +0.420 ns (+0.464 in 1.0)
     - +1.138 ns (+1.174)
   * - Hold slack, worst corner
     - +0.066 ns, fast (+0.023)
     - +0.076 ns, fast (+0.100)
   * - Clock insertion, skew, slow corner
     - 1.211 ns, 0.173 ns
     - 1.963 ns, 0.119 ns (lanes by their views)
   * - Standard-cell area, placed cells
     - 247,421 um2, 13,891
     - 391,680 um2, 15,229 at its own level
   * - Wire length, router violations, DRC markers
     - 753,551 um, 0, 0
     - 1,345,737 um, 0, 0
   * - Global route overflow (flow)
     - 0, tightest gcell 87%
     - 0, tightest gcell 89%
   * - Power at the workload
     - 19.07 mW
     - 86.48 mW, each lane at 19.07 mW
   * - Static IR drop (sign-off, ideal supplies)
     - 0.059%
     - 0.461%
   * - Bench: apply latency, pixels and pairs a cycle
     - 10 cycles, 4, 4
     - 10 cycles (spread 0), 4, 4
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.9%, 99.3%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 16 of 20

The two branches that the change adds (the ``test_mode`` arms of the wrappers'
multiplexers) are the new uncovered entries, as the design review expected
(U3).

Own checks in the same run (``own_checks.txt``):

- Utilization of the lane at the floorplan: 53.2% (53% +- 3).
- Flat timing across the hierarchy: func setup +0.420 ns (slow), hold
  +0.061 ns (fast); shift setup +7.970 ns, hold +0.061 ns; ``scan_en`` in
  shift setup +25.978 ns (slow), hold +0.061 ns (fast), enable pins reached
  2.169 to 15.140 ns after the clock (slow).
- Flat clock tree: insertion 2.123 ns and skew 0.273 ns (slow), 1.365 and
  0.198 (typical), 0.940 and 0.166 (fast), all 28 SRAM clock pins reached.
- Summed IR drop at 1.25 times the workload: VDD 5.78 mV (0.48%), VSS 7.81 mV
  (0.65%) against 24.0 mV; worst current density 47.1% of the allowed (top VSS
  TopMetal1).
- Scan shift through the routed netlists: 4 lane chains and 20 top chains.
- Reset: no unknown control output after reset, RTL and lane netlist.
- Equivalence of the final netlists: lane 1121 of 1121 points, 2205 of 2214
  registers (9 unread and removed by synthesis); top 543 of 543 points and
  4701 of 4701 registers.
- Stuck-at scan test: 2,194 patterns, test coverage 97.18% uncollapsed and
  97.34% collapsed (target 95%), fault coverage 92.92% and 91.53%, tester time
  103.1 ms at 25 MHz; 128 patterns applied through the chains of the routed
  netlists with no mismatch; the planted detected fault failed at its first
  pattern (63) and at none before, the planted AU fault behind a memory input
  passed (``scan_test.rst``). The pattern, chain, mask, fault and report files
  were the same byte for byte as those of the development run of the same
  netlists.
- Views: GDS, LEF, netlists, SPEF and Liberty at three corners and SDC for
  both modes of both levels, each read back with no fault; the integration
  tables equal the ones written from the layout; the test files handed off.

Not run or not met
------------------

- **Density rules.** Not met: no metal fill is drawn, and the chip adds it.
  The kit's density deck was run on the release 1.0 GDS only
  (``release_1_0.rst``); release 1.1 changes no supply or fill.
- **Extra DRC rules in the release runs.** Left out by the release bars; they
  passed in the ordinary runs of the same checkout.
- **Stuck-at test.** 13,193 faults are AU and 183 ND (``scan_test.rst``). The
  generator assumes an ideal load and unload, so faults that break the shift
  fail at the gates from the first pattern on. Transition-delay faults, the
  memory arrays and the data outputs are not tested. Only 128 of the 2,194
  patterns were applied at the gates in this run.
- **Mutants.** The top keeps the seven survivors of release 1.0 (1, 3, 4, 91,
  93, 105 and 107) with the answers of ``mutants_third.rst``; top 93 is not
  proven, and two reading steps of the top 1 proof are not proved. The lane's
  draw changed with the new RTL: its one survivor, 107, is the change that
  release 1.0's draw numbered 106 (``percent_level`` loaded in every cycle
  but the one with ``result_load``), which ``make mutant-proofs`` proves by
  induction (``mutants_third.rst``). ``make mutant-proofs`` was run again on
  the release 1.1 RTL, outside the release run, and every proof passed (lane
  6 and top 107 by equivalence with ``test_mode`` low, lane 106, top 91, top
  105 and the three parts of top 1 by induction).
- **Lane hold.** +0.066 ns at the fast corner. It meets the limit but lies below the
  flow's 0.1 ns target as the flow extracts it.
- **VSS drop** 0.65% summed, with the cause of its rise in 1.0 not separated,
  and no east TopMetal1 side on the VSS ring.
- **Flat timing.** 280 drivers that drive nothing are left without parasitics.
- **Own current-density check.** About 5,000 supply segments and vias a rail
  at the top are judged at one cut or the minimum width; connections into
  cell pins on Metal1 are not judged.
- **Views' parasitics.** The hand-off SPEF of the slow and fast corners
  scales the nominal extraction in resistance and capacitance.
- **Lane views at the top.** The top's sign-off times each lane by Liberty
  views from one nominal extraction at every corner; the flat timing check
  covers the paths across the lane edge.
- **``scan_out`` in equivalence.** The scan outputs, and at the top the scan
  paths through the lanes, are not compared in either level's equivalence;
  the scan shift check and the stuck-at test's gate-level run exercise them.
- **Top power.** Each lane counts with the 19.07 mW of its own run; the
  activity has no glitch power.
- **Sign-off's RTL check.** 36 lane and 24 top compare points rest on 20,000 random
  cycles there; the project's own proofs of the final netlists prove every
  point.
