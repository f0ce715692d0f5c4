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
and the count grows with it, so four lanes is the setting nearest 80,000 and
far under the sign-off capacity of about 110,000 synthesized cells. Two and
three lanes were not synthesized, because either would move the count away
from the estimate. We keep LANES = 4.

The synthesis estimate missed the clock by 14 ps on ``u_egress.out_slots`` to
``out_data``, a port path whose estimate charges the clock tree's latency.
