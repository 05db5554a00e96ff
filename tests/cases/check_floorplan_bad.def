VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmu_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620000 900000 ) ;
ROW ROW_0 CoreSite 10080 400000 N DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_bank0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 760000 ) FS ;
- u_bank1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 820000 760000 ) N ;
- u_bank2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 20000 ) FS ;
- u_bank3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 820000 20000 ) FS ;
- stage_reg sg13g2_dfrbp_1 + PLACED ( 400000 140000 ) N ;
- near_bank sg13g2_inv_1 + PLACED ( 20000 140000 ) N ;
- hold_delay sg13g2_dlygate4sd3_1 + PLACED ( 400000 200000 ) N ;
- plain_latch sg13g2_dlhq_1 + PLACED ( 400000 260000 ) N ;
END COMPONENTS
PINS 2 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 1619850 450000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 150 450000 ) N ;
END PINS
NETS 2 ;
- in_valid ( PIN in_valid ) ( stage_reg D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( near_bank A ) ;
END NETS
END DESIGN
