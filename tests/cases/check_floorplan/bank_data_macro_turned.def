VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 112000 ) ;
COMPONENTS 5 ;
  - u_data.u_ram fakeram_256x128 + FIXED ( 540 13770 ) N ;
  - u_tag0.u_ram fakeram_256x64 + FIXED ( 24246 69120 ) FN ;
  - u_tag1.u_ram fakeram_256x64 + FIXED ( 50922 69120 ) N ;
  - u_tag2.u_ram fakeram_256x64 + FIXED ( 24246 540 ) FN ;
  - u_tag3.u_ram fakeram_256x64 + FIXED ( 50922 540 ) N ;
END COMPONENTS
PINS 2 ;
  - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 8004 ) N ;
  - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 79880 8340 ) N ;
END PINS
NETS 2 ;
  - req_valid ( PIN req_valid ) ;
  - rsp_valid ( PIN rsp_valid ) ;
END NETS
END DESIGN
