create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name rx_clk0 -period 2560 [get_ports rx_clk0]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_clocking.u_cfg_divider.u_gate.u_icg/GCLK]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 100 [get_ports d_in]
set_output_delay -clock core_clk 100 [get_ports q_out]

# Tighter than any clock net of the layout can be.
set_max_transition 5 -clock_path [get_clocks {core_clk cfg_clk rx_clk0}]
