# Placed layout with floorplan and scan faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 59400 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank fakeram_256x64 + FIXED ( 0 10000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 270 ) FS ;
    - u_near INVx1_ASAP7_75t_L + PLACED ( 17000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 59958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
