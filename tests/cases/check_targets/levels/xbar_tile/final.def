VERSION 5.8 ;
DESIGN xbar_tile ;
END DESIGN
