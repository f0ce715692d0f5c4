RTL timing fixes and scan
=========================

Synthesis of the restructured RTL gave 53,478 cells. The flow then swapped
16,777 flops for scan flops (the clock controllers' 17 flops stay off the
chains), sized the die for them (439.0 x 219.5 um) and stitched eight chains
of 2,095 or 2,096 flops by location, with two lockup latches.

The replay and dispatch misses of the first placement are gone. The ten
failing endpoints at placement are port paths, and after the clock tree the
worst endpoints are the cloned egress clock-gate enables fed from
``out_ready`` (-60 to -88 ps). Cloning moved those gates up the tree, away
from the leaf position that the 333 ps budget assumes.

Insertion of clk_core is 412.8 ps at SS against 380, skew 47.3 ps. Hold after
repair is -36.1 ps on 830 endpoints, mostly scan shift hops between
neighbouring flops (about -5.6 ps) and in_data port paths.

The earlier hold buffers came mostly from SRAM clock pins hung on copied leaf
buffers, which put them at 298 to 511 ps with 158 ps slew. Leaving the pins on
the register tree put the macros inside the flops' range.
