STIL 1.0;
// ============================================================================
// tiny.stil   Two patterns on short chains, for the STIL converter
// ============================================================================
// Scan data: the first character of a scan-in string is shifted in first,
// and chains shorter than the longest are padded at the start of the load.
// The first character of a scan-out string is strobed first, and strobes
// past a chain's length are not compared.
Header { Title "efmd_chip converter case"; Source "written by hand"; }
Signals {
  clk In; fe_clk In; hc_clk In; rst_n In; hc_rst_n In; test_mode In; scan_en In; fe_lpp In; hc_valid In;
  "hc_data[3]" In; "hc_data[2]" In; "hc_data[1]" In; "hc_data[0]" In;
  "fe_bits[0]" In { ScanIn; } "fe_bits[1]" In { ScanIn; } "fe_bits[2]" In { ScanIn; } "fe_bits[3]" In { ScanIn; }
  "fe_bits[4]" In { ScanIn; } "fe_bits[5]" In { ScanIn; } "fe_bits[6]" In { ScanIn; } "fe_bits[7]" In { ScanIn; }
  "fe_wob[0]" In { ScanIn; } "fe_wob[1]" In { ScanIn; } "fe_wob[2]" In { ScanIn; } "fe_wob[3]" In { ScanIn; }
  "fe_wob[4]" In { ScanIn; } "fe_wob[5]" In { ScanIn; } "fe_wob[6]" In { ScanIn; } "fe_wob[7]" In { ScanIn; }
  "ho_data[0]" Out { ScanOut; } "ho_data[1]" Out { ScanOut; } "ho_data[2]" Out { ScanOut; } "ho_data[3]" Out { ScanOut; }
  "ho_data[4]" Out { ScanOut; } "ho_data[5]" Out { ScanOut; } "ho_data[6]" Out { ScanOut; } "ho_data[7]" Out { ScanOut; }
  "ho_data[8]" Out { ScanOut; } "ho_data[9]" Out { ScanOut; } "ho_data[10]" Out { ScanOut; } "ho_data[11]" Out { ScanOut; }
  "ho_data[12]" Out { ScanOut; } "ho_data[13]" Out { ScanOut; } "ho_data[14]" Out { ScanOut; } "ho_data[15]" Out { ScanOut; }
  ho_valid Out; ho_start Out; ho_clk Out;
}
SignalGroups {
  "_pi" = 'rst_n + hc_rst_n + test_mode + scan_en + fe_lpp + hc_valid + "hc_data[3]" + "hc_data[2]" + "hc_data[1]"
           + "hc_data[0]" + "fe_bits[7]" + "fe_bits[6]" + "fe_bits[5]" + "fe_bits[4]" + "fe_bits[3]" + "fe_bits[2]"
           + "fe_bits[1]" + "fe_bits[0]" + "fe_wob[7]" + "fe_wob[6]" + "fe_wob[5]" + "fe_wob[4]" + "fe_wob[3]"
           + "fe_wob[2]" + "fe_wob[1]" + "fe_wob[0]"';
  "_clocks" = 'clk + fe_clk + hc_clk';
  "_po" = '"ho_data[15]" + "ho_data[14]" + "ho_data[13]" + "ho_data[12]" + "ho_data[11]" + "ho_data[10]"
           + "ho_data[9]" + "ho_data[8]" + "ho_data[7]" + "ho_data[6]" + "ho_data[5]" + "ho_data[4]" + "ho_data[3]"
           + "ho_data[2]" + "ho_data[1]" + "ho_data[0]" + ho_valid + ho_start + ho_clk';
  "_si" = '"fe_bits[0]" + "fe_bits[1]" + "fe_bits[2]" + "fe_bits[3]" + "fe_bits[4]" + "fe_bits[5]" + "fe_bits[6]"
           + "fe_bits[7]" + "fe_wob[0]" + "fe_wob[1]" + "fe_wob[2]" + "fe_wob[3]" + "fe_wob[4]" + "fe_wob[5]"
           + "fe_wob[6]" + "fe_wob[7]"';
  "_so" = '"ho_data[0]" + "ho_data[1]" + "ho_data[2]" + "ho_data[3]" + "ho_data[4]" + "ho_data[5]" + "ho_data[6]"
           + "ho_data[7]" + "ho_data[8]" + "ho_data[9]" + "ho_data[10]" + "ho_data[11]" + "ho_data[12]"
           + "ho_data[13]" + "ho_data[14]" + "ho_data[15]"';
}
ScanStructures {
  ScanChain "chain0" { ScanLength 3; ScanIn "fe_bits[0]"; ScanOut "ho_data[0]"; ScanCells "a0" !"a1" "a2"; }
  ScanChain "chain1" { ScanLength 2; ScanIn "fe_bits[1]"; ScanOut "ho_data[1]"; }
  ScanChain "chain2" { ScanLength 4; ScanIn "fe_bits[2]"; ScanOut "ho_data[2]"; }
  ScanChain "chain3" { ScanLength 1; ScanIn "fe_bits[3]"; ScanOut "ho_data[3]"; }
  ScanChain "chain4" { ScanLength 4; ScanIn "fe_bits[4]"; ScanOut "ho_data[4]"; }
  ScanChain "chain5" { ScanLength 4; ScanIn "fe_bits[5]"; ScanOut "ho_data[5]"; }
  ScanChain "chain6" { ScanLength 4; ScanIn "fe_bits[6]"; ScanOut "ho_data[6]"; }
  ScanChain "chain7" { ScanLength 4; ScanIn "fe_bits[7]"; ScanOut "ho_data[7]"; }
  ScanChain "chain8" { ScanLength 4; ScanIn "fe_wob[0]"; ScanOut "ho_data[8]"; }
  ScanChain "chain9" { ScanLength 4; ScanIn "fe_wob[1]"; ScanOut "ho_data[9]"; }
  ScanChain "chain10" { ScanLength 4; ScanIn "fe_wob[2]"; ScanOut "ho_data[10]"; }
  ScanChain "chain11" { ScanLength 4; ScanIn "fe_wob[3]"; ScanOut "ho_data[11]"; }
  ScanChain "chain12" { ScanLength 4; ScanIn "fe_wob[4]"; ScanOut "ho_data[12]"; }
  ScanChain "chain13" { ScanLength 4; ScanIn "fe_wob[5]"; ScanOut "ho_data[13]"; }
  ScanChain "chain14" { ScanLength 4; ScanIn "fe_wob[6]"; ScanOut "ho_data[14]"; }
  ScanChain "chain15" { ScanLength 4; ScanIn "fe_wob[7]"; ScanOut "ho_data[15]"; }
}
Timing { WaveformTable "wft" { Period '40ns'; Waveforms {
  "_pi" { 01 { '0ns' D/U; } }
  "_clocks" { 0 { '0ns' D; } P { '0ns' D; '24ns' U; '34ns' D; } }
  "_po" { LHX { '0ns' X; '20ns' L/H/X; } }
} } }
PatternBurst "burst" { PatList { "scan"; } }
PatternExec { PatternBurst "burst"; }
Procedures {
  "load_unload" { W "wft";
    V { "_pi"=11110000000000000000000000; "_clocks"=000; "_po"=\r19 X; }
    Shift { V { "_si"=################; "_so"=################; "_clocks"=PPP; } }
  }
  "capture_clk" { W "wft"; V { "_pi"=\r26 #; "_clocks"=000; "_po"=\r19 X; } V { "_clocks"=P00; "_po"=\r19 #; } }
  "capture_fe_clk" { W "wft"; V { "_pi"=\r26 #; "_clocks"=000; "_po"=\r19 X; } V { "_clocks"=0P0; "_po"=\r19 #; } }
  "capture_hc_clk" { W "wft"; V { "_pi"=\r26 #; "_clocks"=000; "_po"=\r19 X; } V { "_clocks"=00P; "_po"=\r19 #; } }
}
MacroDefs { "test_setup" { W "wft";
  Loop 4 { V { "_pi"=01110000000000000000000000; "_clocks"=000; "_po"=\r19 X; } }
  Loop 2 { V { "_pi"=11110000000000000000000000; "_clocks"=000; "_po"=\r19 X; } } } }
Pattern "scan" { W "wft";
  Macro "test_setup";
  Ann {* pattern 0 clock clk *}
  Call "load_unload" {
    "fe_bits[0]"=101; "fe_bits[1]"=11; "fe_bits[2]"=1000; "fe_bits[3]"=1; "fe_bits[4]"=0100; "fe_bits[5]"=0010;
    "fe_bits[6]"=0001; "fe_bits[7]"=1111; "fe_wob[0]"=0000; "fe_wob[1]"=1100; "fe_wob[2]"=0011; "fe_wob[3]"=1010;
    "fe_wob[4]"=0101; "fe_wob[5]"=1001; "fe_wob[6]"=0110; "fe_wob[7]"=1110; }
  Call "capture_clk" { "_pi"=11100110100000000100000001; "_po"=HLXXXXXXXXXXXXXXLHX; }
  Ann {* pattern 1 clock hc_clk *}
  Call "load_unload" {
    "ho_data[0]"=HXL; "ho_data[1]"=LL; "ho_data[2]"=XXXH; "ho_data[3]"=H; "ho_data[4]"=\r4 X; "ho_data[5]"=\r4 X;
    "ho_data[6]"=\r4 X; "ho_data[7]"=\r4 X; "ho_data[8]"=\r4 X; "ho_data[9]"=\r4 X; "ho_data[10]"=\r4 X;
    "ho_data[11]"=\r4 X; "ho_data[12]"=\r4 X; "ho_data[13]"=\r4 X; "ho_data[14]"=\r4 X; "ho_data[15]"=LHLH;
    "fe_bits[0]"=010; "fe_bits[1]"=00; "fe_bits[2]"=0111; "fe_bits[3]"=0; "fe_bits[4]"=1011; "fe_bits[5]"=1101;
    "fe_bits[6]"=1110; "fe_bits[7]"=0000; "fe_wob[0]"=1111; "fe_wob[1]"=0011; "fe_wob[2]"=1100; "fe_wob[3]"=0101;
    "fe_wob[4]"=1010; "fe_wob[5]"=0110; "fe_wob[6]"=1001; "fe_wob[7]"=0001; }
  Call "capture_hc_clk" { "_pi"=11100011110000000000000000; "_po"=\r16 X LLH; }
  Call "load_unload" {
    "ho_data[0]"=LHX; "ho_data[1]"=HH; "ho_data[2]"=LLLL; "ho_data[3]"=X; "ho_data[4]"=\r4 X; "ho_data[5]"=\r4 X;
    "ho_data[6]"=\r4 X; "ho_data[7]"=\r4 X; "ho_data[8]"=\r4 X; "ho_data[9]"=\r4 X; "ho_data[10]"=\r4 X;
    "ho_data[11]"=\r4 X; "ho_data[12]"=\r4 X; "ho_data[13]"=\r4 X; "ho_data[14]"=\r4 X; "ho_data[15]"=HHHL;
    "fe_bits[0]"=000; "fe_bits[1]"=00; "fe_bits[2]"=0000; "fe_bits[3]"=0; "fe_bits[4]"=0000; "fe_bits[5]"=0000;
    "fe_bits[6]"=0000; "fe_bits[7]"=0000; "fe_wob[0]"=0000; "fe_wob[1]"=0000; "fe_wob[2]"=0000; "fe_wob[3]"=0000;
    "fe_wob[4]"=0000; "fe_wob[5]"=0000; "fe_wob[6]"=0000; "fe_wob[7]"=0000; }
}
