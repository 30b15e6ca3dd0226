First lane placement
====================

The first full-size lane (10,426 cells after synthesis, 2,203 flip-flops, five
macros) was taken through floorplan, grid, scan swap, global placement, scan
stitch and detailed placement at 8.333 ns with derates and uncertainty.

Grid
----

Metal5 straps laid across the cell rows blocked the stacked vias from the
Metal1 rails (PDN-0179). Metal5 straps are kept only over the memories, where
they cross the macros' Metal4 supply pins, and the rails are joined to the TopMetal1
straps that are the lane's supply pins.

Port registers
--------------

Without guidance the input registers landed up to 770 um from their pins and
the ports showed 0.13 pF. Each data port's register is pinned beside its pin
before global placement and freed afterwards. This cost 0.33 ns of setup
slack on the interpolation output stage and keeps every port load small.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Utilization
   * - placement, free port registers
     - +0.425
     - 0
     - n/a
     - 47%
   * - placement, port registers pinned
     - +0.091
     - 0
     - -0.217 (before the clock tree)
     - 47%

The worst path runs from ``u_apply.y_stage[3]`` to the vertical
interpolation register. Hold misses are all on table-memory inputs and are
left to the repair after the clock tree.

Not checked in this run: routing, the clock tree, IR drop.
