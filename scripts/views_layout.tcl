set out $::env(VIEWS_DIR)/$::env(VIEWS_TOP)

read_db $::env(VIEWS_DB)

# ABSTRACT
# The chip routes over the block from M8 upward, so every layer that the
# block uses is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $out.lef

# NETLISTS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
write_verilog $out.physical.v
