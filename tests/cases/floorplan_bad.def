# A placed floorplan with two faults: a staging macro in R180 and pt_out[3] on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tumbes_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1400 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - staging_array ( 10000 4000 ) ( 40000 52000 ) ;
    - west_strip ( 2160 2160 ) ( 8160 57840 ) ;
END REGIONS
COMPONENTS 5 ;
    - u_staging.g_bank\[0\].g_slice\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 12160 6480 ) S ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - u_passthrough.stage2_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - u_sched_rst_sync.stage_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - pt_out[3] + NET pt_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 7000 0 ) N ;
END PINS
NETS 4 ;
    - pt_out[3] ( PIN pt_out[3] ) ( u_passthrough.stage2_q\[3\] QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_passthrough.stage2_q\[3\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_passthrough.stage2_q\[3\] SE ) ( u_sched_rst_sync.stage_q\[0\] SE ) + USE SIGNAL ;
END NETS
END DESIGN
