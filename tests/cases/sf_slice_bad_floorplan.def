VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 121770 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 0 121500 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_0 fakeram7_64x256 + FIXED ( 0 0 ) N ;
    - bank_1 fakeram7_64x256 + FIXED ( 0 46992 ) N ;
    - bank_2 fakeram7_64x256 + FIXED ( 60000 0 ) N ;
    - bank_3 fakeram7_64x256 + FIXED ( 66758 46992 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40014 100170 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 300 )
        + PLACED ( 10000 121470 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 300 )
        + PLACED ( 50004 0 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( plain_flop CLK ) ;
    - req_valid ( PIN req_valid ) ( plain_flop D ) ;
END NETS
END DESIGN
