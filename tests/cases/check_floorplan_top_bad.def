VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pegasus_tmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 3500000 ) ;
ROW ROW_0 CoreSite 10080 1000000 N DO 500 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_pipe0 tmu_pipe + FIXED ( 300000 2600000 ) N ;
- u_pipe1 tmu_pipe + FIXED ( 300000 1730000 ) N ;
- u_pipe2 tmu_pipe + FIXED ( 300000 870000 ) N ;
- u_pipe3 tmu_pipe + FIXED ( 300000 10000 ) N ;
- channel_logic sg13g2_nand2_1 + PLACED ( 800000 2560000 ) N ;
- core_flop sg13g2_sdfrbpq_1 + PLACED ( 20000 1000000 ) N ;
- fabric_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 1000000 ) N ;
- u_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 100000 1000000 ) N ;
END COMPONENTS
PINS 6 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 100000 3499850 ) N ;
- fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 120000 3499850 ) N ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 100000 150 ) N ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 2000000 150 ) N ;
- scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 140000 150 ) N ;
- scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 2040000 150 ) N ;
END PINS
NETS 8 ;
- core_clk ( PIN core_clk ) ( core_flop CLK ) ( u_sync.stage1 CLK ) ;
- fabric_clk ( PIN fabric_clk ) ( fabric_flop CLK ) ;
- scan_in[16] ( PIN scan_in[16] ) ( u_sync.stage1 SCD ) ;
- scan_out[16] ( u_sync.stage1 Q ) ( PIN scan_out[16] ) ;
- scan_in[19] ( PIN scan_in[19] ) ( core_flop SCD ) ;
- core_q ( core_flop Q ) ( fabric_flop SCD ) ;
- scan_out[19] ( fabric_flop Q ) ( PIN scan_out[19] ) ;
- channel_in ( channel_logic A ) ( channel_logic B ) ;
END NETS
END DESIGN
