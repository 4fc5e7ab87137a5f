# ===========================================================================
# scan_enable_tied.tcl : lane database with one flop out of shift
# ===========================================================================
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# The release head's top bit takes its D input in shift too, so the lane's
# chain loses every bit that passes it. The chain's wiring is unchanged.
set flop [$block findInst {head\[15\]_reg}]
if {$flop eq "NULL"} {
  error "no register head\[15\]_reg in the lane"
}
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set low  [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low

set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low

write_db build/fault/scan_lane.odb
