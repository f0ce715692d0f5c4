Runs
====

Every run is LANES = 4 at 709 ps. Setup is at SS with the 5% derates, hold at
FF. Placement, tree and global-route figures use estimated parasitics from the
flow's own reports (``build/reports/STAGE.figures``). The routed figures of the
flow come from its own extraction, and figures marked sign-off come from the
sign-off command's extraction. DRC is the router's own count.
``runs/signoff.csv`` holds the figures of the last whole sign-off run, written by ``signoff run --record``. A dash means the
stage was not reached or the figure was not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - synth-1
     - synthesis
     - -14 (estimate)
     - -
     - -
     - -
     - -
     - 8,659
     - 52,211
     - `first synthesis <synth_1.rst>`_
   * - place-1
     - placement
     - -75.5
     - -22,619
     - -
     - -
     - -
     - 8,659 + repair
     - 52,211
     - `first placement <place_1.rst>`_
   * - cts-1
     - clock tree
     - -104
     - -
     - -
     - -
     - -
     - -
     - 68,940 (16,729 hold buffers)
     - `first placement <place_1.rst>`_
   * - place-2
     - placement, scan stitched
     - -100.5 (10 ends)
     - -355.6
     - -14.8 (ideal clocks)
     - -
     - -
     - 10,634
     - 61,501
     - `RTL timing and scan <place_2.rst>`_
   * - cts-2
     - clock tree
     - -69.4
     - -4,620.7
     - -36.1
     - -
     - -
     - 12,596
     - 80,020
     - `RTL timing and scan <place_2.rst>`_
   * - grt-2
     - global route
     - -56.0
     - -5,690.9
     - -4.1
     - 0
     - -
     - 13,627
     - 91,977
     - `first routing <route_1.rst>`_
   * - route-2
     - detailed route
     - -
     - -
     - -
     - 4
     - 462
     - 13,627
     - 91,977
     - `first routing <route_1.rst>`_
   * - place-3
     - placement
     - -153.7
     - -684.3
     - -17.7 (ideal clocks)
     - -
     - -
     - 10,666
     - 61,867
     - `first routing <route_1.rst>`_
   * - cts-3
     - clock tree
     - -60.2
     - -4,726.1
     - -39.9
     - -
     - -
     - 12,567
     - 80,326
     - `first routing <route_1.rst>`_
   * - grt-3
     - global route
     - -45.1
     - -3,184.5
     - -3.2
     - 11
     - -
     - 13,238
     - 88,368
     - `first routing <route_1.rst>`_
   * - route-3
     - GDS
     - +76.4 (flow, no wires [#nowires]_)
     - 0
     - -25.6
     - 11 at global route
     - 3
     - 13,238
     - 88,368
     - `first routing <route_1.rst>`_
   * - place-4
     - placement, setup repair
     - -23.7
     - -65.7
     - -14.2 (ideal clocks)
     - -
     - -
     - 10,377
     - 61,165
     - `setup repair at placement <route_2.rst>`_
   * - cts-4
     - clock tree
     - -88.2
     - -8,814.6
     - -7.5
     - -
     - -
     - 12,349
     - 79,815
     - `setup repair at placement <route_2.rst>`_
   * - grt-4
     - global route
     - -93.7
     - -9,331.4
     - -7.4
     - 1
     - -
     - 13,083
     - 88,152
     - `setup repair at placement <route_2.rst>`_
   * - route-4
     - GDS
     - +29.4 (flow, no wires [#nowires]_), -25.5 (flow, extracted), -33.4 (sign-off)
     - 0 (flow)
     - -29.2 (flow, no wires), -18.5 (sign-off)
     - 1 at global route
     - 0
     - 13,083
     - 88,152
     - `setup repair at placement <route_2.rst>`_, `first sign-off <signoff_1.rst>`_
   * - place-5
     - placement, setup repair
     - -23.7
     - -65.7
     - -14.2 (ideal clocks)
     - -
     - -
     - 10,377
     - 61,165
     - `routed ECO <route_3.rst>`_
   * - cts-5
     - clock tree, output clock gates whole
     - -25.0
     - -153.0
     - -28.8
     - -
     - -
     - 12,316
     - 79,905
     - `routed ECO <route_3.rst>`_
   * - grt-5
     - global route
     - -72.4
     - -203.8
     - -3.6
     - 4
     - -
     - 13,052
     - 87,353
     - `routed ECO <route_3.rst>`_
   * - route-5
     - detailed route
     - +14.9 (flow, extracted)
     - 0
     - +0.6
     - 4 at global route
     - 0
     - 13,052
     - 87,353
     - `routed ECO <route_3.rst>`_
   * - eco-5
     - routed ECO, GDS
     - +14.9 (flow, extracted)
     - 0
     - +5.5
     - -
     - 0
     - 13,423
     - 92,054
     - `routed ECO <route_3.rst>`_

   * - eco-6
     - routed ECO with the shift mode, GDS
     - +14.9 (flow, extracted)
     - 0
     - +7.3 (func), +5.0 (shift)
     - -
     - 0
     - 13,436
     - 92,210
     - `routed ECO <route_3.rst>`_, `sign-off on route-5 <signoff_3.rst>`_
   * - signoff-4
     - whole sign-off on run 6: SIGNOFF PASS
     - +10.5 (sign-off)
     - 0
     - +6.4 (sign-off, every mode)
     - -
     - 0
     - 13,465
     - 92,856
     - `sign-off on run 6 <signoff_4.rst>`_
   * - cts-7
     - clock tree, SLVT leaves at 45 ps of slew
     - -37.5
     - -462.3
     - -30.5
     - -
     - -
     - 12,274
     - 79,936
     - `clock insertion delay <clock_tree_1.rst>`_
   * - grt-7
     - global route
     - -63.1
     - -310.2
     - +1.2
     - 1
     - -
     - 12,920
     - 87,417
     - `clock insertion delay <clock_tree_1.rst>`_
   * - route-7
     - detailed route
     - +15.9 (flow, extracted)
     - 0
     - -0.6
     - -
     - 0
     - 12,920
     - 87,417
     - `clock insertion delay <clock_tree_1.rst>`_
   * - eco-7
     - routed ECO, GDS
     - +15.9 (flow, extracted)
     - 0
     - +6.7
     - -
     - 0
     - 13,305
     - 92,339
     - `clock insertion delay <clock_tree_1.rst>`_
   * - signoff-5
     - whole sign-off on run 7: SIGNOFF PASS
     - +16.7 (sign-off)
     - 0
     - +6.3 (sign-off, every mode)
     - -
     - 0
     - 13,333
     - 92,985
     - `sign-off on run 7 <signoff_5.rst>`_, `capture closure and exceptions <capture_1.rst>`_
   * - eco-8a
     - routed ECO: scan order on the tree, 3 ps hold margins, from run 7's placement
     - +13.9 (flow, extracted)
     - 0
     - +8.2
     - 4
     - 0
     - 11,898
     - 75,356
     - `hold buffers, clock structure and outline <closure_1.rst>`_
   * - eco-8b
     - routed ECO: controller fence, port nets, die for 63%, south gap, scan domain entries
     - +13.3 (flow, extracted)
     - 0
     - +7.8
     - 1
     - 0
     - 12,202
     - 78,990
     - `hold buffers, clock structure and outline <closure_1.rst>`_
   * - eco-8c
     - routed ECO: run 8b with the trunk on M6 and M7 at double width
     - +11.8 (flow, extracted)
     - 0
     - +3.9
     - 1
     - 0
     - 12,011
     - 77,236
     - `hold buffers, clock structure and outline <closure_1.rst>`_
   * - route-8d
     - detailed route stopped: die for growth 1.22, no M6 adjustment
     - -
     - -
     - -
     - 0
     - 9
     - 12,024
     - 76,583
     - `hold buffers, clock structure and outline <closure_1.rst>`_
   * - eco-8e
     - routed ECO: run 8d with both replay macros mirrored
     - +20.8 (flow, extracted)
     - 0
     - +8.6
     - 1
     - 0
     - 11,972
     - 76,049
     - `hold buffers, clock structure and outline <closure_1.rst>`_
   * - place-8
     - placement, clean clone of b1497fc
     - -5.7
     - -5.7
     - -14.1
     - -
     - -
     - 10,414
     - 61,724
     - `sign-off on run 8 <signoff_6.rst>`_
   * - cts-8
     - clock trees and hold repair
     - -14.5
     - -16.9
     - +4.4
     - -
     - -
     - 11,669
     - 72,805
     - `sign-off on run 8 <signoff_6.rst>`_
   * - grt-8
     - global route
     - -88.2
     - -307.1
     - +6.4
     - 1
     - -
     - 12,077
     - 77,420
     - `sign-off on run 8 <signoff_6.rst>`_
   * - eco-8
     - routed ECO, GDS
     - +13.3 (flow, extracted)
     - 0
     - +7.8
     - -
     - 0
     - 12,202
     - 78,990
     - `sign-off on run 8 <signoff_6.rst>`_
   * - signoff-6
     - whole sign-off on run 8: SIGNOFF PASS
     - +19.5 (sign-off)
     - 0
     - +7.6 (sign-off, every mode)
     - -
     - 0
     - 12,230
     - 79,636
     - `sign-off on run 8 <signoff_6.rst>`_, `capture closure and exceptions on run 8 <capture_2.rst>`_
   * - eco-9a
     - routed ECO: run 8b with M6 at its full capacity in global routing
     - +12.2 (flow, extracted)
     - 0
     - +7.6
     - 0
     - 0
     - 12,244
     - 78,967
     - `overflow, port buffers and the clock aims <closure_2.rst>`_
   * - eco-9b
     - routed ECO: run 9a with buffers at the far input pins added after the
       tree (clk_core 371.5 ps, scan_clk 382.3 ps in shift)
     - +23.0 (flow, extracted)
     - 0
     - +8.1
     - 0
     - 0
     - 12,172
     - 78,250
     - `overflow, port buffers and the clock aims <closure_2.rst>`_
   * - eco-9c
     - routed ECO: run 9a with the same buffers added in the routed ECO
     - +12.2 (flow, extracted)
     - 0
     - +7.6
     - 0
     - 0
     - 12,250
     - 79,013
     - `overflow, port buffers and the clock aims <closure_2.rst>`_
   * - eco-9d
     - routed ECO trial on run 9: stronger drivers on the long input wires
       (scratch, not committed)
     - +12.2 (flow, extracted)
     - 0
     - +7.6
     - -
     - 0
     - 12,260
     - 79,018
     - `overflow, port buffers and the clock aims <closure_2.rst>`_
   * - eco-9e
     - routed ECO trial: 9d and repeaters halfway along those wires
       (scratch, not committed)
     - +9.5 (flow, extracted)
     - 0
     - +7.6
     - -
     - 0
     - 12,283
     - 79,166
     - `overflow, port buffers and the clock aims <closure_2.rst>`_
   * - place-9
     - placement, clean clone of f7ebccc
     - -5.7
     - -5.7
     - -14.1
     - -
     - -
     - 10,414
     - 61,724
     - `sign-off on run 9 <signoff_7.rst>`_
   * - cts-9
     - clock trees and hold repair
     - -14.5
     - -16.9
     - +4.4
     - -
     - -
     - 11,669
     - 72,805
     - `sign-off on run 9 <signoff_7.rst>`_
   * - grt-9
     - global route, M6 at full capacity
     - -58.1
     - -165.7
     - +6.3
     - 0
     - -
     - 12,132
     - 77,550
     - `sign-off on run 9 <signoff_7.rst>`_
   * - eco-9
     - routed ECO with the buffers at the far input pins, GDS
     - +12.2 (flow, extracted)
     - 0
     - +7.6
     - -
     - 0
     - 12,250
     - 79,013
     - `sign-off on run 9 <signoff_7.rst>`_
   * - signoff-7
     - whole sign-off on run 9: SIGNOFF PASS
     - +22.6 (sign-off)
     - 0
     - +7.5 (sign-off, every mode)
     - -
     - 0
     - 12,278
     - 79,659
     - `sign-off on run 9 <signoff_7.rst>`_
   * - place-10
     - placement, release 1.2 on release 1.1's outline, clean clone of
       881c2cd
     - +13.5
     - 0
     - -13.7
     - -
     - -
     - 10,432
     - 61,788
     - `sign-off on run 10 <signoff_8.rst>`_
   * - cts-10
     - clock trees with the macro clock gates, hold repair
     - -15.6
     - -51.9
     - +3.9
     - -
     - -
     - 11,593
     - 71,648
     - `clock tree with the macro clock gates <closure_3.rst>`_
   * - grt-10
     - global route
     - -93.2
     - -169.9
     - +7.3
     - 0
     - -
     - 11,993
     - 75,090
     - `sign-off on run 10 <signoff_8.rst>`_
   * - eco-10
     - routed ECO with the core scan gate and the scan run end, GDS
     - +14.9 (flow, extracted)
     - 0
     - +9.4
     - -
     - 0
     - 12,128
     - 76,807
     - `sign-off on run 10 <signoff_8.rst>`_
   * - signoff-8
     - whole sign-off on run 10: SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +7.4 (sign-off, every mode)
     - -
     - 0
     - 12,159
     - 77,515
     - `sign-off on run 10 <signoff_8.rst>`_
   * - hold-1
     - routed ECO, run 10's placement, hold repair of missed ends only
     - +15.7 (sign-off)
     - 0
     - +2.2 (sign-off, every mode)
     - 1
     - 0
     - 11,643
     - 71,154 (7,645 hold buffers)
     - `hold buffers of run 10 <hold_1.rst>`_
   * - route-11
     - routed ECO of release 1.3 (spares, fixed macro pin ties, router repair,
       hold repair of missed ends only, SLVT output gates)
     - +17.8
     - 0
     - +9.2
     - 0
     - 0
     - 11,928
     - 74,439 (9,649 hold buffers)
     - `release 1.3 layout <closure_4.rst>`_
   * - signoff-9
     - whole sign-off on run 11: SIGNOFF PASS
     - +22.1 (sign-off)
     - 0
     - +1.3 (sign-off, every mode)
     - -
     - 0
     - 11,966
     - 74,439
     - `sign-off on run 11 <signoff_9.rst>`_
   * - xprop-1
     - RTL only: bench in four states, mutants and coverage with the stricter
       register file models
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `unknowns in the four-state bench <xprop_1.rst>`_
   * - views-1
     - hand-off views of run 7, checked against flat timing
     - +14.7 (flow extraction, both corners loaded)
     - 0
     - +6.7
     - -
     - -
     - -
     - -
     - `hand-off views of run 7 <views_1.rst>`_
   * - place-10s
     - placement of run 10's floorplan with the spare groups, four threads
     - +5.4
     - 0
     - -13.7
     - -
     - -
     - 10,537
     - 62,635
     - `spare cells on run 10's floorplan <spares_1.rst>`_
   * - cts-10s
     - clock trees with the spare flops as sinks
     - -32.9
     - -209.7
     - +4.1
     - -
     - -
     - 11,872
     - 73,162
     - `spare cells on run 10's floorplan <spares_1.rst>`_
   * - grt-10s
     - global route
     - -31.9
     - -55.3
     - +8.0
     - 0
     - -
     - 12,105
     - 75,684
     - `spare cells on run 10's floorplan <spares_1.rst>`_
   * - route-10s
     - detailed route, stopped at the stage report's extraction
     - -
     - -
     - -
     - -
     - 9
     - -
     - -
     - `spare cells on run 10's floorplan <spares_1.rst>`_
   * - parasitics-1
     - run 11 timed on the flow's and the sign-off command's extraction, and
       the ECO's timing session on the latter, one corner a session
     - +20.9 (sign-off extraction)
     - 0
     - +1.3 (sign-off extraction), +9.2 (flow extraction)
     - -
     - -
     - -
     - -
     - `flow and sign-off extraction on release 1.3 <parasitics_1.rst>`_
   * - eco-12a
     - metal revision 1 on run 11's database, first trial (inverted sources),
       trial sign-off of the layout checks
     - +17.8
     - 0
     - +9.4
     - -
     - 0
     - 11,928
     - 74,439
     - `metal revision 1 <eco_1.rst>`_
   * - eco-12
     - metal revision 1 on run 11's database: 27 spare cells wired, 48 nets
       routed again on M2 to M4 with every other net held
     - +17.8
     - 0
     - +9.4
     - -
     - 0
     - 11,928
     - 74,439
     - `metal revision 1 <eco_1.rst>`_
   * - signoff-10
     - whole sign-off of the ECO's configuration on run 12: SIGNOFF PASS,
       frozen against release 1.3
     - +20.9 (sign-off)
     - 0
     - +1.3 (sign-off, every mode)
     - -
     - 0
     - 11,966
     - 74,439
     - `sign-off on run 12 <signoff_10.rst>`_
   * - run 13
     - release 2.0 from a clean checkout: output gates free, gate copies
       sized by load, controller chains shortened, leaf Vt balance
     - +22.1
     - 0
     - +10.3
     - -
     - 0
     - 11,960
     - 74,515
     - `release 2.0 clock trees <closure_5.rst>`_
   * - signoff-11
     - whole sign-off of run 13: SIGNOFF PASS
     - +27.9 (sign-off)
     - 0
     - +7.2 (sign-off, every mode)
     - -
     - 0
     - 11,998
     - 74,515
     - `sign-off on run 13 <signoff_11.rst>`_
   * - 14a
     - release 2.1's RTL on release 2.0's outline
     - -17.7
     - -452.2
     - +10.1
     - 5 tracks
     - 0
     - 13,055
     - 82,174
     - `release 2.1 layout <closure_6.rst>`_
   * - 14b
     - 14a on a die eight rows taller, 450.36 x 225.18 um
     - -8.0
     - -72.9
     - +10.1
     - 0
     - 0
     - 12,914
     - 80,372
     - `release 2.1 layout <closure_6.rst>`_
   * - 14c
     - 14b with ``out_ready`` as the data multiplexers' last select
     - +17.1
     - 0
     - +10.1
     - 0
     - 0
     - 12,930
     - 80,684
     - `release 2.1 layout <closure_6.rst>`_
   * - 14d
     - 14c with replay's NAK-only registers clock-gated
     - +11.2
     - 0
     - +10.1
     - 0
     - 0
     - 12,754
     - 78,328
     - `release 2.1 layout <closure_6.rst>`_
   * - run 14
     - release 2.1 from a clean checkout of 16ea58f, the flow of 14d
     - +11.2
     - 0
     - +10.1
     - 0
     - 0
     - 12,754
     - 78,328
     - `release 2.1 layout <closure_6.rst>`_
   * - signoff-12
     - whole sign-off of run 14: SIGNOFF PASS
     - +6.4 (sign-off)
     - 0
     - +8.8 (sign-off, every mode)
     - -
     - 0
     - 12,793
     - 79,218
     - `sign-off on run 14 <signoff_12.rst>`_
   * - 15a
     - run 14's routed database through the routed ECO with the link scan
       delay (two buffers)
     - +11.2
     - 0
     - +10.2
     - 0
     - 0
     - 12,794
     - 78,809
     - `release 2.1 shift skew <closure_7.rst>`_
   * - 15b
     - 15a with no link scan buffer allowed, to count hold buffers; only
       the ECO's hold buffer count was read (1,091 against 15a's 1,572)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 2.1 shift skew <closure_7.rst>`_
   * - run 15
     - release 2.1 from a clean checkout of 814bdf5, the flow of 15a
     - +11.2
     - 0
     - +10.2
     - 0
     - 0
     - 12,794
     - 78,809
     - `release 2.1 shift skew <closure_7.rst>`_
   * - signoff-13
     - whole sign-off of run 15: SIGNOFF PASS
     - +6.4 (sign-off)
     - 0
     - +8.8 (sign-off, every mode)
     - -
     - 0
     - 12,833
     - 79,699
     - `sign-off on run 15 <signoff_13.rst>`_
   * - 16a
     - trial of release 2.2 with the first handshake change only (no
       ``withdrawn`` register, dispatch of release 2.1), whole flow;
       ``signoff run --only slack,electrical`` gave setup +20.3 ps and
       hold +7.2 ps
     - +11.0
     - 0
     - +10.4
     - 0
     - 0
     - 12,879
     - 79,958
     - `sign-off on run 17 <signoff_14.rst>`_
   * - run 16
     - release 2.2 from a clean checkout of 1028a6c; global route ended
       with 2 tracks of overflow, which fails the flow's own check
     - +10.2
     - 0
     - +10.5
     - 2
     - 0
     - 12,839
     - 79,420
     - `sign-off on run 17 <signoff_14.rst>`_
   * - signoff-14
     - whole sign-off of run 16: SIGNOFF PASS, 27 checks; its own checks
       missed the clk_core insertion aim (353.6 ps against 350) and one
       views hold arc (5.2 ps against 3)
     - +18.7 (sign-off)
     - 0
     - +6.2 (sign-off, every mode)
     - -
     - 0
     - 12,878
     - 80,309
     - `sign-off on run 17 <signoff_14.rst>`_
   * - 17a
     - run 16's tree through global route and on, with M2's global-route
       adjustment at 10%
     - +16.0
     - 0
     - +10.5
     - 1
     - 0
     - 12,832
     - 79,482
     - `sign-off on run 17 <signoff_14.rst>`_
   * - 17b
     - run 16's tree through global route and on, with M4's global-route
       adjustment at 8%
     - +16.0
     - 0
     - +10.4
     - 0
     - 0
     - 12,820
     - 79,469
     - `sign-off on run 17 <signoff_14.rst>`_
   * - run 17
     - release 2.2 from a clean checkout of 242f328, the flow of 17b
     - +16.0
     - 0
     - +10.4
     - 0
     - 0
     - 12,820
     - 79,469
     - `sign-off on run 17 <signoff_14.rst>`_
   * - signoff-15
     - whole sign-off of run 17: SIGNOFF PASS, 27 checks
     - +23.1 (sign-off)
     - 0
     - +6.2 (sign-off, every mode)
     - -
     - 0
     - 12,859
     - 80,358
     - `sign-off on run 17 <signoff_14.rst>`_

Runs 11a to 11f, the steps to release 1.3's layout: `release 1.3 layout
<closure_4.rst>`_. Trials 13a to 13k, the clock structure of release 2.0
on its own placement and on a die one row taller: `release 2.0 clock trees
<closure_5.rst>`_. Trials 14a to 14d, the outline, the ``out_ready`` select
and the replay power of release 2.1: `release 2.1 layout <closure_6.rst>`_.
Trials 15a and 15b and run 15, the link tree's delay in shift: `release 2.1
shift skew <closure_7.rst>`_. Trial 16a, runs 16 and 17 and trials 17a and 17b, the
register ring handshake and the three-lane stream of release 2.2 and the
global-route overflow of run 16: `register ring handshake
<handshake_1.rst>`_, `lookup rate at three lanes <stream_1.rst>`_ and
`sign-off on run 17 <signoff_14.rst>`_. Trials T1 to T6 of a designed clk_core trunk on run 10's
placement: `designed trunk <clock_trunk_1.rst>`_.

Power on the workload by group: `release 1.1 <power_1.rst>`_ (signoff-7) and
`release 1.2 <power_2.rst>`_ (signoff-8). The output stage of release 1.4
(signoff-10) against a preliminary layout of release 2.0 (trial 13p) and
release 2.0 (signoff-11): `output stage power <power_3.rst>`_.

Simulation of the clock controllers and the ring clock mux on run 7's routed
netlist, with and without its delays: `clock controllers in simulation
<clock_ctrl_1.rst>`_.

.. [#nowires] The routed stage report of route-3 and route-4 did not hand its
   extraction to the timer, so those routed flow figures carry no wire
   parasitics (see `routed ECO <route_3.rst>`_).
