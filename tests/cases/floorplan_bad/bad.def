VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pincer_cpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 153900 119340 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2770 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - lane[0].phase_lane.bank.macro fakeregfile_32x46 + FIXED ( 30402 100170 ) FS ;
    - lane[8].phase_lane.bank.macro fakeregfile_32x46 + FIXED ( 30402 2160 ) FS ;
    - symbol_delay.memory[0].ring.macro fakeregfile_32x46 + FIXED ( 150000 65070 ) N ;
    - inside_keepout INVx1_ASAP7_75t_R + PLACED ( 140000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 76950 119340 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 153900 10000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 119340 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 123900 0 ) ( 153900 30000 ) ;
END BLOCKAGES
END DESIGN
