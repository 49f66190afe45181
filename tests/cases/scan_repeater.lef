VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO DLY4x1_TEST
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.432 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END DLY4x1_TEST
END LIBRARY
