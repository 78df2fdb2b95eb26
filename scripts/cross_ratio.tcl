# Paths among clk_core, clk_smp and clk_obs

source [file join [file dirname [info script]] load_timing.tcl]

set ratio_clocks {clk_core clk_smp clk_obs}
foreach clock $ratio_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock $clock is not defined"
  }
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

# Find the clock of each register or macro from its clock pin
array set cell_clock {}
set clock_pin_of {}
foreach clock $ratio_clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists cell_clock($cell)] && $cell_clock($cell) ne $clock} {
      error "$cell is clocked by both $cell_clock($cell) and $clock"
    }
    set cell_clock($cell) $clock
    dict set clock_pin_of $cell $pin
  }
}
puts "$label: [array size cell_clock] registers and macros on the three clocks"

# The scan flop's own mux deselects SI while the mode holds SE at 0, yet the
# library keeps unconditional SI checks, so STA still sees the chain's
# lockup path. Such a pair carries no data in mode func and is left out.
proc is_held_scan_input {pin} {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    return 0
  }
  set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SE"]
  expr {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"}
}

# Trace the fanin and fanout of every register on the divided clocks
set divided [all_registers -clock [get_clocks {clk_smp clk_obs}] -cells]
set crossings {}
set held {}
foreach cell_object $divided {
  set cell [get_full_name $cell_object]
  set own $cell_clock($cell)
  foreach pin [get_pins -of_objects $cell_object -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[is_port $start]} {
        continue
      }
      set start_cell [get_full_name [get_cells -of_objects $start]]
      if {[info exists cell_clock($start_cell)] && $cell_clock($start_cell) ne $own} {
        set pair [list $start_cell [get_full_name $pin]]
        if {[is_held_scan_input $pin]} {
          dict set held $pair [list $cell_clock($start_cell) $own]
        } else {
          dict set crossings $pair [list $cell_clock($start_cell) $own $pin [dict get $clock_pin_of $cell]]
        }
      }
    }
  }
  foreach pin [get_pins -of_objects $cell_object -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[is_port $end] || [get_property $end is_register_clock]} {
        continue
      }
      set end_cell [get_full_name [get_cells -of_objects $end]]
      if {[info exists cell_clock($end_cell)] && $cell_clock($end_cell) ne $own} {
        set pair [list $cell [get_full_name $end]]
        if {[is_held_scan_input $end]} {
          dict set held $pair [list $own $cell_clock($end_cell)]
        } else {
          dict set crossings $pair [list $own $cell_clock($end_cell) $end [dict get $clock_pin_of $end_cell]]
        }
      }
    }
  }
}
puts "$label: [dict size $crossings] start and end pairs cross between the clocks"
dict for {pair clocks} $held {
  puts "$label: [lindex $pair 0] ([lindex $clocks 0]) to [lindex $pair 1] ([lindex $clocks 1]) left out, scan_en holds the scan input"
}
puts "$label: [dict size $held] pairs into scan inputs held by scan_en"

# Trace registers that no clock reaches into the three clocks, because their paths go untimed
set unclocked {}
foreach cell_object [all_registers -cells] {
  set cell [get_full_name $cell_object]
  if {[info exists cell_clock($cell)]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell_object] {
    if {[get_property $pin is_register_clock] && [llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  foreach pin [get_pins -of_objects $cell_object -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[is_port $end] || [get_property $end is_register_clock]} {
        continue
      }
      set end_cell [get_full_name [get_cells -of_objects $end]]
      if {[info exists cell_clock($end_cell)]} {
        lappend unclocked [list none $cell_clock($end_cell) $cell [get_full_name $end] "startpoint has no clock"]
      }
    }
  }
}
puts "$label: [llength $unclocked] endpoints on the three clocks are reached from registers without a clock"

# Collect the worst setup and hold path of every timed pair, clock by clock
proc collect_paths {launch capture delay} {
  set found {}
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint]
  foreach path_end $ends {
    if {![$path_end is_check]} {
      continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set port [expr {[is_port $start] || [is_port $end]}]
    if {[is_port $start]} {
      set key [list [get_full_name $start] [get_full_name $end]]
    } else {
      set key [list [get_full_name [get_cells -of_objects $start]] [get_full_name $end]]
    }
    set slack [get_property $path_end slack]
    if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
      dict set found $key [list $slack $end $port [get_property $path_end endpoint_clock_pin] $start]
    }
  }
  return $found
}

set setup {}
set hold {}
foreach launch $ratio_clocks {
  foreach capture $ratio_clocks {
    if {$launch eq $capture} {
      continue
    }
    set start_time [clock milliseconds]
    dict set setup "$launch $capture" [collect_paths $launch $capture max]
    dict set hold "$launch $capture" [collect_paths $launch $capture min]
    puts "$label: $launch to $capture, [dict size [dict get $setup "$launch $capture"]] setup and\
      [dict size [dict get $hold "$launch $capture"]] hold pairs in [expr {[clock milliseconds] - $start_time}] ms"
  }
}

# Add the timed register pairs that the trace did not reach, and list the port paths
set port_rows 0
set added 0
foreach table [list $setup $hold] kind {setup hold} {
  dict for {clocks found} $table {
    dict for {pair value} $found {
      lassign $value slack end port end_clock_pin start
      if {!$port && [is_held_scan_input $end]} {
        continue
      }
      if {$port} {
        puts "PORT|$label|$corner|$kind|[join $clocks |]|[join $pair |]|$slack"
        incr port_rows
      } elseif {![dict exists $crossings $pair]} {
        dict set crossings $pair [list {*}$clocks $end $end_clock_pin]
        set start_cell [lindex $pair 0]
        if {![dict exists $clock_pin_of $start_cell]} {
          foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin is_register_clock]} {
              dict set clock_pin_of $start_cell $pin
            }
          }
        }
        incr added
      }
    }
  }
}
puts "$label: $added timed pairs added beyond the trace, $port_rows port paths"

# Time a pair that the clock searches left out on its own
proc pair_slack {start_pin end_pin delay} {
  set ends [find_timing_paths -from $start_pin -to $end_pin -path_delay $delay -group_path_count 1]
  foreach path_end $ends {
    if {[$path_end is_check]} {
      return [get_property $path_end slack]
    }
  }
  return ""
}

set rows {}
set untimed $unclocked
set extra 0
dict for {pair crossing} $crossings {
  lassign $pair start_cell end_name
  lassign $crossing launch capture end_pin end_clock_pin
  set clocks [list $launch $capture]
  set slacks {}
  foreach table [list $setup $hold] delay {max min} {
    set found [dict get $table $clocks]
    if {[dict exists $found $pair]} {
      lappend slacks [lindex [dict get $found $pair] 0]
    } else {
      incr extra
      lappend slacks [pair_slack [dict get $clock_pin_of $start_cell] $end_pin $delay]
    }
  }
  if {[lindex $slacks 0] eq "" || [lindex $slacks 1] eq ""} {
    set checked [llength [find_timing_paths -to $end_pin -path_delay max -group_path_count 1]]
    if {$checked} {
      set reason "startpoint has no check to $capture"
    } else {
      set reason "unconstrained endpoint"
    }
    lappend untimed [list $launch $capture $start_cell $end_name $reason]
  }
  lappend rows [list $launch $capture $start_cell $end_pin $end_clock_pin {*}$slacks]
}
puts "$label: $extra pair searches beyond the clock searches"

# Read the clock arrivals last, because an arrival query frees any path ends still held
foreach row $rows {
  lassign $row launch capture start_cell end_pin end_clock_pin setup_slack hold_slack
  set launch_arrival [get_property [dict get $clock_pin_of $start_cell] arrival_max_rise]
  set capture_arrival [get_property $end_clock_pin arrival_max_rise]
  set skew [expr {$launch_arrival - $capture_arrival}]
  puts "ROW|$label|$corner|$launch|$capture|$start_cell|[get_full_name $end_pin]|$setup_slack|$hold_slack|$launch_arrival|$capture_arrival|$skew"
}
foreach item $untimed {
  puts "UNTIMED|$label|$corner|[join $item |]"
}
puts "DONE|$label|$corner|[llength $rows]|[llength $untimed]|$port_rows"
