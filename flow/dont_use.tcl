# Cells kept out of repair

# The floorplan and the timing repair after placement set no list of their own.
set_dont_use $::env(DONT_USE_CELLS)
