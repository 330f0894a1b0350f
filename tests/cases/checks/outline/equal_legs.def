VERSION 5.8 ;
DESIGN aqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 226800 0 ) ( 226800 108540 ) ( 108540 108540 ) ( 108540 226800 ) ( 0 226800 ) ;
END DESIGN
