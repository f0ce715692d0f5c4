# The floorplan step sizes and swaps cells before any later step bars the
# cells of the design's own list, so the list is set here first.
set_dont_use $::env(DONT_USE_CELLS)
