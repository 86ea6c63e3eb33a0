VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efmd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3580000 3580000 ) ;
COMPONENTS 6 ;
    - u_bond_vdd_1 bondpad_70x70 + FIXED ( 1288000 70000 ) N ;
    - u_bond_vss_1 bondpad_70x70 + FIXED ( 1405000 70000 ) N ;
    - clk_branch_a sg13g2_buf_8 + PLACED ( 1800000 800000 ) N ;
    - clk_trunk_a sg13g2_buf_8 + PLACED ( 1810000 800000 ) N ;
    - u_core/u_wob/cell_b sg13g2_nand2_1 + PLACED ( 1700000 700000 ) N ;
    - u_core/u_sync/cell_c sg13g2_nand2_1 + PLACED ( 1830000 1760000 ) N ;
END COMPONENTS
END DESIGN
