# Don't-use cells from the first step on

# The floorplan's timing repair runs before the flow bars any cell, and left
# alone it moves flops to the regular-Vt flavor.
set_dont_use $::env(DONT_USE_CELLS)
