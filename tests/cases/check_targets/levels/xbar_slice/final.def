VERSION 5.8 ;
DESIGN xbar_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 516890 213840 ) ;
END DESIGN
