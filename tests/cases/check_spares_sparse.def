VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_spares_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 8640 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 1080 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) FS ;
- spare_0_INVx2 INVx2_ASAP7_75t_L + PLACED ( 4212 1080 ) FS ;
- spare_0_NAND2x1 NAND2x1_ASAP7_75t_L + PLACED ( 4536 1080 ) FS ;
- spare_0_NOR2x1 NOR2x1_ASAP7_75t_L + PLACED ( 5076 1080 ) FS ;
- spare_0_AOI21x1 AOI21x1_ASAP7_75t_L + PLACED ( 5616 1080 ) FS ;
- spare_0_OAI21x1 OAI21x1_ASAP7_75t_L + PLACED ( 6156 1080 ) FS ;
- spare_0_AOI22x1 AOI22x1_ASAP7_75t_L + PLACED ( 6696 1080 ) FS ;
- spare_0_XOR2x1 XOR2x1_ASAP7_75t_L + PLACED ( 7452 1080 ) FS ;
- logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 40500 1080 ) FS ;
- logic_1 INVx1_ASAP7_75t_R + PLACED ( 45360 1350 ) N ;
END COMPONENTS

NETS 1 ;
- spare_0_low ( spare_0_tie L ) ( spare_0_flop D ) ( spare_0_INVx2 A ) ( spare_0_NAND2x1 A ) ( spare_0_NAND2x1 B ) ;
END NETS

END DESIGN
