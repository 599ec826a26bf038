VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ale_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 370 STEP 54 270 ;
COMPONENTS 13 ;
    - cap0 fakeram_256x64 + FIXED ( 0 0 ) N ;
    - cap1 fakeram_256x64 + FIXED ( 16720 0 ) N ;
    - cap2 fakeram_256x64 + FIXED ( 33440 0 ) N ;
    - cap3 fakeram_256x64 + FIXED ( 50160 0 ) N ;
    - cap4 fakeram_256x64 + FIXED ( 0 42000 ) N ;
    - cap5 fakeram_256x64 + FIXED ( 16720 42000 ) N ;
    - cap6 fakeram_256x64 + FIXED ( 33440 42000 ) N ;
    - cap7 fakeram_256x64 + FIXED ( 50160 42000 ) N ;
    - fg fakeram7_64x256 + FIXED ( 66880 0 ) N ;
    - bg fakeram7_64x256 + FIXED ( 66880 46800 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 99900 0 ) N ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 99000 99000 ) N ;
    - u1 DFFHQNx1_ASAP7_75t_L + PLACED ( 98000 98000 ) N ;
END COMPONENTS
END DESIGN
