VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2960160 1859760 ) ;
COMPONENTS 3 ;
    - _152924_ sg13g2_mux2_1 + PLACED ( 2411040 669060 ) N ;
    - g_buffer\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 436320 51660 ) E ;
    - g_buffer\[5\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 436320 1211700 ) E ;
END COMPONENTS
NETS 3 ;
    - g_decoder\[1\].u_dec_core.g_ring\[1\].u_backward.branch\[69\] ( g_decoder\[1\].u_dec_core.g_ring\[1\].u_backward.branch\[70\]$_DFF_P_ SCD ) ( g_decoder\[1\].u_dec_core.g_ring\[1\].u_backward.branch\[69\]$_DFF_P_ Q ) ( _152924_ A0 ) ( _157644_ A ) ( _157646_ A ) ( _156575_ A ) ( _156577_ A ) + USE SIGNAL ;
    - net28240 ( g_buffer\[1\].u_sram.u_macro A_ADDR[6] ) ( place28295 X ) + USE SIGNAL ;
    - net33521 ( g_buffer\[6\].u_sram.u_macro A_BIST_ADDR[3] ) ( g_buffer\[5\].u_sram.u_macro A_BIST_ADDR[3] ) ( g_buffer\[4\].u_sram.u_macro A_BIST_ADDR[3] ) ( wire33643 X ) + USE SIGNAL ;
END NETS
END DESIGN
