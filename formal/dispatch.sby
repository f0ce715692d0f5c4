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
# Ten asserts, two covers and three assumptions at each of three lane counts, and at
# three lanes four asserts and three covers of the stream in dispatch and seven asserts,
# a cover and ten assumptions of its scoreboard
select -assert-count 70 t:$check

[files]
rtl/buteo_pkg.sv
rtl/clock_gate.sv
rtl/dispatch.sv
formal/cells.sv
formal/dispatch_env.sv
