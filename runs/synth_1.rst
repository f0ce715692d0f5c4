First synthesis
===============

The first synthesis of the full-size RTL at four lanes, at 709 ps with the SS
libraries, LVT first, gave these counts (``build/synth/counts.rpt``):

======================== ========
Item                     Count
======================== ========
standard cells           52,211
flops and latches        16,759
clock gates              101
inverters                8,745
SLVT cells               3,905 (7.5%)
macros                   47
======================== ========

We expected about 80,000 cells at four lanes. LANES may be set from 2 to 4,
and the count grows with it. Two and three lanes were synthesized later from
the same RTL and script (``make synth LANES=N`` into a scratch build folder),
with the RTL as it stands at RTL freeze:

===== ============== ================= ======
LANES Standard cells Flops and latches Macros
===== ============== ================= ======
2     36,606         10,699            29
3     45,312         13,747            38
4     53,478         16,794            47
===== ============== ================= ======

Four lanes is the setting nearest 80,000, and the routed design at four lanes
has about 88,000 cells once scan, repair and the clock trees are in. Every
setting is far under the sign-off capacity of about 110,000 synthesized cells.
We keep LANES = 4.

The synthesis estimate missed the clock by 14 ps on ``u_egress.out_slots`` to
``out_data``, a port path whose estimate charges the clock tree's latency.
