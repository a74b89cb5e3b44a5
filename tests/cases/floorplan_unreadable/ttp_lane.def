VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2040000 638820 ) ;
COMPONENTS 13 ;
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
