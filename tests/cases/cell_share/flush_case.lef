VERSION 5.8 ;
MACRO flush_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3.24 BY 1.08 ;
END flush_case
END LIBRARY
