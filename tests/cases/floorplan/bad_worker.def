VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frg_worker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100032 50016 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 1811 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M6 ;
COMPONENTS 7 ;
    - u_rf0 fakeregfile_128x64 + FIXED ( 1080 15120 ) N ;
    - u_rf1 fakeregfile_128x64 + FIXED ( 30000 15120 ) N ;
    - u_rf2 fakeregfile_128x64 + FIXED ( 60000 15120 ) FN ;
    - u_rf3 fakeregfile_128x64 + FIXED ( 90000 15120 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 5000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
    - near SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 30100 50016 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M7 ( -12 0 ) ( 12 500 ) + PLACED ( 50000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -16 -80 ) ( 16 80 ) + FIXED ( 0 912 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain0 ( flop0 QN ) ( flop1 D ) + USE SIGNAL
      + ROUTED M6 ( 20000 144 ) ( 40000 144 ) ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( near CLK ) + USE SIGNAL
      + ROUTED M7 ( 50000 0 ) ( 50000 5000 ) ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 160 + SHAPE STRIPE ( 0 1000 ) ( 100032 1000 ) ;
END SPECIALNETS
END DESIGN
