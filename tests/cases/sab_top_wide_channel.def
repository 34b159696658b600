# ============================================================================
# sab_top_wide_channel.def  Slice row with a 14 um channel
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sab_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 579596 270000 ) ;
COMPONENTS 5 ;
    - u_slice0 sab_slice + FIXED ( 0 51840 ) N ;
    - u_slice1 sab_slice + FIXED ( 146448 51840 ) N ;
    - u_slice2 sab_slice + FIXED ( 296798 51840 ) N ;
    - u_slice3 sab_slice + FIXED ( 443246 51840 ) N ;
    - u_flow_table.u_map_sram.u_macro fakeram7_128x64 + FIXED ( 21600 12960 ) N ;
END COMPONENTS
END DESIGN
