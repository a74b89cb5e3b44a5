VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2040000 638820 ) ;
COMPONENTS 14 ;
    - u_buffer_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 44800 3780 ) FS + HALO 40000 40000 40000 40000 ;
    - u_template.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 787630 3780 ) N + HALO 40000 40000 40000 40000 ;
    - u_history.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1244270 3780 ) FS ;
    - u_core_gate.u_cell sg13g2_slgcp_1 + FIXED ( 1000320 321300 ) N ;
    - core_a sg13g2_sdfrbpq_1 + PLACED ( 1500000 400680 ) N ;
    - core_b sg13g2_sdfrbpq_1 + PLACED ( 1510080 400680 ) N ;
    - u_sync.meta$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1600320 400680 ) N ;
    - core_c sg13g2_sdfrbpq_1 + PLACED ( 1700160 400680 ) N ;
    - lane_a sg13g2_sdfrbpq_1 + PLACED ( 300000 400680 ) N ;
    - lane_b sg13g2_sdfrbpq_1 + PLACED ( 310080 400680 ) N ;
    - stray sg13g2_buf_1 + PLACED ( 500160 154980 ) N ;
    - scan_out0_buffer sg13g2_buf_1 + PLACED ( 1520160 400680 ) N ;
    - scan_out1_buffer sg13g2_buf_1 + PLACED ( 1610400 400680 ) N ;
    - reset_tie sg13g2_tiehi + PLACED ( 1530240 400680 ) N ;
END COMPONENTS
PINS 10 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 100000 ) W ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 330000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 340000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 350000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 360000 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 370000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 380000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 390000 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2039640 400000 ) W ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal1 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 300000 ) E ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( u_core_gate.u_cell CLK ) ( core_a CLK ) ( core_c CLK ) ( lane_b CLK ) ;
    - gated ( u_core_gate.u_cell GCLK ) ( core_b CLK ) ( u_sync.meta$_DFF_PP0_ CLK ) ;
    - lane_clk ( PIN lane_clk ) ( lane_a CLK ) ;
    - scan_en ( PIN scan_en ) ( u_core_gate.u_cell SCE ) ( core_a SCE ) ( core_b SCE ) ( core_c SCE ) ( u_sync.meta$_DFF_PP0_ SCE ) ( lane_a SCE ) ( lane_b SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_a SCD ) ;
    - qa ( core_a Q ) ( core_b SCD ) ;
    - qb ( core_b Q ) ( scan_out0_buffer A ) ;
    - so0 ( scan_out0_buffer X ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_c SCD ) ;
    - qc ( core_c Q ) ( u_sync.meta$_DFF_PP0_ SCD ) ;
    - qm ( u_sync.meta$_DFF_PP0_ Q ) ( scan_out1_buffer A ) ;
    - so1 ( scan_out1_buffer X ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( lane_a SCD ) ;
    - qla ( lane_a Q ) ( lane_b SCD ) ;
    - qlb ( lane_b Q ) ( PIN scan_out[2] ) ;
    - unreset ( reset_tie L_HI ) ( core_b RESET_B ) ;
END NETS
END DESIGN
