include = ["signoff/buteo_rte.limits.toml", "signoff/buteo_rte.common.toml"]
name = "buteo_rte-rev1"
design = "build/rev1/src/design.json"

[files]
synth = "build/rev1/synth/buteo_rte.v"
def = "build/flow/results/asap7/buteo_rte/rev1/6_final.def"
gds = "build/flow/results/asap7/buteo_rte/rev1/6_final.gds"

# METAL-ONLY ECO
# The start is the DEF that the flow writes beside release 1.3's final
# database, because the sign-off command reads a start database with
# OpenROAD, which cannot open the layout tool's .odb.

[frozen]
start = "build/flow/results/asap7/buteo_rte/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 1.4 is release 1.3's routed layout with spare cells wired in, so every cell, pin and clock tree sink stays where release 1.3 put it, and the new wires use M1 to M4 and V1 to V3 only; V4 to M7, which carry the supply straps of M5 to M7 and most of the pins, keep release 1.3's shapes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the nets whose pins the ECO changes are routed again: 48 on this
# patch (plan, Metal revision 1).
[[goal]]
figure = "nets_rerouted"
max = 48
