[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top macro_clock_env clock_gate.sv cells.sv sram_route.sv sram_regfile.sv macro_clock_env.sv
prep -top macro_clock_env
cutpoint -blackbox
# One access check on the route macro and two on each register file, five
# edge checks and three assumptions
select -assert-count 13 t:$check

[files]
rtl/clock_gate.sv
rtl/sram_route.sv
rtl/sram_regfile.sv
formal/cells.sv
formal/macro_clock_env.sv
