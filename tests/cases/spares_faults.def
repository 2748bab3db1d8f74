VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;

COMPONENTS 44 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 30000 9720 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 58000 270 ) FS ;
    - u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 59500 10260 ) N ;
    - u_ram ram_stub + FIXED ( 26000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 270 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 30270 0 ) N ;
    - spare_0_0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 13500 4320 ) N ;
    - spare_0_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 13662 4320 ) N ;
    - spare_0_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 15012 4320 ) N ;
    - spare_0_0_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 13500 4590 ) FS ;
    - spare_0_0_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 13824 4590 ) FS ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 14148 4590 ) FS ;
    - spare_0_0_nand3 NAND2x1_ASAP7_75t_R + PLACED ( 14472 4590 ) FS ;
    - spare_0_0_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 14796 4590 ) FS ;
    - spare_0_0_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 15120 4590 ) FS ;
    - spare_0_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 15444 4590 ) FS ;
    - spare_0_0_nor3 NOR2x1_ASAP7_75t_R + PLACED ( 15768 4590 ) FS ;
    - spare_0_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 16092 4590 ) FS ;
    - spare_0_0_inv1 INVx1_ASAP7_75t_R + PLACED ( 16254 4590 ) FS ;
    - spare_0_0_inv2 INVx1_ASAP7_75t_R + PLACED ( 13500 4860 ) N ;
    - spare_0_0_inv3 INVx1_ASAP7_75t_R + PLACED ( 13662 4860 ) N ;
    - spare_0_0_mux0 AO22x1_ASAP7_75t_R + PLACED ( 13824 4860 ) N ;
    - spare_0_0_buf0 BUFx2_ASAP7_75t_R + PLACED ( 14310 4860 ) N ;
    - spare_0_0_buf1 BUFx2_ASAP7_75t_R + PLACED ( 14580 4860 ) N ;
    - spare_0_0_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 14850 4860 ) N ;
    - spare_1_0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 43500 4320 ) N ;
    - spare_1_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 43662 4320 ) N ;
    - spare_1_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 45012 4320 ) N ;
    - spare_1_0_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 43500 4590 ) FS ;
    - spare_1_0_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 43824 4590 ) FS ;
    - spare_1_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 44148 4590 ) FS ;
    - spare_1_0_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 44796 4590 ) FS ;
    - spare_1_0_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 45120 4590 ) FS ;
    - spare_1_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 45444 4590 ) FS ;
    - spare_1_0_nor3 NOR2x1_ASAP7_75t_R + PLACED ( 45768 4590 ) FS ;
    - spare_1_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 46092 4590 ) FS ;
    - spare_1_0_inv1 INVx1_ASAP7_75t_R + PLACED ( 46254 4590 ) FS ;
    - spare_1_0_inv2 INVx1_ASAP7_75t_R + PLACED ( 43500 4860 ) N ;
    - spare_1_0_inv3 INVx1_ASAP7_75t_R + PLACED ( 43662 4860 ) N ;
    - spare_1_0_mux0 AO22x1_ASAP7_75t_R + PLACED ( 43824 4860 ) N ;
    - spare_1_0_buf0 BUFx2_ASAP7_75t_R + PLACED ( 44310 4860 ) N ;
    - spare_1_0_buf1 BUFx2_ASAP7_75t_R + PLACED ( 44580 4860 ) N ;
    - spare_1_0_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 44850 4860 ) N ;
END COMPONENTS

NETS 7 ;
    - n_and ( u_and Y ) ( u_inv A ) ( spare_0_0_inv1 A )
      + USE SIGNAL ;
    - n_inv ( u_inv Y ) ( u_flop D ) ( spare_0_0_buf0 Y )
      + USE SIGNAL ;
    - n_high ( u_tie H ) ( u_and A ) ( u_ram clk )
      + USE SIGNAL ;
    - spare_0_0_low0 ( spare_0_0_tie0 L ) ( spare_0_0_flop0 CLK ) ( spare_0_0_flop0 D ) ( spare_0_0_flop0 SE ) ( spare_0_0_flop0 SI ) ( spare_0_0_flop1 CLK )
      ( spare_0_0_flop1 D ) ( spare_0_0_flop1 SE ) ( spare_0_0_flop1 SI ) ( spare_0_0_nand0 A ) ( spare_0_0_nand0 B ) ( spare_0_0_nand1 A )
      ( spare_0_0_nand1 B ) ( spare_0_0_nand2 A ) ( spare_0_0_nand2 B ) ( spare_0_0_nand3 A ) ( spare_0_0_nand3 B ) ( spare_0_0_buf0 A )
      ( spare_0_0_buf1 A )
      + USE SIGNAL ;
    - spare_0_0_low1 ( spare_0_0_tie1 L ) ( spare_0_0_nor0 A ) ( spare_0_0_nor0 B ) ( spare_0_0_nor1 A ) ( spare_0_0_nor1 B ) ( spare_0_0_nor2 A )
      ( spare_0_0_nor2 B ) ( spare_0_0_nor3 A ) ( spare_0_0_nor3 B ) ( spare_0_0_inv0 A ) ( spare_0_0_inv2 A ) ( spare_0_0_inv3 A )
      ( spare_0_0_mux0 A1 ) ( spare_0_0_mux0 A2 ) ( spare_0_0_mux0 B1 ) ( spare_0_0_mux0 B2 )
      + USE SIGNAL ;
    - spare_1_0_low0 ( spare_1_0_tie0 L ) ( spare_1_0_flop0 CLK ) ( spare_1_0_flop0 D ) ( spare_1_0_flop0 SE ) ( spare_1_0_flop0 SI ) ( spare_1_0_flop1 CLK )
      ( spare_1_0_flop1 D ) ( spare_1_0_flop1 SE ) ( spare_1_0_flop1 SI ) ( spare_1_0_nand0 A ) ( spare_1_0_nand0 B ) ( spare_1_0_nand1 A )
      ( spare_1_0_nand1 B ) ( spare_1_0_nand2 A ) ( spare_1_0_nand2 B ) ( spare_1_0_buf0 A ) ( spare_1_0_mux0 B1 ) ( spare_1_0_mux0 B2 )
      + USE SIGNAL ;
    - spare_1_0_low1 ( spare_1_0_tie1 L ) ( spare_1_0_nor0 A ) ( spare_1_0_nor0 B ) ( spare_1_0_nor1 A ) ( spare_1_0_nor1 B ) ( spare_1_0_nor2 A )
      ( spare_1_0_nor2 B ) ( spare_1_0_nor3 A ) ( spare_1_0_nor3 B ) ( spare_1_0_inv0 A ) ( spare_1_0_inv1 A ) ( spare_1_0_inv2 A )
      ( spare_1_0_inv3 A ) ( spare_1_0_mux0 A1 ) ( spare_1_0_mux0 A2 ) ( spare_1_0_buf1 A ) ( u_and B )
      + USE SIGNAL ;
END NETS

END DESIGN
