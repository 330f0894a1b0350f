VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
  SPACING 0.024 ;
  WIDTH 0.024 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M5

LAYER V5
  TYPE CUT ;
  SPACING 0.024 ;
  WIDTH 0.024 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
  SPACING 0.032 ;
  WIDTH 0.032 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
  SPACING 0.032 ;
  WIDTH 0.032 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.080 ;
  WIDTH 0.040 ;
  SPACING 0.040 ;
END M8

LAYER V8
  TYPE CUT ;
  SPACING 0.040 ;
  WIDTH 0.040 ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.080 ;
  WIDTH 0.040 ;
  SPACING 0.040 ;
END M9

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.013 -0.009 0.013 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.013 0.009 0.013 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.013 -0.009 0.013 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.013 0.009 0.013 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.013 -0.009 0.013 0.009 ;
  LAYER V3 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M4 ;
    RECT -0.009 -0.013 0.009 0.013 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.016 -0.012 0.016 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.016 -0.012 0.016 0.012 ;
  LAYER V5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M6 ;
    RECT -0.012 -0.016 0.012 0.016 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.016 -0.012 0.016 0.012 ;
  LAYER V6 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M7 ;
    RECT -0.012 -0.016 0.012 0.016 ;
END VIA67

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.012 0.016 0.012 ;
  LAYER V7 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M8 ;
    RECT -0.012 -0.016 0.012 0.016 ;
END VIA78

END LIBRARY
