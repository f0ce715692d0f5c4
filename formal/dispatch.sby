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
read_slang --top dispatch_lanes_env buteo_pkg.sv clock_gate.sv cells.sv dispatch.sv dispatch_env.sv
prep -top dispatch_lanes_env
# Ten asserts, two covers and three assumptions at each of three lane counts
select -assert-count 45 t:$check

[files]
rtl/buteo_pkg.sv
rtl/clock_gate.sv
rtl/dispatch.sv
formal/cells.sv
formal/dispatch_env.sv
