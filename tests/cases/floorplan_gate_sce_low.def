VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2915040 1821960 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6031 BY 1 STEP 480 0 ;
ROW ROW_475 CoreSite 10080 1806840 FS DO 6031 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.cg_gate_0 sg13g2_slgcp_1 + PLACED ( 1267680 440640 ) N ;
    - g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.priors\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1264800 1255500 ) N ;
    - g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.priors\[1\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1278720 1440180 ) N ;
    - g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.cg_gate_1 sg13g2_slgcp_1 + PLACED ( 1270560 440640 ) N ;
    - g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.priors\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1267680 1300860 ) N ;
    - g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.priors\[1\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1298400 1448460 ) N ;
    - place27603 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1227360 459540 ) N ;
    - tie_low_0 sg13g2_tielo + PLACED ( 1262880 440640 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.cg_gate_0 CLK )
      ( g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.cg_gate_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( place27603 A ) + USE SIGNAL ;
    - net27603 ( place27603 X ) ( g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.cg_gate_1 SCE ) + USE SIGNAL ;
    - net_tie_low_0 ( tie_low_0 L_LO ) ( g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.cg_gate_0 SCE ) + USE SIGNAL ;
    - g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.cg_clk_0 ( g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.cg_gate_0 GCLK )
      ( g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.priors\[0\]$_DFFE_PP_ CLK )
      ( g_decoder\[0\].u_dec_core.g_ring\[0\].u_branch.priors\[1\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.cg_clk_1 ( g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.cg_gate_1 GCLK )
      ( g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.priors\[0\]$_DFFE_PP_ CLK )
      ( g_decoder\[0\].u_dec_core.g_ring\[1\].u_branch.priors\[1\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
