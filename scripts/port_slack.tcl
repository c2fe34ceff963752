# Port budget slack by interface

source flow/util.tcl
set corner $::env(CORNER)
read_tech
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/txe_func.sdc
read_spef $::env(SPEF)

# Interfaces with their budgets, as the functional constraints set them
set interfaces {
  {west "work requests in" 530 in {wqe_valid wqe_data*}}
  {west "work requests out" 530 out {wqe_ready wqe_done_*}}
  {west "DMA requests out" 530 out {dma_req_valid dma_req_addr* dma_req_len*}}
  {west "DMA requests in" 530 in {dma_req_ready}}
  {west "payload in" 530 in {dma_rsp_valid dma_rsp_data*}}
  {west "payload out" 530 out {dma_rsp_ready}}
  {east "packets out" 590 out {tx_valid tx_data* tx_sop tx_eop tx_byte_valid*}}
  {east "packets in" 590 in {tx_ready}}
  {east "credit updates in" 470 in {fc_*}}
  {south "APB in" 4000 in {psel penable pwrite paddr* pwdata* pstrb*}}
  {south "APB out" 4000 out {prdata* pready pslverr}}
  {south "reset status out" 530 out {rst_active}}
}

proc worst {direction ports delay} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $option [get_ports $ports] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

puts "port_slack: corner $corner, slack in ps"
puts [format "%-6s %-20s %6s %9s %9s" side interface budget setup hold]
set missing 0
foreach interface $interfaces {
  lassign $interface side name budget direction ports
  set setup [worst $direction $ports max]
  set hold [worst $direction $ports min]
  if {$setup eq "none" || $hold eq "none"} {
    incr missing
  }
  puts [format "%-6s %-20s %6d %9s %9s" $side $name $budget $setup $hold]
}
if {$missing} {
  puts "port_slack: FAIL, $missing interfaces without a timed path"
  exit 1
}
