read_db $::env(IN_DB)

# core cut to half its width, with every cell still counted
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [$core dx] / 2}] [$core yMax]]

source scripts/check_utilization.tcl
