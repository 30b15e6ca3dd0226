# The floorplan's timing repair runs before the flow applies its list of
# unused cells, and would size the reset synchronizer up to a flop that has
# no scan twin.
set_dont_use $::env(DONT_USE_CELLS)
