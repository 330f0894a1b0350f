VERSION 5.8 ;
DESIGN aqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 226800 226800 ) ;
END DESIGN
