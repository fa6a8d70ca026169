VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO cfe_slice
  CLASS BLOCK ;
  SIZE 179.28 BY 113.4 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
  END scan_out[3]
END cfe_slice
END LIBRARY
