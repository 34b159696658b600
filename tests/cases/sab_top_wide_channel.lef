# ============================================================================
# sab_top_wide_channel.lef  Outlines for the wide channel case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sab_slice
  CLASS BLOCK ;
  SIZE 136.35 BY 218.16 ;
END sab_slice

MACRO fakeram7_128x64
  CLASS BLOCK ;
  SIZE 16.72 BY 21.6 ;
END fakeram7_128x64

END LIBRARY
