[tasks]
prove strict
bounded strict
entry35

[options]
prove: mode prove
bounded: mode bmc
bounded: depth 60
entry35: mode bmc
entry35: depth 80
multiclock on

[engines]
prove: abc pdr
bounded: smtbmc yices
entry35: smtbmc yices

[script]
strict: read_slang -G FIRST_MAX=10 -G DRAIN_MAX=7 roe_pkg.sv sync_cell.sv ICGx2_ASAP7_75t_L.sv clock_gate.sv egress_fifo.sv egress_port.sv egress_seek_check.sv --top egress_seek_check
entry35: read_slang -G ENTRY35=1 roe_pkg.sv sync_cell.sv ICGx2_ASAP7_75t_L.sv clock_gate.sv egress_fifo.sv egress_port.sv egress_seek_check.sv --top egress_seek_check
prep -top egress_seek_check

[files]
../rtl/roe_pkg.sv
../rtl/sync_cell.sv
../models/cells/ICGx2_ASAP7_75t_L.sv
../rtl/clock_gate.sv
../rtl/egress_fifo.sv
../rtl/egress_port.sv
egress_seek_check.sv
