# Placement of the narrow derivative's 22 SRAM macros in the product's macro
# columns, with three standard cells and no wiring. Input of the macro query
# tests, not a layout.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pinner_oht_narrow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142344 176850 ) ;
COMPONENTS 25 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_intake.word_last_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_SL + PLACED ( 40000 2430 ) FS ;
    - u_bucket_bank0.u_macro0 fakeram7_256x32 + FIXED ( 2160 132672 ) FN ;
    - u_bucket_bank0.u_macro1 fakeram7_256x32 + FIXED ( 10520 132672 ) FN ;
    - u_bucket_bank1.u_macro0 fakeram7_256x32 + FIXED ( 2160 90432 ) FN ;
    - u_bucket_bank1.u_macro1 fakeram7_256x32 + FIXED ( 10520 90432 ) FN ;
    - u_refcount.u_macro0 fakeram7_256x32 + FIXED ( 2160 48240 ) FN ;
    - u_refcount.u_macro1 fakeram7_256x32 + FIXED ( 10520 48240 ) FN ;
    - u_store_bank0.u_macro0 fakeram7_256x32 + FIXED ( 68742 90672 ) FN ;
    - u_store_bank0.u_macro1 fakeram7_256x32 + FIXED ( 77102 90672 ) FN ;
    - u_store_bank0.u_macro2 fakeram7_256x32 + FIXED ( 68742 132672 ) FN ;
    - u_store_bank0.u_macro3 fakeram7_256x32 + FIXED ( 77102 132672 ) FN ;
    - u_store_bank1.u_macro0 fakeram7_256x32 + FIXED ( 68742 6480 ) FN ;
    - u_store_bank1.u_macro1 fakeram7_256x32 + FIXED ( 77102 6480 ) FN ;
    - u_store_bank1.u_macro2 fakeram7_256x32 + FIXED ( 68742 48480 ) FN ;
    - u_store_bank1.u_macro3 fakeram7_256x32 + FIXED ( 77102 48480 ) FN ;
    - u_store_bank2.u_macro0 fakeram7_256x32 + FIXED ( 105462 90672 ) N ;
    - u_store_bank2.u_macro1 fakeram7_256x32 + FIXED ( 113822 90672 ) N ;
    - u_store_bank2.u_macro2 fakeram7_256x32 + FIXED ( 105462 132672 ) N ;
    - u_store_bank2.u_macro3 fakeram7_256x32 + FIXED ( 113822 132672 ) N ;
    - u_store_bank3.u_macro0 fakeram7_256x32 + FIXED ( 105462 6480 ) N ;
    - u_store_bank3.u_macro1 fakeram7_256x32 + FIXED ( 113822 6480 ) N ;
    - u_store_bank3.u_macro2 fakeram7_256x32 + FIXED ( 105462 48480 ) N ;
    - u_store_bank3.u_macro3 fakeram7_256x32 + FIXED ( 113822 48480 ) N ;
END COMPONENTS
END DESIGN
