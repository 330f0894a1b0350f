VERSION 5.8 ;
DESIGN aqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236520 0 ) ( 236520 118260 ) ( 118260 118260 ) ( 118260 236520 ) ( 0 236520 ) ;
END DESIGN
