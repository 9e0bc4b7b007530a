VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
SPECIALNETS 1 ;
- n1 + RECT M2 ( 991 991 ) ( 2009 1009 ) + RECT M2 ( 2000 991 ) ( 2023 1009 ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
