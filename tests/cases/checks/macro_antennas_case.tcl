# ============================================================================
# macro_antennas_case.tcl   One SRAM in an empty block, pins checked
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(MACRO_LEF)
set chip  [odb::dbChip_create [ord::get_db]]
set block [odb::dbBlock_create $chip case]
odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO)] sram
source $::env(CHECK_SCRIPT)
