VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 tiny 1000 1000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_1 tiny 1000 2000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_2 tiny 1000 3000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_3 tiny 1000 4000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_4 tiny 1000 5000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_5 tiny 1000 6000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_6 tiny 1000 7000 N DO 8 BY 1 STEP 1000 0 ;
ROW ROW_7 tiny 1000 8000 N DO 8 BY 1 STEP 1000 0 ;
COMPONENTS 17 ;
    - u_lane.flop0 SDFHx1_TINY + PLACED ( 1000 1000 ) N ;
    - u_lane.flop1 SDFHx1_TINY + PLACED ( 3000 1000 ) N ;
    - u_lane.gate0 CELL_TINY + PLACED ( 1000 2000 ) N ;
    - u_lane.gate1 CELL_TINY + PLACED ( 1000 3000 ) N ;
    - u_lane.gate2 CELL_TINY + PLACED ( 1000 4000 ) N ;
    - u_lane.gate3 CELL_TINY + PLACED ( 1000 5000 ) N ;
    - u_lane.gate4 CELL_TINY + PLACED ( 1000 6000 ) N ;
    - u_lane.gate5 CELL_TINY + PLACED ( 1000 7000 ) N ;
    - u_lane.gate6 CELL_TINY + PLACED ( 1000 2000 ) N ;
    - tap0 TAPCELL_TINY + FIXED ( 8000 1000 ) N ;
    - tap1 TAPCELL_TINY + FIXED ( 8000 2000 ) N ;
    - tap2 TAPCELL_TINY + FIXED ( 8000 3000 ) N ;
    - tap3 TAPCELL_TINY + FIXED ( 8000 4000 ) N ;
    - tap4 TAPCELL_TINY + FIXED ( 8000 5000 ) N ;
    - tap5 TAPCELL_TINY + FIXED ( 8000 6000 ) N ;
    - tap6 TAPCELL_TINY + FIXED ( 8000 7000 ) N ;
    - tap7 TAPCELL_TINY + FIXED ( 8000 8000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -100 ) ( 50 100 )
        + FIXED ( 2000 100 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -100 ) ( 50 100 )
        + FIXED ( 5000 100 ) N ;
    - dout + NET dout + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -100 ) ( 50 100 )
        + FIXED ( 8000 100 ) N ;
    - VDD + NET VDD + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M6 ( -50 -100 ) ( 50 100 )
        + FIXED ( 5000 5000 ) N ;
END PINS
END DESIGN
