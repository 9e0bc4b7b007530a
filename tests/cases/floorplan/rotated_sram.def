# SRAM row of rae_part with the third SRAM turned by 90 degrees; check_floorplan must reject it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rae_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154332 183330 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_662 asap7sc7p5t 2160 180900 FS DO 2778 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sram_0 fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_sram_1 fakeram_256x128 + FIXED ( 32920 2160 ) N ;
    - u_sram_2 fakeram_256x128 + FIXED ( 104692 2160 ) W ;
    - u_sram_3 fakeram_256x128 + FIXED ( 135452 2160 ) N ;
END COMPONENTS
END DESIGN
