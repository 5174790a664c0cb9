VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clinker_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 100 880 ) ( 2799920 1750800 ) ;
ROW ROW_0 unithd 16100 10880 N DO 6017 BY 1 STEP 460 0 ;
PINS 3 ;
    - clk_w + NET clk_w + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1400010 1749800 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 900010 1749800 ) N ;
    - lock_locked + NET lock_locked + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1600010 1880 ) S ;
END PINS
END DESIGN
