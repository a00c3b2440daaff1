VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rideau_tnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211518 142560 ) ;
COMPONENTS 2 ;
    - outside_inverter INVx1_ASAP7_75t_R + PLACED ( 100008 70200 ) N ;
    - inside_inverter INVx1_ASAP7_75t_R + PLACED ( 200016 130140 ) N ;
END COMPONENTS
NETS 1 ;
    - keepout_wire
      + ROUTED M4 ( 150000 130000 ) ( 200000 * ) ;
END NETS
END DESIGN
