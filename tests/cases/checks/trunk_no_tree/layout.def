VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1026 10800 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1026 11070 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1026 11340 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1026 11610 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1026 11880 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1026 12150 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1026 12420 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1026 12690 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1026 12960 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1026 13230 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1026 13500 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1026 13770 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1026 14040 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1026 14310 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1026 14580 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1026 14850 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1026 15120 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1026 15390 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1026 15660 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1026 15930 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1026 16200 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1026 16470 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1026 16740 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1026 17010 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1026 17280 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1026 17550 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1026 17820 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1026 18090 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1026 18360 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1026 18630 FS DO 332 BY 1 STEP 54 0 ;
TRACKS X 116 DO 249 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 313 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 554 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 556 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
COMPONENTS 82 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 14958 1080 ) N ;
    - TAP_TAPCELL_ROW_10_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 3780 ) N ;
    - TAP_TAPCELL_ROW_12_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 4320 ) N ;
    - TAP_TAPCELL_ROW_14_7 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 4860 ) N ;
    - TAP_TAPCELL_ROW_16_8 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 5400 ) N ;
    - TAP_TAPCELL_ROW_18_9 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 5940 ) N ;
    - TAP_TAPCELL_ROW_20_10 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 6480 ) N ;
    - TAP_TAPCELL_ROW_22_11 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 7020 ) N ;
    - TAP_TAPCELL_ROW_24_12 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 7560 ) N ;
    - TAP_TAPCELL_ROW_26_13 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 8100 ) N ;
    - TAP_TAPCELL_ROW_28_14 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 8640 ) N ;
    - TAP_TAPCELL_ROW_2_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 1620 ) N ;
    - TAP_TAPCELL_ROW_30_15 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 9180 ) N ;
    - TAP_TAPCELL_ROW_32_16 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 9720 ) N ;
    - TAP_TAPCELL_ROW_34_17 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 10260 ) N ;
    - TAP_TAPCELL_ROW_36_18 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 10800 ) N ;
    - TAP_TAPCELL_ROW_38_19 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 11340 ) N ;
    - TAP_TAPCELL_ROW_40_20 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 11880 ) N ;
    - TAP_TAPCELL_ROW_42_21 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 12420 ) N ;
    - TAP_TAPCELL_ROW_44_22 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 12960 ) N ;
    - TAP_TAPCELL_ROW_46_23 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 13500 ) N ;
    - TAP_TAPCELL_ROW_48_24 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 14040 ) N ;
    - TAP_TAPCELL_ROW_4_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 2160 ) N ;
    - TAP_TAPCELL_ROW_50_25 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 14580 ) N ;
    - TAP_TAPCELL_ROW_52_26 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 15120 ) N ;
    - TAP_TAPCELL_ROW_54_27 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 15660 ) N ;
    - TAP_TAPCELL_ROW_56_28 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 16200 ) N ;
    - TAP_TAPCELL_ROW_58_29 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 16740 ) N ;
    - TAP_TAPCELL_ROW_60_30 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 17280 ) N ;
    - TAP_TAPCELL_ROW_62_31 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 17820 ) N ;
    - TAP_TAPCELL_ROW_64_32 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 18360 ) N ;
    - TAP_TAPCELL_ROW_65_33 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 14958 18630 ) FS ;
    - TAP_TAPCELL_ROW_6_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 2700 ) N ;
    - TAP_TAPCELL_ROW_8_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 15012 3240 ) N ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 1026 11340 ) N ;
    - u_clocking.u_cfg_divider.pass_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 10260 ) N ;
    - u_clocking.u_cfg_divider.u_gate.u_icg ICGx4_ASAP7_75t_R + PLACED ( 2268 9990 ) FS ;
    - u_clocking.u_core_mux.u_invert INVx1_ASAP7_75t_R + PLACED ( 1026 9450 ) FS ;
    - u_clocking.u_core_mux.u_select AO22x2_ASAP7_75t_R + PLACED ( 1026 9990 ) FS ;
    - u_clocking.u_gate_slice0.u_icg ICGx4_ASAP7_75t_R + PLACED ( 2160 9720 ) N ;
    - u_clocking.u_hold_slice0_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 9720 ) N ;
    - u_clocking.u_rx_mux0.u_select AO22x2_ASAP7_75t_R + PLACED ( 1026 10260 ) N ;
    - u_regs.state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3402 9990 ) FS ;
    - u_regs.state_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 10260 ) N ;
    - u_regs.state_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4158 10530 ) FS ;
    - u_regs.state_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 11070 ) FS ;
    - u_rx0.state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2646 10800 ) N ;
    - u_rx0.state_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2106 11070 ) FS ;
    - u_rx0.state_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 10800 ) N ;
    - u_rx0.state_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 11070 ) FS ;
    - u_slice0.state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 8910 ) FS ;
    - u_slice0.state_reg\[10\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 8640 ) N ;
    - u_slice0.state_reg\[11\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 9180 ) N ;
    - u_slice0.state_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 8640 ) N ;
    - u_slice0.state_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 7560 ) N ;
    - u_slice0.state_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1134 7830 ) FS ;
    - u_slice0.state_reg\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 7830 ) FS ;
    - u_slice0.state_reg\[5\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2916 8100 ) N ;
    - u_slice0.state_reg\[6\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 7830 ) FS ;
    - u_slice0.state_reg\[7\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4158 8100 ) N ;
    - u_slice0.state_reg\[8\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4050 9180 ) N ;
    - u_slice0.state_reg\[9\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3618 8910 ) FS ;
    - x_1 XOR2xp5_ASAP7_75t_R + PLACED ( 1026 8640 ) N ;
    - x_10 XOR2xp5_ASAP7_75t_R + PLACED ( 4212 9450 ) FS ;
    - x_11 XOR2xp5_ASAP7_75t_R + PLACED ( 3672 8640 ) N ;
    - x_12 XOR2xp5_ASAP7_75t_R + PLACED ( 2646 8910 ) FS ;
    - x_13 XOR2xp5_ASAP7_75t_R + PLACED ( 3294 9720 ) N ;
    - x_14 XOR2xp5_ASAP7_75t_R + PLACED ( 4104 9720 ) N ;
    - x_15 XOR2xp5_ASAP7_75t_R + PLACED ( 4644 9990 ) FS ;
    - x_16 XOR2xp5_ASAP7_75t_R + PLACED ( 3780 10800 ) N ;
    - x_17 XOR2xp5_ASAP7_75t_R + PLACED ( 3456 11340 ) N ;
    - x_18 XOR2xp5_ASAP7_75t_R + PLACED ( 2700 11340 ) N ;
    - x_19 XOR2xp5_ASAP7_75t_R + PLACED ( 2160 11340 ) N ;
    - x_2 XOR2xp5_ASAP7_75t_R + PLACED ( 1836 9180 ) N ;
    - x_20 XOR2xp5_ASAP7_75t_R + PLACED ( 1404 11340 ) N ;
    - x_3 XOR2xp5_ASAP7_75t_R + PLACED ( 1188 8370 ) FS ;
    - x_4 XOR2xp5_ASAP7_75t_R + PLACED ( 1242 8100 ) N ;
    - x_5 XOR2xp5_ASAP7_75t_R + PLACED ( 2160 7560 ) N ;
    - x_6 XOR2xp5_ASAP7_75t_R + PLACED ( 2916 7560 ) N ;
    - x_7 XOR2xp5_ASAP7_75t_R + PLACED ( 3618 8370 ) FS ;
    - x_8 XOR2xp5_ASAP7_75t_R + PLACED ( 4374 8370 ) FS ;
    - x_9 XOR2xp5_ASAP7_75t_R + PLACED ( 4374 8640 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10188 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9420 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 11628 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10476 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10380 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10284 ) N ;
END PINS
NETS 54 ;
    - cfg_clk ( u_regs.state_reg\[3\] CLK ) ( u_regs.state_reg\[2\] CLK ) ( u_regs.state_reg\[1\] CLK ) ( u_regs.state_reg\[0\] CLK ) ( u_clocking.u_cfg_divider.u_gate.u_icg GCLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_clocking.u_core_mux.u_select A1 ) + USE SIGNAL ;
    - core_root ( u_clocking.u_hold_slice0_reg CLK ) ( u_clocking.u_gate_slice0.u_icg CLK ) ( u_clocking.u_core_mux.u_select Y ) ( u_clocking.u_cfg_divider.u_gate.u_icg CLK ) ( u_clocking.u_cfg_divider.pass_reg CLK ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( x_9 B ) ( x_8 B ) ( x_7 B ) ( x_6 B ) ( x_5 B ) ( x_4 B )
      ( x_3 B ) ( x_20 B ) ( x_2 B ) ( x_19 B ) ( x_18 B ) ( x_17 B ) ( x_16 B ) ( x_15 B )
      ( x_14 B ) ( x_13 B ) ( x_12 B ) ( x_11 B ) ( x_10 B ) ( x_1 B ) ( x_1 A ) ( u_clocking.u_hold_slice0_reg D ) + USE SIGNAL ;
    - en_slice0 ( u_clocking.u_hold_slice0_reg QN ) ( u_clocking.u_gate_slice0.u_icg ENA ) + USE SIGNAL ;
    - gclk_slice0 ( u_slice0.state_reg\[9\] CLK ) ( u_slice0.state_reg\[8\] CLK ) ( u_slice0.state_reg\[7\] CLK ) ( u_slice0.state_reg\[6\] CLK ) ( u_slice0.state_reg\[5\] CLK ) ( u_slice0.state_reg\[4\] CLK ) ( u_slice0.state_reg\[3\] CLK )
      ( u_slice0.state_reg\[2\] CLK ) ( u_slice0.state_reg\[1\] CLK ) ( u_slice0.state_reg\[11\] CLK ) ( u_slice0.state_reg\[10\] CLK ) ( u_slice0.state_reg\[0\] CLK ) ( u_clocking.u_gate_slice0.u_icg GCLK ) + USE SIGNAL ;
    - pass_n ( u_clocking.u_cfg_divider.u_gate.u_icg ENA ) ( u_clocking.u_cfg_divider.pass_reg QN ) ( u_clocking.u_cfg_divider.pass_reg D ) + USE SIGNAL ;
    - q0 ( x_2 A ) ( u_slice0.state_reg\[0\] QN ) + USE SIGNAL ;
    - q1 ( x_3 A ) ( u_slice0.state_reg\[1\] QN ) + USE SIGNAL ;
    - q10 ( x_12 A ) ( u_slice0.state_reg\[10\] QN ) + USE SIGNAL ;
    - q11 ( x_13 A ) ( u_slice0.state_reg\[11\] QN ) + USE SIGNAL ;
    - q12 ( x_14 A ) ( u_regs.state_reg\[0\] QN ) + USE SIGNAL ;
    - q13 ( x_15 A ) ( u_regs.state_reg\[1\] QN ) + USE SIGNAL ;
    - q14 ( x_16 A ) ( u_regs.state_reg\[2\] QN ) + USE SIGNAL ;
    - q15 ( x_17 A ) ( u_regs.state_reg\[3\] QN ) + USE SIGNAL ;
    - q16 ( x_18 A ) ( u_rx0.state_reg\[0\] QN ) + USE SIGNAL ;
    - q17 ( x_19 A ) ( u_rx0.state_reg\[1\] QN ) + USE SIGNAL ;
    - q18 ( x_20 A ) ( u_rx0.state_reg\[2\] QN ) + USE SIGNAL ;
    - q19 ( u_rx0.state_reg\[3\] QN ) ( out_buf A ) + USE SIGNAL ;
    - q2 ( x_4 A ) ( u_slice0.state_reg\[2\] QN ) + USE SIGNAL ;
    - q3 ( x_5 A ) ( u_slice0.state_reg\[3\] QN ) + USE SIGNAL ;
    - q4 ( x_6 A ) ( u_slice0.state_reg\[4\] QN ) + USE SIGNAL ;
    - q5 ( x_7 A ) ( u_slice0.state_reg\[5\] QN ) + USE SIGNAL ;
    - q6 ( x_8 A ) ( u_slice0.state_reg\[6\] QN ) + USE SIGNAL ;
    - q7 ( x_9 A ) ( u_slice0.state_reg\[7\] QN ) + USE SIGNAL ;
    - q8 ( x_10 A ) ( u_slice0.state_reg\[8\] QN ) + USE SIGNAL ;
    - q9 ( x_11 A ) ( u_slice0.state_reg\[9\] QN ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( out_buf Y ) + USE SIGNAL ;
    - rx_clk0 ( PIN rx_clk0 ) ( u_clocking.u_rx_mux0.u_select A1 ) + USE SIGNAL ;
    - rx_root0 ( u_rx0.state_reg\[3\] CLK ) ( u_rx0.state_reg\[2\] CLK ) ( u_rx0.state_reg\[1\] CLK ) ( u_rx0.state_reg\[0\] CLK ) ( u_clocking.u_rx_mux0.u_select Y ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_clocking.u_rx_mux0.u_select B1 ) ( u_clocking.u_core_mux.u_select B1 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_clocking.u_rx_mux0.u_select B2 ) ( u_clocking.u_gate_slice0.u_icg SE ) ( u_clocking.u_core_mux.u_select B2 ) ( u_clocking.u_core_mux.u_invert A ) ( u_clocking.u_cfg_divider.u_gate.u_icg SE ) + USE SIGNAL ;
    - test_mode_n ( u_clocking.u_rx_mux0.u_select A2 ) ( u_clocking.u_core_mux.u_select A2 ) ( u_clocking.u_core_mux.u_invert Y ) + USE SIGNAL ;
    - x1 ( x_1 Y ) ( u_slice0.state_reg\[0\] D ) + USE SIGNAL ;
    - x10 ( x_10 Y ) ( u_slice0.state_reg\[9\] D ) + USE SIGNAL ;
    - x11 ( x_11 Y ) ( u_slice0.state_reg\[10\] D ) + USE SIGNAL ;
    - x12 ( x_12 Y ) ( u_slice0.state_reg\[11\] D ) + USE SIGNAL ;
    - x13 ( x_13 Y ) ( u_regs.state_reg\[0\] D ) + USE SIGNAL ;
    - x14 ( x_14 Y ) ( u_regs.state_reg\[1\] D ) + USE SIGNAL ;
    - x15 ( x_15 Y ) ( u_regs.state_reg\[2\] D ) + USE SIGNAL ;
    - x16 ( x_16 Y ) ( u_regs.state_reg\[3\] D ) + USE SIGNAL ;
    - x17 ( x_17 Y ) ( u_rx0.state_reg\[0\] D ) + USE SIGNAL ;
    - x18 ( x_18 Y ) ( u_rx0.state_reg\[1\] D ) + USE SIGNAL ;
    - x19 ( x_19 Y ) ( u_rx0.state_reg\[2\] D ) + USE SIGNAL ;
    - x2 ( x_2 Y ) ( u_slice0.state_reg\[1\] D ) + USE SIGNAL ;
    - x20 ( x_20 Y ) ( u_rx0.state_reg\[3\] D ) + USE SIGNAL ;
    - x3 ( x_3 Y ) ( u_slice0.state_reg\[2\] D ) + USE SIGNAL ;
    - x4 ( x_4 Y ) ( u_slice0.state_reg\[3\] D ) + USE SIGNAL ;
    - x5 ( x_5 Y ) ( u_slice0.state_reg\[4\] D ) + USE SIGNAL ;
    - x6 ( x_6 Y ) ( u_slice0.state_reg\[5\] D ) + USE SIGNAL ;
    - x7 ( x_7 Y ) ( u_slice0.state_reg\[6\] D ) + USE SIGNAL ;
    - x8 ( x_8 Y ) ( u_slice0.state_reg\[7\] D ) + USE SIGNAL ;
    - x9 ( x_9 Y ) ( u_slice0.state_reg\[8\] D ) + USE SIGNAL ;
END NETS
END DESIGN
