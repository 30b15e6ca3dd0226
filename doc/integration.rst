Integration notes
=================

The unit is delivered as one block, ``glm_top``, that holds four placed copies
of the lane partition ``glm_lane``. The chip places two such blocks, one per
sensor. These notes give what the chip needs to place and connect one of them.

Outline
-------

The die is a rectangle about 1:3.5, north to south, whose size follows from the
lane's outline. The flow derives it from the lane abstract as a 120 um west
spine, a 40 um east strip, lanes 0 and 1 north of a logic band of about
350 um, lanes 2 and 3 south of it, channels of at most 40 um between lanes 0
and 1 and between lanes 2 and 3, and 35 um at the north and south edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Utilization at the floorplan
   * - ``glm_lane``
     - 1240.32
     - 1077.30
     - 53.0%
   * - ``glm_top``
     - derived from the lane
     - derived from the lane
     - not a target

Pins of the top
---------------

Every signal pin is on Metal3, four tracks apart (1.68 um), in two columns
centred on the die's mid-height, which is the middle of the logic band. Each
list runs from north to south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - west
     - ``build_tdata[0:31]``, ``apply_tdata[0:15]``, ``build_tvalid``,
       ``build_tuser[0:1]``, ``build_tlast``, ``apply_tvalid``,
       ``apply_tuser``, ``apply_tlast``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[0:19]``, ``build_tdata[32:63]``,
       ``apply_tdata[16:31]``
   * - east
     - ``corr_tdata[0:19]``, ``corr_tvalid``, ``corr_tuser``, ``corr_tlast``,
       ``stat_ready``, ``stat_error[0:3]``, ``scan_out[0:19]``,
       ``corr_tdata[20:39]``

The bits of lanes 0 and 1 come first, so each bus turns straight into the
spine or the east strip towards its lane.

Pins of the lane
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - From south (um)
     - Ports
   * - west
     - 752 to 838
     - ``bld_*`` (at the mouth of the histogram channel)
   * - west
     - 458 to 513
     - ``lut_*``
   * - west
     - 408 to 453
     - ``app_*``
   * - west
     - 378 to 403
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west
     - 308 to 373
     - ``crv_*``, ``cfg_ready``
   * - east
     - 200 to 300
     - ``cor_*``

Port budgets
------------

The top's budgets are the specification's: build inputs arrive 3.0 ns and
apply inputs 4.2 ns after the mean clock arrival at the registers, and the
corrected output is required 3.3 ns before the next edge. Other inputs take
3.0 ns and other outputs 3.3 ns. In mode ``shift`` every port has 10 ns.

Every lane port is registered at both ends, in the lane and in the top. The
only logic between the two registers is wire and repeaters, up to about
2.5 mm from the band to lane 0 or lane 3. We give the wire side 5.0 ns at each
lane input and output and leave the lane 3.1 ns (8.333 ns less 5.0 ns and the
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

Supply taps
-----------

Each rail is fed at five taps on TopMetal2, three on the north edge and two on
the south edge, as the chip's pad plan fixes. The taps are block pins of
``glm_top``. The lane's own supply pins are TopMetal1 straps, which the top
joins from TopMetal2.

Clock
-----

``clk`` enters on the west edge at mid-height. The top's trunk balances the
four lane clock ports and delays the top's own flops to the lanes' arrival.
The budget is 2.2 ns in the top's trunk and 2.4 ns inside a lane at the slow
corner, within the 5.1 ns insertion limit, and 0.7 ns of skew over every flop
and SRAM clock pin.

On the final layout (``make signoff`` at commit ``93302e0``) the clock reaches
the lane clock ports after the following delays from ``clk``, with the
lane's own insertion of 1.28 ns (slow) on top.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Every flop and SRAM, flat
   * - slow
     - 0.649 ns
     - 0.676 ns
     - 0.625 ns
     - 0.642 ns
     - 1.977 ns at most, skew 0.179 ns
   * - fast
     - 0.276 ns
     - 0.286 ns
     - 0.273 ns
     - 0.276 ns
     - 0.837 ns at most, skew 0.079 ns

Scan
----

Chains 4 i to 4 i + 3 of the top pass through lane i, whose chains start at
``scan_in[k]`` and end at ``scan_out[k]`` of the lane. Chains 16 to 19 pass
through the top's own flops. The two stages of the reset synchronizer are not
scanned, because the second one resets the whole unit. Shift at 25 MHz with
``scan_en`` and ``test_mode`` high and ``rst_n`` held high. A reset must
follow scan shift before functional use.

Operating hazards
-----------------

- The apply stream must lag the build stream by 128 to 224 rows. Outside these
  bounds a table can miss its write window (``stat_error[2]``).
- An apply frame cut short by a new start of frame finishes with its tables
  only when the new frame starts. If the new frame's first table shares its
  bank with a table of the cut frame, its write window is empty and it is
  refused.

Views
-----

The Makefile builds the hand-off views of each level from a clean checkout:
the GDS, the LEF abstract, Liberty for the slow, typical and fast corners
(each written in a session of its own from an SDC without a driving cell), the
final netlist, the SPEF of each corner and the SDC of each mode.
