# Routed-design repair, detailed routing

source $::env(SCRIPTS_DIR)/load.tcl

set name $::env(ECO_ROUND)_$::env(ECO_MODE)
set report [open $::env(REPORTS_DIR)/5_4_eco_$name.rpt a]

proc note {text} {
  puts "eco_route: $text"
  puts $::report $text
  flush $::report
}

# Read the repaired placement without timing data
read_db $::env(RESULTS_DIR)/5_4_eco_${name}_placed.odb
set channel [open $::env(RESULTS_DIR)/5_4_eco_${name}_placed.changes]
set changes [string trim [read $channel]]
close $channel

# Route the changes with the flow's settings, unless the round changed
# nothing. The router works over the whole die even for a few nets, so its
# memory is that of the flow's detailed routing.
if {$changes > 0} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${name}_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco_route: unrouted nets after the $name round"
  }
  set drc [open $::env(REPORTS_DIR)/5_4_eco_${name}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  note "detailed route at $::env(ECO_ROUTE_THREADS) threads left $markers violations"
} else {
  note "nothing to route"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
close $report
