Power of the output stage, release 1.4 against release 2.0
==========================================================

In release 2.0 the sixteen output clock gates open on ``head_go`` alone, and
``out_ready`` selects each data flop's D input through a 2-to-1 multiplexer
(Buteo-RTE plan, Egress). The tree builder may now copy the gates beside their
registers. The register is therefore clocked while the crossbar stalls with a
head waiting, and ``out_ready`` drives 512 multiplexer selects instead of the
gates' enable. We measured what the output stage draws on the bench's
workload at TT in two layouts:

- run 12, release 1.4, from its sign-off run signoff-10,
- trial 13p, a preliminary layout of release 2.0 built by ``make final`` from
  main at commit 8986477. The sign-off command ran its power check alone on
  it, so trial 13p is not a sign-off run.

Both figures come from the power check's per-instance table
(``power/instances.tsv``), summed by group over the run's final netlist with
scripts/output_power.py. RUN12 stands for run 12's build folder, and the
second run is read from the build of trial 13p::

    signoff run signoff/buteo_rte.toml --only power -j 3 --out build/signoff/power_check
    python3 scripts/output_power.py \
      --run "run 12" $RUN12/signoff/buteo_rte_rev1 $RUN12/flow/results/asap7/buteo_rte/rev1/6_final.v \
      --run "trial 13p" build/signoff/power_check build/flow/results/asap7/buteo_rte/base/6_final.v

The power check of trial 13p passed its 6 items in 1,260 s at three jobs and
needed no other check. It reports 116.233 mW against 115.051 mW in
signoff-10.

Groups
------

The script finds every group by tracing the netlist, and names only the flops
and the gates:

- data flops: the 512 registers ``u_egress.g_out[g].data_q[b]``.
- clock gates and copies: the cell that drives each data flop's clock pin,
  through buffers and inverters only. It must be ``u_egress.g_out[g].u_gate.u_icg``
  or a copy named ``clone_N_u_egress_g_out_G__u_gate_u_icg`` of the same bank,
  and no such gate may clock anything else.
- gated clock buffers: the buffers and inverters between a gate and its flops.
- gate enable buffers: buffers and inverters that drive nothing but the ENA
  and SE pins of these gates, directly or through other such buffers.
- D-pin cone: each D pin's fan-in through nets with a single load, up to a
  register, a port or a net with more than one load. In both layouts the head
  read multiplexer of the output buffer lies in this cone, because its nets
  have single loads. The cone of trial 13p adds the 512 ``AO22x1`` data
  multiplexers (0.0209 mW).
- out_ready tree: the buffers and inverters from the ``out_ready`` port up to
  the first logic gates, and the buffers and inverters behind those gates that
  lead into the D-pin cone. In trial 13p the first gate is the ``AND2x4`` of
  ``take``, and the tree behind it drives the selects of the 512
  multiplexers. A cell that falls in two groups counts in the first one of
  this list.
- clock leaf share: the drivers of the nets that feed the gates' clock pins,
  each charged with the share of its net's pins that are output gates. This
  row is an estimate and stays out of the output stage's sum.

Results
-------

Figures in mW, difference trial 13p less run 12:

==================== ============= ================ ========== ============= ==========
Group                Cells, run 12 Cells, trial 13p mW, run 12 mW, trial 13p Difference
==================== ============= ================ ========== ============= ==========
data flops                     512              512     0.1942        0.1960    +0.0019
clock gates                     16               16     0.0292        0.0197    -0.0095
clock gate copies                0              192     0.0000        0.2300    +0.2300
gated clock buffers             64                0     0.2170        0.0000    -0.2170
gate enable buffers              9               36     0.0001        0.0057    +0.0056
D-pin cone                   2,692            3,093     0.0707        0.0828    +0.0121
out_ready tree                   3              100     0.0004        0.0112    +0.0108
output stage                 3,296            3,949     0.5115        0.5455    +0.0339
clock leaf share                 4               21     0.0890        0.5910    +0.5020
stage and leaf share         3,300            3,970     0.6005        1.1364    +0.5359
power_mw                                               115.051       116.233     +1.183
==================== ============= ================ ========== ============= ==========

- The output stage itself draws 0.034 mW more, 0.5455 against 0.5115 mW.
  The 192 gate copies (0.230 mW) take the place of the 64 buffers below the
  gates in run 12 (0.217 mW). The multiplexers and the ``out_ready`` tree of
  100 cells add 0.023 mW.
- The data flops draw about the same. Their internal power rose by 0.014 mW,
  which fits the stall cycles in which they are now clocked and hold their
  value, and their switching power fell by 0.013 mW.
- The larger cost lies in the clock tree above the gates. The 208 gates in
  trial 13p sit on 21 leaf nets of clk_core (457 pins), where run 12's 16
  gates sat on 4 (39 pins). Charged by pin count, those leaf drivers add
  0.502 mW, which makes the redesign cost about 0.54 mW on this workload.
- The block's power rose by 1.183 mW, and the command's clock figure by
  1.174 mW (9.223 to 10.397 mW). The leaf share explains about 0.5 mW of it.

Run 13
------

The same script on release 2.0's sign-off run (run 13, signoff-11), against
run 12, in mW::

    python3 scripts/output_power.py \
      --run "run 12" $RUN12/signoff/buteo_rte_rev1 $RUN12/flow/results/asap7/buteo_rte/rev1/6_final.v \
      --run "run 13" build/signoff/buteo_rte build/flow/results/asap7/buteo_rte/base/6_final.v

==================== ============= ============= ========== ========== ==========
Group                Cells, run 12 Cells, run 13 mW, run 12 mW, run 13 Difference
==================== ============= ============= ========== ========== ==========
data flops                     512           512     0.1942     0.1951    +0.0010
clock gates                     16            16     0.0292     0.0375    +0.0084
clock gate copies                0            94     0.0000     0.2124    +0.2124
gated clock buffers             64             0     0.2170     0.0000    -0.2170
gate enable buffers              9            18     0.0001     0.0018    +0.0017
D-pin cone                   2,692         3,138     0.0707     0.0948    +0.0241
out_ready tree                   3           158     0.0004     0.0142    +0.0138
output stage                 3,296         3,936     0.5115     0.5559    +0.0443
clock leaf share                 4            16     0.0890     0.3050    +0.2160
stage and leaf share         3,300         3,952     0.6005     0.8609    +0.2604
power_mw                                            115.051    115.513     +0.462
==================== ============= ============= ========== ========== ==========

- The output stage draws 0.044 mW more, 0.556 against 0.512 mW. With the
  gate copies sized by load, each output gate has about six copies (94 in
  all, 0.212 mW), which take the place of the 64 buffers below the gates in
  run 12 (0.217 mW). The 477 ``AO22x1`` data multiplexers that the cone
  shows and the ``out_ready`` tree of 158 cells add about 0.035 mW.
- The gates sit on 16 leaf nets of clk_core, and the leaf drivers' share
  adds 0.216 mW, so the redesign costs about 0.26 mW on this workload.
- The block draws 115.513 mW against 115.051 mW, 0.462 mW more. The
  command's clock figure rose by 0.374 mW (9.223 to 9.598 mW), which holds
  the leaf share and the sized gate copies of the whole tree, and the
  combinational figure by 0.080 mW. The target of 115.5 mW is missed by
  0.013 mW.

Not measured
------------

- The two layouts differ in synthesis, placement, clock tree and repair.
  Run 12 is release 1.3's layout with a metal ECO, and trial 13p is a new
  layout of all layers. Differences outside the groups are not attributed to
  the output stage, in particular the other 0.67 mW of the clock figure,
  which includes the tree levels above the leaf nets.
- The leaf share charges a leaf driver by pin count, not by the capacitance
  of each pin and wire.
- The first logic gates on ``out_ready`` are not counted, nor is its fan-out
  into ``out_valid``, the read pointer and the credit count.
- The number of stall cycles with a head waiting in the workload was not
  counted, so the cost was not scaled to other traffic.
- The activity comes from a simulation without cell delays, so glitch power
  is left out on both runs, and the macros' power is what their Liberty and
  the fixed share state.
- Trial 13p had no other sign-off check. Run 13's figures come from the
  release's whole sign-off run.
