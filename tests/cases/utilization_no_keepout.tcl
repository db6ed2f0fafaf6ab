read_db $::env(IN_DB)

# the monitor's placement blockage is lost
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

source scripts/check_utilization.tcl
