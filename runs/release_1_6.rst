Release 1.6
===========

Release 1.6 is commit ``30c5b8a`` (``git rev-parse 30c5b8a`` gives the full
name). It moves the top's outer TopMetal2 tap bars and adds an own check for
the kit's rule that they broke. The RTL is that of release 1.5, the lane was
rebuilt by the same flow and came out the same, and the top was laid out
again from its floorplan on. Its figures come from the release run recorded
here, on a clean checkout of that commit with ``build/`` linked to an empty
folder under ``/var/cache``. The commits after it change only ``runs/``, the
README and the integration notes.

The change
----------

The top's supply ring has two 14 um TopMetal2 bars on each short edge, VDD
outside VSS, which run side by side over the die's width and are split only
by the gaps where the VSS tap stubs cross the VDD bar. They were 3 um apart.
The kit's recommended rule TM2.bR asks for 5.0 um of space beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um, so
each run of the gap between two tap gaps was a marker: three on the south
edge at y 25.42 um and four on the north edge at y 5285.48 um, 7 in all.

The kit's deck names the rule, and ``signoff`` runs that deck with the
recommended rules on, but on this machine the deck gives no marker for it
even on two 14 um bars 3 um apart over 300 um: its check is a separation
between TopMetal2 and the wide parts of the same layer, and with this
machine's KLayout a separation between two layers that overlap gave no
marker where the same bars on disjoint layers gave one. The new own check
``check-tm2-space`` (``signoff/scripts/tm2_wide_space.py``) judges the rule
on the top's GDS with the lanes and memories in it: a space check on the
merged TopMetal2 with the run bound, kept where one of the two edges bounds a
part wider than 5.0 um.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``check-tm2-space``
   * - top as built from release 1.5 (bars 3 um apart)
     - FAIL, 7 markers, each a space of 3.00 um, over runs of 147 to 654 um
   * - top of this release (bars 5 um apart)
     - PASS, 0 markers
   * - the check's self-test: ten drawn cases, and five cases judged as whole files
     - each gives its expected count or verdict (CI step ``scripts_selftest``)

``flow/glm_top/pdn.tcl`` now gives the ring 5 um between its TopMetal2 sides
(TopMetal1 keeps 3 um; it has no such rule). The VSS bars stay where they
were, 12 um from the core; the VDD bars move 2 um outward, so the five VDD
tap stubs are 2 um shorter (integration notes, Supply taps). The components
and the signal nets of the top's final DEF are the same as in a build of
release 1.5 on this machine (the same checksums of those sections); only the
special nets differ.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB. A CI run of commit
``30c5b8a`` on a fresh clone, with an empty HOME, passed 31 steps with 0
failed (14 min 28 s); it ran beside the last part of ``make signoff``.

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
     - 89 min 55 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top`` (31 checks, density on the whole die); every own check, ``check-tm2-space`` among them, both proofs, the memory test, both scan tests, the launch-cycle check and every view passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 6 min 37 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 18 min 33 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt, faults

The pending list (``signoff/pending``) is empty. The lane's release run
started once the lane's sign-off run inside ``make signoff`` had passed, and
the top's once the top's had passed, while the rest of ``make signoff`` was
still running. The ``record`` check passed at both levels against the
figures recorded in commit ``ec13aea``, which the new layout left unchanged.
After ``make signoff`` the working tree was clean: the layout pictures that
the flow draws into ``runs/`` came out the same, byte for byte, at their
scale.

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_, written by
``runs/excerpts.sh`` from the run's logs. The IR-drop and current-density
maps in ``maps/`` are release 1.3's.

Figures
-------

Every figure of release 1.5 that the README lists came out the same, except
these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - TopMetal2 space beside a wide line (TM2.bR), own check
     - 7 markers (not checked then; found by the new check on a build of that layout)
     - 0 markers
   * - IR drop at 1.25 times the workload, VDD
     - 7.54 mV, 0.63%
     - 7.56 mV, 0.63%
   * - IR drop at 1.25 times the launch-cycle power, VDD
     - 11.57 mV, 0.96%
     - 11.59 mV, 0.97%
   * - Worst top VDD TopMetal2 current at 1.25 times the workload
     - 11.07 mA, 7.1% of the allowed
     - 11.08 mA, 7.1% of the allowed
   * - Whole-die density, TopMetal1 and TopMetal2
     - 36.52%, 59.41%
     - 36.53%, 59.40%

The VSS figures, the current density at 1.25 times the launch-cycle power
(95.2% of the allowed, top VSS TopMetal1), every timing figure, the test
coverages, patterns and tester times, the decoupling capacitance and the
power are those of release 1.5.

Not run or not met
------------------

- The kit's deck misses TM2.bR here, so the ``drc`` check of ``signoff``
  does not judge that rule; ``check-tm2-space`` stands in for it, on the
  top's GDS only (the lane draws no TopMetal2).
- The items of release 1.5 (``release_1_5.rst``) stand as listed there.
