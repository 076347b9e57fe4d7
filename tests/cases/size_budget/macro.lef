VERSION 5.8 ;
MACRO RAM64
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END RAM64
END LIBRARY
