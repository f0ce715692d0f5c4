[options]
mode prove
multiclock on
# Ten steps of base case reach the fifth clock edge, so each of the check
# cases' output stages ends in a trace from reset.
depth 10

# The induction closes on the invariants of the env. pdr alone did not finish
# in 20 minutes, so it runs beside the induction and is stopped when the
# induction decides. Its model gives the judge the property names. The
# induction runs on z3, because yices stalled for more than ten minutes on
# its first step with the output register's present data select.
[engines]
smtbmc z3
abc pdr

[script]
read_slang --top egress_output_env buteo_pkg.sv clock_gate.sv cells.sv egress.sv egress_ready_gated.sv egress_output_env.sv
prep -top egress_output_env
# Four port checks, five invariants and two assumptions
select -assert-count 11 t:$check

[files]
rtl/buteo_pkg.sv
rtl/clock_gate.sv
rtl/egress.sv
formal/cells.sv
formal/egress_ready_gated.sv
formal/egress_output_env.sv
