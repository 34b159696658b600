# ============================================================================
# sab_slice_bad_floorplan.def  Faulty slice floorplan for the floorplan check
# ============================================================================
# Outline 1.5 high, a buffer macro turned and off its band, a cell in its
# halo, a pin on the west edge and no scan chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sab_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 210000 ) ;
COMPONENTS 3 ;
    - u_bank0.u_low.u_macro fakeram_256x128 + FIXED ( 0 20000 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 17000 30000 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 17500 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
