# Bad floorplan for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN manaus_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181440 114480 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3280 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 2160 112050 FS DO 3280 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_delay.u_ram.u_macro fakeregfile_128x64 + FIXED ( 73710 16176 ) N ;
- u_context.u_ram_a.u_macro fakeram7_64x256 + FIXED ( 20000 65520 ) W ;
- u_context.u_ram_b.u_macro fakeram7_64x256 + FIXED ( 67554 65520 ) FN ;
- u_rls.u_buffer0.u_macro fakeram_256x64 + FIXED ( 135820 70320 ) FN ;
- u_rls.u_buffer1.u_macro fakeram_256x64 + FIXED ( 162560 65520 ) N ;
END COMPONENTS

PINS 4 ;
- rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 6012 0 ) N ;
- rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 4044 0 ) N ;
- rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 8028 0 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 181440 100020 ) N ;
END PINS

NETS 4 ;
- rx_valid ( PIN rx_valid ) ;
- rx_data[0] ( PIN rx_data[0] ) ;
- rx_data[1] ( PIN rx_data[1] ) ;
- pclk ( PIN pclk ) ;
END NETS

END DESIGN
