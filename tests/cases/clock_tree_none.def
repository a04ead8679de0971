# Clock tree summary case: four registers on the clock port with no
# buffer between them, as in a floorplan. The summary must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10152 2160 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 2430 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 24 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 24 10000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK ;
    - data ( PIN data ) ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) + USE SIGNAL ;
END NETS
END DESIGN
