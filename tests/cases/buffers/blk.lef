VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 5 BY 5 ;
  PIN a
    DIRECTION INPUT ;
  END a
  PIN z
    DIRECTION OUTPUT ;
  END z
END blk
END LIBRARY
