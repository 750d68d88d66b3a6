VERSION 5.8 ;
# written for the routing check's tests: two nets' M2 wires, overlapping
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_check_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
NETS 2 ;
    - a
      + ROUTED M2 ( 1000 1000 ) ( 3000 1000 ) ;
    - b
      + ROUTED M2 ( 1000 1010 ) ( 3000 1010 ) ;
END NETS
END DESIGN
