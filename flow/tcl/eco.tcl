# Routed-design repair

source $::env(SCRIPTS_DIR)/load.tcl

set round $::env(ECO_ROUND)
set eco_mode $::env(ECO_MODE)
set eco_corner $::env(CORNERS)
if {$round ni {clock setup hold check vt_setup vt_hold} || $eco_mode ni {flow func shift} || [llength $eco_corner] != 1} {
  error "eco: ECO_ROUND must be clock, setup, hold, check, vt_setup or vt_hold, ECO_MODE flow, func or shift, and CORNERS one corner, not '$round', '$eco_mode' and '$eco_corner'"
}
if {$round eq "clock" && ($eco_mode ne "func" || $eco_corner ne "slow")} {
  error "eco: the clock round measures insertion in mode func at the slow corner, not '$eco_mode' at '$eco_corner'"
}
# The rounds before the ECO route and the fix rounds after it write files
# under stems of their own
set ::eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
set eco_name ${round}_${eco_mode}_$eco_corner
set report_file $::env(REPORTS_DIR)/${::eco_stem}_$eco_name.rpt
set report [open $report_file w]
puts $report "ECO round $round in mode $eco_mode at the $eco_corner corner, from $::env(ECO_INPUT)"

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Read the routed database with the constraints of one mode and one corner.
# With one corner loaded, a divided clock takes that corner's latency up to
# its divider, as sign-off sees it. Hold is repaired in each sign-off mode,
# because in shift the divided trees get clk_scan without the dividers'
# delay, so their hold skew differs from func.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::env(TRANENT_CORNER) $eco_corner
if {$eco_mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $eco_mode
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires and time against them
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${::eco_stem}_$name.spef
  write_spef $spef
  read_spef $spef
}

proc timing_summary {label} {
  set figures {}
  foreach check {max min} {
    lappend figures [sta::format_time [sta::worst_slack_cmd $check] 1]
    lappend figures [sta::format_time [sta::total_negative_slack_cmd $check] 1]
  }
  note [format "%-8s setup WNS %8s ps TNS %10s ps, hold WNS %8s ps TNS %10s ps" $label {*}$figures]
}

# Extract the routed wires. Nets that an earlier round changed have no
# wires until eco_route.tcl routes them, so they are timed without wire
# load. At the fast corner that makes their hold look worse, never better.
extract ${eco_name}_before

# Read the constraints once the parasitics are in, and tell them that the
# tree is built, so that the port budgets count from the mean clock arrival
# at the port registers. Without it the inputs launch at the ideal edge, and
# the first trial read hold misses of up to 271 ps at the ports that
# sign-off does not see.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints tranent_dpd.sdc]
set_propagated_clock [all_clocks]
timing_summary before
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $::env(REPORTS_DIR)/${eco_stem}_${eco_name}_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $::env(REPORTS_DIR)/${eco_stem}_${eco_name}_before_hold.rpt

# The check round times the routed result and changes nothing. It reads
# the worst paths in full and counts the failing endpoints, and a failing
# count does not stop the flow, which goes on to sign-off.
if {$round eq "check"} {
  foreach {check kind} {max setup min hold} {
    set count [sta::endpoint_violation_count $check]
    note "$kind: $count failing endpoints"
    report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} -digits 1 \
      > $::env(REPORTS_DIR)/${eco_stem}_${eco_name}_$kind.rpt
  }
  close $report
  exit
}

# The Vt rounds repair the routed database by threshold swaps alone. The
# kit's three thresholds share every cell's footprint, pins and
# obstructions and differ only in the implant layers, so a swap leaves each
# wire and the extracted parasitics as they are, and no route follows. The
# detailed router cannot route a few changed nets on a routed database, so
# these rounds are what repairs the ECO route's own result. Each round
# applies the earlier rounds' swaps and writes its own as a list, never the
# database: the extraction re-encodes the wires, and on full-8 the GDS of
# such a database lost 22 short M2 pieces.
source [file join [file dirname [info script]] vt_swap.tcl]
if {$round in {vt_setup vt_hold}} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]
  set slack_file $::env(RESULTS_DIR)/${eco_stem}_setup_slack.txt
  apply_swaps [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : {}}]
  timing_summary applied
  if {$round eq "vt_setup"} {
    set swaps [repair_by_vt max $setup_margin {}]
    write_setup_slack $slack_file
  } else {
    # Slow only cells with this much setup slack at the slow corner
    set guard [expr {[info exists ::env(ECO_SETUP_GUARD)] ? $::env(ECO_SETUP_GUARD) : 30}]
    set swaps [repair_by_vt min $hold_margin [read_setup_slack $slack_file $guard]]
  }
  timing_summary repaired
  set out [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT) w]
  foreach {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
  close $report
  exit
}

# Record every cell and connection before the repair
remove_fillers
array set master_of {}
array set location_of {}
array set status_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_of($name) [[$inst getMaster] getName]
  set location_of($name) [$inst getLocation]
  set status_of($name) [$inst getPlacementStatus]
}

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
array set pins_of {}
foreach net [$block getNets] {
  set pins_of([$net getName]) [connections $net]
}

# Route the repair's changes as the flow's global route did
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
global_route -start_incremental

# Keep the repair to the cells that the flow itself uses. The flow's stages
# set this list, and without it the shift round of full-4 took 2,197
# HB4xp67 delay cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)

# Repair at this round's corner. The slow round repairs slew, setup and
# then its own hold misses, and keeps the flow's hold buffers. The margins
# cover the detailed route that follows, which routes every net again. On
# full-4 a setup margin of 10 ps left one path at -6.7 ps after that route.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]

# Split each net whose wire slows a load past the slew limit less a margin
# into groups of loads near each other, each behind a buffer of its own.
# repair_design times the routed nets without their extracted wires
# (EST-0027), and on full-5 it passed 24 scan-enable pins of the solver's
# clock gates that sign-off read at 0.332 ns at SS and 0.359 ns at FF
# against 0.32 ns. Those nets had 66 to 97 loads over up to 38 by 21 um
# with 15 to 22 ps at their drivers, so the slew grew along the wire. The
# margin covers the fast corner, where those pins read 8% slower.
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}
proc split_slow_nets {limit margin group_size buffer} {
  global block dbu
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set nets {}
  set pins 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      incr pins

      # Take a top port's net from the database, since it is no cell pin
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      } else {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
          error "split_slow_nets: $name is neither a cell pin nor a port"
        }
        dict set nets [[$port getNet] getName] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend loads [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $loads] <= $group_size} {
      note "slew: net $name has [llength $loads] loads, left to repair_design"
      continue
    }
    set groups [bisect $loads $group_size]
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
        -location [list $x $y] -buffer_name slew_split_$count -net_name slew_split_$count
      incr count
    }
    note "slew: net $name split into [llength $groups] groups of its [llength $loads] loads"
  }
  note "slew: $pins pins over [format %.0f [expr {$limit * (1.0 - $margin / 100.0)}]] ps on [dict size $nets] nets, $count buffers added"
}

# Take delay buffers off the clk_core regions that the clock tree padded
# and that end past the insertion limit less a margin. The tree pads each
# early region from placement estimates to end at least 6 ps short of the
# latest region, but those estimates err by 30 to 65 ps from region to
# region: on full-5 the padded region clk_core_region_293 ended at
# 358.9 ps routed, 15.4 ps after the latest unpadded region, and set the
# insertion delay against a limit of 350 ps. A region keeps the buffers
# nearest its branch, and loses from its own end only as many as bring its
# latest sink to the target, counted as the arrival that they add at the
# region's input. The margin covers the detailed route that follows.
source [file join [file dirname [info script]] clock_sinks.tcl]
proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}
proc trim_pads {limit margin} {
  global block
  set target [expr {$limit - $margin}]
  set regions 0
  set trimmed 0
  set worst 0.0
  # Name the regions first: the cells taken off must not be visited later
  set region_list {}
  foreach inst [$block getInsts] {
    if {[string match clk_core_region_* [$inst getName]]} {
      lappend region_list $inst
    }
  }
  foreach region $region_list {
    incr regions
    set chain {}
    set inst $region
    while {1} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_core_delay_* [[$driver getInst] getName]]} break
      set inst [$driver getInst]
      lappend chain $inst
    }
    set late [region_late $region]
    if {$late eq ""} {
      error "eco: no clock sink below [$region getName]"
    }
    set worst [expr {max($worst, $late)}]
    if {![llength $chain] || $late <= $target} continue
    set region_input [pin_arrival [$region getName]/A]
    set count 0
    foreach delay $chain {
      incr count
      set saved [expr {$region_input - [pin_arrival [$delay getName]/A]}]
      if {$late - $saved <= $target} break
    }
    set feed [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    set load [$region findITerm A]
    $load disconnect
    foreach delay [lrange $chain 0 [expr {$count - 1}]] {
      set out [[$delay findITerm Y] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $out
    }
    $load connect $feed
    incr trimmed $count
    note [format "clock: %s ended at %.1f ps behind %d delay buffers, %d taken off for %.1f ps" \
      [$region getName] $late [llength $chain] $count $saved]
  }
  note [format "clock: %d clk_core regions, latest sink %.1f ps before, target %.1f ps, %d delay buffers taken off" \
    $regions $worst $target $trimmed]
}

if {$round eq "clock"} {
  trim_pads [expr {[info exists ::env(ECO_INSERTION_LIMIT)] ? $::env(ECO_INSERTION_LIMIT) : 350.0}] 6.0
} elseif {$round eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  split_slow_nets 320 15 16 BUFx4f_ASAP7_75t_R
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
timing_summary repaired

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)]} {
    lappend changed $name
  } elseif {$master_of($name) ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {$status_of($name) eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status_of($name)] && $status_of($name) eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Unroute every net whose pins changed or whose cells moved or were resized
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location_of($name)] && $location_of($name) ne [$inst getLocation]} {
    lappend moved $name
  }
}
array set touched {}
foreach name [concat $changed $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set touched([$net getName]) 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![info exists pins_of($name)] || $pins_of($name) ne [connections $net]} {
    set touched($name) 1
  }
}
set removed 0
foreach name [array names pins_of] {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}
foreach name [array names touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $changed] new or resized cells, [llength $moved] moved, $removed nets removed, [array size touched] nets to route again"

# Route the changes globally and save. The detailed route of all rounds
# together follows in a session of its own (eco_route.tcl).
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_stem}_$eco_name.rpt
set unguided 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
note "$unguided of the nets to route again without global routes"
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
close $report
