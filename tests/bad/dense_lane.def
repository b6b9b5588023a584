VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grep_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 180 BY 1 STEP 54 0 ;
REGIONS 1 ;
- PD_LANE ( 540 1080 ) ( 5400 1620 ) ;
END REGIONS
COMPONENTS 24 ;
- u_top_r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
- u_top_r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
- u_top_r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 540 ) FS ;
- u_top_r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 540 ) FS ;
- u_top_r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 540 ) FS ;
- u_top_r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 540 ) FS ;
- u_top_r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
- u_top_r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
- u_top_r8 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 810 ) N ;
- u_top_r9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 810 ) N ;
- u_top_r10 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 810 ) N ;
- u_top_r11 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 810 ) N ;
- u_top_i0 INVx1_ASAP7_75t_R + PLACED ( 7020 540 ) FS ;
- u_top_i1 INVx1_ASAP7_75t_R + PLACED ( 7182 540 ) FS ;
- u_top_i2 INVx1_ASAP7_75t_R + PLACED ( 7020 810 ) N ;
- u_top_i3 INVx1_ASAP7_75t_R + PLACED ( 7182 810 ) N ;
- u_lane_r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
- u_lane_r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
- u_lane_r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) FS ;
- u_lane_r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
- u_lane_r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
- u_lane_r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
- u_lane_i0 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) FS ;
- u_lane_tap TAPCELL_ASAP7_75t_R + PLACED ( 4860 1350 ) N ;
END COMPONENTS
GROUPS 1 ;
- PD_LANE u_lane_r0 u_lane_r1 u_lane_r2 u_lane_r3 u_lane_r4 u_lane_r5 u_lane_i0 + REGION PD_LANE ;
END GROUPS
END DESIGN
