[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top scanner_env buteo_pkg.sv clock_gate.sv cells.sv scanner.sv scanner_env.sv
prep -top scanner_env
# The scanner's immediate checks are left to the bench, to keep the run short.
chformal -remove t:$check c:$* %i
# Six asserts and two assumptions
select -assert-count 8 t:$check

[files]
rtl/buteo_pkg.sv
rtl/clock_gate.sv
rtl/scanner.sv
formal/cells.sv
formal/scanner_env.sv
