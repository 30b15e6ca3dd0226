Top grid and routing
====================

The top was routed over four copies of the routed lane's abstract, with
TopMetal2 trunks north to south over the lanes, tap bars along the north and
south edges and five taps a rail.

Off-grid vias
-------------

Run 1 left 13,700 router markers, all "Off Grid" on the TopVia2 cuts of the
trunks, whose centres fell between 5 nm grid points. Run 2 put every via
centre on a 10 nm grid and limited the Metal1 to TopMetal1 stacks to four cuts
across. The same run raised the global-route adjustment on Metal2 and Metal3
to 0.3, which took the spine's overflow from 530 to 0. The tightest gcell is
still over 100% in the spine beside lanes 1 and 2, where the band's cells spill
over.

The inner supply bar
--------------------

The flow's own drop analysis of run 2 read 32.8% on VDD. The VDD trunks had no
path under the inner (VSS) tap bar except the spine column. Run 3 added
TopMetal1 jumpers there, which broke TopMetal1 spacing to the lanes'
obstruction (64 markers). Run 4 kept the jumpers 2 um clear and put the
TopMetal1 stripes on the lane columns.

Drop in the band
----------------

With the taps as the only sources, 174 mW in all (lanes at 36 mW each and the
top at the flow's default activity), run 4 dropped 18.5 mV on VDD, 1.54%.
Most of it was local: 18.4 mA of the top's 25 mA is drawn in the west half of
the band, through rail stacks of four Via1 cuts (20 ohm a cut). Run 5 widened
the trunks to 24 um and the rail stacks to ten cuts.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Setup WNS (ns)
     - Hold WNS (ns)
     - DRC
   * - 2
     - 32.8% (flow, default activity)
     - 1.12%
     - +1.215
     - +0.036
     - 0
   * - 4
     - 1.54% (own check, 174 mW)
     - 1.37%
     - +1.296
     - +0.062
     - 0
   * - 5
     - 1.42% (own check, 174 mW)
     - 1.15%
     - +1.197
     - +0.042
     - 0

These drops are at the estimated workload, not at 1.25 times it, and the top's
power in them is the flow's default activity, not the bench's workload. The
check at 1.25 times the workload is the project's own IR and current density
script on the sign-off run's current files.
