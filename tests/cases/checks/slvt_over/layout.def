VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - enable_and AND2x2_ASAP7_75t_SL + PLACED ( 1512 4860 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_SL + PLACED ( 7074 4860 ) N ;
    - scan_invert INVx1_ASAP7_75t_SL + PLACED ( 1620 3510 ) FS ;
    - state_reg\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 1026 4320 ) N ;
    - state_reg\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 1404 4590 ) FS ;
    - state_reg\[2\] SDFHx1_ASAP7_75t_SL + PLACED ( 1836 4860 ) N ;
    - u_clocking\/u_gate_core\/u_icg ICGx2_ASAP7_75t_SL + PLACED ( 1026 5130 ) FS ;
    - u_rx\/capture_reg SDFHx1_ASAP7_75t_SL + PLACED ( 1026 4050 ) FS ;
    - u_rx\/hold_reg SDFHx1_ASAP7_75t_SL + PLACED ( 1026 3780 ) N ;
END COMPONENTS
END DESIGN
