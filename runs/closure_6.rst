Release 2.1 layout: outline, out_ready select and replay power
==============================================================

Release 2.1 mends five faults of release 2.0 in the RTL and bounds the FIFO
pointers to half a core cycle. The mend of the NAK hold keeps a 5-bit stamp
and a registered compare for each of the 256 flows, and synthesis grew from
54,551 to 61,374 cells (18,369 flops against 16,795). Trials 14a to 14d take
the mended RTL through the flow at eight threads, each from synthesis. Run 14
is the release, built from a clean checkout (runs/signoff_12.rst).

===== ==================================================== ======== ====== ========== ========== ======== ==========
Trial Change against the trial before                      Setup    Hold   Overflow   Utili-     clk_core Workload
                                                           (ps)     (ps)   (tracks)   zation     (flow)   power (mW)
===== ==================================================== ======== ====== ========== ========== ======== ==========
14a   mended RTL on release 2.0's outline,                 -17.7    +10.1  5          64.5%      368.8 /  -
      446.04 x 223.02 um                                                                         47.5
14b   14a on a die eight rows taller,                      -8.0     +10.1  0          63.1%      375.1 /  -
      450.36 x 225.18 um                                                                         52.2
14c   14b with ``out_ready`` as the last select of the     +17.1    +10.1  0          63.1%      358.3 /  116.99
      output register's data multiplexers                                                        44.5
14d   14c with the replay registers that only NAK traffic  +11.2    +10.1  0          62.9%      360.0 /  114.21
      changes behind clock gates                                                                 46.8
===== ==================================================== ======== ====== ========== ========== ======== ==========

Setup is the flow's worst slack at SS after the routed ECO, hold at FF, and
clk_core the flow's latest arrival and skew after routing. Release 2.0's flow
gave +22.1 ps and 363.2 / 47.0 ps on the same scripts. Power is the sign-off
command's power check alone (``signoff run --only power -j 4``) on each
trial's final layout. Release 2.0's layout, built again from its commit,
gave 115.51 mW in the same check, equal to run 13.

Outline
-------

The stamps, compares and hold multiplexers take about 830 um2 of
synthesized area. On release 2.0's outline, trial 14a read 64.5% after
routing, against 63% +-1 point in the requirements, with 5 tracks of
global-route overflow and -17.7 ps of setup after the ECO. The utilization
check gave the 2:1 outline at 63% as 451.3 x 225.7 um. We took the die
eight rows taller, 450.36 x 225.18 um (101,411 um2, under the 102,300 um2
limit), so that the routed design lands near 63% (trial 14b, 63.1%). The
pins keep their edges, layers and order and move with the edges, and
doc/pin_order.csv was written again from trial 14d.

out_ready
---------

Every miss of 14a and 14b ran from ``out_ready`` to the output register's
data flops, 512 flops along the east half of the south edge. In 14b::

    355.0  699.8 v input external delay
     30.2  762.2 v _070776_/Y (OR2x6_ASAP7_75t_SL)     take
     21.1  915.7 ^ rebuffer9812/Y (BUFx12f_ASAP7_75t_SL)
     15.5  953.9 ^ remap19162/Y (AO21x1_ASAP7_75t_SL)
                                                 -8.0 slack (VIOLATED)

The OR gate of ``take = !out_valid || out_ready`` sat between the pin and a
tree of nine buffer levels, 254 ps from the pin to the D pins against 208 ps
on release 2.0's layout. The flops now take
``out_ready ? head : (out_valid ? Q : head)``, the same function with
``out_ready`` as the last select, so the tree starts at the pin. Trial 14c
met +17.1 ps, and the proof of the output stage still holds.

Replay power
------------

Trial 14c read 116.99 mW on the workload, 1.48 mW over run 13. Summed by
unit from the check's per-instance table, against release 2.0's layout:

================================ ======== ======== ========
Group (mW)                       2.0      14c      14d
================================ ======== ======== ========
replay, all cells                2.173    2.323    0.613
clock tree buffers and gates     9.582    10.031   9.138
macros (timer's share)           20.115   20.600   20.584
================================ ======== ======== ========

The replay unit's 256 drain bits and 512 stage bits drew 1.35 mW, and the
128 newest flags and the in-flight marks 0.63 mW, in release 2.0 as well:
they were clocked in every cycle and held their value through a multiplexer,
although only NAK traffic changes them. The new stamps and compares drew
0.12 mW. Trial 14d gates these registers on flops that show NAK traffic
(a NAK in the pin register, a prefetched resend, a hold in progress) and
reads 114.21 mW. The bench passed on it (``--only design,bench``, 17 of 17).

Not checked
-----------

- The own clock-tree check ran on 14c (clk_core 343.5 / 44.5 ps and
  scan_clk 347.3 / 48.2 ps at SS, 66 of 66) and on run 14, which is 14d's
  flow, but not on 14d itself. On run 14 the scan_clk skew in shift at SS
  is 69.8 ps, over the 60 ps limit, because the beat FIFO's write clocks
  come early in shift (runs/signoff_12.rst). The gating of 14d changed the
  netlist and the tree, and no trial looked at the shift skew before the
  release run.
- The workload run took 10,711 ns against 11,067 ns on release 2.0, after
  changes to both the bench and the RTL, which were not told apart. The
  power figures of 14c and 14d are therefore not on the same activity as
  run 13, and the groups above are not scaled.
