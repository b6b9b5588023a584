# release 1.0.1 (commit 18c3c36, final DEF md5 62893f236e40edb55fccbb3c19a9301f), generated from its build by make frozen-reference
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278640 185760 ) ;
REGIONS 3 ;
    - PD_LANE ( 2160 62370 ) ( 229716 183600 ) ;
    - pass_stage1 ( 229716 2160 ) ( 247860 12150 ) + TYPE FENCE ;
    - pass_stage2 ( 229716 173610 ) ( 247860 183600 ) + TYPE FENCE ;
END REGIONS
