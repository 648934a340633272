VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M3

MACRO LOGIC_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 2.16 ;
  SITE asap7sc7p5t ;
END LOGIC_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 2.16 BY 2.16 ;
END FILLER_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.08 BY 1.08 ;
END DECAPx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.08 BY 1.08 ;
END TAPCELL_ASAP7_75t_R

MACRO fakeram_small
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.48 BY 4.32 ;
END fakeram_small

END LIBRARY
