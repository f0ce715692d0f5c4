Metal revision 1 on run 11's database
=====================================

Metal revision 1 adds ``STATUS.replay_high`` and the revision field of
``ID`` to release 1.3 in the metal layers alone (Buteo-RTE plan, Metal
revision 1). ``make rev1`` takes run 11's final database as ``make``
rebuilds it, wires spare cells into the patch logic with
``eco/metal_eco.tcl``, routes the changed nets with every other net held
(``eco/metal_route.tcl``), splices their wiring into the patched DEF and
finishes the result in the flow variant ``rev1``. Run 12a was the first
trial and run 12 is the ECO of release 1.4. Both ran on a build whose
release 1.3 stages were rebuilt by this commit's flow: its ``5_route.odb``,
``6_final.def`` and ``6_final.v`` are byte for byte those of run 11, and
only the GDS header's date differs.

Run 12a: the wrong polarity
---------------------------

The first script took each register's QN for its value. It used 27 spare
cells, changed 49 nets and routed them with 80,223 nets held::

  ECO: 27 spare cells used, 49 nets changed, flag register spare_csr_sdfhx1_7
  route check: 49 nets routed with 80223 held, 0 violations

The sign-off command's layout checks passed on it (placement, routing,
frozen with 13 of 13 items, grid, LVS, macros, parasitics, electrical,
slack, corners, power), but the equivalence proof of the ECO netlist
against the patched RTL was still searching after five minutes, where
release 1.3's proof takes 16 s, and was stopped. The reset tree showed the
cause. The test-mode mux of the core reset synchronizer joins the pin's
path and the synchronizer's QN in one polarity, so QN carries the inverse
of a register's value and D its next value. The patch logic was written
again on the inverted bits.

The frozen check could not read a start ``.odb``, because the sign-off
command opens it with OpenROAD, which refuses the layout tool's database
(schema revision 0.139 > 0.129). The start is release 1.3's final DEF,
which the flow writes beside the database.

Run 12: the ECO of release 1.4
------------------------------

The corrected patch uses the same 27 spare cells by type and changes 48
nets (26 new, 17 tapped or rewired, 5 tie nets of the spare rows)::

  ECO: 27 spare cells used, 48 nets changed, flag register spare_csr_sdfhx1_7
  route check: 48 nets routed with 80224 held, 0 violations
  splice: 48 nets take their new wiring

The routing session takes about 10 s at eight threads. Before and after,
the wires of the 48 nets lie on M1 to M4 and V1 to V3 only, and no other
net's wiring is written again. The three equivalence jobs prove the ECO
netlist against the patched RTL, with the flag flop renamed after
``u_csr.replay_high`` (``make rev1-equiv``):

======== ============ ==========
Job      Verdict      Wall (s)
======== ============ ==========
rtl      EQUIVALENT   16.0
clones   EQUIVALENT   2.9
enables  EQUIVALENT   2.7
======== ============ ==========

The flow's stage report of the ECO layout reads the same worst slacks per
clock as release 1.3's routed report (setup +17.8 ps on clk_core at SS, hold
+9.4 ps at FF on the flow's extraction). On the new paths the flow's
extraction reads:

=============================== ================ ===============
End                             Setup at SS (ps) Hold at FF (ps)
=============================== ================ ===============
``u_csr.result[4]`` D (ID)      +20.7            +55.6
``u_csr.result[9]`` D (STATUS)  +41.0            +42.5
``spare_csr_sdfhx1_7`` D (flag) +197.6           +57.6
=============================== ================ ===============

The ID bit's setup is the least, because its old cone takes most of the
cycle and the AOI21 and inverter of the patch come after it.

Timing on the sign-off run's parasitics
---------------------------------------

The sign-off command reads the egress hold ends about 10 ps worse at FF
than the flow's extraction, from its extraction alone (run record "Flow and
sign-off extraction on release 1.3"). The flow cannot be set to agree, so
the ECO's timing is judged on the sign-off run's own parasitics:
``check-eco-timing`` times the 23 ends of the new paths in one session a
mode and corner with ``scripts/eco_timing.tcl`` and holds each to the
sign-off run's slack within 2 ps. On run 12a's trial sign-off all 276
comparisons were within 1.87 ps. On run 12, in the release run
(runs/signoff_10.rst), all 276 are within 0.85 ps, and the worst new-path
slacks on the sign-off command's parasitics are +37.6 ps of setup at SS
(``u_csr.result[4]``) and +22.9 ps of hold at FF.
