# Placed top with faults in outline, partitions, ports, grid and scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 426060 ) ( 627588 426060 ) ( 627588 213030 ) ( 377588 213030 ) ( 377588 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_chan0 dipper_channel + FIXED ( 11232 227880 ) N ;
    - u_chan1 dipper_channel + FIXED ( 228320 227880 ) N ;
    - u_chan2 dipper_channel + FIXED ( 429408 227880 ) FN ;
    - u_chan3 dipper_channel + FIXED ( 114480 18900 ) N ;
    - u_queue.u_bank fakeregfile_128x64 + FIXED ( 8964 46980 ) S ;
    - u_reg_port.hold_req SDFHx1_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
    - u_core.state SDFHx1_ASAP7_75t_R + PLACED ( 52002 1080 ) N ;
    - u_core.c17 SDFHx1_ASAP7_75t_R + PLACED ( 54000 1080 ) N ;
    - u_core.c18 SDFHx1_ASAP7_75t_R + PLACED ( 55998 1080 ) N ;
    - u_core.c19 SDFHx1_ASAP7_75t_R + PLACED ( 57996 1080 ) N ;
    - u_core.plain DFFHQNx1_ASAP7_75t_R + PLACED ( 59994 1080 ) N ;
    - u_reg_port.u_ack_sync.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 61992 1080 ) N ;
END COMPONENTS
PINS 24 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 100000 300000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 120000 300000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 426018 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6012 426018 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100020 426018 ) N ;
    - edge_tvalid + NET edge_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100020 ) N ;
    - edge_tready + NET edge_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150012 426018 ) N ;
    - edge_tlast + NET edge_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 110004 ) N ;
    - rec0_tvalid + NET rec0_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 380012 213072 ) N ;
    - rec1_tvalid + NET rec1_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 500004 213072 ) N ;
    - rec2_tvalid + NET rec2_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 520020 213072 ) N ;
    - rec3_tvalid + NET rec3_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 377546 10020 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21012 42 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22020 42 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23028 42 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24036 42 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25044 42 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26004 42 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15012 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16020 ) N ;
    - edge_tdata[0] + NET edge_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120012 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7020 426018 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M7 544 + SHAPE STRIPE ( 100000 1080 ) ( 100000 425000 )
      NEW M7 0 + SHAPE STRIPE ( 100000 300000 ) via6_7_544_288
      NEW M7 0 + SHAPE STRIPE ( 300000 300000 ) via6_7_544_288
      NEW M7 0 + SHAPE STRIPE ( 500000 300000 ) via6_7_544_288 + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M7 544 + SHAPE STRIPE ( 120000 1080 ) ( 120000 425000 )
      NEW M7 0 + SHAPE STRIPE ( 120000 305400 ) via6_7_544_288
      NEW M7 0 + SHAPE STRIPE ( 320000 305400 ) via6_7_544_288
      NEW M7 0 + SHAPE STRIPE ( 520000 305400 ) via6_7_544_288 + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - reg_clk ( PIN reg_clk ) ( u_reg_port.hold_req CLK ) ( u_reg_port.u_ack_sync.stage1 CLK ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_core.state CLK ) ( u_core.c17 CLK ) ( u_core.c18 CLK ) ( u_core.c19 CLK ) ( u_core.plain CLK ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_reg_port.hold_req SI ) + USE SIGNAL ;
    - chain16_0 ( u_reg_port.hold_req QN ) ( u_core.state SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_core.state QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_core.c17 SI ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_core.c17 QN ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_core.c18 SI ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_core.c18 QN ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_core.c19 SI ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_core.c19 QN ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) ( u_reg_port.u_ack_sync.stage1 D ) + USE SIGNAL ;
END NETS
END DESIGN
