VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78650 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_family\[0\].g_sram\[0\].u_macro fakeregfile_128x64 + FIRM ( 20000 20000 ) W ;
    - g_family\[0\].g_sram\[1\].u_macro fakeregfile_128x64 + FIRM ( 28360 40000 ) FN ;
    - g_family\[0\].u_lane.head\[0\]\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - cin_tdata[0] + NET cin_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 30000 ) E ;
    - fam0_tdata[0] + NET fam0_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 50000 ) E ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 3 ;
    - cin_tdata[0] ( PIN cin_tdata[0] ) ( g_family\[0\].u_lane.head\[0\]\[0\] D ) + USE SIGNAL ;
    - fam0_tdata[0] ( PIN fam0_tdata[0] ) ( g_family\[0\].u_lane.head\[0\]\[0\] QN ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( g_family\[0\].u_lane.head\[0\]\[0\] CLK ) + USE SIGNAL ;
END NETS
END DESIGN
