Top sign-off closure
====================

The first whole sign-off run of ``glm_top`` (run 5 layout) gave SIGNOFF FAIL
with 25 checks passing. Five checks failed, and each was traced to one cause.

Gate simulation from random starts
----------------------------------

The final netlist failed every bench run from random starts 1 and 3::

    fail final/test=workload: fails from seed1, seed3: BENCH FAIL, after:
    ERROR edge 394: stat_error 0100, run allows only 0000

The RTL failed the same way from random starts (5 of 40 seeds of the
workload in Verilator with ``--x-initial unique``), so the netlist was not at
fault. A waveform of one failing seed showed lane 2 sending a full curve 130
cycles after reset, before any pixel arrived. Its scan unit held a random
``done`` through reset. The registers of ``glm_hist_scan`` and
``glm_curve_fit`` have an asynchronous reset but sit behind a clock gate that
is closed during reset. When ``rst_n`` starts low in simulation it shows no
falling edge, and those registers see neither the reset event nor a clock
edge. Silicon would clear them, because the reset acts on the level, but a
simulation from an arbitrary start does not.

The fix keeps both clock gates open while ``rst_n`` is low (commit
``41125e4``, an RTL change after the freeze for a failing test). The gated
registers then take the reset branch on the clock edges during reset. The
new CI step ``random_start`` runs every bench run from several random starts,
and its self-test shows the old gate enables failing (36 of 49 runs pass
there).

Memories and lanes in the top's DRC and LVS
-------------------------------------------

DRC failed rule ``metal1_pin_Offgrid`` with 6,144 markers, LVS failed
``inside/glm_lane`` and levels failed, because the lane had been rebuilt after
its own run. The top then read a lane GDS that no lane run had judged, and
checked it inside, down to the kit's SRAM cells. One Metal1 pin shape of the
kit's ``RM_IHPSG13_1P_BLDRV`` cell lies off the 5 nm grid (x = 1 nm), and the
lanes hold 1,536 instances of it. With the lane's own run made on the exact
GDS that the top reads, and both SRAMs named as macros at both levels, the
top reads each lane as a black box that its run passed.

Crossings, record and power
---------------------------

``rst_n`` got its ``[[crossing]]`` entry (scheme reset, mode ``func``), the run
was made with ``--record``, and the override of the lanes' power was removed,
so each lane counts with the 19 mW of its own run. The top's IR drop in the
own check now carries the lanes' current.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fixes
   * - gatesim
     - 13 of 24, random starts 1 and 3 fail
     - 24 of 24
   * - drc
     - 6,144 markers (``metal1_pin_Offgrid``)
     - 0, with the kit's extra rule decks
   * - lvs, levels
     - lane GDS not judged by a lane run
     - pass
   * - crossings
     - ``rst_n`` unlisted
     - 3 of 3
   * - record
     - no ``glm_top`` row
     - recorded
   * - own IR check, 1.25 times the workload
     - 0.32% VDD, 0.37% VSS, lanes' current left out
     - 0.48% VDD, 0.51% VSS, lanes included
   * - whole run
     - SIGNOFF FAIL, 25 passed, 203 min
     - SIGNOFF PASS, 30 passed

The whole run took 203 minutes at first because the extra rule decks ran over
the lanes' contents on one core. With the lanes as black boxes the top's DRC
with those decks took under 10 minutes.
