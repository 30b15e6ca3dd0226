Memory test
===========

Each lane gained a March C- controller, ``glm_mbist``, that tests its five
macros at 120 MHz through their BIST pins (specification, Memory test). The
RTL change is commit ``cbaa793``, with the controller's clock gate held open
in reset by commit ``deba6f4``. This record gives what was run on them. No
release run was made, so nothing here is signed off.

Size and cycles
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - controller registers a lane
     - 89, plus 64 port B capture registers, 6 table read bits and 3 port
       registers (2,203 to 2,365 registers a lane)
     - synthesis of ``cbaa793``'s lane
   * - lane cells after synthesis
     - 12,038 (10,926 in release 1.1)
     - lane sign-off of the clean build of ``cbaa793``
   * - cycles
     - 81,929 (``mbist_done`` after edge 81,928), 0.683 ms at 120 MHz
     - sign-off bench run ``reset`` and ``make mbist-faults``

Planted faults
--------------

``make mbist-faults`` plants faults from the bench into the kit's memory
models of the RTL, at most one a lane, and checks that each sets its own
macro's flag and its lane's ``mbist_fail`` bit and no other, with
``mbist_done`` still after edge 81,928. All seven runs passed on ``deba6f4``:

.. list-table::
   :header-rows: 1

   * - Run
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - faults1
     - hist0 stuck cell
     - lut1 stuck cell
     - hist1 transition, port A
     - none
   * - faults2
     - none
     - hist1 transition, port B
     - lut2 transition
     - hist0 aliased addresses, port A
   * - faults3
     - hist1 aliased addresses, port B
     - none
     - lut0 aliased addresses
     - hist0 coupling in a word, port A
   * - faults4
     - hist0 coupling in a word, port B
     - lut2 coupling in a word
     - none
     - hist1 coupling between words, port A
   * - faults5
     - lut1 coupling between words
     - hist0 coupling between words, port B
     - lut0 transition
     - none
   * - modes
     - none
     - hist0 stuck cell
     - none
     - lut2 coupling in a word
   * - stops
     - hist1 coupling between words, port B
     - none
     - lut0 stuck cell
     - none

``modes`` adds restarts, ``test_mode`` and a stop and a reset in mid-test, and
``stops`` stops at the start and at the end. The bench's self-test (``make
mbist-faults-selftest``) plants a fault and expects none, and plants one on
``lut1`` and expects ``lut0``; both runs fail as they must::

    ERROR edge 10420: lane 0: fail flags 00001 after 00000, only 00000 may rise
    ERROR edge 76418: lane 2: fail flags 01000 after 00000, only 00100 may rise

Gate level
----------

``make mbist-gates`` runs the same bench with the four lanes replaced by a
lane netlist. On the routed netlist of the development build of ``cbaa793``'s
RTL (``eco/7_eco.v``) the fault-free test gave ``mbist_done`` at the same edge
with no fail bit, and ``hist1`` aliasing through port B planted in lane 2 set
``mbist_fail[2]``::

    run faults: 91221 edges, 1 tests finished, 716800 BIST port accesses checked, lane outputs seen in 4 lanes, flags in 0
    test: lane 2 fault hist1:alias_b, acted 75 times, flags not seen, mbist_fail 1

The flags have no name in a netlist, so only the ports are checked there.

Timing
------

The own check ``check-bist-timing`` times the flat top with the four routed
lanes and sign-off's parasitics of each corner, in mode ``func`` with the
same uncertainty and derates, and reports the memory test's paths apart from
the functional ones. On the clean build of ``cbaa793`` (``make
check-bist-timing``, with the check's script as committed after that run):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - controller into the BIST pins (1,220 pins)
     - +5.707 ns
     - +0.183 ns
     - +7.120 ns
     - +0.040 ns
   * - port B read data into the capture registers
     - +0.188 ns
     - +6.228 ns
     - +5.140 ns
     - +2.249 ns
   * - compare into the fail flags (20 flags)
     - +0.560 ns
     - +0.659 ns
     - +5.628 ns
     - +0.239 ns
   * - every path
     - +0.188 ns
     - +0.183 ns
     - +3.461 ns
     - +0.040 ns

The latest ``*_BIST_EN`` arrival is 4.287 ns after the clock at the slow
corner and 1.668 ns at the fast one, within the period that the sequence
leaves it. The lane's worst functional setup path, the two-port read into
``hist1_word``, has +0.278 ns in the lane's sign-off. A first layout had
+0.017 ns from the compare into the fail flags, because the expected word was
decoded behind its register and then crossed the lane twice. The expected
word is now a register of its own.

Power
-----

``check-test-power`` computes lane 0's power at the typical corner from the
gate-level activity of a whole memory test (SAIF from ``make mbist-gates``,
99.6% of which is the test) and, the same way, from the workload activity of
the lane's sign-off. On the development build of ``cbaa793``'s RTL:

.. list-table::
   :header-rows: 1

   * - Activity
     - Lane power
     - Macros
   * - peak workload (sign-off's activity)
     - 19.56 mW (sign-off gives 19.74 mW)
     - 11.7 mW
   * - memory test
     - 15.20 mW
     - 8.86 mW

The test stays below the workload, so the IR-drop and current-density check
at 1.25 times the workload covers it. The first attempt annotated only the
lane's ports, because the activity dump left out the cells; the check failed
on it (too few pins annotated) and the dump now traces the cells' pins.

With no test running the lane's workload power rose from 19.07 mW (release
1.1) to 20.27 mW with the controller on the free clock, and fell to 19.74 mW
once the controller's clock was gated (lane sign-off). The 28 ``*_BIST_CLK``
pins draw no internal power with their enables low, so they stay ungated.

Stuck-at test with the controllers
----------------------------------

``make scan-test`` on the routed netlists of the clean build of ``cbaa793``,
with the generator of commit ``e346d95``:

.. code-block:: text

   test coverage 96.01% meets the target of 95.0%
   fault coverage 92.19% uncollapsed, 91.71% collapsed
   patterns 3479 (3460 capture, 19 shift)
   tester cycles 2491681, 99.667 ms at 25 MHz (2 + 3479 x (715 + 1) + 715)
   masked unload bits 0

The first 64 and 64 random patterns through the real chains at the gates gave
no mismatch, the planted fault ``_06865_/A1`` SA0 failed first at its pattern
63, and ``u_lane0/_09881_/A`` SA0, behind a memory input, passed all 128.

Not run or not met
------------------

- At a release only the sign-off bench counts for mutants, and at the top it
  catches 25 of 30 (bar 26) and 14 of 20 in control logic (bar 14). Its
  misses in the controllers change what only the planted faults or a lane's
  own ``done`` show, and the top's ports carry the AND of the four lanes.
  With the planted-fault bench, which counts in ordinary runs, the top
  catches 27 and 17.
- Lane 1's ``bist_write`` without reset survives in every run. It changes a
  BIST pin only while ``*_BIST_EN`` is low.
- No release run was made on these commits.
