# Bad case of the cell mix check: too much SLVT, a core off the frozen outline and too full
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
- buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
- inverter_1 INVx1_ASAP7_75t_L + PLACED ( 864 0 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 1026 0 ) N ;
- decap_0 DECAPx4_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
- inverter_3 INVx1_ASAP7_75t_L + PLACED ( 270 270 ) FS ;
- nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 432 270 ) FS ;
- fill_1 FILLER_ASAP7_75t_L + PLACED ( 756 270 ) FS ;
END COMPONENTS
END DESIGN
