[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang -D FORMAL --top csr clock_gate.sv sync_2ff.sv cells.sv csr.sv
prep -top csr
# Six asserts
select -assert-count 6 t:$check

[files]
rtl/clock_gate.sv
rtl/sync_2ff.sv
formal/cells.sv
rtl/csr.sv
