VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154278 230310 ) ;
PINS 5 ;
    - cin_tvalid + NET cin_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120108 ) N ;
    - cin_tready + NET cin_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120108 ) N ;
    - fam0_tvalid + NET fam0_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 150000 200076 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89772 42 ) N ;
END PINS
END DESIGN
