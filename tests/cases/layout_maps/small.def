VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 17280 ) ;
TRACKS X 500 DO 22 STEP 1000 LAYER M3 ;
TRACKS X 1000 DO 10 STEP 2000 LAYER M5 ;
TRACKS X 500 DO 22 STEP 1000 LAYER M2 ;
TRACKS Y 500 DO 17 STEP 1000 LAYER M2 ;
TRACKS Y 500 DO 17 STEP 1000 LAYER M2 ;
TRACKS Y 1000 DO 8 STEP 2000 LAYER M4 ;
GCELLGRID X 0 DO 39 STEP 570 ;
GCELLGRID Y 0 DO 31 STEP 570 ;
COMPONENTS 9 ;
    - u_logic_0 LOGIC_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_logic_1 LOGIC_ASAP7_75t_R + PLACED ( 2160 0 ) FS ;
    - u_logic_2 LOGIC_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_logic_3 LOGIC_ASAP7_75t_R + PLACED ( 3240 5400 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_spare LOGIC_ASAP7_75t_R ;
    - u_ram fakeram_small + FIXED ( 12960 8640 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 10800 18 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
