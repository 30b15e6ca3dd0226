Fill
====

Release 1.3 (commit ``e394ba4``) delivers both levels filled. The fill stage
runs after each level's ECO stage (``flow/fill``, integration notes, Fill) and
writes ``fill/8_fill.{odb,def,gds,v,spef}``, which sign-off, the hand-off
views and the top's flow then read. Every figure here comes from the release
run of that commit (``release_1_3.rst``) unless a line names another run.

What the stage draws
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top level, outside the lanes
   * - Decoupling cells in the rows (``sg13g2_decap_8``, ``sg13g2_decap_4``)
     - 34,581 and 3,294
     - 40,456 and 2,638
   * - Fillers left (``sg13g2_fill_2``, ``sg13g2_fill_1``)
     - 3,614 and 4,163
     - 3,960 and 3,455
   * - Metal fill shapes, Metal1 to Metal5
     - 5,807, 46,161, 35,058, 40,896, 56,777
     - 10,124, 58,309, 63,456, 50,987, 64,342
   * - TopMetal1 and TopMetal2 fill shapes
     - 7,936 and none (the top's layer)
     - 2,904 and 1,302
   * - Activ and GatPoly fill (kit's generator)
     - 2,184 shapes each, 25,247 um2 of Activ
     - 18,623 shapes each, 215,282 um2 of Activ
   * - Stage run time (laypnr and KLayout, 4 threads)
     - 11.5 s
     - 16.8 s

The run times were taken from a run of the same stage on the release
databases into a scratch folder, because ``make`` does not time its steps.

Density
-------

Global density from the kit's density deck (``density.py``, which runs
``run_drc.py --density_only``), and the least and greatest density over
800 um windows in steps of 400 um from ``density_windows.py``, which places
the windows from the die's corner with one more flush with the far edge. The
deck's own windows are placed from the die's centre, so the window columns
are a close figure, not the deck's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane before
     - Lane after (windows)
     - Whole die before
     - Whole die after (windows)
     - Kit's limits
   * - Activ
     - 32.20
     - 38.75 (38.49 to 39.22)
     - 34.29
     - 38.42 (37.24 to 40.19)
     - 35 to 55, windows 25 to 65
   * - GatPoly
     - 22.42
     - 24.99 (22.49 to 25.45)
     - 22.82
     - 24.99 (21.81 to 27.13)
     - at least 15
   * - Metal1
     - 25.72
     - 40.61 (39.84 to 40.97)
     - 34.39
     - 38.01 (35.58 to 42.06)
     - 35 to 60, windows 25 to 75
   * - Metal2
     - 16.94
     - 38.82 (36.24 to 38.92)
     - 31.05
     - 36.10 (32.49 to 41.11)
     - 35 to 60, windows 25 to 75
   * - Metal3
     - 19.68
     - 37.43 (34.99 to 38.39)
     - 29.57
     - 36.13 (31.29 to 41.05)
     - 35 to 60, windows 25 to 75
   * - Metal4
     - 19.11
     - 43.64 (41.38 to 43.68)
     - 34.99
     - 40.98 (36.90 to 50.84)
     - 35 to 60, windows 25 to 75
   * - Metal5
     - 13.90
     - 49.02 (46.63 to 49.26)
     - 38.26
     - 45.42 (42.01 to 52.73)
     - 35 to 60, windows 25 to 75
   * - TopMetal1
     - 5.89
     - 35.36 (35.44 to 35.74)
     - 34.57
     - 36.63 (33.75 to 40.71)
     - 25 to 70
   * - TopMetal2
     - 0.00
     - 0.00 (the top's layer)
     - 58.47
     - 59.41 (60.40 to 63.87)
     - 25 to 70

The "before" columns are the ECO stage's GDS of the same build: the lane's
from the kit's deck (``check-density-lane-selftest``), the whole die's from
``density_windows.py`` alone. The whole die's ECO stage GDS already holds the
filled lanes. With no fill anywhere (the release 1.2 GDS, kit's deck on this
machine) the whole die had Activ 29.76%, Metal1 to Metal5 23.04, 14.17,
15.87, 16.01 and 11.48%, TopMetal1 11.76% and TopMetal2 58.47%. The top's sign-off ran the kit's density rules
on the whole die, lanes and SRAMs included, globally and in windows, minimum
and maximum, and passed (``drc``, ``[decks] density = true``, ordinary run
17 min 10 s with the extra rules, release run 20 min 9 s for the whole release run). The
lane's own check ``check-density-lane`` passed every rule but TopMetal2's
global minimum (TM2.c), which is the top's, and ``density.py`` took 2 min 40 s
on the lane (3 threads) and 5 min 49 s on the whole die (6 threads).

Rules that were hard to meet:

- **Activ.** Filler cells already carry Activ, but the macro halos, the die
  margin and the rows' wells leave little room for Activ fill, which must
  keep 1.0 um from NWell and stay out of every cell. The decoupling cells
  raised the lane from 32.2% to about 36.9%, and the kit's generator added
  the last 1.9% in the halos and margins.
- **Metal1.** Rows full of fillers carry only their rails on Metal1, and the
  3.3 um between rails leaves no room for a 2 um shape with 1 um of space.
  The decoupling cells' own Metal1 plates brought the lane to 40.6%.
- **Metal2 and Metal3 on the whole die.** The top's band between the lanes
  is crowded with the buses on Metal2 and Metal3. With the flow's 1.0 um of
  space to other metal in the lane and 0.6 um at the top, the whole die's
  Metal2 came to 33.0%. The lane's Metal2 fill now keeps 0.6 um and the top's
  Metal2 and Metal3 fill the kit's least 0.42 um, which gives 36.1% on both.
  The kit's Metal rules on the top's filled GDS passed at that spacing
  (``run_drc.py`` tables metaln and metalnfiller, 84 s, before the release
  run), and sign-off's drc passed it in the release run.
- **Decoupling cells after routing.** The kit's Metal1 rules passed with the
  decoupling cells placed after routing, at both levels. The cell of the
  eight-site name is seven sites wide, so a first version that swapped masters
  left one empty site after each and broke pSD.b (1,688 markers in the
  extra rules, lane sign-off of an earlier build). The stage now fills the
  rows again from empty.

Timing with the fill
--------------------

Sign-off's extraction reads no fill shapes. On the release 1.2 layout the
lane's sign-off gave +0.370 ns of setup and +0.060 ns of hold both without
fill and with the fill in its DEF and GDS, to the picosecond, and an
OpenROAD extraction of the lane gave 142.097 pF of net capacitance with and
without the stage's ``FILLS``. The fill's capacitance is therefore measured
by the project's own extraction (``check-fill-timing``): each filled database
is extracted once with every fill shape on a grounded net and once with the
fill taken out, at the hand-off views' corners, and timed alone and flat.
Grounded fill gives each wire at least the capacitance that floating fill
gives. The lane's nets carry 11.4% more capacitance with the fill
(160.9 pF to 179.3 pF at the slow corner), and the top's 13.9%. For example,
net ``apply_y[1]`` of the lane carries 128.97 fF without fill and 171.48 fF
with it at the slow corner.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Sign-off, no fill seen
     - Own, without fill
     - Own, with fill grounded
   * - Lane setup, func, slow
     - +0.286
     - +0.279
     - +0.060
   * - Lane hold, func, fast
     - +0.024
     - +0.035
     - +0.055
   * - Lane setup, shift, slow
     - +27.109
     - +27.110
     - +27.005
   * - Lane hold, shift, fast
     - +0.059
     - +0.064
     - +0.091
   * - Top setup, func, slow (lanes by their views)
     - +0.924
     - +0.817
     - +0.729
   * - Top hold, func, fast
     - +0.092
     - +0.100
     - +0.109
   * - Top setup, shift, slow
     - +7.964
     - +7.962
     - +7.956
   * - Top hold, shift, fast
     - +0.092
     - +0.090
     - +0.092
   * - Flat setup, func, slow
     - +0.286
     - +0.279
     - +0.060
   * - Flat hold, func, fast
     - +0.024
     - +0.035
     - +0.055
   * - Flat setup and hold, shift
     - +7.963, +0.066
     - +7.962, +0.062
     - +7.956, +0.064
   * - ``scan_en`` in shift, setup slow and hold fast
     - +25.450, +0.075
     - +25.469, +0.062
     - +25.225, +0.064

The sign-off column of the flat rows is the own check ``check-flat-timing``
on sign-off's own parasitics. Every slack with the fill is at or above zero
at both corners, in both modes, at both levels and flat. Hold rises with the
fill, because the added capacitance slows the data more than the clock.

The fill takes most of the lane's setup margin in this bound. The path from
``u_scan.hist_sel`` to ``u_scan.pair_sum[12]`` has +0.515 ns without fill and
+0.060 ns with it, and two weak drivers on long nets in the histogram channel
(an ``sg13g2_a22oi_1`` on 133 fF and an ``sg13g2_inv_1`` on 80 fF) take most
of the loss. With 0.6 um between fill and wires on every layer that path
fell to -0.045 ns, so the lane's fill keeps 1.0 um on every layer but
Metal2 (+0.077 ns), and Metal2 went back to 0.6 um for the whole die's
density (+0.060 ns). The 0.20 ns quoted for 0.6 um in ``flow/fill/fill.mk``
was measured against an extraction that still held the fill shapes. Floating
fill couples a wire to its neighbours through the fill in series and adds
less than this bound. In release 1.3 no repair ran on the filled layout.
Release 1.4 adds one (below).

Repair on the filled layout
---------------------------

Release 1.4 repairs what the fill costs. The ECO stage repaired on
parasitics without fill and the fill stage ran after it, so nothing saw the
loss above. A fill ECO stage (``make lane-fill-eco``, ``make top-fill-eco``)
now extracts each level's filled layout at the slow corner with the fill
grounded and at the fast corner without fill, the two bounds of floating
fill, and repairs the ECO stage's database on those parasitics: sizing
first, buffering in later rounds, and hold padding only at ends that miss.
Untouched cells stay locked while it legalizes, only touched nets are
rerouted, and the fill stage then runs again on its result (``make
lane-refill``, ``make top-refill``, ``refill/10_refill.*``). Its floors are
+0.20 ns of setup and +0.045 ns of hold. The lane's views for the top and
the hand-off SPEF take the same bounds, one extraction a corner: slow with
the fill grounded, fast without fill, and typical at the nominal rules with
the fill grounded.

On the lane the stage found three setup ends under the floor
(``u_scan.pair_sum[12]`` at +0.060 ns, ``pair_sum[11]`` at +0.126 ns and
``u_fill.hist1_word[20]`` at +0.181 ns), six hold ends at the SRAM inputs
(+0.035 to +0.045 ns) and two slew misses. It resized six cells (among them
``fanout3321`` and ``_16646_`` from ``buf_2`` to ``buf_4``, and ``_18240_``
and ``_18269_`` to their 2x sizes), added three hold buffers and one slew
buffer, and rerouted 21 nets with no router, antenna or open faults. The
top's stage had nothing to repair. The two weak drivers of the path into
``pair_sum[12]`` were not resized: sizing the buffers around them met the
floor, and ``sg13g2_a22oi_1`` has no larger size in the kit's library.

.. list-table:: ``check-fill-timing``, on a build of the fill ECO stage before the release run
   :header-rows: 1

   * - Slack (ns)
     - Release 1.3
     - Release 1.4
   * - Lane setup, func, slow, fill grounded
     - +0.060
     - +0.317
   * - Lane hold, func, fast, without fill
     - +0.035
     - +0.064
   * - Top setup, func, slow, fill grounded
     - +0.729
     - +0.750
   * - Top hold, func, fast, without fill
     - +0.100
     - +0.070
   * - Flat setup, func, slow, fill grounded
     - +0.060
     - +0.317
   * - Flat hold, func, fast, without fill
     - +0.035
     - +0.065
   * - Lane sign-off setup and hold (no fill seen)
     - +0.286, +0.024
     - +0.340, +0.058

The lane's and the flat setup with the fill grounded are now held by the
read path of ``u_fill.u_hist1`` (``A_DOUT[20]`` through an ``inv_1`` and an
``a22oi_1`` into ``u_fill.hist1_word[20]``, +0.317 ns), where the SRAM's
6.949 ns clock-to-output leaves about 0.4 ns for logic and the fill takes
little (+0.332 ns without fill). The path into ``pair_sum[12]`` is now
+0.438 ns with the fill grounded. The release run's own figures are in
``release_1_4.rst``.

Power, IR drop and current density
----------------------------------

Measured again on the filled layout in the release run. The lane draws
20.08 mW at the workload and the top 90.70 mW (each lane at its own run's
power). Sign-off's static drop is 0.117% in the lane and 0.460% at the top.
At 1.25 times the workload the summed drop of top and lane is 7.70 mV on VDD
(0.64% of 1.2 V) and 7.77 mV on VSS (0.65%), against 2%, and the worst
current density is 49.4% of the allowed in the top's VSS TopMetal1 stripe
above the south tap, against 70% (``check-ir-em``, maps in ``maps/``). The
decoupling cells give 1.285 nF a lane and 1.482 nF at the top, 6.62 nF for
the block, against none before (``decap-capacitance``; 35.46 fF a
``sg13g2_decap_8`` and 17.92 fF a ``sg13g2_decap_4`` at 1.2 V, typical).

Run notes
---------

- A later ECO on either level must run the fill stage again, and ``make``
  does so, because the stage's stamp covers the ECO stage's database.
