VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
- hold3 BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- hold4 BUFx2_ASAP7_75t_SL + PLACED ( 810 0 ) N ;
- u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
END COMPONENTS
END DESIGN
