Release 1.4
===========

Release 1.4 is commit ``5dab403`` (``git rev-parse 5dab403`` gives the full
name). It adds a launch-on-capture transition-delay test of the whole block
(``atspeed_test.rst``) with the timing mode ``atspeed``, a check of the
launch cycle's power, IR drop and current density, a fill ECO stage that
repairs each level on the parasitics of its filled layout before a second
fill (``fill.rst``), and the right bound of floating fill for the views at
each corner. The RTL is release 1.2's. Its figures come from the release run
recorded here, on a clean checkout of that commit with ``build/`` linked to
an empty folder under ``/var/cache``. The commits after it change only
``runs/``, the README and the integration notes.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB. A CI run of the same
commit on a fresh clone, with an empty HOME, ran beside ``make signoff``
(31 steps passed, 0 failed, 19 min 43 s).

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
     - 116 min 21 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top`` (31 checks, density on the whole die); every own check, both proofs, the memory test, both scan tests, the launch-cycle check and every view passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 8 min 15 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 23 min 38 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults

The pending list (``signoff/pending``) is empty. The lane's release run
started once the lane's sign-off run inside ``make signoff`` had passed, and
the top's once the top's had passed, while the rest of ``make signoff`` was
still running; they read only the layouts, views and reports of the sign-off
runs. The ``record`` check passed at both levels against the figures
recorded in commit ``2fb1e7f`` from a build of the same tree. The working
tree was clean after ``make signoff``.

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_. The IR-drop and
current-density maps of this run are in ``maps/``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Lane setup, hold (sign-off, no fill seen)
     - +0.286, +0.024 ns
     - +0.340, +0.058 ns
   * - Lane ``atspeed`` setup (slow), hold (fast)
     - none
     - +0.563, +0.059 ns
   * - Top setup, hold (func and ``atspeed``)
     - +0.924, +0.092 ns
     - +0.919, +0.072 ns
   * - Flat ``atspeed`` setup, hold
     - none
     - +0.621, +0.072 ns
   * - Lane setup with the fill grounded (slow), hold without fill (fast)
     - +0.060, +0.035 ns
     - +0.317, +0.064 ns
   * - Flat setup with the fill grounded, hold without fill (func)
     - +0.060, +0.035 ns
     - +0.317, +0.065 ns
   * - Lane and top power at the workload
     - 20.08, 90.70 mW
     - 20.08, 90.69 mW
   * - IR drop at 1.25 times the workload, VDD and VSS
     - 0.64%, 0.65%
     - 0.63%, 0.65%
   * - Current density at 1.25 times the workload
     - 49.4%
     - 49.4%
   * - Flat clock insertion and skew, slow
     - 2.179, 0.354 ns
     - 2.440, 0.500 ns
   * - Top global route, tightest gcell
     - 92%
     - 84%
   * - Stuck-at test coverage, patterns, tester time
     - 96.17%, 3,740, 107.1 ms
     - 96.18%, 3,753, 107.5 ms
   * - Transition test coverage, patterns, tester time
     - none
     - 66.10%, 4,775, 137.0 ms
   * - Launch-cycle power, block
     - none
     - 171.0 mW (top 51.6 mW, worst lane 30.6 mW), against 90.0 mW at the workload
   * - Drop and current density at 1.25 times the launch-cycle power
     - none
     - 0.97% VDD, 1.16% VSS; 93.1% of the allowed current
   * - Decoupling capacitance
     - 6.62 nF
     - 6.62 nF (top 1.477 nF)
   * - Equivalence of the final netlists
     - 1129 and 552 points
     - 1129 and 552 points (``9_fill_eco``)

The flat clock skew grew because the top was rebuilt on the lane's new
views, and it stays within the 0.7 ns of the clock plan.

Findings on release 1.3
-----------------------

- **Repair with the fill's parasitics.** Fixed by the fill ECO stage
  (``fill.rst``, Repair on the filled layout). The path into
  ``u_scan.pair_sum[12]`` went from +0.060 ns to +0.438 ns with the fill
  grounded, by sizing the buffers around its two weak drivers.
- **Hold counted with grounded fill.** The fast corner's SPEF and lane view
  now come from the layout without fill, the slow corner's with the fill
  grounded, each at its corner's scaled rules, and the top's sign-off times
  the lanes by them. The lane's hold at the fast corner without fill is
  +0.064 ns in the project's extraction.
- **Wording.** The release 1.3 record and the scan test generation notes
  state the work impersonally (commit ``050b498``), as do the small
  circuit's notes.
- **Lane global route.** Release 1.3 recorded no overflow for the lane's
  global route, but its final report shows 5 tracks over on 5 gcell edges
  (Metal3 1, Metal5 4), which detailed routing resolves. Release 1.4's report
  is the same, and the README now says so.

Not run or not met
------------------

- The transition test coverage of 66.10% misses the target of 85%
  (``atspeed_test.rst``). ``make transition-test-target``, the target's own
  check, fails and is not part of ``make signoff``.
- The launch-cycle checks are static and cover one cycle. The droop right
  after the launch edge, glitch power and the power of the shift are not
  analysed.
- The at-speed patterns are applied at zero delay, 128 of them.
- The extra DRC rules were left out by the release bars and passed in the
  ordinary runs of the same checkout.
- ``make mutant-proofs`` was not part of the release run.
- The items of release 1.3 that this release does not touch stand as listed
  there: memory test coverage, top mutant 99's unproved parts, the VSS drop,
  the own current-density check's simplifications, ``scan_out`` left out of
  the equivalence, the top power estimate and sign-off's RTL check.
- The design review's row W1 (the gates that hold the memory enables low in
  test mode, and cells between a fold tap and a macro pin, are tested by no
  test) is open.
