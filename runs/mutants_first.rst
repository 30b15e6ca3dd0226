First mutant draw on the top
============================

The first mutant check of the whole unit (``signoff run signoff/glm_top.toml
--only mutants``) caught 24 of 30 mutants in the draw over all modules, below
the bar of 26, and 16 of 20 in control logic. Coverage passed in the same run.

Survivors answered with tests
-----------------------------

- ``u_reset_sync.first_stage`` without reset releases a mid-traffic reset one
  cycle early. The interface specification now gives the readiness time to
  the cycle, and the bench checks it after every reset.
- ``u_config.pending_max_spread[1]`` stuck at 1. The ``fit`` run now has
  levels whose P75 - P25 is 200, 201 and 202 against a limit of 200, and a
  packet inside the frame raises the limit to 202 for the next frame only.
- ``u_stream_in`` completed-row field bit 7. The ``unpaired`` run pushes the
  tile-row count past 128 with frames that fail on their first beat, then
  fails a frame in its third tile row.
- ``u_lut_bank`` start-up write of bank 2 in lane 0. The ``late`` run reads a
  bank that still holds only its start-up identity.

Survivors argued equivalent
---------------------------

- ``glm_apply`` bit 5 of the column select in lane 0: lane 0's word holds its
  own column in both the left and the own slot, so for x < 32 both values are
  equal and the weight does not matter.
- ``expanding & (&value)`` in the curve buffer release: ``value`` is 255 only
  while a table is written, so the term equals ``&value``.
- ``slot_filling[0]`` stuck at 0 on idle cycles: a lane sends its 32 points on
  consecutive cycles, so no idle cycle falls inside a curve.
- Lane 3 scan threshold capture with the request stuck: only a discarded
  histogram ever waits for a busy scan, and its thresholds are unused.
- Lane 2 ``percent_valid`` inverted: results are stored one cycle later while
  the fit is idle, and the last level still lands on the edge the fit starts.
- ``test_mode`` stuck at 0 at a histogram enable: visible only with
  ``test_mode`` high, which functional use excludes (a reset follows scan).

.. list-table::
   :header-rows: 1

   * - Run
     - All (caught of 30)
     - Control (caught of 20)
     - Bench time
   * - first bench
     - 24
     - 16
     - 2.5 s
   * - bench with the new checks
     - 27
     - 17
     - 3.6 s

The six survivors are not proved equivalent by a tool. The arguments above
were made by reading the RTL.
