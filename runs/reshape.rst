Reshape to a 1:4 outline
========================

The first signed-off layout (``make signoff`` at commit ``93302e0``) had a die
of 1,401.60 by 4,843.20 um, 1:3.46, where the requirements ask for a
rectangle of about 1:4. Its lane was 1,240.32 um wide because the two macro
groups shared their height and needed a 100 um gap between them, and the
top's band of 350 um was too small, so its cells spilled into the spine and
global routing ended with one gcell edge over capacity there. This record
covers the reshape and the other changes that closed with it, and the sign-off
run at commit ``dc30b24`` (24 minutes from a clean checkout).

Lane
----

The table banks moved from the north-east to the south-east corner, so the
groups no longer share height and the lane could narrow to 1,150.08 um at the
same area (304 rows, 52.9% at the floorplan). The macro and pin scripts now
derive every position from the macros' sizes, the halo, the pin edges and the
core. The first placement put the corrected-pixel registers at the east edge
beside the table channel, 300 um from the interpolation, which sits on the
north pin edge of the highest bank: the worst path at placement was -0.187 ns
(``u_apply.y_stage`` to ``u_apply.cor_pixel[8]``, 1.1 ns in its last gate on
86 fF). With the output pins moved just above the banks it was +0.342 ns.

Top
---

A first top at a 140 um spine and a 400 um band still spilled the band's
cells into the spine beside lanes 1 and 2, and global routing ended with two
gcell edges over capacity on Metal4 there. The nets that cross the
band's edges into the spine (275) and the top's cell area at placement
(374,000 um2, 1,270 of its scan flops beside the lanes on the old outline)
were counted, and spine and band were sized from them within the die area goal: soft blockages keep logic out of the
spine beside the lanes, the band grew to 470 um and the spine to 125.28 um.
The rail stacks of the two TopMetal1 stripes in the spine block about 20 um
of its vertical tracks, which is why the 120 um spine still ended with one
edge over capacity after the test inputs were freed in the flow. Global
routing of the top now ends with no overflow, tightest gcell 91%.

A review of the new floorplan (design review, rows T1 to T7) found that the
VSS taps sat on the inner bar behind the VDD bar, out of the core ring's
reach. Each tap is now a TopMetal2 stub to the die edge, and each VSS stub
crosses the VDD bar through a gap that a TopMetal1 bridge closes for VDD.

Other changes in the same run
-----------------------------

- ``scan_en`` is timed in shift mode (only ``test_mode`` is held), and the
  flow builds its tree at the functional clock without a multicycle.
- The lane's sign-off feeds its supply at the 570 trunk landings of each rail,
  written from the top's layout, so its TopMetal1 straps and TopVia1 cuts
  carry current in the analysis.
- Both final netlists are proved against the RTL, every compare point
  decided, and an ECO stage after the final stage repairs any miss left (it
  found none).

Before and after
----------------

Before is ``make signoff`` at ``93302e0``, after is ``make signoff`` at
``dc30b24``. Slack is sign-off's (setup at the slow corner, hold the worst
corner). Overflow and tightest gcell are the top's global route, DRC the
detailed router's count. IR drop and current density are the project's own
check at 1.25 times the workload, insertion and skew its flat clock check at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 1,401.60 by 4,843.20
     - 1,316.16 by 5,310.96
   * - height over width
     - 3.46
     - 4.04
   * - die area (um2), top and lane
     - 6,788,230 and 1,336,200
     - 6,990,073 and 1,338,969
   * - lane utilization at the floorplan
     - 53.0%
     - 52.9%
   * - lane setup WNS, TNS, hold (ns)
     - +0.725, 0, +0.049
     - +0.464, 0, +0.023
   * - top setup WNS, TNS, hold (ns)
     - +1.050, 0, +0.076
     - +1.174, 0, +0.100
   * - top global route overflow
     - 1 gcell edge, tightest 110% (spine)
     - 0, tightest 92%
   * - router violations, lane and top
     - 0 and 0
     - 0 and 0
   * - cell area (um2), lane and top
     - 240,421 and 392,241
     - 244,180 and 392,326
   * - summed IR drop, VDD and VSS
     - 0.48% and 0.51%
     - 0.42% and 0.66%
   * - worst current density (share of the 70% allowed)
     - 35.1% (top Metal1)
     - 47.1% (top VSS TopMetal1 above a south tap)
   * - flat insertion and skew (ns)
     - 1.977 and 0.179
     - 2.146 and 0.200

The lane's setup fell by 0.26 ns and its hold by 0.026 ns at the table
inputs. Its flow now times ``scan_en`` and ``test_mode`` as free inputs, so
repair works on a different set of paths. The summed VSS drop rose from 0.51%
to 0.66%. Its worst point is in the spine beside lane 3 at (114.96, 929.88),
and the worst current density is in the VSS TopMetal1 stripe above the south
tap at x 299.68. The effect of the tap stubs was not separated from that of
the taller die.

Worst paths at sign-off
-----------------------

Mode ``func``. Setup at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ns)
     - From, to
     - What limits it
   * - lane
     - setup
     - +0.464
     - ``u_fill.u_hist0.u_macro`` to ``u_fill.hist0_word[4]``
     - the histogram memory's read access
   * - lane
     - setup
     - +0.645, +0.651
     - ``rst_n`` to the fit and scan clock gates
     - the reset term in the gate enables through the port budget of 5 ns
   * - lane
     - setup
     - +0.645
     - ``u_apply.y_stage[3][0]`` to ``u_apply.cor_pixel[9]``
     - the interpolation's multiply and add in one cycle
   * - lane
     - setup
     - +0.654
     - ``u_apply.u_bank.read_data[1][12]`` to ``u_apply.lower_row[16]``
     - the bank select and horizontal blend
   * - lane
     - hold
     - +0.023 to +0.052
     - ``table_data[17..22]`` to the data inputs of the table memories
     - the memories' input hold at the fast corner, padded to 0.1 ns in the
       flow's extraction
   * - top
     - setup
     - +1.174 to +1.198
     - ``u_lut_expand.g_column[0..2]`` divisor and remainder to remainder
     - one step of the expander's divider
   * - top
     - hold
     - +0.100 to +0.102
     - stream, curve and expander registers, and ``build_tdata[27]`` to its
       input register
     - the flow's hold margin of 0.1 ns

Unchecked
---------

- The density rules were not run. No fill is drawn in the block.
- The flat timing leaves 280 drivers that drive nothing without parasitics.
- The ECO stage found nothing to repair at either level, so its repair path
  has run only in its self-test.
