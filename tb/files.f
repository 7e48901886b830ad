model/pdu_model_pkg.sv
tb/pdu_tb_pkg.sv
tb/pdu_tb.sv
