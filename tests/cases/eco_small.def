VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 20000 ) ( 20000 20000 ) ( 20000 30000 ) ( 0 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
TRACKS X 12 DO 1666 STEP 24 LAYER M1 ;
VIAS 1 ;
    - via_example + VIARULE M1M2 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ENCLOSURE 0 0 0 0 ;
END VIAS
COMPONENTS 4 ;
    - \u_raw.u_ram fakeram7_64x256 + FIXED ( 2160 5400 ) FN ;
    - u_logic_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic_inv INVx1_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 1296 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1512 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 10000 10000 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -144 ) ( 12 144 )
        + PLACED ( 0 7560 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + PLACED ( 10080 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 20000 20000 ) ( 40000 30000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
NETS 1 ;
    - data_out ( PIN data_out ) ( u_logic_inv Y )
      + ROUTED M1 ( 1296 1080 ) ( 10080 * ) ;
END NETS
END DESIGN
