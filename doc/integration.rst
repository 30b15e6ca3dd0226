Integration notes
=================

The unit is delivered as one block, ``glm_top``, that holds four placed copies
of the lane partition ``glm_lane``. The chip places two such blocks, one per
sensor. These notes give what the chip needs to place and connect one of them.

Outline
-------

The die is a rectangle of 1,316.16 um by 5,310.96 um (1:4.04), origin at its
south-west corner, with lanes 0 to 3 stacked from north to south. The flow
derives it from the lane abstract as a 125.28 um west spine, the lane, a
40.8 um east strip, lanes 0 and 1 north of a logic band of 472.5 um, lanes 2
and 3 south of it, channels of 37.8 um between lanes 0 and 1 and between
lanes 2 and 3, and 52 um at the north and south edges for the supply bars.
The lane is 1,150.08 um by 1,164.24 um, 52.9% utilized at the floorplan. The
specification (Floorplan) derives each size.

The tables below are written from the top's routed database by
``make integration-tables`` and checked against the layout by ``make views``.

.. include:: integration_tables.rst

Every signal pin of the top is on Metal3, four tracks apart (1.68 um), in two
columns centred on the die's mid-height, which is the middle of the logic
band. The bits of lanes 0 and 1 come first in each column, so each bus turns
straight into the spine or the east strip towards its lane. The lane's pins
are all on Metal3, 2 um apart within a group. Its build ports enter through
the mouth of the histogram channel, and its corrected pixels leave on the
east edge just above the table banks.

Port budgets
------------

The top's budgets are the specification's: build inputs arrive 3.0 ns and
apply inputs 4.2 ns after the mean clock arrival at the registers, and the
corrected output is required 3.3 ns before the next edge. Other inputs take
3.0 ns and other outputs 3.3 ns. In mode ``shift`` every port has 10 ns.
Mode ``atspeed`` (the at-speed test's launch and capture, with ``test_mode``
held high and ``scan_en`` low) keeps the budgets of mode ``func``.

Every lane port is registered at both ends, in the lane and in the top. The
only logic between the two registers is wire and repeaters, up to about
2.3 mm from the band to lane 0 or lane 3. The wire side gets 5.0 ns at each
lane input and output, and the lane keeps 3.1 ns (8.333 ns less 5.0 ns and the
0.25 ns uncertainty) for its own clock-to-output or setup, which needs under
1 ns.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - all
     - ``func``
     - 0 to 5.0
     - 0 to 5.0
   * - all
     - ``shift``
     - 0 to 10.0
     - 0 to 10.0
   * - all
     - ``atspeed``
     - 0 to 5.0
     - 0 to 5.0

Supply
------

Each rail is fed at five taps on TopMetal2, three on the north edge and two
on the south edge, as the chip's pad plan fixes. Each tap is a block pin of
``glm_top``, a 20 um wide stub from its rail's bar out to the die edge, listed
in the taps table above. The VDD bar lies outside the VSS bar on both edges,
5 um from it (both bars are 14 um wide), so each VSS stub crosses the VDD bar
through a gap that a TopMetal1 bridge closes for VDD. The chip's core ring connects to the stubs at the die edge on
TopMetal2.

The lane's own supply pins are TopMetal1 straps, which the top's TopMetal2
trunks join through 38 TopVia2 arrays a strap.

The peak workload (all lanes building histograms of a textured image pair
while apply and curve expansion run) sets the supply figures. Each release
record in ``runs/`` gives the workload power of each level at the typical
corner, the summed static drop of the top and the lane at 1.25 times that
power against 2% of 1.2 V, and the worst current density in any supply wire
or via against 70% of the LEF's limit. ``runs/maps`` holds the maps of the
latest release's own run, with their margins in ``maps.txt``.

Clock
-----

``clk`` enters on the west edge at mid-height. The top's trunk balances the
four lane clock ports and delays the top's own flops to the lanes' arrival.
The budget is 2.2 ns in the top's trunk and 2.4 ns inside a lane at the slow
corner, within the 5.1 ns insertion limit, and 0.7 ns of skew over every flop
and SRAM clock pin.

On the final layout (``make signoff`` at commit ``dc30b24``) the clock
reaches the lane clock ports after the following delays from ``clk``, which
the chip drives with no latency of its own in these figures. The lane's own
insertion (1.18 ns slow) comes on top. The last column is the project's flat
check over every flop and SRAM clock pin of the unit.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Every flop and SRAM, flat
   * - slow
     - 0.827 ns
     - 0.881 ns
     - 0.920 ns
     - 0.843 ns
     - 2.146 ns at most, skew 0.200 ns
   * - typical
     - 0.527 ns
     - 0.567 ns
     - 0.578 ns
     - 0.530 ns
     - 1.341 ns at most, skew 0.119 ns
   * - fast
     - 0.350 ns
     - 0.382 ns
     - 0.376 ns
     - 0.348 ns
     - 0.906 ns at most, skew 0.103 ns

Scan
----

Chain 4 i + k of the top passes through lane i, from the lane's
``scan_in[k]`` to its ``scan_out[k]``, and then through a segment of the top's
own flops. Chains 16 to 19 pass through the rest of the top's own flops. The
two stages of the reset synchronizer are not scanned, because the second one
resets the whole unit. Shift at 25 MHz with ``scan_en`` and ``test_mode`` high
and ``rst_n`` held high. A reset must follow scan shift before functional use.

Test
----

The block carries a stuck-at test for its full scan, generated on the routed
netlists after the fill ECO stage by ``make scan-test`` and handed off by ``make
views`` under ``build/views/glm_top/test/``. Each pattern loads every chain,
gives one capture pulse and unloads while the next pattern loads. The chip
drives the block's ports as below for the whole test.

.. list-table::
   :header-rows: 1

   * - Port
     - Value in the test
   * - ``clk``
     - 25 MHz (40 ns), for shift and for the capture pulse
   * - ``rst_n``, ``test_mode``
     - 1
   * - ``scan_en``
     - 1 while shifting, 0 for the capture pulse (1 in a shift pattern)
   * - ``scan_in[19:0]``
     - load data, changed at the falling edge, 0 at the capture pulse
   * - ``scan_out[19:0]``
     - unload data, read before each rising edge
   * - ``build_*``, ``apply_*``, ``mbist_en``
     - 0
   * - ``corr_*``, ``stat_*``, ``mbist_*``
     - not observed

Before the first load the chip gives two clock pulses, with every port as in
shift. The two stages of the reset synchronizer are not scanned and power up
unknown. With ``rst_n`` high each pulse moves the released value one stage on,
so after the second pulse no flop is held in reset and the first load shifts
in whole. While ``test_mode`` is high every memory is disabled and its wrapper
returns a fold of its inputs as read data (specification, Test). No unload bit
is masked in the current pattern set, because with that fold no unknown value
reaches a scan flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Lengths
   * - 4 i + k
     - lane i's chain k, then a segment of the top's own flops near the lane's
       scan pins
     - 599 in the lane and 120 in the top, 719 (chains 0 to 4 have 121,
       720)
   * - 16 to 19
     - the top's own flops
     - 719

Every chain starts at ``scan_in[k]`` and ends at ``scan_out[k]`` with no
inversion. The segments are sized in each build from the lanes' chains, so
that every chain comes within one flop of the mean, and the stitch prints the
lengths in the top's placement log. ``glm_top.chains`` gives each chain's cells
in order.

A test of P patterns on chains of at most L cells takes 2 + P (L + 1) + L
clock cycles: the two pulses that release the reset synchronizer, a load and
a capture pulse for each pattern, and the last unload. The report of
``make scan-test`` gives that count. Release 1.1 shifted 1,174 cycles a
pattern on its longest chain, and release 1.2 shifts 716. The memory test
controllers add about 9,600 faults a lane, so the pattern count rose from
2,194 to 3,658, and the tester time from 103.1 ms to 104.8 ms. On the
balanced chains a routed top built on the lanes of release 1.1 took 2,186
patterns and 59.2 ms.

.. list-table:: Stuck-at and at-speed tests of release 1.6, from ``make scan-test`` and ``make transition-test`` in its release run (``runs/release_1_6.rst``)
   :header-rows: 1

   * - Figure
     - Stuck-at
     - At-speed (launch on capture)
   * - faults, uncollapsed
     - 541,350
     - 541,350 (slow to rise and slow to fall)
   * - test coverage, uncollapsed
     - 96.19% (target 95%)
     - 65.72% (target 85%, not met, ``runs/atspeed_test.rst``)
   * - patterns
     - 3,813
     - 4,845
   * - tester time at 25 MHz, with the two release pulses
     - 2,749,895 cycles, 110.0 ms
     - 3,498,812 cycles, 140.0 ms

The test does not cover:

- The memory arrays, which the memory test covers (Memory test).
- About 20,300 faults that are undetectable under the test's constraints
  (AU): the reset network stuck inactive, because ``rst_n`` stays high, the
  macro pins that the fold leaves out (``A_REN``, the gated enables, the tied
  delay and bit-mask pins), the read data arms of the wrappers' multiplexers
  and of the port B capture registers, the
  test-mode and clock-gate enables, logic behind held inputs, and logic that
  reaches only the data outputs. The report groups them by cause.
- Bridging faults and the data outputs. Transition-delay faults are the
  at-speed test's (below).

At-speed test
~~~~~~~~~~~~~

The block also carries a launch-on-capture transition-delay test on the same
chains, generated by ``make transition-test`` and handed off beside the
stuck-at test (specification, Test, At-speed test). The ports are held as in
the stuck-at test, and each pattern runs as below, with ``clk`` edges counted
at the block's port.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk``
     - ``scan_en``
   * - load of pattern j, unload of pattern j-1
     - L pulses at 25 MHz
     - 1
   * - settle
     - no pulse for one 40 ns cycle
     - falls 0 to 10 ns after the last load pulse
   * - launch and capture
     - two pulses 8.333 ns apart, the capture on the cycle edge 80 ns after
       the last load pulse, the launch 71.7 ns after it
     - 0
   * - next load
     - the first pulse 40 ns after the capture
     - rises 0 to 10 ns after the capture pulse

The chip's clock controller must give exactly two fast pulses with 8.333 ns
from rising edge to rising edge, each high for at least half a period as in
functional use, and no other pulse between the last load pulse and the first
unload pulse. The block adds no clock source or multiplexer. ``scan_in`` is
not sampled at the two fast pulses, and ``rst_n``, ``test_mode`` and the held
inputs must not move between the first load and the last unload. Mode
``atspeed`` of the hand-off SDC times the launch and capture at 8.333 ns with
``test_mode`` high and ``scan_en`` low. The settle step and the ``scan_en``
edges are timed in mode ``shift``.

A test of P patterns on chains of at most L cells takes 2 + P (L + 2) + L
cycles at 25 MHz.

Files
~~~~~

Every file is plain text. Lines that start with ``#`` are comments.

Chain definition (``glm_top.chains``)::

    chain <index> <scan-in port> <scan-out port> <length> <inversion>
    cell <chain> <position> <instance> <inversion from scan-in>

Position 0 is the cell nearest the scan input. The cell inversion is the
parity of inverters between the scan-in port and the cell's ``SCD`` pin, and
the chain inversion is that from the scan-in port to the scan-out port, so the
parity from a cell's ``Q`` to the scan-out port is the exclusive-or of the
two.

Patterns (``glm_top.patterns``)::

    hold <port> <value>
    pattern <index> capture|shift
    load <chain> <bits>
    unload <chain> <bits>

The ``hold`` lines give every input port that is neither the clock nor a scan
port, and its value for the whole test. Each bit string lists one value for
each cell of the chain, position 0 first. ``load`` gives the value each flop
must hold after the load, and ``unload`` the value it must hold after the
capture pulse, with ``X`` where the bit is masked. A shift pattern keeps
``scan_en`` high through the capture pulse.

Masks (``glm_top.masks``)::

    mask <pattern> <chain> <position>[,<position>...]

One line for each chain of a pattern that has masked bits.

Faults (``glm_top.faults``)::

    <pin> <SA0|SA1> <class> <cause> <first pattern or -> <representative>

One line for every uncollapsed fault. The representative names the fault that
stands for its equivalence class. The cause groups AU and ND faults and is
``-`` otherwise.

Detections, written on request for checks::

    <pin> <SA0|SA1> <pattern>[,<pattern>...] or -

One line for every uncollapsed fault, listing every pattern that detects it
without fault dropping.

``glm_top.report`` gives the fault counts by class for each lane and the top's
own logic, uncollapsed and collapsed, the AU and ND faults by cause, the
pattern count and the tester time.

The at-speed test's files (``glm_top.transition.chains``, ``.patterns``,
``.masks``, ``.faults``, ``.report`` and ``.launch``) take the same formats,
with these differences:

.. list-table::
   :header-rows: 1

   * - File
     - Difference
   * - ``.patterns``
     - the header names the transition model, every pattern line reads
       ``pattern <index> launch``, and ``unload`` gives the value each flop
       must hold after the capture pulse
   * - ``.faults``
     - ``STR`` or ``STF`` (slow to rise or to fall) in place of ``SA0`` or
       ``SA1``, also in the representative
   * - ``.launch``
     - one line a pattern, ``<pattern> <flop toggles> <flop unknown> <net
       toggles> <net unknown>``, counting the flops that change at the launch
       pulse and the nets off the clock network whose value differs between
       launch and capture

``make views`` copies them beside the stuck-at files and reads them back.

Memory test
-----------

Each lane carries a March C- test of its five macros, run at 120 MHz on
``clk`` through the macros' BIST pins (specification, Memory test). The chip
runs it with the ports below and reads the result from ``mbist_done`` and
``mbist_fail``.

.. list-table::
   :header-rows: 1

   * - Port
     - Value during the memory test
   * - ``clk``
     - 120 MHz
   * - ``rst_n``
     - 1
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``mbist_en``
     - 1 from the start until the result has been read
   * - ``build_*``, ``apply_*``
     - any; best held low, because the test overwrites every histogram and
       table
   * - ``corr_tvalid``, ``stat_ready``
     - 0; ``stat_ready`` stays low until the next reset
   * - ``mbist_done``
     - 1 after edge 81,928, counted from the edge at which ``mbist_en`` is
       first sampled high, while ``mbist_en`` stays high
   * - ``mbist_fail[3:0]``
     - bit i high when a macro of lane i failed; final when ``mbist_done``
       rises
   * - other outputs
     - undefined until the next reset

The test takes 81,929 cycles, 0.683 ms at 120 MHz, and all four lanes run it
in the same cycles. Dropping ``mbist_en`` clears ``mbist_done`` and
``mbist_fail`` three edges later and returns every controller to idle. A
reset must follow the test before functional use. The reset's histogram clear
and identity table write then overwrite what the test left in the macros
before ``stat_ready`` rises.

To find which macro of a lane failed, keep ``rst_n`` high after the test,
raise ``test_mode`` and ``scan_en`` together, with ``mbist_en`` high or low,
and shift at 25 MHz as in the stuck-at test. A flag at position p of a chain
of L cells appears on the chain's ``scan_out`` after L - 1 - p shift pulses.
Each lane's five fail flags are scan flops named
``u_lane<i>/u_mbist.fail_flag[<k>]`` in the chain definition
(``glm_top.chains``), with k = 0 for ``u_hist0``, 1 for ``u_hist1`` and 2 to 4
for ``u_lut0`` to ``u_lut2``. A flag keeps its value until the next test
starts or a reset.

The test detects stuck-at cells, transition faults, address decoder faults
and unlinked coupling faults between words and between the bits of one word,
through every port of every macro, at the corner and clock of the test. It
does not detect:

- Data retention faults, because the test has no pause.
- Faults of the bit-mask pins and of write masking, because every mask is
  all ones.
- Faults of each macro's functional pins and of its functional address, data
  and enable inputs, which the test never selects. The logic that drives them
  is covered by the stuck-at test through the wrappers' fold.
- Read-disturb and other dynamic faults, linked coupling and
  pattern-sensitive faults, and faults that only simultaneous accesses to
  both ports of a two-port macro show.

Operating hazards
-----------------

- The apply stream must lag the build stream by 128 to 224 rows. Outside these
  bounds a table can miss its write window (``stat_error[2]``).
- An apply frame cut short by a new start of frame finishes with its tables
  only when the new frame starts. If the new frame's first table shares its
  bank with a table of the cut frame, its write window is empty and it is
  refused.
- After a reset in mid-traffic the apply stream must start every frame whose
  build part came before the reset before the first build start of frame
  after it, or its delay line must be emptied with the same reset. Otherwise
  each later apply frame is corrected with the tables of a later build frame.
- At most eight pairing entries wait. Whole frames at a lag within bounds
  leave four, so at most four starts of frame that begin no normal frame
  (after or with a framing error) may come within one lag. One more is a
  framing error, and every later apply frame passes in bypass until reset.

What the chip adds
------------------

- The core ring connection at the ten tap stubs on the north and south edges
  (TopMetal2).
- A keep-out of 10 um round the block on every layer, as the top keeps round
  its lanes, and no routing over it: the block uses every layer up to
  TopMetal2. The chip's own fill keeps out of the block's outline, which is
  filled already (Fill).
- The second unit is a copy of the same GDS and views, placed in the same
  orientation (R0) so that its inputs face the west and its output the east,
  with its own taps on the core ring and its own ``clk`` balanced to the same
  arrival as the first.

Fill
----

The block is delivered filled, and the kit's density rules are met on its
whole die, lanes and SRAMs included. Each level has a fill stage after its
ECO stage (``make lane-fill``, ``make top-fill``). A fill ECO then repairs the
ECO stage's database on the parasitics of the filled layout (``make
lane-fill-eco``, ``make top-fill-eco``), and the fill stage runs again on the
repaired database (``make lane-refill``, ``make top-refill``), all in ``make
signoff``. Any later ECO must run the fill stage again. Sign-off, the views
and the top read the refilled layout. The fill stage changes no connection,
and the netlist it writes must equal its input's.

- **Decoupling cells.** The rows are filled again from empty with
  ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and ``sg13g2_fill_2`` and
  ``sg13g2_fill_1`` close the rest. These cells are placed after routing, and
  the kit's Metal1 rules passed on both levels with them in.
- **Metal fill.** The flow's fill command (``density_fill``) draws Metal1 to
  TopMetal1 in the lane and Metal1 to TopMetal2 at the top, from
  ``flow/fill/lane_rules.json`` and ``flow/fill/top_rules.json``. Both take
  the kit's fill sizes and spacings (Metal1 to Metal5 shapes of 1 to 5 um
  with 0.6 um between them, TopMetal shapes of 5 to 10 um with 3.0 um between
  them and 4.9 um to other metal). In the lane, fill keeps 1.0 um from other
  metal on Metal1 and Metal3 to Metal5 and 0.6 um on Metal2, which keeps it
  further from the lane's tight paths. At the top it keeps 0.6 um, and the
  kit's least 0.42 um on Metal2 and Metal3, which the whole die needs to pass
  35% on those layers. Fill stays 1.5 um inside the die edge and off the
  SRAMs' footprints on Metal1 to Metal4, which are the SRAMs' own. The lane
  draws no TopMetal2, because the top owns that layer over the lanes too.
- **Activ and GatPoly fill.** The kit's generator (``filler.py`` of the
  PDK's KLayout scripts, Activ and GatPoly only) fills what is left outside
  every cell and macro, 1.6 um clear of each outline and 1.5 um inside the
  die edge. It is given those keep-outs as the kit's no-fill layers, and its
  shapes are copied into the design's top cell.
- Every fill shape is floating and sits in the top cell of its level's GDS on
  datatype 22. The metal fill is also in each level's DEF (``FILLS``).

The density of each layer over its level's whole die, from the kit's density
deck on the filled GDS of the release run, against the kit's limits:

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane (%)
     - Whole die (%)
     - Kit's limit (%)
   * - Activ
     - 38.75
     - 38.42
     - 35 to 55
   * - GatPoly
     - 24.99
     - 24.99
     - at least 15
   * - Metal1
     - 40.61
     - 38.01
     - 35 to 60
   * - Metal2
     - 38.82
     - 36.10
     - 35 to 60
   * - Metal3
     - 37.43
     - 36.13
     - 35 to 60
   * - Metal4
     - 43.64
     - 40.98
     - 35 to 60
   * - Metal5
     - 49.02
     - 45.42
     - 35 to 60
   * - TopMetal1
     - 35.36
     - 36.63
     - 25 to 70
   * - TopMetal2
     - 0.00
     - 59.41
     - 25 to 70

Every window rule (800 by 800 um, in steps of 400 um) passes on the whole die
as well.

The lane's TopMetal2 density is 0%. Its rule is the top's, and the top meets
it over the lanes. The top's sign-off runs the density rules on the whole die
(``[decks] density = true``), in windows and globally, minimum and maximum.

The decoupling cells give each lane 1.285 nF between VDD and VSS and the
top's own rows 1.459 nF, 6.60 nF for the block (35.46 fF a
``sg13g2_decap_8`` and 17.92 fF a ``sg13g2_decap_4`` at 1.2 V, typical,
from the kit's SPICE models). Before the fill stage the block had none.

Sign-off's extraction reads no fill shapes, so the sign-off slacks are those
of the layout without fill. Floating fill lies between two bounds of the
project's own extraction: every fill shape tied to a grounded net, which
gives each wire the most capacitance, and the layout without fill. Setup is
judged at the slow corner with the fill grounded, and hold at the fast
corner without fill. The fill ECO repairs to these bounds (setup at least
0.20 ns, hold at least 0.045 ns), and ``check-fill-timing`` times the lane,
the top and the flat hierarchy on them in every mode. The lane's timing
views for the top's flow and sign-off, and the hand-off SPEF and Liberty,
take the same bounds, one extraction a corner: slow with the fill grounded,
fast without fill, and typical at the nominal rules with the fill
grounded.

Views
-----

``make views`` builds the hand-off views of each level from a clean checkout,
after ``make signoff`` has built the layouts, under ``build/views/LEVEL/``.
Each view is read back in the step that writes it and the step fails on any
mismatch. ``make views-selftest`` shows each read-back failing on a faulty
copy.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``LEVEL.gds``
     - the top's GDS holds the four lanes
   * - abstract
     - ``LEVEL.lef``
     - checked against the GDS's size and pins
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one session a corner, each on its own corner's SPEF, from an SDC
       without ``set_driving_cell``, with ``scan_en`` and ``test_mode`` free
       so that shift and the at-speed capture have their arcs
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - without and with supply pins
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the kit's nominal rules with capacitance times 1.12 and 0.88, and
       metal resistance times 1.17 and 0.83; slow and typical with the fill
       grounded, fast without fill (Fill)
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_atspeed.sdc``
     - each checked to time the layout as the project's SDC does in its mode
   * - stuck-at and at-speed tests (top only)
     - ``test/glm_top.patterns``, ``.chains``, ``.masks``, ``.faults``,
       ``.report``, and ``test/glm_top.transition.*``
     - formats in Test, Files; the generator's files are applied at the
       gates (the first 64 patterns and 64 more through the chains of the
       routed netlists), and the at-speed copies are compared with them and
       read back with the chains traced
