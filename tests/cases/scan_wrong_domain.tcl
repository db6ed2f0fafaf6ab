read_db $::env(IN_DB)
set block [ord::get_db_block]

# a store-buffer flop, on a clk chain, clocked from pclk
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_store_buffer.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no store-buffer scan flop"
}
[$flop findITerm CLK] connect [[$block findBTerm pclk] getNet]
puts "[$flop getName] clocked from pclk"

source scripts/check_scan.tcl
