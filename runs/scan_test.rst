Stuck-at scan test
==================

The block's stuck-at test is generated on the routed netlists of the ECO stage
by the project's own generator (``dft/atpg``, on KyuPy and a SAT solver), and
part of its patterns are applied to the gates through the real chains. The
figures below come from ``make scan-test`` inside the release run of release
1.2 (``release_1_2.rst``), on a clean checkout of commit ``230a53a`` with 8
threads (``DFT_THREADS``). Release 1.2 adds the memory test controllers, whose
flops join the chains, and balances the 20 chains.

Result
------

.. code-block:: text

   level          faults       DT       UD       AU       ND  test cov fault cov
   u_lane0        105376    97066     3577     4703       30    95.35%    92.11%
   u_lane1        105376    97072     3577     4703       24    95.36%    92.12%
   u_lane2        105376    97071     3577     4703       25    95.36%    92.12%
   u_lane3        105376    97075     3577     4703       21    95.36%    92.12%
   top            113510   104910     7080     1473       47    98.57%    92.42%
   all            535014   493194    21388    20285      147    96.02%    92.18%

   patterns 3658 (3636 capture, 22 shift)
   tester cycles 2619845, 104.794 ms at 25 MHz (2 + 3658 x (715 + 1) + 715)
   masked unload bits 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Faults, uncollapsed and collapsed
     - 496,668 and 358,705
     - 535,014 and 382,710
   * - Test coverage, uncollapsed (target 95%)
     - 97.18%
     - **96.02%**
   * - Test coverage, collapsed
     - 97.34%
     - 97.05%
   * - Fault coverage, uncollapsed and collapsed
     - 92.92% and 91.53%
     - 92.18% and 91.71%
   * - Patterns (capture and shift)
     - 2,194 (2,177 and 17)
     - 3,658 (3,636 and 22)
   * - Chains, longest
     - 16 of 550 or 551 and 4 of 1,171 to 1,173
     - 20 of 714, one of 715
   * - Tester time at 25 MHz, with the two release pulses
     - 2,576,931 cycles, 103.1 ms
     - 2,619,845 cycles, 104.8 ms

Balancing cut the cycles of a pattern from 1,174 to 716. The controllers add
about 9,600 faults to each lane, and the pattern count rose by two thirds, so the tester time stayed
about where it was. A routed top built on the lanes of release 1.1 with the
balanced chains took 2,186 patterns and 59.2 ms at 97.19%, which shows the
share of each change.

The lanes' test coverage fell from 96.8% to 95.4%. Their new AU faults sit on
the memory inputs that test mode gates off (the BIST enables, now driven
rather than tied) and on the inputs of the port B capture registers, whose
clock gate stays shut in test mode (the causes memory inputs and memory
outputs grew by about 1,000 and 540 faults a lane).

AU and ND faults by cause, uncollapsed and collapsed:

.. code-block:: text

   AU    reset network                       1531       1226
   AU    memory inputs                       9772       4660
   AU    output ports                         338        140
   AU    test mode and clock gates           3568       2645
   AU    memory outputs                      4392       1744
   AU    held ports                           526        104
   AU    other                                158         48
   ND    reset network                         45         16
   ND    other                                102         88

The UD faults proved without a solver are 17,382 tie-net faults at the tie's
own value and 2,176 faults on pins that drive nothing (collapsed).

How the coverage was reached
----------------------------

The first run, on the release 1.0 netlists, reached 93.55% test coverage.
In test mode every memory enable is held low, so the logic that computes the
addresses and the write data reached nothing but macro pins, and the logic
behind the read ports saw unknown values; about 1.16 million unload bits were
masked. Release 1.1 made each memory wrapper return, while ``test_mode`` is
high, its write data with the addresses, enables and write strobe folded onto
bits that the read data registers keep (specification, Test). Release 1.2
extends the fold to every BIST input. No unload bit has been masked since.

A deterministic round of more patterns than the fault simulator's width of 256
stopped the generator on the first release 1.2 netlists. Such a round is now
simulated in slices of 256 (commit ``e346d95``).

Checks of the test
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cell models: every cell of the netlists simulated on every input
       combination with X against its Liberty function
     - equal; a model with one AND turned into an OR fails (CI)
   * - Small circuit (``tests/cases/atpg_small``, 26 cells) against an
       exhaustive simulation written separately
     - all 186 faults have the same detecting patterns and class, none ND;
       a corrupted copy fails (CI)
   * - Patterns at the gates: the first 64 and 64 more drawn with seed 1,
       through the real chains of the routed netlists
     - 128 patterns, 0 mismatches
   * - Planted detected fault ``_06791_/A`` stuck at 1, first detected by
       pattern 63
     - fails at pattern 63 and at no earlier pattern
   * - Planted AU fault ``u_lane0/_09872_/A`` stuck at 0, behind a memory
       input
     - passes all 128 patterns
   * - Small circuit at the gates, clean and with both planted faults
     - pass (CI)

What stays open
---------------

- 147 faults are ND: their proofs ran out of the 20,000-conflict budget.
- The generator assumes an ideal load and unload. A fault on the scan path or
  the clock network breaks the shift itself, so at the gates it fails from the
  first pattern on, not first at the pattern that the generator names. The
  planted-fault check takes a fault first detected at pattern 8 or later to
  stay clear of them.
- Only 128 of the 3,658 patterns are applied at the gates.
- The fold can hide a fault for some patterns when two of its inputs flip
  together (design review, U2 cases). No single fault is hidden on every
  pattern, and the generator's simulation of the netlist counts what it hides.
- Transition-delay faults, at-speed capture and the data outputs are not
  tested. The memory arrays are covered by the memory test instead
  (``memory_test.rst``).
