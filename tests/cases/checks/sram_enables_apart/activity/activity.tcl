set "::so::activity(u_core.u_fb.gen_sram\[0\].u_sram.u_macro.A_CLK)" {2.12022e+08 0.500007}
set "::so::activity(u_core.u_fb.gen_sram\[0\].u_sram.u_macro.A_MEN)" {1.36674e+06 0.00400000}
set "::so::activity(u_core.u_fb.gen_sram\[0\].u_sram.u_macro.A_REN)" {706959 0.00333755}
set "::so::activity(u_core.u_fb.gen_sram\[0\].u_sram.u_macro.A_WEN)" {659783 0.00324537}
