VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efmd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3580000 3580000 ) ;
COMPONENTS 136 ;
    - u_bond_clk bondpad_70x70 + FIXED ( 2689000 70000 ) N ;
    - u_bond_fe_bits_0 bondpad_70x70 + FIXED ( 353000 70000 ) N ;
    - u_bond_fe_bits_1 bondpad_70x70 + FIXED ( 470000 70000 ) N ;
    - u_bond_fe_bits_2 bondpad_70x70 + FIXED ( 587000 70000 ) N ;
    - u_bond_fe_bits_3 bondpad_70x70 + FIXED ( 704000 70000 ) N ;
    - u_bond_fe_bits_4 bondpad_70x70 + FIXED ( 821000 70000 ) N ;
    - u_bond_fe_bits_5 bondpad_70x70 + FIXED ( 937000 70000 ) N ;
    - u_bond_fe_bits_6 bondpad_70x70 + FIXED ( 1054000 70000 ) N ;
    - u_bond_fe_bits_7 bondpad_70x70 + FIXED ( 1171000 70000 ) N ;
    - u_bond_fe_clk bondpad_70x70 + FIXED ( 70000 347000 ) FW ;
    - u_bond_fe_lpp bondpad_70x70 + FIXED ( 70000 450000 ) FW ;
    - u_bond_fe_wob_0 bondpad_70x70 + FIXED ( 70000 554000 ) FW ;
    - u_bond_fe_wob_1 bondpad_70x70 + FIXED ( 70000 658000 ) FW ;
    - u_bond_fe_wob_2 bondpad_70x70 + FIXED ( 70000 761000 ) FW ;
    - u_bond_fe_wob_3 bondpad_70x70 + FIXED ( 70000 865000 ) FW ;
    - u_bond_fe_wob_4 bondpad_70x70 + FIXED ( 70000 1175000 ) FW ;
    - u_bond_fe_wob_5 bondpad_70x70 + FIXED ( 70000 1279000 ) FW ;
    - u_bond_fe_wob_6 bondpad_70x70 + FIXED ( 70000 1383000 ) FW ;
    - u_bond_fe_wob_7 bondpad_70x70 + FIXED ( 70000 1486000 ) FW ;
    - u_bond_hc_clk bondpad_70x70 + FIXED ( 1521000 70000 ) N ;
    - u_bond_hc_data_0 bondpad_70x70 + FIXED ( 1755000 70000 ) N ;
    - u_bond_hc_data_1 bondpad_70x70 + FIXED ( 1872000 70000 ) N ;
    - u_bond_hc_data_2 bondpad_70x70 + FIXED ( 1989000 70000 ) N ;
    - u_bond_hc_data_3 bondpad_70x70 + FIXED ( 2105000 70000 ) N ;
    - u_bond_hc_rst_n bondpad_70x70 + FIXED ( 2222000 70000 ) N ;
    - u_bond_hc_valid bondpad_70x70 + FIXED ( 1638000 70000 ) N ;
    - u_bond_ho_clk bondpad_70x70 + FIXED ( 3440000 1755000 ) W ;
    - u_bond_ho_data_0 bondpad_70x70 + FIXED ( 3440000 587000 ) W ;
    - u_bond_ho_data_1 bondpad_70x70 + FIXED ( 3440000 704000 ) W ;
    - u_bond_ho_data_10 bondpad_70x70 + FIXED ( 3440000 2339000 ) W ;
    - u_bond_ho_data_11 bondpad_70x70 + FIXED ( 3440000 2456000 ) W ;
    - u_bond_ho_data_12 bondpad_70x70 + FIXED ( 3440000 2573000 ) W ;
    - u_bond_ho_data_13 bondpad_70x70 + FIXED ( 3440000 2689000 ) W ;
    - u_bond_ho_data_14 bondpad_70x70 + FIXED ( 3440000 2806000 ) W ;
    - u_bond_ho_data_15 bondpad_70x70 + FIXED ( 3440000 2923000 ) W ;
    - u_bond_ho_data_2 bondpad_70x70 + FIXED ( 3440000 821000 ) W ;
    - u_bond_ho_data_3 bondpad_70x70 + FIXED ( 3440000 937000 ) W ;
    - u_bond_ho_data_4 bondpad_70x70 + FIXED ( 3440000 1054000 ) W ;
    - u_bond_ho_data_5 bondpad_70x70 + FIXED ( 3440000 1171000 ) W ;
    - u_bond_ho_data_6 bondpad_70x70 + FIXED ( 3440000 1288000 ) W ;
    - u_bond_ho_data_7 bondpad_70x70 + FIXED ( 3440000 1405000 ) W ;
    - u_bond_ho_data_8 bondpad_70x70 + FIXED ( 3440000 2105000 ) W ;
    - u_bond_ho_data_9 bondpad_70x70 + FIXED ( 3440000 2222000 ) W ;
    - u_bond_ho_start bondpad_70x70 + FIXED ( 3440000 1872000 ) W ;
    - u_bond_ho_valid bondpad_70x70 + FIXED ( 3440000 1638000 ) W ;
    - u_bond_iovdd_0 bondpad_70x70 + FIXED ( 70000 968000 ) FW ;
    - u_bond_iovdd_1 bondpad_70x70 + FIXED ( 2339000 70000 ) N ;
    - u_bond_iovdd_2 bondpad_70x70 + FIXED ( 3440000 1521000 ) W ;
    - u_bond_iovdd_3 bondpad_70x70 + FIXED ( 2015000 3440000 ) FS ;
    - u_bond_iovss_0 bondpad_70x70 + FIXED ( 70000 1072000 ) FW ;
    - u_bond_iovss_1 bondpad_70x70 + FIXED ( 2456000 70000 ) N ;
    - u_bond_iovss_2 bondpad_70x70 + FIXED ( 3440000 1989000 ) W ;
    - u_bond_iovss_3 bondpad_70x70 + FIXED ( 2115000 3440000 ) FS ;
    - u_bond_rst_n bondpad_70x70 + FIXED ( 2573000 70000 ) N ;
    - u_bond_scan_en bondpad_70x70 + FIXED ( 3157000 70000 ) N ;
    - u_bond_test_mode bondpad_70x70 + FIXED ( 3040000 70000 ) N ;
    - u_bond_vdd_0 bondpad_70x70 + FIXED ( 70000 1693000 ) FW ;
    - u_bond_vdd_1 bondpad_70x70 + FIXED ( 1288000 70000 ) N ;
    - u_bond_vdd_2 bondpad_70x70 + FIXED ( 2806000 70000 ) N ;
    - u_bond_vdd_3 bondpad_70x70 + FIXED ( 3440000 353000 ) W ;
    - u_bond_vdd_4 bondpad_70x70 + FIXED ( 3440000 3040000 ) W ;
    - u_bond_vdd_5 bondpad_70x70 + FIXED ( 1815000 3440000 ) FS ;
    - u_bond_vss_0 bondpad_70x70 + FIXED ( 70000 1590000 ) FW ;
    - u_bond_vss_1 bondpad_70x70 + FIXED ( 1405000 70000 ) N ;
    - u_bond_vss_2 bondpad_70x70 + FIXED ( 2923000 70000 ) N ;
    - u_bond_vss_3 bondpad_70x70 + FIXED ( 3440000 470000 ) W ;
    - u_bond_vss_4 bondpad_70x70 + FIXED ( 3440000 3157000 ) W ;
    - u_bond_vss_5 bondpad_70x70 + FIXED ( 1915000 3440000 ) FS ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 2684000 140000 ) N ;
    - u_pad_fe_bits_0 sg13g2_IOPadIn + FIXED ( 348000 140000 ) N ;
    - u_pad_fe_bits_1 sg13g2_IOPadIn + FIXED ( 465000 140000 ) N ;
    - u_pad_fe_bits_2 sg13g2_IOPadIn + FIXED ( 582000 140000 ) N ;
    - u_pad_fe_bits_3 sg13g2_IOPadIn + FIXED ( 699000 140000 ) N ;
    - u_pad_fe_bits_4 sg13g2_IOPadIn + FIXED ( 816000 140000 ) N ;
    - u_pad_fe_bits_5 sg13g2_IOPadIn + FIXED ( 932000 140000 ) N ;
    - u_pad_fe_bits_6 sg13g2_IOPadIn + FIXED ( 1049000 140000 ) N ;
    - u_pad_fe_bits_7 sg13g2_IOPadIn + FIXED ( 1166000 140000 ) N ;
    - u_pad_fe_clk sg13g2_IOPadIn + FIXED ( 140000 342000 ) FW ;
    - u_pad_fe_lpp sg13g2_IOPadIn + FIXED ( 140000 445000 ) FW ;
    - u_pad_fe_wob_0 sg13g2_IOPadIn + FIXED ( 140000 549000 ) FW ;
    - u_pad_fe_wob_1 sg13g2_IOPadIn + FIXED ( 140000 653000 ) FW ;
    - u_pad_fe_wob_2 sg13g2_IOPadIn + FIXED ( 140000 756000 ) FW ;
    - u_pad_fe_wob_3 sg13g2_IOPadIn + FIXED ( 140000 860000 ) FW ;
    - u_pad_fe_wob_4 sg13g2_IOPadIn + FIXED ( 140000 1170000 ) FW ;
    - u_pad_fe_wob_5 sg13g2_IOPadIn + FIXED ( 140000 1274000 ) FW ;
    - u_pad_fe_wob_6 sg13g2_IOPadIn + FIXED ( 140000 1378000 ) FW ;
    - u_pad_fe_wob_7 sg13g2_IOPadIn + FIXED ( 140000 1481000 ) FW ;
    - u_pad_hc_clk sg13g2_IOPadIn + FIXED ( 1516000 140000 ) N ;
    - u_pad_hc_data_0 sg13g2_IOPadIn + FIXED ( 1750000 140000 ) N ;
    - u_pad_hc_data_1 sg13g2_IOPadIn + FIXED ( 1867000 140000 ) N ;
    - u_pad_hc_data_2 sg13g2_IOPadIn + FIXED ( 1984000 140000 ) N ;
    - u_pad_hc_data_3 sg13g2_IOPadIn + FIXED ( 2100000 140000 ) N ;
    - u_pad_hc_rst_n sg13g2_IOPadIn + FIXED ( 2217000 140000 ) N ;
    - u_pad_hc_valid sg13g2_IOPadIn + FIXED ( 1633000 140000 ) N ;
    - u_pad_ho_clk sg13g2_IOPadOut16mA + FIXED ( 3260000 1750000 ) W ;
    - u_pad_ho_data_0 sg13g2_IOPadOut16mA + FIXED ( 3260000 582000 ) W ;
    - u_pad_ho_data_1 sg13g2_IOPadOut16mA + FIXED ( 3260000 699000 ) W ;
    - u_pad_ho_data_10 sg13g2_IOPadOut16mA + FIXED ( 3260000 2334000 ) W ;
    - u_pad_ho_data_11 sg13g2_IOPadOut16mA + FIXED ( 3260000 2451000 ) W ;
    - u_pad_ho_data_12 sg13g2_IOPadOut16mA + FIXED ( 3260000 2568000 ) W ;
    - u_pad_ho_data_13 sg13g2_IOPadOut16mA + FIXED ( 3260000 2684000 ) W ;
    - u_pad_ho_data_14 sg13g2_IOPadOut16mA + FIXED ( 3260000 2801000 ) W ;
    - u_pad_ho_data_15 sg13g2_IOPadOut16mA + FIXED ( 3260000 2918000 ) W ;
    - u_pad_ho_data_2 sg13g2_IOPadOut16mA + FIXED ( 3260000 816000 ) W ;
    - u_pad_ho_data_3 sg13g2_IOPadOut16mA + FIXED ( 3260000 932000 ) W ;
    - u_pad_ho_data_4 sg13g2_IOPadOut16mA + FIXED ( 3260000 1049000 ) W ;
    - u_pad_ho_data_5 sg13g2_IOPadOut16mA + FIXED ( 3260000 1166000 ) W ;
    - u_pad_ho_data_6 sg13g2_IOPadOut16mA + FIXED ( 3260000 1283000 ) W ;
    - u_pad_ho_data_7 sg13g2_IOPadOut16mA + FIXED ( 3260000 1400000 ) W ;
    - u_pad_ho_data_8 sg13g2_IOPadOut16mA + FIXED ( 3260000 2100000 ) W ;
    - u_pad_ho_data_9 sg13g2_IOPadOut16mA + FIXED ( 3260000 2217000 ) W ;
    - u_pad_ho_start sg13g2_IOPadOut16mA + FIXED ( 3260000 1867000 ) W ;
    - u_pad_ho_valid sg13g2_IOPadOut16mA + FIXED ( 3260000 1633000 ) W ;
    - u_pad_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 140000 963000 ) FW ;
    - u_pad_iovdd_1 sg13g2_IOPadIOVdd + FIXED ( 2334000 140000 ) N ;
    - u_pad_iovdd_2 sg13g2_IOPadIOVdd + FIXED ( 3260000 1516000 ) W ;
    - u_pad_iovdd_3 sg13g2_IOPadIOVdd + FIXED ( 2010000 3260000 ) FS ;
    - u_pad_iovss_0 sg13g2_IOPadIOVss + FIXED ( 140000 1067000 ) FW ;
    - u_pad_iovss_1 sg13g2_IOPadIOVss + FIXED ( 2451000 140000 ) N ;
    - u_pad_iovss_2 sg13g2_IOPadIOVss + FIXED ( 3260000 1984000 ) W ;
    - u_pad_iovss_3 sg13g2_IOPadIOVss + FIXED ( 2110000 3260000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 2568000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 3152000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 3035000 140000 ) N ;
    - u_pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 140000 1688000 ) FW ;
    - u_pad_vdd_1 sg13g2_IOPadVdd + FIXED ( 1283000 140000 ) N ;
    - u_pad_vdd_2 sg13g2_IOPadVdd + FIXED ( 2801000 140000 ) N ;
    - u_pad_vdd_3 sg13g2_IOPadVdd + FIXED ( 3260000 348000 ) W ;
    - u_pad_vdd_4 sg13g2_IOPadVdd + FIXED ( 3260000 3035000 ) W ;
    - u_pad_vdd_5 sg13g2_IOPadVdd + FIXED ( 1810000 3260000 ) S ;
    - u_pad_vss_0 sg13g2_IOPadVss + FIXED ( 140000 1585000 ) FW ;
    - u_pad_vss_1 sg13g2_IOPadVss + FIXED ( 1400000 140000 ) N ;
    - u_pad_vss_2 sg13g2_IOPadVss + FIXED ( 2918000 140000 ) N ;
    - u_pad_vss_3 sg13g2_IOPadVss + FIXED ( 3260000 465000 ) W ;
    - u_pad_vss_4 sg13g2_IOPadVss + FIXED ( 3260000 3152000 ) W ;
    - u_pad_vss_5 sg13g2_IOPadVss + FIXED ( 1910000 3260000 ) FS ;
END COMPONENTS
END DESIGN
