VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_and sg13g2_and2_1 + PLACED ( 1000 2000 ) N ;
    - spare_001_inv_0 sg13g2_inv_2 + PLACED ( 5000 2000 ) N ;
    - spare_001_tielo_0 sg13g2_tielo + PLACED ( 7000 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 9000 3780 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_and A ) + USE SIGNAL + ROUTED Metal2 ( 0 2000 ) ( 1000 * ) ;
    - x ( u_and X ) ( spare_001_inv_0 A ) + USE SIGNAL + ROUTED Metal2 ( 1200 2000 ) ( 5000 * ) ;
    - eco_x_n ( spare_001_inv_0 Y ) + USE SIGNAL + ROUTED Metal3 ( 5200 2000 ) ( 5200 3000 ) ;
END NETS
END DESIGN
