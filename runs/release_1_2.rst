Release 1.2
===========

Release 1.2 is commit ``230a53a`` (``git rev-parse 230a53a`` gives the full
name). It adds to release 1.1 a March C- memory test of the five macros in
each lane (``memory_test.rst``), balanced scan chains and the stuck-at test
on the new netlists (``scan_test.rst``), and a sign-off bench that compares
the four lanes in test mode. Its figures come from the release run recorded
here, on a clean checkout of that commit with ``build/`` linked to an empty
folder under ``/var/cache``. The commits after it change only ``runs/`` and
the README.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB, with the sign-off command
at version 1.6d. For its first 13 minutes a CI run of the same commit on a
fresh clone, with an empty HOME, ran beside ``make signoff`` (30 steps passed,
12 min 59 s), so the wall time of ``make signoff`` is longer than it would be
alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Build and sign-off
     - ``make signoff`` (both levels to GDS and through the ECO stage, the
       lane's supply feed check, ``signoff run`` on the lane and on the top,
       the own checks with the memory test's timing and power, the
       planted-fault memory test at RTL and at the gates, scan shift, reset,
       the equivalence proofs of both final netlists, the stuck-at scan test
       and ``make views``)
     - 51 min 43 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top``
       (31 checks); every own check, both proofs, the memory test, the scan
       test and every view passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 3 min 26 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 6 min 30 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt,
       faults

The pending list (``signoff/pending``) is empty. The release runs read the
layouts, views and reports that ``make signoff`` built in the same checkout.
The checkout's working tree was clean after the run, so the layout pictures
and the integration tables were rebuilt byte for byte as committed. Every
figure of the own checks, the scan test and the views equalled that of a
development build of the same RTL and flow, apart from run times, and the
pattern, chain, mask, fault and report files of the scan test were the same
byte for byte.

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_.

What the release bars changed
-----------------------------

- **DRC.** Both levels are over 10,000 cells, so the release runs checked the
  kit's main rules only. The ordinary runs in the same checkout ran the main
  and the extra rules and passed (429 s for the lane, 762 s for the top).
- **Benches.** The planted-fault memory test bench is each level's extra
  bench and counts only in the ordinary runs. By the design's own bench alone
  the top catches 27 of 30 mutants (bar 26) and 15 of 20 in control logic
  (bar 14), and the lane 29 of 30 and 18 of 20; the ordinary runs, with the
  extra bench, give the top 28 and 17 and the lane 29 and 20. Coverage by the
  own bench alone is 99.8% of lines and 98.8% of branches at the top, 99.7%
  and 97.9% in the lane.
- **Not applicable in both kinds of run:** ``frozen``, ``rebuilt``, ``faults``
  and, for the lane, ``levels``.

Figures
-------

The ``record`` check passed 17 of 17 items for the lane and 19 of 19 for the
top in both kinds of run, against ``signoff.csv`` as recorded from whole runs
of both levels with ``--record`` on a development build of the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die
     - 1150.08 by 1164.24 um, 1,338,969 um2
     - 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2
   * - Setup slack, slow corner (8.333 ns)
     - +0.370 ns (+0.420 in 1.1)
     - +1.342 ns (+1.138)
   * - Hold slack, worst corner
     - +0.060 ns, fast (+0.066)
     - +0.089 ns, fast (+0.076)
   * - Clock insertion, skew, slow corner
     - 1.108 ns, 0.130 ns
     - 1.856 ns, 0.271 ns (lanes by their views)
   * - Standard-cell area, placed cells
     - 275,477 um2, 15,137
     - 392,046 um2, 15,225 at its own level
   * - Wire length, router violations, DRC markers
     - 948,141 um, 0, 0
     - 1,378,383 um, 0, 0
   * - Global route overflow (flow)
     - 0, tightest gcell 98%
     - 0, tightest gcell 87%
   * - Power at the workload
     - 20.37 mW (19.07 in 1.1)
     - 91.73 mW, each lane at 20.37 mW
   * - Static IR drop (sign-off, ideal supplies)
     - 0.093%
     - 0.485%
   * - Bench: apply latency, pixels and pairs a cycle
     - 10 cycles, 4, 4
     - 10 cycles (spread 0), 4, 4

Own checks in the same run (``own_checks.txt``):

- Utilization of the lane at the floorplan: 54.9% (53% +- 3), against 53.2%
  in release 1.1, for the controllers and the port B capture registers.
- Flat timing across the hierarchy: func setup +0.370 ns (slow), hold
  +0.060 ns (fast); shift setup +7.968 ns, hold +0.089 ns; ``scan_en`` in
  shift setup +26.051 ns (slow), hold +0.198 ns (fast), enable pins reached
  2.246 to 15.027 ns after the clock (slow). Every driver was annotated.
- Flat clock tree: insertion 2.100 ns and skew 0.361 ns (slow), 1.325 and
  0.231 (typical), 0.895 and 0.157 (fast), all 56 macro clock pins reached
  (28 functional and 28 BIST clock pins).
- Memory test timing: BIST pins setup +5.762 ns and hold +0.252 ns (slow),
  hold +0.060 ns (fast); port B capture setup +0.456 ns; compare setup
  +2.899 ns, hold +0.241 ns (fast); latest ``*_BIST_EN`` 4.693 ns (slow).
- Memory test power: lane 0 draws 15.93 mW over a whole test against
  20.19 mW at the workload, computed the same way.
- Memory test bench: seven planted-fault runs and the self-test as claimed;
  at the gates the fault-free test finished at the same edge with no fail
  bit and one planted fault set its lane's bit.
- Summed IR drop at 1.25 times the workload: VDD 5.80 mV (0.48%), VSS 8.67 mV
  (0.72%) against 24.0 mV; worst current density 50.0% of the allowed (top VSS
  TopMetal1).
- Scan shift through the routed netlists: 4 lane chains of 599 and 20 top
  chains of 714 (one of 715).
- Reset: no unknown control output after reset, RTL and lane netlist.
- Equivalence of the final netlists: lane 1129 of 1129 points, 2400 of 2409
  registers (9 unread and removed by synthesis); top 552 of 552 points and
  4708 of 4708 registers.
- Stuck-at scan test: 3,658 patterns, test coverage 96.02% uncollapsed and
  97.05% collapsed (target 95%), fault coverage 92.18% and 91.71%, tester
  time 104.8 ms at 25 MHz; 128 patterns through the chains of the routed
  netlists with no mismatch; the planted detected fault failed at its first
  pattern (63) and at none before, the planted AU fault behind a memory input
  passed (``scan_test.rst``).
- Views: GDS, LEF, netlists, SPEF and Liberty at three corners, each written
  in a session of its own, and SDC for both modes of both levels, each read
  back with no fault; the integration tables equal the ones written from the
  layout; the test files handed off.

Not run or not met
------------------

- **Density rules.** Not met: no metal fill is drawn, and the chip adds it.
  The kit's density deck was run on the release 1.0 GDS only
  (``release_1_0.rst``).
- **Extra DRC rules in the release runs.** Left out by the release bars; they
  passed in the ordinary runs of the same checkout.
- **Memory test.** Data retention, the bit-mask pins, dynamic and linked
  faults and faults that only a simultaneous access to both ports shows are
  not tested. Three top mutants in the controllers (7, 90, 101) show only
  with a memory fault and are caught by the planted-fault bench alone, and
  top 99 (a BIST write strobe without reset) survives every bench; it is
  argued from the RTL, not proved (``memory_test.rst``).
- **Stuck-at test.** 20,285 faults are AU and 147 ND (``scan_test.rst``). The
  generator assumes an ideal load and unload. Transition-delay faults and the
  data outputs are not tested. Only 128 of the 3,658 patterns were applied at
  the gates. The tester time did not fall: balancing cut a pattern from 1,174
  to 716 cycles, and the controllers' faults raised the pattern count from
  2,194 to 3,658.
- **Mutants.** The functional survivors of release 1.1 keep their answers
  (``mutants_third.rst``). ``make mutant-proofs`` and its self-test were run
  again outside the release run, with the proofs adapted to the memory test's
  ports (commit ``c3426a6``), and passed. Top 4, 6, 92 and 96 of this
  draw are release 1.1's top 3, 4, 91 and 93.
- **Lane hold.** +0.060 ns at the fast corner. It meets the limit but lies
  below the flow's 0.1 ns target as the flow extracts it.
- **Lane power.** 20.37 mW against 19.74 mW on the clean build of commit
  ``cbaa793``, whose controller clock gate did not open in reset; the
  difference was not traced to the gate or to the layout.
- **VSS drop** 0.72% summed, and no east TopMetal1 side on the VSS ring.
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
- **Top power.** Each lane counts with the 20.37 mW of its own run; the
  activity has no glitch power.
- **Sign-off's RTL check.** 36 lane and 24 top compare points rest on 20,000
  random cycles there; the project's own proofs of the final netlists prove
  every point.
