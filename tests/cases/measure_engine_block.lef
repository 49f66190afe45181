VERSION 5.8 ;
MACRO tsu_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 130 BY 65 ;
END tsu_engine
END LIBRARY
