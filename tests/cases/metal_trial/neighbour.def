# Written by tests/cases/metal_trial/make_def.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mikulov_ssc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 72 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 72 BY 1 STEP 480 0 ;
COMPONENTS 25 ;
    - u_regs.u_revision_bit_0.u_tielo sg13g2_tielo + FIXED ( 1920 3780 ) FS ;
    - u_regs.u_revision_bit_0.u_tiehi sg13g2_tiehi + FIXED ( 3840 3780 ) FS ;
    - u_regs.read_0 sg13g2_inv_1 + PLACED ( 1920 0 ) N ;
    - u_regs.u_revision_bit_1.u_tielo sg13g2_tielo + FIXED ( 5760 3780 ) FS ;
    - u_regs.u_revision_bit_1.u_tiehi sg13g2_tiehi + FIXED ( 7680 3780 ) FS ;
    - u_regs.read_1 sg13g2_inv_1 + PLACED ( 3360 0 ) N ;
    - u_regs.u_revision_bit_2.u_tielo sg13g2_tielo + FIXED ( 9600 3780 ) FS ;
    - u_regs.u_revision_bit_2.u_tiehi sg13g2_tiehi + FIXED ( 11520 3780 ) FS ;
    - u_regs.read_2 sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - u_regs.u_revision_bit_3.u_tielo sg13g2_tielo + FIXED ( 13440 3780 ) FS ;
    - u_regs.u_revision_bit_3.u_tiehi sg13g2_tiehi + FIXED ( 15360 3780 ) FS ;
    - u_regs.read_3 sg13g2_inv_1 + PLACED ( 6240 0 ) N ;
    - u_regs.u_revision_bit_4.u_tielo sg13g2_tielo + FIXED ( 17280 3780 ) FS ;
    - u_regs.u_revision_bit_4.u_tiehi sg13g2_tiehi + FIXED ( 19200 3780 ) FS ;
    - u_regs.read_4 sg13g2_inv_1 + PLACED ( 7680 0 ) N ;
    - u_regs.u_revision_bit_5.u_tielo sg13g2_tielo + FIXED ( 21120 3780 ) FS ;
    - u_regs.u_revision_bit_5.u_tiehi sg13g2_tiehi + FIXED ( 23040 3780 ) FS ;
    - u_regs.read_5 sg13g2_inv_1 + PLACED ( 9120 0 ) N ;
    - u_regs.u_revision_bit_6.u_tielo sg13g2_tielo + FIXED ( 24960 3780 ) FS ;
    - u_regs.u_revision_bit_6.u_tiehi sg13g2_tiehi + FIXED ( 26880 3780 ) FS ;
    - u_regs.read_6 sg13g2_inv_1 + PLACED ( 10560 0 ) N ;
    - u_regs.u_revision_bit_7.u_tielo sg13g2_tielo + FIXED ( 28800 3780 ) FS ;
    - u_regs.u_revision_bit_7.u_tiehi sg13g2_tiehi + FIXED ( 30720 3780 ) FS ;
    - u_regs.read_7 sg13g2_inv_1 + PLACED ( 12000 0 ) N ;
    - u_regs.neighbour_0 sg13g2_inv_1 + PLACED ( 24960 0 ) N ;
END COMPONENTS
NETS 17 ;
    - u_regs.metal_revision\[0\] ( u_regs.u_revision_bit_0.u_tielo L_LO ) ( u_regs.read_0 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_0._1_ ( u_regs.u_revision_bit_0.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[1\] ( u_regs.u_revision_bit_1.u_tielo L_LO ) ( u_regs.read_1 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_1._1_ ( u_regs.u_revision_bit_1.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[2\] ( u_regs.u_revision_bit_2.u_tielo L_LO ) ( u_regs.read_2 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_2._1_ ( u_regs.u_revision_bit_2.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[3\] ( u_regs.u_revision_bit_3.u_tielo L_LO ) ( u_regs.read_3 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_3._1_ ( u_regs.u_revision_bit_3.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[4\] ( u_regs.u_revision_bit_4.u_tielo L_LO ) ( u_regs.read_4 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_4._1_ ( u_regs.u_revision_bit_4.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[5\] ( u_regs.u_revision_bit_5.u_tielo L_LO ) ( u_regs.read_5 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_5._1_ ( u_regs.u_revision_bit_5.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[6\] ( u_regs.u_revision_bit_6.u_tielo L_LO ) ( u_regs.read_6 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_6._1_ ( u_regs.u_revision_bit_6.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.metal_revision\[7\] ( u_regs.u_revision_bit_7.u_tielo L_LO ) ( u_regs.read_7 A ) + USE SIGNAL ;
    - u_regs.u_revision_bit_7._1_ ( u_regs.u_revision_bit_7.u_tiehi L_HI ) + USE SIGNAL ;
    - u_regs.neighbour_net_0 ( u_regs.neighbour_0 A ) + ROUTED Metal2 ( 2880 6030 ) ( 2880 7375 ) + USE SIGNAL ;
END NETS
BLOCKAGES 24 ;
    - LAYER Metal3 RECT ( 3015 6330 ) ( 3505 7075 ) ;
    - LAYER Metal2 RECT ( 5140 4650 ) ( 5425 5395 ) ;
    - LAYER Metal3 RECT ( 5140 4650 ) ( 5425 5395 ) ;
    - LAYER Metal3 RECT ( 6855 6330 ) ( 7345 7075 ) ;
    - LAYER Metal2 RECT ( 8980 4650 ) ( 9265 5395 ) ;
    - LAYER Metal3 RECT ( 8980 4650 ) ( 9265 5395 ) ;
    - LAYER Metal3 RECT ( 10695 6330 ) ( 11185 7075 ) ;
    - LAYER Metal2 RECT ( 12820 4650 ) ( 13105 5395 ) ;
    - LAYER Metal3 RECT ( 12820 4650 ) ( 13105 5395 ) ;
    - LAYER Metal3 RECT ( 14535 6330 ) ( 15025 7075 ) ;
    - LAYER Metal2 RECT ( 16660 4650 ) ( 16945 5395 ) ;
    - LAYER Metal3 RECT ( 16660 4650 ) ( 16945 5395 ) ;
    - LAYER Metal3 RECT ( 18375 6330 ) ( 18865 7075 ) ;
    - LAYER Metal2 RECT ( 20500 4650 ) ( 20785 5395 ) ;
    - LAYER Metal3 RECT ( 20500 4650 ) ( 20785 5395 ) ;
    - LAYER Metal3 RECT ( 22215 6330 ) ( 22705 7075 ) ;
    - LAYER Metal2 RECT ( 24340 4650 ) ( 24625 5395 ) ;
    - LAYER Metal3 RECT ( 24340 4650 ) ( 24625 5395 ) ;
    - LAYER Metal3 RECT ( 26055 6330 ) ( 26545 7075 ) ;
    - LAYER Metal2 RECT ( 28180 4650 ) ( 28465 5395 ) ;
    - LAYER Metal3 RECT ( 28180 4650 ) ( 28465 5395 ) ;
    - LAYER Metal3 RECT ( 29895 6330 ) ( 30385 7075 ) ;
    - LAYER Metal2 RECT ( 32020 4650 ) ( 32305 5395 ) ;
    - LAYER Metal3 RECT ( 32020 4650 ) ( 32305 5395 ) ;
END BLOCKAGES
END DESIGN
