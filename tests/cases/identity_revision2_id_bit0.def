# ID bit 0 of release 1.2's top as routed: the bit's tie cell, released by the metal change, its partner with
# no net, the spare tie-high that drives the bit now, and the net whose Metal2 runs over the partner's L_HI
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frp_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - _20903_ sg13g2_a22oi_1 + PLACED ( 1539840 343980 ) S ;
    - _21115_ sg13g2_nand2_1 + PLACED ( 1538880 347760 ) N ;
    - _21116_ sg13g2_nand4_1 + PLACED ( 1537440 317520 ) FN ;
    - identity_partner_block_id_0 sg13g2_tiehi + FIXED ( 1537920 343980 ) FS ;
    - spare_12_tiehi_0 sg13g2_tiehi + FIXED ( 1531200 370440 ) N ;
    - spare_12_xor2_0 sg13g2_xor2_1 + FIXED ( 1541280 374220 ) FS ;
    - u_registers.block_id\[0\].u_bit.tie_low.u_cell sg13g2_tielo + FIXED ( 1536000 343980 ) FS ;
END COMPONENTS
NETS 3 ;
    - _00566_ ( u_registers.block_id\[0\].u_bit.tie_low.u_cell L_LO ) + USE SIGNAL ;
    - _00794_ ( _21116_ D ) ( _21115_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1539840 319235 ) ( * 320040 )
      NEW Metal2 ( 1539360 320040 ) ( * 349020 )
      NEW Metal2 ( 1539360 349020 ) ( 1539840 * )
      NEW Metal2 ( 1539360 320040 ) ( 1539840 * )
      NEW Metal1 ( 1539840 349020 ) Via1_XY
      NEW Metal1 ( 1539840 319235 ) Via1_YY ;
    - spare_12_tiehi_0_net ( spare_12_tiehi_0 L_HI ) ( spare_12_xor2_0 B ) ( _20903_ A2 ) + USE SIGNAL
      + ROUTED Metal4 ( 1540800 370860 ) ( * 375060 )
      NEW Metal3 ( 1540800 375060 ) ( 1543680 * )
      NEW Metal3 ( 1532640 375060 ) ( 1540800 * )
      NEW Metal3 ( 1540800 370860 ) ( 1541280 * )
      NEW Metal2 ( 1543680 375060 ) ( * 376320 )
      NEW Metal2 ( 1541280 348180 ) ( * 370860 )
      NEW Metal2 ( 1540800 346500 ) ( * 348180 )
      NEW Metal2 ( 1540320 346080 ) ( * 346500 )
      NEW Metal2 ( 1532640 372960 ) ( * 375060 )
      NEW Metal2 ( 1540800 348180 ) ( 1541280 * )
      NEW Metal2 ( 1540320 346500 ) ( 1540800 * )
      NEW Metal3 ( 1540800 375060 ) Via3_XY
      NEW Metal3 ( 1540800 370860 ) Via3_XY
      NEW Metal2 ( 1543680 375060 ) Via2_YX
      NEW Metal2 ( 1532640 375060 ) Via2_YX
      NEW Metal2 ( 1541280 370860 ) Via2_YX
      NEW Metal1 ( 1543680 376320 ) Via1_XY
      NEW Metal1 ( 1532640 372960 ) Via1_YY
      NEW Metal1 ( 1540320 346080 ) Via1_YY ;
END NETS
END DESIGN
