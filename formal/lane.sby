[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top lane_env buteo_pkg.sv clock_gate.sv cells.sv sram_route.sv sram_regfile.sv lane.sv lane_env.sv
prep -top lane_env
cutpoint -blackbox
# Of the lane's immediate checks only the one on the health copy's read and write port
# is proven here. The others, and the two named checks that rest on the scanner and
# dispatch, need the rest of the core.
chformal -remove t:$check c:$* %i a:src=lane.sv:639.* %d
chformal -remove c:*clear_not_in_write c:*late_clear_unusable
# The memory wrappers' access checks have a proof of their own.
chformal -remove c:*macro_clock_on_access c:*write_clock_on_access c:*read_clock_on_access
# Three asserts and the reset assumption
select -assert-count 4 t:$check

[files]
rtl/buteo_pkg.sv
rtl/clock_gate.sv
rtl/sram_route.sv
rtl/sram_regfile.sv
rtl/lane.sv
formal/cells.sv
formal/lane_env.sv
