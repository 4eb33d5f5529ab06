VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE_NDR
      + LAYER M1 WIDTH 18 SPACING 18
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 24
      + LAYER M5 WIDTH 24 SPACING 24
      + LAYER M6 WIDTH 32 SPACING 32
      + LAYER M7 WIDTH 32 SPACING 32
      + LAYER M8 WIDTH 40 SPACING 40
      + LAYER M9 WIDTH 40 SPACING 40
      + LAYER Pad WIDTH 40 SPACING 40
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_occ_mc.u_or.u_or OR2x2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clk_mc_spine_head BUFx12f_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - clk_mc_leaf_0_0 BUFx8_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_mc.pin_data_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_mc.pin_data_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - data_1 ( u_mc.pin_data_1 QN ) ( u_mc.pin_data_0 D ) + USE SIGNAL
      + ROUTED M2 ( 6100 2205 ) ( 6300 * ) ;
    - occ_out ( u_occ_mc.u_or.u_or Y ) ( clk_mc_spine_head A ) + USE SIGNAL
      + ROUTED M2 ( 1107 1125 ) ( 2043 * )
      NEW M1 ( 1107 1125 ) VIA12
      NEW M1 ( 2043 1125 ) VIA12 ;
    - spine_out ( clk_mc_spine_head Y ) ( clk_mc_leaf_0_0 A ) + USE CLOCK + NONDEFAULTRULE WIDE_NDR
      + ROUTED M3 ( 2301 1125 ) ( * 1701 ) VIA23 ( 4095 * )
      NEW M3 TAPER ( 4095 1701 ) ( * 1125 0 )
      NEW M2 ( 2301 1125 ) RECT ( -9 -9 27 9 )
      NEW M2 ( 4095 1125 ) VIA23
      NEW M1 ( 2301 1125 ) VIA12
      NEW M1 ( 4095 1125 ) VIA12 ;
    - leaf_out ( clk_mc_leaf_0_0 Y ) ( u_mc.pin_data_0 CLK ) ( u_mc.pin_data_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 4311 1125 20 ) ( 6075 * )
      NEW M3 ( 6075 1125 ) ( * 2205 )
      NEW M2 ( 6075 1125 ) VIA23
      NEW M2 ( 6075 2205 ) VIA23
      NEW M1 ( 4311 1125 ) VIA12 ;
END NETS
END DESIGN
