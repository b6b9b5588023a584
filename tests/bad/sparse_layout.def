VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grep_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) FS ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) FS ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1620 540 ) FS ;
- u_inv3 INVx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
- u_fill0 FILLER_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
END COMPONENTS
END DESIGN
