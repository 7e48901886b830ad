pdu.sv
