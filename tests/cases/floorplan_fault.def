VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tnr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 90000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2300 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_ring_control.u_validity01.u_macro0.u_macro fakeram_256x128 + FIXED ( 2160 60000 ) W ;
- u_ring_control.u_validity01.u_macro1.u_macro fakeram_256x128 + FIXED ( 2160 30000 ) FS ;
END COMPONENTS
PINS 3 ;
- pix_in_data[1] + NET pix_in_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 480 ) + PLACED ( 10012 0 ) N ;
- pix_in_data[0] + NET pix_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 480 ) + PLACED ( 12028 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 480 ) + PLACED ( 65020 0 ) N ;
END PINS
NETS 3 ;
- pix_in_data[1] ( PIN pix_in_data[1] ) ;
- pix_in_data[0] ( PIN pix_in_data[0] ) ;
- core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
