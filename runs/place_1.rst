First placement
===============

Floorplan 434.16 x 217.08 um (2:1, long edge south) at 63.0% utilization,
placed with timing-driven global placement. clk_core missed by 75.5 ps at SS
with 820 failing endpoints. clk_link, clk_ring and scan_clk met.

=============================================== ========== ======
From, to                                        Worst (ps) Ends
=============================================== ========== ======
flow-state macro read, ``u_replay.flow_stage``  -75.5      449
flow-state macro read, ``u_replay.flow_drain``  -72.9      240
``u_beat_fifo.fifo_data``, dispatch lane ops    -44.7      70
``out_ready``, ``u_egress.credit_ok``           -22.2      1
=============================================== ========== ======

The lanes' L3 and L4 stages met (+104 ps into the forwarding mask, +42 ps from
the SRAM into ``l4_hop_ok``), so the split of the compare between L3 and L4
holds. The misses were RTL structure: about 20 gates behind a 240 ps macro
read, and a 256:1 drain lookup in front of the lane-op load.

After the clock tree, ``out_ready`` to the single clock gate of the 512-bit
output register missed by 104 ps, because that gate sat high in the tree with
an early clock. Insertion was 371 to 408 ps against 380. Hold repair added
16,729 buffers.

Fixes, in the next run: the flow-state read data goes into registers only;
the FIFO looks up the drain bits of the next beat a cycle ahead; the output
register is gated by 16 leaf gates; the credit count is a late select on
``out_ready``. The RTL keeps its port behaviour cycle for cycle, which was
shown by running the old and new RTL side by side in every bench run and
comparing every output each cycle.
