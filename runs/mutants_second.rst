Second look at the mutant survivors
===================================

The mutant check of both blocks passed its bars, but seven mutants of the top
draw and three of the lane draw still passed every bench run. Each was judged
against the RTL and the specification with ``scan_en`` and ``test_mode`` held
low. One of them can be reached by legal input and is now caught. The others
cannot, and the reasons are given below.

Caught with a new test
----------------------

Lane mutant 95 inverts the value that ``u_fill.row_started`` takes at a tile
end or abort. The flag is then set at every tile end, cleared by every pixel
and flipped by every idle cycle. A lane takes thresholds at each pixel that
finds the flag low. With a pixel on every other cycle, and an even number of
idle cycles after the previous tile end, no pixel of the row finds it low. The
histogram then keeps the thresholds of the last row that used the same macro.
Every run so far sent its pixels back to back or with random gaps, and a random
gap soon puts a pixel on the other phase.

The ``config`` run now sends its third frame with a pixel on every other cycle.
Four packets stand between the second and third frames, so the gap is even.
The third frame's thresholds are a minimum count of 12 and a spread of 250,
while the stale row holds 100 and 400. Its apply frame lags 192 rows because
the slower tile row finishes later. The run on the mutant reports::

    run config seed 1: 33354 cycles, 20480 build pairs, 20480 apply beats, 81528 of 81920 pixels changed, ready after 261 cycles
    2854 mismatches
    BENCH FAIL

With the third frame sent back to back, the same run passes on the mutant, so
the alternation is what catches it. The lane check now lists it as
``95,control,caught,test=config``.

No legal input reaches them
---------------------------

- Top 1, lane 0 ``x_stage`` bit 5 stuck at 1. The expander writes lane 0's word
  as its own column twice and then column 1, and the start-up identity word
  has three equal fields. The table macro holds its output during a write, so
  every read gives equal left and right values for x < 32. The two weights
  still sum to 128, so the blend does not change.
- Top 3, ``expanding`` stuck at 1 in the buffer release. ``value`` reaches 255
  only in state WRITE. An induction proof on ``glm_lut_expand`` alone, with a
  reset in the first cycle, shows this for every input. The same proof with
  READY in place of WRITE fails.
- Top 4, ``slot_filling[0]`` cleared on cycles with no point taken. A lane
  sends the 32 points of a curve on consecutive cycles, index 0 first. Under
  that assumption an induction proof on ``glm_curve_collect`` shows that a
  filling slot takes a point or is released in every cycle. Without the
  assumption the proof fails.
- Top 91, lane 3 ``pending_max_spread`` loaded on every open clock. It differs
  only for a request that waits for a busy scan. Good requests are at least
  4,096 cycles apart and at least 5,120 cycles after an abort, and a scan is
  busy for about 550 cycles. So only an abort waits, and a discarded histogram
  gives no level results and no curve.
- Top 93, lane 2 ``level_valid`` from the inverted ``percent_valid``. Each level
  is stored one cycle later and then rewritten until the next level comes.
  Level 31 still lands on the edge where the fit leaves IDLE. After the scan
  the flag stays high and keeps rewriting the raw level 31. The next good scan
  rewrites all 32 slots before the fit starts again, so no curve changes.
- Top 105, lane 2 scan clock gate enable stuck at 1. The mutant adds clock
  edges only while the scan is idle. By then its control registers hold their
  idle values, and the registers behind the outputs load only under ``start``
  or ``percent_valid``, so the extra edges change only power. The sign-off's
  own bounded check reports a difference at frame 2. That check starts from
  zeros without a reset and cuts out latches and macros, so it covers states
  that a reset excludes.
- Lane 106, ``percent_level`` loaded in every cycle except the one with
  ``result_load``. ``divide_level`` changes only at ``search_end``, which comes
  every 16 cycles and never in the cycle before ``result_load``. So
  ``percent_level`` holds the right level whenever ``percent_valid`` reads it.
  This survivor was not in the list handed over, but the lane check reports it
  in both runs.
- Top 107 and lane 6, ``test_mode`` stuck in a histogram enable. Both change
  the memory enables only while ``test_mode`` is high, which functional use
  excludes.

For 91, 93, 105 and 106 the scan and fit pair was also simulated beside a copy
carrying the mutant. Both got the same random counts and thresholds, and each
pair ran for 5 million cycles from random start values with random resets.
RAM pins were compared under their enables, and curve points under their
valid. With legal request timing, two seeds gave about 580 good scans and 970
aborts each. A third of the aborts came 1 to 700 cycles after a good request.
No copy differed. With requests at any time, 91 and 93 differ and 105 and 106
do not, which shows that the comparison can see the first two.

.. list-table::
   :header-rows: 1

   * - Check
     - Top, all (of 30)
     - Top, control (of 20)
     - Lane, all (of 30)
     - Lane, control (of 20)
     - Bench time
   * - before
     - 27
     - 16
     - 29
     - 18
     - 1.7 s
   * - after
     - 27
     - 16
     - 29
     - 19
     - 1.5 s

Bench time is the simulation time of the twelve runs on the top, as the
sign-off reports it. It varies with the load on the machine by more than the
``config`` run grew, which went from 244 us to 278 us of simulated time.

The arguments for 1, 91, 93, 105 and 106 come from reading the RTL. The last
four are backed by the paired simulation, which is not a proof, and the
test-mode cases rest on the specification. A property-directed proof of 105
and 106 on the scan alone did not converge within ten minutes and was stopped.
The proofs and the paired simulation were run from a scratch folder and are not
kept in the repository. Gate-level runs of the changed bench were not repeated
here. The runs from random starts (49 of 49) and the case tests (8 of 8) pass
with the changed bench.
