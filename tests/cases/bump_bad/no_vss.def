VERSION 5.8 ;
DESIGN dipper_siel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -45000 ) ( 800 45000 )
        + FIXED ( 31080 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -45000 -800 ) ( 45000 800 )
        + FIXED ( 50000 11080 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 31080 ) ( 99000 31080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 11080 ) ( 99000 11080 ) ;
END SPECIALNETS
END DESIGN
