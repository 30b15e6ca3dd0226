Stuck-at scan test
==================

Release 1.0 paid for full scan but had no pattern set. The block's stuck-at
test was generated on the routed netlists of the ECO stage by the project's own
generator (``dft/atpg``, on KyuPy and a SAT solver), its patterns were applied
to the gates through the real chains, and the coverage was closed with one RTL
change in the memory wrappers. The figures below come from ``make scan-test``
inside the release run of release 1.1 (``release_1_1.rst``), on a clean checkout
of commit ``7a16487`` with 8 threads (``DFT_THREADS``).

First run: 93.6%
----------------

The first run, on the release 1.0 netlists, reached 93.55% test coverage over
the uncollapsed faults (94.58% collapsed), below the 95% target. Its report
put the loss on the memories:

.. code-block:: text

   AU    memory inputs                      21892      11226
   AU    memory outputs                      2656       2464
   AU    reset network                       1184        966

In test mode every memory enable is held low, so the logic that computes the
addresses and the write data reached nothing but macro pins, and the logic
behind the read ports saw unknown values. About 1.16 million unload bits were
masked.

Fix
---

Each memory wrapper now returns, while ``test_mode`` is high, its write data
with the addresses, enables and write strobe folded onto bits that the read
data registers keep (specification, Test). The read data registers then
capture the macro's inputs, and the logic behind them sees known values.
Functional mode is unchanged: the wrappers' bench (``make memory-fold``)
checks both modes against the specification's table, the sign-off bench,
mutants and equivalence pass as before, and the design review added rows U1
to U6. The cost is one multiplexer on every read data bit, about 0.19 ns on
the two-port read path (lane setup slack +0.464 ns before, +0.420 ns after),
and about 230 cells a lane.

Result
------

.. code-block:: text

   level          faults       DT       UD       AU       ND  test cov fault cov
   u_lane0         95800    89140     3699     2921       40    96.79%    93.05%
   u_lane1         95800    89138     3699     2921       42    96.78%    93.05%
   u_lane2         95800    89139     3699     2921       41    96.78%    93.05%
   u_lane3         95800    89153     3699     2921       27    96.80%    93.06%
   top            113468   104919     7007     1509       33    98.55%    92.47%
   all            496668   461489    21803    13193      183    97.18%    92.92%

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - Faults, uncollapsed and collapsed
     - 499,784 and 355,576
     - 496,668 and 358,705
   * - Test coverage, uncollapsed (target 95%)
     - 93.55%
     - **97.18%**
   * - Test coverage, collapsed
     - 94.58%
     - 97.34%
   * - Fault coverage, uncollapsed and collapsed
     - 88.77% and 88.78%
     - 92.92% and 91.53%
   * - Patterns (capture and shift)
     - 1,898 (1,877 and 21)
     - 2,194 (2,177 and 17)
   * - Tester time at 25 MHz
     - 89.2 ms
     - 2,576,929 cycles, 103.1 ms
   * - Masked unload bits
     - 1,156,232
     - 0

The first run used a SAT budget of 2,000 conflicts, the later ones 20,000.
The counts before the fix include the memory macros' own pins, which the
fault list no longer holds.

AU and ND faults by cause, uncollapsed and collapsed:

.. code-block:: text

   AU    reset network                       1213        992
   AU    memory inputs                       5800       4260
   AU    output ports                         444        164
   AU    test mode and clock gates           2812       2094
   AU    memory outputs                      2232       1184
   AU    held ports                           521        103
   AU    other                                171         49
   ND    reset network                         23         11
   ND    other                                160        101

The memory inputs left are the macro pins that the fold leaves out (``A_REN``,
the gated enables, the tied BIST and delay pins) and their tie cells; the
memory outputs left are the read data arms of the wrappers' multiplexers. The
UD faults proved without a solver are 18,004 tie-net faults at the tie's own
value and 2,140 faults on pins that drive nothing (collapsed).

Checks of the test
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cell models: every cell of the netlists simulated on every input
       combination with X against its Liberty function
     - 52 cells equal; a model with one AND turned into an OR fails (CI)
   * - Small circuit (``tests/cases/atpg_small``, 26 cells) against an
       exhaustive simulation written separately
     - all 186 faults have the same detecting patterns and class, none ND;
       a corrupted copy fails (CI)
   * - Patterns at the gates: the first 64 and 64 more drawn with seed 1,
       through the real chains of the routed netlists
     - 128 patterns, 0 mismatches
   * - Planted detected fault ``_07384_/A`` stuck at 1, first detected by
       pattern 63
     - fails at pattern 63 and at no earlier pattern
   * - Planted AU fault ``u_lane0/_08991_/A`` stuck at 0, behind a memory
       input
     - passes all 128 patterns
   * - Small circuit at the gates, clean and with both planted faults
     - pass (CI)

In development, all 1,898 patterns of the first run also passed at the gates
(3 min 39 s of simulation), and two faults planted by hand in a lane and in
the top failed at exactly their first detecting patterns.

What stays open
---------------

- 183 faults are ND: their proofs ran out of the 20,000-conflict budget.
- The generator assumes an ideal load and unload. A fault on the scan path or
  the clock network breaks the shift itself, so at the gates it fails from the
  first pattern on, not first at the pattern that the generator names. On the
  small circuit 13 of 63 faults tried one at a time were such faults. The
  planted-fault check takes a fault first detected at pattern 8 or later to
  stay clear of them.
- The fold can hide a fault for some patterns when two of its inputs flip
  together (design review, U2 cases). No single fault is hidden on every
  pattern, and the generator's simulation of the netlist counts what it hides.
- Transition-delay faults, at-speed capture, the memory arrays and the data
  outputs are not tested.
- The tester cycle count leaves out the clock pulses that release the reset
  synchronizer before the first load (the gate-level check gives 8).
