# The floorplan's timing repair runs before the flow bars any cell, so the
# platform's bars are set here first
set_dont_use $::env(DONT_USE_CELLS)
