VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
NETS 1 ;
- n1 + USE SIGNAL
  + ROUTED M2 ( 1000 1000 ) ( 2000 * )
  NEW M2 ( 2000 1000 ) RECT ( 0 -9 23 9 ) ;
END NETS
END DESIGN
