[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top dispatch_env buteo_pkg.sv clock_gate.sv cells.sv dispatch.sv dispatch_env.sv
prep -top dispatch_env
# Nine asserts, two covers and three assumptions
select -assert-count 14 t:$check

[files]
rtl/buteo_pkg.sv
rtl/clock_gate.sv
rtl/dispatch.sv
formal/cells.sv
formal/dispatch_env.sv
