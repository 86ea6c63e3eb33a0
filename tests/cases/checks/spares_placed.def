VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efmd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3580000 3580000 ) ;
COMPONENTS 20 ;
    - clk_tap_011595 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1561440 665280 ) N ;
    - spare_tap00_aoi21_0 sg13g2_a21oi_1 + FIXED ( 1569120 653940 ) FS ;
    - spare_tap00_aoi22_0 sg13g2_a22oi_1 + FIXED ( 1574400 653940 ) FS ;
    - spare_tap00_buf_0 sg13g2_buf_4 + FIXED ( 1547520 657720 ) N ;
    - spare_tap00_buf_1 sg13g2_buf_4 + FIXED ( 1551360 657720 ) N ;
    - spare_tap00_flop_0 sg13g2_dfrbp_1 + FIXED ( 1558560 657720 ) N ;
    - spare_tap00_flop_1 sg13g2_dfrbp_1 + FIXED ( 1538400 661500 ) FS ;
    - spare_tap00_inv_0 sg13g2_inv_2 + FIXED ( 1570560 650160 ) N ;
    - spare_tap00_inv_1 sg13g2_inv_2 + FIXED ( 1567200 653940 ) FS ;
    - spare_tap00_mux2_0 sg13g2_mux2_1 + FIXED ( 1533600 661500 ) FS ;
    - spare_tap00_nand2_0 sg13g2_nand2_2 + FIXED ( 1550400 650160 ) N ;
    - spare_tap00_nand2_1 sg13g2_nand2_2 + FIXED ( 1553280 650160 ) N ;
    - spare_tap00_nand2_2 sg13g2_nand2_2 + FIXED ( 1556640 653940 ) FS ;
    - spare_tap00_nor2_0 sg13g2_nor2_2 + FIXED ( 1558560 646380 ) FS ;
    - spare_tap00_nor2_1 sg13g2_nor2_2 + FIXED ( 1560960 653940 ) FS ;
    - spare_tap00_nor2_2 sg13g2_nor2_2 + FIXED ( 1567680 650160 ) N ;
    - spare_tap00_tielo_0 sg13g2_tielo + FIXED ( 1544640 650160 ) N ;
    - spare_tap00_tielo_1 sg13g2_tielo + FIXED ( 1546560 650160 ) N ;
    - spare_tap00_tielo_2 sg13g2_tielo + FIXED ( 1545600 653940 ) FS ;
    - spare_tap00_tielo_3 sg13g2_tielo + FIXED ( 1548480 650160 ) N ;
END COMPONENTS
NETS 4 ;
- spare_tap00_tielo_0_net ( spare_tap00_tielo_0 L_LO ) ( spare_tap00_nand2_0 A ) ( spare_tap00_nand2_0 B ) ( spare_tap00_nand2_1 A ) ( spare_tap00_nand2_1 B ) ( spare_tap00_nand2_2 A ) ( spare_tap00_nand2_2 B ) ( spare_tap00_nor2_0 A ) ( spare_tap00_nor2_0 B ) ;
- spare_tap00_tielo_1_net ( spare_tap00_tielo_1 L_LO ) ( spare_tap00_nor2_1 A ) ( spare_tap00_nor2_1 B ) ( spare_tap00_nor2_2 A ) ( spare_tap00_nor2_2 B ) ( spare_tap00_inv_0 A ) ( spare_tap00_inv_1 A ) ( spare_tap00_aoi21_0 A1 ) ( spare_tap00_aoi21_0 A2 ) ;
- spare_tap00_tielo_2_net ( spare_tap00_tielo_2 L_LO ) ( spare_tap00_aoi21_0 B1 ) ( spare_tap00_aoi22_0 B1 ) ( spare_tap00_aoi22_0 B2 ) ( spare_tap00_aoi22_0 A2 ) ( spare_tap00_aoi22_0 A1 ) ( spare_tap00_mux2_0 A0 ) ( spare_tap00_mux2_0 A1 ) ( spare_tap00_mux2_0 S ) ;
- spare_tap00_tielo_3_net ( spare_tap00_tielo_3 L_LO ) ( spare_tap00_buf_0 A ) ( spare_tap00_buf_1 A ) ( spare_tap00_flop_0 RESET_B ) ( spare_tap00_flop_0 D ) ( spare_tap00_flop_0 CLK ) ( spare_tap00_flop_1 RESET_B ) ( spare_tap00_flop_1 D ) ( spare_tap00_flop_1 CLK ) ;
END NETS
END DESIGN
