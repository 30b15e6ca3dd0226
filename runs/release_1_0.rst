Release 1.0
===========

Release 1.0 is commit ``e5a93cc076500a774788c17c9c6ccca900aff2bf``
(``e5a93cc``). Its figures come from the release run recorded here, on a clean
checkout of that commit with ``build/`` linked to an empty folder under
``/var/cache``. The commits after it up to release 1.1 changed only ``runs/``
and the README.

The run
-------

The machine has 15 threads (``nproc``) and 48 GiB. The runs went one after
another, with nothing else running beside them.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Build and sign-off
     - ``make signoff`` (both levels to GDS and through the ECO stage, the
       lane's supply feed check, ``signoff run`` on the lane and on the top,
       the own checks, the equivalence proofs of both final netlists and
       ``make views``)
     - 25 min 06 s (420% CPU, largest process 3.9 GB)
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 checks) and ``glm_top``
       (31 checks); every own check, both proofs and every view passed
   * - Lane release
     - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 2 min 32 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - Top release
     - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 5 min 14 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt,
       faults

The pending list (``signoff/pending``) is empty, and the bench keeps no
pending list. The two release runs read the layouts, views and reports that
``make signoff`` built in the same checkout; the top's run takes the lane's
DRC and LVS from the lane's ordinary run (``build/signoff/glm_lane``).

Excerpts: `glm_lane_release.txt <glm_lane_release.txt>`_ and
`glm_top_release.txt <glm_top_release.txt>`_ (the release runs),
`glm_lane_signoff.txt <glm_lane_signoff.txt>`_ and
`glm_top_signoff.txt <glm_top_signoff.txt>`_ (the ordinary runs inside
``make signoff``), and `own_checks.txt <own_checks.txt>`_.

What the release bars changed
-----------------------------

- **DRC.** Both levels are over 10,000 cells (the lane has 10,036 logic and
  13,731 placed cells, the top 10,763 and 15,200 at its own level), so the
  release runs checked the kit's main rules only and left out its extra
  rules, as their notes say. The ordinary
  runs of ``make signoff`` in the same checkout ran the main and the extra
  rules and passed (345 s for the lane, 697 s for the top).
- **Benches.** No extra bench is configured, so the bench, coverage and
  mutant figures of the release runs are those of the project's one bench,
  the same as in the ordinary runs.
- **Open items.** A release fails on any open item; none was listed.
- **Not applicable in both kinds of run:** ``frozen`` (nothing is frozen),
  ``rebuilt`` (no committed view is compared), ``faults`` (no fault is
  configured) and, for the lane, ``levels`` (it holds no hardened block).
- **Density** was not checked in either kind of run (see below).

Figures
-------

Every figure that ``runs/signoff.csv`` records is the same in both release
runs as in the record (the ``record`` check passed 17 of 17 items for the
lane and 19 of 19 for the top). Of all the figures in the two reports, only
the RTL simulation time differs from the ordinary runs (lane 1.62 s against
1.95 s, top 2.19 s against 1.45 s). No figure moved from the run at commit
``dc30b24``; the own checks' lines differ only in run times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die
     - 1150.08 by 1164.24 um, 1,338,969 um2
     - 1316.16 by 5310.96 um, 1:4.04, 6,990,073 um2
   * - Setup slack, slow corner (8.333 ns)
     - +0.464 ns
     - +1.174 ns
   * - Hold slack, worst corner
     - +0.023 ns (fast)
     - +0.100 ns (fast)
   * - Clock insertion, skew, slow corner
     - 1.180 ns, 0.088 ns
     - 1.987 ns, 0.107 ns (lanes by their views)
   * - Standard-cell area, placed cells
     - 244,180 um2, 13,731
     - 392,326 um2, 15,200 at its own level
   * - Wire length, router violations, DRC markers
     - 716,392 um, 0, 0
     - 1,334,442 um, 0, 0
   * - Global route overflow (flow)
     - 0, tightest gcell 87%
     - 0, tightest gcell 92%
   * - Power at the workload
     - 19.06 mW
     - 86.54 mW, each lane at 19.06 mW
   * - Static IR drop (sign-off, ideal supplies)
     - 0.069%
     - 0.457%
   * - Bench: apply latency, pixels and pairs a cycle
     - 10 cycles, 4, 4
     - 10 cycles (spread 0), 4, 4
   * - Coverage, lines and branches
     - 99.8%, 99.5%
     - 99.9%, 99.8%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 16 of 20

Own checks in the same run (``own_checks.txt``):

- Utilization of the lane at the floorplan: 52.9% (53% +- 3).
- Flat timing across the hierarchy: func setup +0.464 ns (slow), hold
  +0.023 ns (fast); shift setup +7.969 ns, hold +0.086 ns; ``scan_en`` in
  shift setup +25.954 ns (slow), hold +0.149 ns (fast), enable pins reached
  2.266 to 15.275 ns after the clock (slow).
- Flat clock tree: insertion 2.146 ns and skew 0.200 ns (slow), 1.341 and
  0.119 (typical), 0.906 and 0.103 (fast), all 28 SRAM clock pins reached.
- Summed IR drop at 1.25 times the workload: VDD 5.00 mV (0.42%), VSS 7.89 mV
  (0.66%) against 24.0 mV; worst current density 47.1% of the allowed (top VSS
  TopMetal1 at x 299.68).
- Scan shift through the routed netlists: 4 lane chains and 20 top chains.
- Reset: no unknown control output after reset, RTL and lane netlist.
- Equivalence of the final netlists: lane 1121 of 1121 points, 2205 of 2214
  registers (9 unread and removed by synthesis); top 543 of 543 points and
  4701 of 4701 registers.
- Views: GDS, LEF, netlists with and without supplies, SPEF and Liberty at
  three corners and SDC for both modes of both levels, each read back with no
  fault; the integration tables equal the ones written from the layout.

Not run or not met
------------------

- **Density rules.** Not met at either level: no metal fill is drawn, and the
  chip adds it, inside the lanes too. The sign-off runs do not check density;
  the kit's density deck, run afterwards on the release GDS of both levels
  (below), fails at both, as a layout without fill must.
- **Extra DRC rules in the release runs.** Left out by the release bars (over
  10,000 cells); they ran and passed in the ordinary runs of the same
  checkout.
- **No ATPG.** Scan is covered by the shift simulation of every chain in the
  routed netlists only. Equivalence and the gate-level simulations hold
  ``scan_en`` and ``test_mode`` at 0.
- **Top mutant 93** survives and is not proven; it rests on reading the RTL
  and a paired simulation (``mutants_second.rst``; ``mutants_third.rst``, Top 93
  stays open).
- **Two reading steps in the proof of top mutant 1.** That lane 0's table
  words repeat the entry in their two low fields is read from the expander
  and the top's wiring, and that the row products and blends of the two
  copies are the design's and equal for equal operands is read from the apply
  path; neither is proved (``mutants_third.rst``, Top 1).
- **Top mutant 107 and lane mutant 6.** The lane is proved with ``test_mode``
  low; that the top drives every lane's ``test_mode`` from its own port is
  read from the RTL, not proved.
- **Lane hold.** +0.023 ns at the fast corner, at the table memory inputs. It
  meets the limit, but lies below the flow's 0.1 ns target as the flow
  extracts it. The ECO stage read +0.022 ns there and repaired nothing,
  because it repairs only when a slack is below zero, and then aims at
  0.03 ns.
- **VSS drop.** The summed VSS drop rose to 0.66% with the tap stubs of the
  reshape; the effect of the stubs was not separated from that of the taller
  die. The VSS ring has no east TopMetal1 side.
- **Flat timing.** 280 drivers that drive nothing (unused SRAM read bits and
  the like) are left without parasitics.
- **Own current-density check.** About 5,000 of the top's 127,000 to 130,000
  supply segments and vias a rail are not found in the layout and are judged
  at one cut or the minimum width; connections into cell pins on Metal1 are
  not judged.
- **Views' parasitics.** The hand-off SPEF of the slow and fast corners is
  the nominal extraction scaled in resistance and capacitance, unlike the
  sign-off extraction, which scales capacitance only.
- **Lane views at the top.** The top's sign-off times each lane by its Liberty
  views, which the flow writes from one nominal extraction at every corner;
  the flat timing check, with sign-off's parasitics of each corner, covers the
  paths across the lane edge.
- **``scan_out`` in equivalence.** The scan outputs, and at the top the scan
  paths through the lanes, are not compared in either level's equivalence.
- **Top power.** Each lane counts with the 19.06 mW of its own run, not with
  its activity inside the top; the activity has no glitch power.
- **Sign-off's RTL check.** 36 lane and 24 top compare points rest on 20,000
  random cycles there; the project's own proofs of the final netlists prove
  every point.
- **Crossings.** At the top, checked for structure only: Gray coding, pulse
  widths and the data's stability are left to the bench, as the check notes.

Repeated on a replacement machine
---------------------------------

The machine that made the run above was replaced. On 2026-12-23 the release
run was repeated on the replacement, a machine of the same kind (15 threads,
48 GiB), with the sign-off command at version 1.6d, from a new clean checkout
of ``e5a93cc`` with ``build/`` linked to an empty folder under
``/var/cache``. For its first ten minutes a CI run of the record commit ran
beside it, and the two extra checks below beside its last part, so its wall
times are not comparable with those above.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff``
     - 30 min 46 s
     - exit 0; SIGNOFF PASS for ``glm_lane`` (30 passed) and ``glm_top``
       (31 passed)
   * - ``signoff run signoff/glm_lane.toml --release --out build/signoff-release/glm_lane``
     - 2 min 56 s
     - **SIGNOFF PASS** glm_lane: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - ``signoff run signoff/glm_top.toml --release --out build/signoff-release/glm_top``
     - 5 min 17 s
     - **SIGNOFF PASS** glm_top: 31 passed; not applicable: frozen, rebuilt,
       faults

Every check line and note of both release reports equals the excerpts in
``glm_lane_release.txt`` and ``glm_top_release.txt`` apart from run times and
the order in which the checks finished; the ``record`` check again passed 17
of 17 and 19 of 19 items. Every line of ``own_checks.txt`` came out the same
apart from run times and the checkout's path. The checkout's working tree
was clean after the run, so the layout pictures and the integration tables
were rebuilt byte for byte the same.

Extra checks after the release
------------------------------

Two checks that sign-off does not make were run on the release GDS of the
repeated run (``build/glm_lane/eco/7_eco.gds`` and
``build/glm_top/eco/7_eco.gds``). They read the layout only; no flow file was
changed for them.

- **Stricter antenna deck.** The kit's KLayout antenna deck counts a gate as
  protected by any diode on its net, even one that only a higher metal joins.
  A copy of the deck in which no diode protects a gate, so that every gate's
  cumulative ratio is judged, as the sign-off command's help gives it under
  *closing*, *ihp-sg13g2*, was run with
  ``klayout -b -r strict.drc -rd input=GDS -rd topcell=LEVEL -rd report=LEVEL.lyrdb``.
  It found **0 markers** at the lane (3 min 7 s) and **0** at the top
  (7 min 51 s), whose run read the whole hierarchy, lanes and SRAMs included
  (75.5 million polygons, 4,260 diode shapes). The same copy, run on a small
  layout of one gate joined to a 200 by 198 um Metal1 plate, reported Ant.b
  at every metal from Metal1 to TopMetal2 (the cumulative ratio carries the
  plate upward), so it does fail on a bad input.
- **Density.** The kit's ``run_drc.py --density_only --density_thr=4`` took
  1 min 59 s on the lane and 18 min 10 s on the top. Both fail, as a layout
  without fill must. The densities over the whole die, against the kit's
  minimum:

  .. list-table::
     :header-rows: 1

     * - Layer
       - Lane
       - Top
       - Minimum
     * - Activ
       - 32.43%
       - 29.47%
       - 35%
     * - GatPoly
       - 23.66%
       - 21.80%
       - 15%
     * - Metal1
       - 25.05%
       - 22.49%
       - 35%
     * - Metal2
       - 16.25%
       - 13.72%
       - 35%
     * - Metal3
       - 18.68%
       - 15.16%
       - 35%
     * - Metal4
       - 17.83%
       - 15.17%
       - 35%
     * - Metal5
       - 13.08%
       - 10.66%
       - 35%
     * - TopMetal1
       - 5.74%
       - 11.72%
       - 25%
     * - TopMetal2
       - 0.00%
       - 58.47%
       - 25%

  Rules failed at the top: AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h and
  TM1.c; at the lane: AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and
  TM2.c (the lane draws no TopMetal2; the top runs its trunks over the
  lanes). No maximum is exceeded. Fill for
  Activ, GatPoly and Metal1 to TopMetal1 is left to the chip, as the
  integration notes say.
