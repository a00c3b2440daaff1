# -----------------------------------------------------------------------------
# gating_bad.def
# Half the flops on the free clock
# -----------------------------------------------------------------------------
# Eight of thirteen cells are flops and four of them sit behind the gate,
# so the gated share is 50%. The three SLVT cells are 23% of the cells, and
# the SLVT fill, decap and tap cells would raise that to 50% if counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gating_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 19 ;
    - clock_gate ICGx2_ASAP7_75t_L ;
    - clock_buffer BUFx4_ASAP7_75t_R ;
    - gated_0 SDFHx1_ASAP7_75t_R ;
    - gated_1 SDFHx1_ASAP7_75t_R ;
    - gated_2 SDFHx1_ASAP7_75t_R ;
    - gated_3 SDFHx1_ASAP7_75t_R ;
    - free_0 SDFHx1_ASAP7_75t_R ;
    - free_1 SDFHx1_ASAP7_75t_R ;
    - free_2 SDFHx1_ASAP7_75t_R ;
    - free_3 SDFHx1_ASAP7_75t_R ;
    - logic_0 INVx1_ASAP7_75t_SL ;
    - logic_1 INVx1_ASAP7_75t_SL ;
    - logic_2 INVx1_ASAP7_75t_SL ;
    - fill_0 FILLER_ASAP7_75t_SL ;
    - fill_1 FILLERxp5_ASAP7_75t_SL ;
    - decap_0 DECAPx1_ASAP7_75t_SL ;
    - decap_1 DECAPx2_ASAP7_75t_SL ;
    - tap_0 TAPCELL_ASAP7_75t_SL ;
    - tap_1 TAPCELL_WITH_FILLER_ASAP7_75t_SL ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clock_gate CLK ) ( clock_buffer A ) + USE CLOCK ;
    - clk_gated ( clock_gate GCLK ) ( gated_0 CLK ) ( gated_1 CLK ) ( gated_2 CLK ) ( gated_3 CLK ) + USE CLOCK ;
    - clk_free ( clock_buffer Y ) ( free_0 CLK ) ( free_1 CLK ) ( free_2 CLK ) ( free_3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
