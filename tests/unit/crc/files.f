rtl/slice/pdu_crc_pkg.sv
rtl/slice/pdu_crc_update.sv
rtl/slice/pdu_crc_shift.sv
tests/unit/crc/crc_reference_pkg.sv
tests/unit/crc/crc_update_check.sv
tests/unit/crc/crc_shift_check.sv
tests/unit/crc/tb_crc.sv
