VERSION 5.8 ;
SITE tiny
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END tiny

MACRO CELL_TINY
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 5.0 BY 1.0 ;
END CELL_TINY

MACRO SDFHx1_TINY
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.0 BY 1.0 ;
END SDFHx1_TINY

MACRO ASYNC_DFFHx2_TINY
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.0 BY 1.0 ;
END ASYNC_DFFHx2_TINY

MACRO TAPCELL_TINY
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
END TAPCELL_TINY

MACRO sfu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 25.0 ;
END sfu_tile

MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.0 BY 25.0 ;
END fakeram_256x128

MACRO fakeram7_128x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.0 BY 12.0 ;
END fakeram7_128x64

END LIBRARY
