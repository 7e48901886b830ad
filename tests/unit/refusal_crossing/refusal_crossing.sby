[tasks]
core_reset
any_reset
back_to_back
reach

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
read_slang sync_model.sv pdu_ingress.sv ingress_crossings.sv --top ingress_crossings
core_reset: read_verilog -formal -sv -DCORE_RESET_ONLY refusal_crossing.sv
any_reset: read_verilog -formal -sv refusal_crossing.sv
back_to_back: read_verilog -formal -sv -DBACK_TO_BACK refusal_crossing.sv
reach: read_verilog -formal -sv -DCORE_RESET_ONLY -DREACH refusal_crossing.sv
prep -top refusal_crossing

[files]
sync_model.sv
../../../rtl/slice/pdu_ingress.sv
ingress_crossings.sv
refusal_crossing.sv
