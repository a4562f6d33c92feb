VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_spares_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2430 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- spare_0_INVx2 INVx2_ASAP7_75t_L + PLACED ( 2322 1080 ) N ;
- spare_0_NAND2x1 NAND2x1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
END COMPONENTS

NETS 3 ;
- spare_0_low ( spare_0_tie L ) ( spare_0_INVx2 A ) ( spare_0_NAND2x1 A ) ( spare_0_NAND2x1 B ) + USE SIGNAL
  + ROUTED M1 ( 2295 1161 ) VIA12
    NEW M2 ( 2295 1161 ) ( 2376 1161 ) VIA23
    NEW M3 ( 2376 1161 ) ( 2376 1233 ) VIA23
    NEW M2 ( 2349 1233 ) ( 2781 1233 )
    NEW M1 ( 2349 1233 ) VIA12
    NEW M1 ( 2781 1233 ) VIA12
    NEW M1 ( 2565 1269 ) VIA12
    NEW M2 ( 2565 1269 ) ( 2592 1269 ) VIA23
    NEW M3 ( 2592 1269 ) ( 2592 1233 ) VIA23 ;
- spare_0_INVx2_out ( spare_0_INVx2 Y ) + USE SIGNAL
  + ROUTED M1 ( 2457 1197 ) VIA12
    NEW M2 ( 2439 1197 ) ( 2475 1197 ) ;
- spare_0_NAND2x1_out ( spare_0_NAND2x1 Y ) + USE SIGNAL ;
END NETS

END DESIGN
