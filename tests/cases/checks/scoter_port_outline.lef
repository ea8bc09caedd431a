VERSION 5.8 ;
MACRO scoter_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 185.112 BY 76.68 ;
END scoter_port
END LIBRARY
