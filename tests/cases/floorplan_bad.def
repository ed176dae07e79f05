VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vardar_ddnp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 195480 FS DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_samples/u_sram_0/u_macro fakeram7_2048x39 + FIXED ( 10000 10000 ) N ;
    - u_compute_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - u_fabric_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 110000 ) N ;
    - u_reset_sync/stages_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 120000 ) N ;
    - u_logic/g1 NAND2x1_ASAP7_75t_R + PLACED ( 100000 130000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 42 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 199958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80000 42 ) N ;
    - bm_out[0] + NET bm_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -90000 ) ( 800 90000 )
        + FIXED ( 100000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -90000 ) ( 800 90000 )
        + FIXED ( 120000 100000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_compute_reg CLK ) ( u_reset_sync/stages_reg_0_ CLK ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( u_fabric_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reset_sync/stages_reg_0_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_compute_reg SI ) + USE SIGNAL ;
    - chain_0_1 ( u_compute_reg QN ) ( u_fabric_reg SI ) + USE SIGNAL ;
    - chain_0_2 ( u_fabric_reg QN ) ( u_reset_sync/stages_reg_0_ SI ) ( u_logic/g1 A ) + USE SIGNAL ;
    - scan_out[0] ( u_reset_sync/stages_reg_0_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
