VERSION 5.8 ;
# written for the routing check's tests: two nets' M2 wires on tracks, on one track, overlapping
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_check_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5040 5040 ) ;
TRACKS Y 0 DO 140 STEP 36 LAYER M2 ;
TRACKS X 0 DO 140 STEP 36 LAYER M2 ;
NETS 2 ;
    - a
      + ROUTED M2 ( 1008 1008 ) ( 3024 1008 ) ;
    - b
      + ROUTED M2 ( 2016 1008 ) ( 4032 1008 ) ;
END NETS
END DESIGN
