# -----------------------------------------------------------------------------
# slvt_bad.def
# SLVT logic above its share
# -----------------------------------------------------------------------------
# Every flop sits behind the gate, and four of the ten cells are SLVT (40%).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - clock_gate ICGx2_ASAP7_75t_L ;
    - clock_buffer BUFx4_ASAP7_75t_R ;
    - gated_0 SDFHx1_ASAP7_75t_R ;
    - gated_1 SDFHx1_ASAP7_75t_R ;
    - gated_2 SDFHx1_ASAP7_75t_R ;
    - gated_3 SDFHx1_ASAP7_75t_R ;
    - logic_0 INVx1_ASAP7_75t_SL ;
    - logic_1 INVx1_ASAP7_75t_SL ;
    - logic_2 NAND2xp5_ASAP7_75t_SL ;
    - logic_3 NOR2xp33_ASAP7_75t_SL ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clk_buffered ( clock_buffer Y ) ( clock_gate CLK ) + USE CLOCK ;
    - clk_gated ( clock_gate GCLK ) ( gated_0 CLK ) ( gated_1 CLK ) ( gated_2 CLK ) ( gated_3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
