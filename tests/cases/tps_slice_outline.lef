# ------------------------------------------------------------------------------
# tps_slice_outline.lef
# Partition outline for the top floorplan cases
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tps_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 121.932 BY 70.470 ;
  OBS
    LAYER M1 ;
      RECT 0 0 121.932 70.470 ;
  END
END tps_slice

END LIBRARY
