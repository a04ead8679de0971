# Floorplan check case with known faults: a row inside the keep-out of
# column A, store bank 2 facing away from the read channel, a lookup pin
# on the north edge, no M7 band over column B, and no scan chains.
# It was cut down from a placed layout of the stub netlist.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pinner_oht ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164322 204390 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2963 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 2963 BY 1 STEP 54 0 ;
ROW ROW_121_1 asap7sc7p5t 2160 34830 FS DO 1621 BY 1 STEP 54 0 ;
ROW ROW_181_1 asap7sc7p5t 2160 51030 FS DO 1621 BY 1 STEP 54 0 ;
ROW ROW_241_1 asap7sc7p5t 2160 67230 FS DO 1621 BY 1 STEP 54 0 ;
ROW ROW_301_2 asap7sc7p5t 19926 83430 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_361_2 asap7sc7p5t 19926 99630 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_421_2 asap7sc7p5t 19926 115830 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_481_2 asap7sc7p5t 19926 132030 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_541_2 asap7sc7p5t 19926 148230 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_601_2 asap7sc7p5t 19926 164430 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_661_2 asap7sc7p5t 19926 180630 FS DO 1292 BY 1 STEP 54 0 ;
ROW ROW_740_4 asap7sc7p5t 145206 201960 N DO 314 BY 1 STEP 54 0 ;
ROW ROW_BAD asap7sc7p5t 2160 150120 N DO 2963 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2568 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3194 STEP 64 LAYER M7 ;
COMPONENTS 7 ;
    - u_bucket_bank0\/u_macro fakeram_256x64 + FIXED ( 2160 160224 ) FN ;
    - u_bucket_bank1\/u_macro fakeram_256x64 + FIXED ( 2160 118176 ) FN ;
    - u_refcount\/u_macro fakeram_256x64 + FIXED ( 2160 76176 ) FN ;
    - u_store_bank0\/u_macro fakeram_256x128 + FIXED ( 90720 118224 ) FN ;
    - u_store_bank1\/u_macro fakeram_256x128 + FIXED ( 90720 34224 ) FN ;
    - u_store_bank2\/u_macro fakeram_256x128 + FIXED ( 127440 118224 ) FN ;
    - u_store_bank3\/u_macro fakeram_256x128 + FIXED ( 127440 34224 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -100044 ) ( 800 100044 )
        + LAYER M9 ( -22400 -100044 ) ( -20800 100044 )
        + LAYER M9 ( -44000 -100044 ) ( -42400 100044 )
        + LAYER M9 ( -65600 -100044 ) ( -64000 100044 )
        + LAYER M9 ( -87200 -100044 ) ( -85600 100044 )
        + LAYER M9 ( -108800 -100044 ) ( -107200 100044 )
        + LAYER M9 ( -130400 -100044 ) ( -128800 100044 )
        + LAYER M9 ( -152000 -100044 ) ( -150400 100044 )
        + FIXED ( 160560 102195 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -100044 ) ( 800 100044 )
        + LAYER M9 ( -22400 -100044 ) ( -20800 100044 )
        + LAYER M9 ( -44000 -100044 ) ( -42400 100044 )
        + LAYER M9 ( -65600 -100044 ) ( -64000 100044 )
        + LAYER M9 ( -87200 -100044 ) ( -85600 100044 )
        + LAYER M9 ( -108800 -100044 ) ( -107200 100044 )
        + LAYER M9 ( -130400 -100044 ) ( -128800 100044 )
        + LAYER M9 ( -152000 -100044 ) ( -150400 100044 )
        + FIXED ( 157360 102195 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64860 42 ) N ;
    - install_cmd_valid + NET install_cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50076 204348 ) N ;
    - lookup_req_valid + NET lookup_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 204390 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21612 42 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M7 RECT ( 0 0 ) ( 19880 204390 ) ;
    - LAYER M7 RECT ( 89720 0 ) ( 108440 204390 ) ;
    - PLACEMENT + SOFT RECT ( 19880 76176 ) ( 23880 118176 ) ;
    - PLACEMENT + SOFT RECT ( 19880 118176 ) ( 23880 160176 ) ;
    - PLACEMENT + SOFT RECT ( 19880 160224 ) ( 23880 202224 ) ;
    - PLACEMENT + SOFT RECT ( 108440 34224 ) ( 112440 118224 ) ;
    - PLACEMENT + SOFT RECT ( 108440 118224 ) ( 112440 202224 ) ;
    - PLACEMENT + SOFT RECT ( 122440 34224 ) ( 126440 118224 ) ;
    - PLACEMENT + SOFT RECT ( 122440 118224 ) ( 126440 202224 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 156224 2913 ) ( 156224 201921 )
      NEW M7 544 + SHAPE STRIPE ( 123824 2913 ) ( 123824 201921 )
      NEW M8 1600 + SHAPE STRIPE ( 8560 182160 ) ( 161360 182160 )
      NEW M8 1600 + SHAPE STRIPE ( 8560 160560 ) ( 161360 160560 )
      NEW M9 1600 + SHAPE STRIPE ( 160560 2151 ) ( 160560 202239 )
      NEW M9 1600 + SHAPE STRIPE ( 138960 2151 ) ( 138960 202239 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 155360 2529 ) ( 155360 201537 )
      NEW M7 544 + SHAPE STRIPE ( 122960 2529 ) ( 122960 201537 )
      NEW M8 1600 + SHAPE STRIPE ( 5360 200560 ) ( 158160 200560 )
      NEW M8 1600 + SHAPE STRIPE ( 5360 178960 ) ( 158160 178960 )
      NEW M9 1600 + SHAPE STRIPE ( 157360 2151 ) ( 157360 202239 )
      NEW M9 1600 + SHAPE STRIPE ( 135760 2151 ) ( 135760 202239 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
