Memory test
===========

Each lane gained a March C- controller, ``glm_mbist``, that tests its five
macros at 120 MHz through their BIST pins (specification, Memory test). The
RTL change is commit ``cbaa793``, with the controller's clock gate held open
in reset by commit ``deba6f4``. Release 1.2 (commit ``230a53a``) carries it,
and the figures below come from ``make signoff`` in its release run
(``release_1_2.rst``) unless a row says otherwise.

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
     - 12,034 (10,926 in release 1.1)
     - lane sign-off, release run
   * - cycles
     - 81,929 (``mbist_done`` after edge 81,928), 0.683 ms at 120 MHz
     - sign-off bench run ``reset`` and ``make mbist-faults``

Planted faults
--------------

``make mbist-faults`` plants faults from the bench into the kit's memory
models of the RTL, at most one a lane, and checks that each sets its own
macro's flag and its lane's ``mbist_fail`` bit and no other, with
``mbist_done`` still after edge 81,928. All seven runs passed in the
release run:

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
lane netlist. On the routed lane netlist of the release run (``eco/7_eco.v``)
the fault-free test gave ``mbist_done`` at the same edge with no fail bit, and
``hist1`` aliasing through port B planted in lane 2 set ``mbist_fail[2]``::

    run faults: 91221 edges, 1 tests finished, 716800 BIST port accesses checked, lane outputs seen in 4 lanes, flags in 0
    test: lane 2 fault hist1:alias_b, acted 75 times, flags not seen, mbist_fail 1

The flags have no name in a netlist, so only the ports are checked there.

Timing
------

The own check ``check-bist-timing`` times the flat top with the four routed
lanes and sign-off's parasitics of each corner, in mode ``func`` with the
same uncertainty and derates, and reports the memory test's paths apart from
the functional ones.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - controller into the BIST pins (1,220 pins)
     - +5.762 ns
     - +0.252 ns
     - +7.172 ns
     - +0.060 ns
   * - port B read data into the capture registers (256 pins)
     - +0.456 ns
     - +6.239 ns
     - +5.298 ns
     - +2.248 ns
   * - compare into the fail flags (20 flags)
     - +2.899 ns
     - +0.664 ns
     - +6.245 ns
     - +0.241 ns
   * - every path
     - +0.370 ns
     - +0.252 ns
     - +3.483 ns
     - +0.060 ns

The latest ``*_BIST_EN`` arrival is 4.693 ns after the clock at the slow
corner and 1.778 ns at the fast one, within the period that the sequence
leaves it. On the clean build of ``cbaa793`` the port B capture had +0.188 ns
and the compare +0.560 ns. A first layout had +0.017 ns from the compare into
the fail flags, because the expected word was decoded behind its register and
then crossed the lane twice. The expected word is now a register of its own.

Power
-----

``check-test-power`` computes lane 0's power at the typical corner from the
gate-level activity of a whole memory test (SAIF from ``make mbist-gates``,
99.6% of which is the test) and, the same way, from the workload activity of
the lane's sign-off.

.. list-table::
   :header-rows: 1

   * - Activity
     - Lane power
     - Macros
   * - peak workload (sign-off's activity)
     - 20.19 mW (sign-off gives 20.37 mW)
     - 11.7 mW
   * - memory test
     - 15.93 mW
     - 8.86 mW

The test stays below the workload, so the IR-drop and current-density check
at 1.25 times the workload covers it. The first attempt annotated only the
lane's ports, because the activity dump left out the cells; the check failed
on it (too few pins annotated) and the dump now traces the cells' pins.

With no test running the lane's workload power was 19.07 mW in release 1.1.
With the controller on the free clock a development layout gave 20.27 mW, and
19.74 mW once the controller's clock was gated (clean build of ``cbaa793``).
The release 1.2 layout, whose gate also opens in reset, gives 20.37 mW. The
two layouts differ in placement and clock tree as well, and the 0.63 mW
between them was not traced further. The 28 ``*_BIST_CLK`` pins draw no
internal power with their enables low, so they stay ungated.

Mutants
-------

Mutants drawn in one lane's controller change that lane alone, and the top's
``mbist_done`` is the AND of the lanes, so a lane that ends its test early
does not show at the ports. The sign-off bench's ``reset`` run therefore
reads the table memories' fold in test mode after a whole test and after a
reset 12,000 cycles into one, with the same pixel in every lane, and requires
the four corrected pixels to agree (commit ``f2939a3``). The fold carries each
controller's last BIST address and data, which keep their values through a
reset.

.. list-table:: Top mutants, release run
   :header-rows: 1

   * - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - sign-off bench alone, before the lane comparison
     - 25
     - 14
   * - sign-off bench alone (binds at a release)
     - 27
     - 15
   * - with the planted-fault bench (ordinary runs)
     - 28
     - 17

The comparison catches top 26 (lane 2 leaves the hist group after its first
background) and 95 (lane 0 ends the table group after background 0), and
also top 2, bit 5 of lane 0's ``x_stage`` stuck at 1, which no functional
input reaches (``mutants_third.rst``, there numbered top 1) but which shows
once the two table fields differ in test mode. Mutants 7, 90 and 101 need a
memory fault and are caught by the planted-fault bench only.

Stuck-at test with the controllers
----------------------------------

The controllers' flops are on the chains, and the wrappers' fold takes in
every BIST input. ``make scan-test`` in the release run reached 96.02% test
coverage (target 95%) with 3,658 patterns, 104.8 ms at 25 MHz
(``scan_test.rst``).

Not run or not met
------------------

- Lane 1's ``bist_write`` without reset (top 99) survives every bench.
  ``make mutant-formal-top99_proof`` proves by induction (1 s) that the RTL
  controller and the mutant, each behind its own reset synchronizer, with the
  reset input free to change at or between clock edges and every other input
  free, agree in every register and output except ``bist_write``, and that
  this strobe differs only from a fall of the lanes' reset to the next clock
  edge, while the BIST select and every BIST enable are low. The same harness
  with the reset taken straight to the controller fails at step 21
  (``top99_short_reset``), as it must. Not proved: that the macros ignore
  ``*_BIST_WEN`` while ``*_BIST_EN`` is low (read from the kit's model), and
  the lane's test-mode fold, which carries ``bist_write`` into its read data.
  A paired lane simulation outside the repository that raised ``test_mode``
  together with such a reset showed lane 1's ``cor_pixel`` different for one
  cycle, with ``cor_valid`` low. The specification (Scan) holds ``rst_n`` high
  for the whole time that ``test_mode`` is high, which rules that case out.
- Top 90 and 101 (a hist port enable of one lane's controller) and 7 (a port
  B compare stuck at no mismatch) show only with a memory fault, so the
  sign-off bench alone cannot catch them.
- Data retention, the bit-mask pins, dynamic and linked faults and faults that
  only a simultaneous access to both ports shows are not tested
  (specification, Memory test).
