# ------------------------------------------------------------------
# floorplan_bad.def
# Partition layout with floorplan and scan faults
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 6480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane.cmd_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 4050 ) N ;
    - u_lane.cmd_valid SDFHx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - u_lane.cmd_parity SDFHx1_ASAP7_75t_R + PLACED ( 4000 1620 ) N ;
    - u_ctrl.state SDFHx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - u_ctrl.count SDFHx1_ASAP7_75t_R + PLACED ( 4000 3240 ) N ;
    - u_ring.value SDFHx1_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
    - u_sync.sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
    - u_store fakeregfile_128x64 + PLACED ( 14000 1080 ) W ;
END COMPONENTS
PINS 15 ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3000 120 ) N ;
    - clk_fwd + NET clk_fwd + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 4000 120 ) N ;
    - cmd_parity + NET cmd_parity + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5000 120 ) N ;
    - clk_ch + NET clk_ch + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 7000 120 ) N ;
    - cmd_data[0] + NET cmd_data[0] + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6000 6360 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1500 6360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2500 6360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3500 6360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3900 6360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 4500 6360 ) N ;
    - scan_out[1] + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 4900 6360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5500 6360 ) N ;
    - scan_out[2] + NET cmd_data[0] + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5900 6360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6500 6360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
        + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6900 6360 ) N ;
END PINS
REGIONS 1 ;
    - lane_registers ( 1500 1350 ) ( 7500 1890 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - lane_registers u_lane.cmd_data_0 u_lane.cmd_valid u_lane.cmd_parity
        + REGION lane_registers ;
END GROUPS
NETS 16 ;
    - clk_ch ( PIN clk_ch ) ( u_lane.cmd_data_0 CLK ) ( u_lane.cmd_valid CLK ) ( u_lane.cmd_parity CLK ) ( u_ctrl.state CLK ) ( u_ctrl.count CLK ) ( u_sync.sync_stage1 CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_ring.value CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane.cmd_data_0 SE ) ( u_lane.cmd_valid SE ) ( u_lane.cmd_parity SE ) ( u_ctrl.state SE ) ( u_ctrl.count SE ) ( u_ring.value SE ) ( u_sync.sync_stage1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl.state SI ) + USE SIGNAL ;
    - chain0_a ( u_ctrl.state QN ) ( u_ring.value SI ) + USE SIGNAL ;
    - scan_out[0] ( u_ring.value QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.sync_stage1 SI ) + USE SIGNAL ;
    - chain1_a ( u_sync.sync_stage1 QN ) ( u_lane.cmd_valid SI ) + USE SIGNAL ;
    - cmd_valid ( u_lane.cmd_valid QN ) ( PIN cmd_valid ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_ctrl.count SI ) + USE SIGNAL ;
    - chain2_a ( u_ctrl.count QN ) ( u_lane.cmd_parity SI ) + USE SIGNAL ;
    - cmd_parity ( u_lane.cmd_parity QN ) ( PIN cmd_parity ) ( u_lane.cmd_data_0 SI ) + USE SIGNAL ;
    - cmd_data[0] ( u_lane.cmd_data_0 QN ) ( PIN cmd_data[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - clk_fwd ( PIN clk_fwd ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
