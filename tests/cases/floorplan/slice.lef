VERSION 5.8 ;
MACRO mcl_slice
  CLASS BLOCK ;
  SIZE 88.398 BY 89.64 ;
END mcl_slice
END LIBRARY
