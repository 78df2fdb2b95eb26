# Timing, size and utilization of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
puts "report_placed: setup at the slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout}
puts "report_placed: hold at the fast corner"
report_worst_slack -min -digits 1

# Report setup slack per clock group
foreach group {clk_core clk_smp clk_obs clk_ring} {
  puts "report_placed: worst path to $group"
  report_checks -path_delay max -to [all_registers -clock $group] -format end -digits 1 -group_path_count 1
}

# Count instances and area
set block [ord::get_db_block]
set total 0
set taps 0
set fill 0
foreach inst [$block getInsts] {
  incr total
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} { incr taps }
  if {[string match FILLER* $name] || [string match DECAP* $name]} { incr fill }
}
puts "report_placed: instances $total taps $taps fill $fill"
report_design_area
