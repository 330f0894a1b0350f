VERSION 5.8 ;
DESIGN aqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 226800 0 ) ( 226800 113400 ) ( 113400 113400 ) ( 113400 226800 ) ( 0 226800 ) ;
END DESIGN
