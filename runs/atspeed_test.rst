At-speed test
=============

The block's at-speed test is a launch-on-capture transition-delay test of the
flat top with its four lanes, run on the same chains and held ports as the
stuck-at test (specification, Test, At-speed test). It is generated on the
routed netlists of the fill ECO stage by ``dft/atpg/run_atpg.py --model
transition`` with 8 threads, applied in part to the gates, and its busiest
pattern is measured for power. The model, the collapse rules and the checks
are in the Scan test generation notes (Transition test).

Result
------

The figures come from ``make transition-test`` inside the release run of
release 1.4 (``release_1_4.rst``), on the netlists of the fill ECO stage.
The report (``glm_top.transition.report``):

.. code-block:: text

   level          faults       DT       UD       AU       ND  test cov fault cov
   u_lane0        105976    68728     6915    21234     9099    69.38%    64.85%
   u_lane1        105976    68666     6915    21221     9174    69.32%    64.79%
   u_lane2        105976    68846     6915    21229     8986    69.50%    64.96%
   u_lane3        105976    68804     6915    21228     9029    69.46%    64.92%
   top            114610    54498    12275    32197    15640    53.25%    47.55%
   all            538514   329542    39935   117109    51928    66.10%    61.19%

   AU    reset network                       2439       1829
   AU    memory inputs                       6928       2536
   AU    output ports                         328        140
   AU    test mode and clock gates           8196       5916
   AU    memory outputs                      3632       1792
   AU    held ports                         65740      59858
   AU    other                              29846      21662
   ND    test mode and clock gates            314        287
   ND    other                               9896       9195
   ND    clock network                      41718      17360
   scan path (SCD and SCE pins, scan_en tree) among them: 65372 uncollapsed, 60326 collapsed
   other, behind a flop that a held port loads at the launch: 16706 AU, 78 ND uncollapsed

   patterns 4775 (launch on capture)
   tester cycles 3424392, 136.976 ms at 25 MHz (2 + 4775 x (715 + 2) + 715)
   launch switching over 73296 nets off the clock network: most in pattern 2124
   (5291 flops, 18929 nets), mean 3611.5 flops, 15916.5 nets
   test coverage 66.10% uncollapsed, 68.24% collapsed
   fault coverage 61.19% uncollapsed, 61.86% collapsed

.. list-table::
   :header-rows: 1

   * - Figure
     - Stuck-at test
     - At-speed test
   * - Faults, uncollapsed
     - 538,514
     - 538,514
   * - Test coverage, uncollapsed (target)
     - 96.18% (95%)
     - **66.10%** (85%)
   * - Patterns
     - 3,753
     - 4,775
   * - Tester time at 25 MHz
     - 2,687,865 cycles, 107.5 ms
     - 3,424,392 cycles, 137.0 ms
   * - Both tests
     - 6,112,257 cycles, 244.5 ms
     -

The run took 39 min 51 s with 8 threads. A run of the same generator on the
same netlists with 6 threads, before the release, gave the same report.

The target of 85% test coverage is not met. Three groups of faults set the
limit, and each comes from the protocol rather than from the generator:

- ``scan_en`` is low at both fast pulses, so the ``SCD`` and ``SCE`` pins of
  every scan flop and the ``scan_en`` tree can neither launch nor capture.
  They are AU (the free circuit detects them with ``scan_en`` high) and make
  about 65,000 faults, 13% of those that are not UD.
- A late edge on a clock-network pin moves both fast pulses alike, which a
  logic model cannot show. These faults are not targeted and count as ND
  (cause clock network, about 42,000 faults, 8%). With the earlier model of
  a lost capture pulse they were mostly detected, and the coverage was
  73.87% on the release 1.3 netlists.
- About 16,700 faults lie behind flops that a held port loads at the launch,
  so S1 repeats the held value and nothing launches. ``RESET_B`` never
  changes while ``rst_n`` is held.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Netlists and model
     - Test coverage, uncollapsed
     - Patterns, tester time
     - Run time, 8 threads
   * - 1, 2,000 conflicts a proof
     - release 1.3, clock pins as a lost capture pulse
     - 73.87%
     - 4,765, 136.7 ms
     - 40 min 31 s
   * - 2, ND faults tried again at 20,000 conflicts
     - the same
     - 74.79%
     - 6,437, 184.6 ms
     - 69 min 24 s
   * - 3, 2,000 conflicts a proof (the make default)
     - fill ECO netlists, clock pins ND
     - 66.10%
     - 4,775, 137.0 ms
     - 38 min 52 s (6 threads)

Attempt 2 shows that the ND faults outside the clock network are two-frame
proofs that reach their budget, and that a larger budget gains under one
point for 69 minutes, so it stays an option (``DFT_TRANSITION_RETRY``).
Attempt 3 is the release configuration. Even if every ND fault of the
release run were detected, the clock network's included, the coverage would
be 76.5%, so no attempt within the protocol can reach 85%. A
higher figure needs another protocol (launch on shift, or a pipelined
``scan_en``) or a test mode in which the held inputs may toggle, which the
specification does not allow. ``make transition-test-target`` checks the
85% target and fails, and ``make signoff`` guards a floor of 64%.

Launch-cycle power
------------------

The generator names pattern 2124 as the busiest: 5,291 flops change at the
launch and 18,929 nets off the clock network differ between launch and
capture (the mean is 3,611.5 flops and 15,916.5 nets). ``check-launch-power``
dumps that pattern from its launch edge to its capture edge (8.334 ns) on the
routed netlists, measures each level on its final layout at the typical
corner beside the workload by the same method, solves both power grids at
that power with the sign-off sources, and judges the drop and the current
density at 1.25 times it. The same solver on the workload gives sign-off's
drops and currents within 0.2%.

.. code-block:: text

   level                   launch (mW)  workload (mW)   ratio
   top, own cells               51.607         10.228    5.05
   worst lane (u_lane3)         30.556         19.931    1.53
   sum of lanes                119.423         79.724    1.50
   block                       171.030         89.952    1.90
   flops switching at the launch: 5291 in the dump, 5291 by the generator's count
   VDD: 11.59 mV, 0.97% of 1.2 V, margin 12.41 mV, limit reached at 2.07 x this power
   VSS: 13.91 mV, 1.16% of 1.2 V, margin 10.09 mV, limit reached at 1.73 x this power
   Current density: worst 93.1% of the allowed (top VSS TopMetal1), limit reached at 1.07 x this power

Both limits hold, so the pattern fill is not constrained. The current
density has the least margin, in the top's VSS TopMetal1 stripe above the
south tap, which is also the workload's worst segment (49.4%). With a
preliminary pattern set on the release 1.3 layout, the pattern with the most
switching nets drew less current (93.3%) than the one with the most switching
flops (96.0%), because flops and their clock pins draw most of the launch
power, so the check takes the pattern with the most switching flops. The
dump annotates about 96% of each level's pins.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Small circuit against its exhaustive two-frame reference
       (``make transition-test-selftest``, CI)
     - 186 faults, 0 detection and 0 class differences, ND only on the clock
       pins as in the reference; the corrupted copy fails with 1 and 1
       differences
   * - Launch-on-capture patterns at the gates, first 64 and 64 drawn with
       seed 1, routed netlists of the fill ECO stage
     - 128 patterns, 0 mismatches (release run)
   * - Planted slow-to-rise on ``u_lane0/_09991_/A1`` (lane) and slow-to-fall
       on ``_06580_/A`` (top), each first detected by pattern 63
     - each fails at pattern 63 and at no earlier pattern; the unplanted
       netlists pass the same patterns (release run)
   * - Planted fault with a wrong expectation, damaged pattern and masks
       files (self-test)
     - each fails
   * - Hand-off copies in ``build/views/glm_top/test``
     - equal to the generator's files, read back with the chains traced
   * - Launch-cycle power, drop and current density
     - passes; its self-test fails on a missing lane scope and on a drop
       scaled past the limit
   * - Stuck-at generation after the generator changed
     - the stuck-at report of the release run (96.18%) comes from the same
       generator, whose stuck-at path is unchanged

What stays open
---------------

- The target of 85% is not met, for the reasons above.
- Clock-network faults are not modelled, and they lower the coverage.
- The patterns are checked at zero delay. The gate-level runs show that the
  launch and capture sequence and the planted late transitions behave as the
  model says, not that the paths meet 120 MHz, which mode ``atspeed`` times.
- Only 128 of the patterns are applied at the gates.
- The launch-cycle check is static: the droop right after the launch edge
  and glitch power are not analysed.
- The model assumes an ideal load and unload, as the stuck-at test does.
