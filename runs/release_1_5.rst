Release 1.5
===========

Release 1.5 is commit ``ec13aea`` (``git rev-parse ec13aea`` gives the full
name). It changes the pairing of the two streams: every build start of frame
now records a pairing entry, also one that begins no normal frame, and the
entry FIFO holds eight entries (interface specification, Build framing and
Apply framing and pairing; specification, Frame pairing). The RTL change is
commit ``d7ae982`` and touches ``glm_stream_in`` in the top alone. The lane
was rebuilt by the same flow and came out the same as in release 1.4, and
the top was laid out again from synthesis on. Its figures come from the
release run recorded here, on a clean checkout of that commit with
``build/`` linked to an empty folder under ``/var/cache``. The commits after
it change only ``runs/``, the README and the integration notes.

The change
----------

Before it, three kinds of build start of frame left no entry: one while four
entries waited, one inside a frame and one in the 1,024 cycles after a
framing error. The apply stream still carries a frame for each of them, so
that frame and every later one paired with the next build frame's entry and
were corrected with another frame's tables until a reset. Now each of them
records an entry with no completed tile row, and its apply frame passes in
bypass. A start of frame that finds eight entries waiting is a framing
error and records none, and every later apply frame is then unpaired until
reset, so no apply frame is corrected with the tables of another build
frame. Whole frames at a lag within bounds leave at most four entries
waiting.

A start of frame with four entries waiting is now a normal frame. In the
first failing case (four one-beat frames with ``tlast`` on their start of
frame 1,024 cycles apart, then a whole frame) the whole frame's apply frame
is therefore corrected with that frame's own table, not passed in bypass.

.. list-table::
   :header-rows: 1

   * - Test
     - Kind of start of frame
     - Previous RTL
     - This RTL
   * - case ``pairing_four_waiting``
     - with four entries waiting
     - fails at beat 17,506 (lane 0 gives 0 for 12)
     - passes
   * - case ``pairing_holdoff``
     - in the 1,024 cycles after a framing error
     - fails at beat 21,263 (lane 0 gives 0 for 44)
     - passes
   * - case ``pairing_inside_frame``
     - inside a frame
     - fails at beat 21,263 (lane 0 gives 0 for 44)
     - passes
   * - case ``pairing_full``
     - eight entries waiting, then the overflow and a reset
     - fails at beat 21,596
     - passes
   * - case ``framing_error``
     - in the 1,024 cycles after a framing error
     - fails at beat 16,399
     - passes
   * - bench run ``framing``
     - inside a frame and after a framing error
     - BENCH FAIL, 20,780 mismatching beats
     - BENCH PASS
   * - bench run ``unpaired``
     - with four and with eight entries waiting, the overflow
     - BENCH FAIL, 20,480 mismatching beats
     - BENCH PASS

The runs on the previous RTL substituted its ``glm_stream_in`` in a copy of
the tree. The eight-entry FIFO added 421 cells to the top's netlist (11,016 to
11,437). No ECO script or metal patch of the release 1.4 layout exists, so
none is left over: the fill ECO and refill stages are scripted stages of the
flow and ran on the new layout.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB. A CI run of commit
``d7ae982`` on a fresh clone, with an empty HOME, passed 31 steps with 0
failed (16 min 33 s).

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Build and sign-off
     - ``make signoff`` (both levels to GDS and through their ECO, fill,
       fill ECO and refill stages, the lane's supply feed check, ``signoff
       run`` on the lane and on the top, then the own checks beside the
       stuck-at and at-speed tests and the launch-cycle power check, then
       ``make views``)
     - 107 min 32 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top`` (31 checks, density on the whole die); every own check, both proofs, the memory test, both scan tests, the launch-cycle check and every view passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 9 min 0 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 23 min 3 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults

The pending list (``signoff/pending``) is empty. The lane's release run
started once the lane's sign-off run inside ``make signoff`` had passed, and
the top's once the top's had passed, while the rest of ``make signoff`` was
still running. The ``record`` check passed at both levels against the
figures recorded in commit ``ec13aea`` from a build of the same RTL. After
``make signoff`` the working tree differed only in the top's two layout
pictures, which the flow draws into ``runs/`` and which are committed from
this run.

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_. The IR-drop and
current-density maps in ``maps/`` are release 1.3's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Lane setup, hold (sign-off, no fill seen)
     - +0.340, +0.058 ns
     - +0.340, +0.058 ns
   * - Top setup, hold (sign-off)
     - +0.919, +0.072 ns
     - +0.957, +0.060 ns
   * - Flat setup, hold (func, without fill)
     - +0.340, +0.058 ns
     - +0.340, +0.044 ns
   * - Flat ``atspeed`` setup, hold
     - +0.621, +0.072 ns
     - +0.621, +0.044 ns
   * - Lane setup with the fill grounded (slow), hold without fill (fast)
     - +0.317, +0.064 ns
     - +0.317, +0.064 ns
   * - Flat setup with the fill grounded, hold without fill (func)
     - +0.317, +0.065 ns
     - +0.317, +0.048 ns
   * - Top synthesized cells, cell area
     - 11,016, 395,748 um2
     - 11,437, 401,984 um2
   * - Lane and top power at the workload
     - 20.08, 90.69 mW
     - 20.08, 91.60 mW
   * - IR drop at 1.25 times the workload, VDD and VSS
     - 0.63%, 0.65%
     - 0.63%, 0.64%
   * - Current density at 1.25 times the workload
     - 49.4%
     - 49.9%
   * - Flat clock insertion and skew, slow
     - 2.440, 0.500 ns
     - 2.282, 0.387 ns
   * - Top global route, tightest gcell
     - 84%
     - 91%, no overflow
   * - Scan chains
     - 20, longest 715
     - 20, longest 720, mean 719.2
   * - Stuck-at test coverage, patterns, tester time
     - 96.18%, 3,753, 107.5 ms
     - 96.19%, 3,813, 110.0 ms
   * - Transition test coverage, patterns, tester time
     - 66.10%, 4,775, 137.0 ms
     - 65.72%, 4,845, 140.0 ms
   * - Launch-cycle power, block
     - 171.0 mW (top 51.6 mW, worst lane 30.6 mW)
     - 176.3 mW (top 55.4 mW, worst lane 31.9 mW), against 90.9 mW at the workload
   * - Drop and current density at 1.25 times the launch-cycle power
     - 0.97% VDD, 1.16% VSS; 93.1% of the allowed current
     - 0.96% VDD, 1.24% VSS; 95.2% of the allowed current
   * - Decoupling capacitance
     - 6.62 nF (top 1.477 nF)
     - 6.60 nF (top 1.459 nF)
   * - Equivalence of the final netlists
     - 1129 and 552 points
     - 1129 and 552 points (``9_fill_eco``)
   * - Mutants, sign-off bench alone (release)
     - top 27 and 15, lane 29 and 18
     - top 27 and 15, lane 29 and 18

The flat hold at the fast corner fell from +0.058 to +0.044 ns on paths of
the rebuilt top, and it stays positive in every mode. The transition test
coverage stays above the floor of 64% that ``make signoff`` guards.

Not run or not met
------------------

- The pairing change had no design review of its own, and the design
  review table has no row for it.
- Which entries the apply side removes once pairing is lost, and the tile
  row count after the overflow, do not show at the outputs and are not
  tested.
- The current density at 1.25 times the busiest pattern's power stands at
  95.2% of the allowed (the limit is reached at 1.05 times that power).
- The transition test coverage of 65.72% misses the target of 85%
  (``atspeed_test.rst``). ``make transition-test-target``, the target's own
  check, fails and is not part of ``make signoff``.
- The launch-cycle checks are static and cover one cycle. The at-speed
  patterns are applied at zero delay, 128 of them.
- The lane's final global route reports 5 tracks over on 5 gcell edges, as
  in release 1.4, which detailed routing resolves.
- The extra DRC rules were left out by the release bars and passed in the
  ordinary runs of the same checkout.
- ``make mutant-proofs`` was not part of the release run.
- ``atspeed_test.rst`` and ``scan_test.rst`` keep the figures of the runs
  they record. This release's test figures are in the table above and in
  the integration notes.
- The integration notes' table of clock arrivals at the lane ports is still
  that of commit ``dc30b24``.
- The items of release 1.4 that this release does not touch stand as listed
  there, design review row W1 among them.
