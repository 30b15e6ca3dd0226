Transition scan test
====================

The launch-on-capture transition test of ``glm_top`` is generated on the routed
netlists of the ECO stage of release 1.3 (``glm_top_7_eco.v`` and
``glm_lane_7_eco.v``) by ``dft/atpg/run_atpg.py --model transition`` with 8
threads. The model and the checks are those of the Scan test generation note
(Transition test). The target of 85% test coverage is not met. The limit is
the protocol, as shown below.

Result
------

Attempt 1 is the configuration of ``make transition-test-patterns`` (2,000
conflicts for each proof). Its report (``glm_top.transition.report``):

.. code-block:: text

   level          faults       DT       UD       AU       ND  test cov fault cov
   u_lane0        105960    75241     6915    21654     2150    75.97%    71.01%
   u_lane1        105960    75235     6915    21656     2154    75.96%    71.00%
   u_lane2        105960    75305     6915    21660     2080    76.03%    71.07%
   u_lane3        105960    75340     6915    21664     2041    76.07%    71.10%
   top            114370    66883    12377    33108     2002    65.58%    58.48%
   all            538210   368004    40037   119742    10427    73.87%    68.38%

   patterns 4765 (launch on capture)
   tester cycles 3417222, 136.689 ms at 25 MHz (2 + 4765 x (715 + 2) + 715)
   launch switching over 73232 nets off the clock network: most in pattern 1350
   (5101 flops, 19251 nets), mean 3610.1 flops, 15875.1 nets

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
   * - Conflict budget
     - 2,000
     - 2,000, then 20,000 for every ND fault
   * - Test coverage, uncollapsed and collapsed
     - **73.87%** and 72.46%
     - 74.79% and 73.58%
   * - Fault coverage, uncollapsed and collapsed
     - 68.38% and 65.67%
     - 69.19% and 66.64%
   * - DT, UD, AU, ND (uncollapsed)
     - 368,004, 40,037, 119,742, 10,427
     - 372,383, 40,319, 122,589, 2,919
   * - Patterns
     - 4,765
     - 6,437
   * - Tester time at 25 MHz
     - 3,417,222 cycles, 136.7 ms
     - 4,616,046 cycles, 184.6 ms
   * - Run time, 8 threads
     - 40 min 31 s
     - 69 min 24 s

Attempt 1 includes about 4 minutes that building the free-circuit simulator
took before that was fixed, so the same run now takes about 36 minutes. Both
runs shared the machine with other jobs (load average about 16 on 15 cores).
Attempt 2 stays at the make target's option ``DFT_TRANSITION_RETRY``.

AU and ND faults by cause, attempt 1, uncollapsed and collapsed:

.. code-block:: text

   AU    reset network                       2460       1849
   AU    memory inputs                       7008       2560
   AU    output ports                         402        140
   AU    test mode and clock gates           7854       5702
   AU    memory outputs                      3632       1792
   AU    held ports                         66062      60068
   AU    other                              32324      22853
   ND    test mode and clock gates             313        288
   ND    held ports                             1          1
   ND    other                              10113       9365
   scan path (SCD and SCE pins, scan_en tree) among them: 65629 uncollapsed, 60471 collapsed

What limits the coverage
------------------------

Of the 498,173 faults that are not UD, 119,742 are AU. Even if every ND fault
were detected, attempt 1 would reach only 75.96%. The AU groups come from the
protocol, not from the generator:

- ``scan_en`` is low at both fast pulses, so the ``SCD`` and ``SCE`` pins of
  every scan flop and the ``scan_en`` tree can neither launch nor capture. They
  are 65,629 faults (13.2% of the faults that are not UD), counted with the held
  ports. The free circuit detects them with ``scan_en`` high, so by the class
  definition they are AU, not UD. Without them the same patterns detect 85.08%
  of the rest (368,004 of 432,544). That figure only shows their share, and it
  is not the test coverage.
- In "other", 16,660 faults (attempt 2) lie behind flops that a held port loads
  at the launch. Those flops launch nothing, so S1 repeats the held value.
  The remaining "other" faults lie mostly behind flops whose next state equals
  their state in test mode, such as configuration registers, and on the
  ``CLK`` pins of such flops (2,180 in attempt 1).
- ``RESET_B`` never changes while ``rst_n`` is held. Of the 28,566 faults on
  ``RESET_B`` pins, 27,214 sit on pins tied high (flops without a reset) and are
  UD, and 1,352 are AU. The reset network accounts for 2,460 AU faults in all.

The ND faults are two-frame proofs that reach the conflict budget. Every fault
that 20,000 conflicts decided in a sample of top faults took 0.1 to 0.3 s, so
the retry of attempt 2 turned 7,508 ND faults (uncollapsed) into DT, AU or UD. Only a change
of protocol (launch on shift, or ``scan_en`` released through a pipelined
enable) or a test mode that lets the held inputs toggle would lift the AU
groups. A third attempt within the protocol was not made.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Small circuit against its exhaustive two-frame reference
       (``compare.py --model transition``)
     - 186 faults, 0 detection and 0 class differences, 0 ND
   * - The same with a copy of the generator that drops the launch condition
     - 87 detection and 27 class differences, fails
   * - ``compare.py --model transition --selftest``
     - passes, the corrupted copy fails with 1 and 1 differences
   * - LOC patterns at the gates, first 64 and 64 drawn with seed 1, routed
       netlists, attempt 1 and attempt 2
     - 128 patterns, 92,493 tester cycles (2 + 128 x 717 + 715), 0 mismatches
   * - ``--selftest`` of the bench on the attempt-1 patterns
     - the bit flipped at pattern 81, chain 19, position 357 is the only
       mismatch, the short chain file is rejected
   * - Planted ``u_lane0/_09991_/A1`` STR (lane, net ``_00345_``), first
       detected by pattern 63
     - fails at pattern 63 and at no earlier pattern (both attempts)
   * - Planted ``_06515_/A`` STF (top), first detected by pattern 63
     - fails at pattern 63 and at no earlier pattern (both attempts)
   * - Stuck-at patterns (release 1.3) through the changed bench
     - 128 patterns, 92,365 cycles, 0 mismatches, as before
   * - Stuck-at generation rerun with the changed generator, 8 threads
     - report, patterns, faults, chains, masks and candidates byte for byte
       equal to those of release 1.3 (8 min 20 s)
   * - ``make scan-test-selftest`` and ``make transition-test-selftest``
     - pass, the transition self-test in 58 s
   * - Read-back of the copied transition files (``--read-only --masks``)
     - 20 chains traced, 4,765 patterns, 0 masked bits as in the masks file

Launch window dump
------------------

``apply_patterns.py --dump-launch 1350`` applied only pattern 1350, the one
with the most switching, on a model built with tracing (36 min with 2 build
jobs), and wrote ``launch_1350.vcd`` (8.2 MB) from 1 ps before the launch
edge to the capture edge (28,740 ns to 28,748.333 ns). OpenROAD ``read_vcd``
stopped on the real timing variables of the memory models, which the runner
now leaves out of the dump. On that filtered file, ``read_vcd`` annotated
21,465 of 54,443 pins of ``glm_lane`` (scope ``scan_apply_tb/dut/dut/u_lane0``)
and 122,093 of 274,546 pins of ``glm_top`` (scope ``scan_apply_tb/dut/dut``).
The missing pins are those whose nets and cells have names that begin with an
underscore, which Verilator leaves out of a trace by default. The runner now
builds with ``--trace-underscore``, but that build did not finish within the
session, so full annotation is not shown.

What stays open
---------------

- The launch dump annotates only part of each netlist until the build with
  ``--trace-underscore`` has been run and read back with ``read_vcd``.

- The target of 85% is not met, for the reasons above.
- Attempt 2 takes 69 minutes, over the time allowed for the generation, and is
  not the make default.
- The patterns are checked at zero delay. The gate-level runs show that the
  launch and capture sequence and the planted late transitions behave as the
  model says, not that the paths meet 120 MHz.
- Only 128 of the patterns are applied at the gates.
- The model assumes an ideal load and unload, as the stuck-at test does.
