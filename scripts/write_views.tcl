# Hand-off views of one corner and one mode

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
switch -- $corner {
  slow { set lib_corner SS }
  fast { set lib_corner FF }
  default { error "views: unknown corner $corner" }
}
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}
puts "views: $corner corner, mode $mode"

# Read the cell and macro libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${lib_corner}_nldm_211120.lib.gz INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
    OA_${vt}_${lib_corner}_nldm_211120.lib.gz SEQ_${vt}_${lib_corner}_nldm_220123.lib \
    SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the block
read_db $::env(VIEWS_DB)
puts "views: database $::env(VIEWS_DB), [llength [get_cells *]] instances"

# Read the hand-off constraints of the mode. TRANENT_VIEWS drops the port
# driving cell, because write_timing_model would add its delay to every arc.
unset -nocomplain ::env(SIGNOFF_ROLE) ::env(SIGNOFF_MODE)
set ::env(TRANENT_CORNER) $corner
set ::env(TRANENT_VIEWS) 1
read_sdc $views/tranent_dpd_$mode.sdc
puts "views: constraints $views/tranent_dpd_$mode.sdc"

# Extract the corner's parasitics in mode func, and read them back in shift
set spef $views/tranent_dpd_$corner.spef
if {$mode eq "shift"} {
  read_spef $spef
  puts "views: parasitics from $spef"
} elseif {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "views: parasitics extracted to $spef"
} elseif {$::env(VIEWS_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  puts "views: parasitics estimated from placement, written to $spef"
} else {
  error "views: VIEWS_PARASITICS must be extract or placement"
}

# Time the block once at the constraints' output load. write_timing_model
# sets the port loads aside, but each output net keeps the reduction made
# here, so the arcs carry the delay of the block's own output nets at that
# load. Unloaded, a resistive net to the pin left its arcs up to 23 ps short.
report_worst_slack -max

# Write the model of the clocks as the constraints define them
set library tranent_dpd_${mode}_$corner
set model $views/$library.lib
write_timing_model -library_name $library -cell_name tranent_dpd $model

# write_timing_model gives no arc to a port whose register is clocked by a
# clock defined inside the block, so clk_smp and clk_obs also get clk_core
# as a source pin. Their ports' arcs then refer to clk_core at the edge where
# the divided clock rises. With three clocks on clk_core its clock tree arcs
# are left out, so those of the first model are put back in.
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {$mode eq "func"} {
  set first [file_text $model]
  foreach {name divide} {clk_smp 2 clk_obs 4} {
    set root [get_property [get_clocks $name] sources]
    delete_generated_clock [get_clocks $name]
    create_generated_clock -name $name -add -master_clock clk_core -source [get_ports clk_core] \
      -divide_by $divide [concat $root [get_ports clk_core]]
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $library -cell_name tranent_dpd $model

  # Take the clk_core pin group whole from the first model
  proc pin_group {text name} {
    set start [string first "    pin(\"$name\") \{" $text]
    if {$start < 0} {
      error "views: no pin $name in the model"
    }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
      switch -- [string index $text $end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
      }
    }
    return [list $start $end]
  }
  set text [file_text $model]
  set clock_group [string range $first {*}[pin_group $first clk_core]]
  if {![string match *max_clock_tree_path* $clock_group]} {
    error "views: the first model has no clock tree arc on clk_core"
  }
  set text [string replace $text {*}[pin_group $text clk_core] $clock_group]
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
}

# Move each output delay table onto the constraints' load. The writer puts
# the pin's delay at the pin capacitance alone, while a reader adds its load
# to that capacitance, so each table is lowered by its own rise over the load.
proc table_value {indices values cap} {
  set last [expr {[llength $indices] - 1}]
  set upper 1
  while {$upper < $last && $cap > [lindex $indices $upper]} {
    incr upper
  }
  set x0 [lindex $indices $upper-1]
  set x1 [lindex $indices $upper]
  set y0 [lindex $values $upper-1]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($cap - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}
set lines {}
set moved 0
set direction ""
set table ""
foreach line [split [file_text $model] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    set pin_cap ""
    set table ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> pin_cap]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    set indices {}
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
    set indices [split [string map {" " ""} $text] ,]
  } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent text]} {
    set values [split $text ,]
    set load 0
    if {$direction eq "output"} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]
    }
    if {$load > 0 && [llength $indices] > 1} {
      if {[llength $values] != [llength $indices] || $pin_cap eq ""} {
        error "views: $table of $pin has [llength $values] values on [llength $indices] loads, capacitance '$pin_cap'"
      }
      set rise [expr {[table_value $indices $values [expr {$pin_cap + $load}]] - [table_value $indices $values $pin_cap]}]
      set moved_values {}
      foreach value $values {
        lappend moved_values [format %.5f [expr {$value - $rise}]]
      }
      set line "${indent}values(\"[join $moved_values ,]\");"
      incr moved
    }
    set table ""
  }
  lappend lines $line
}
if {$moved == 0 && [llength [all_outputs]]} {
  error "views: no output delay table found in $model"
}
set channel [open $model w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views: $moved output delay tables moved to the constraints' load"
puts "views: $model"

# Write the abstract once. Every layer with shapes is blocked whole, because
# shape-by-shape obstructions would let the chip route through the block.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/tranent_dpd.lef
  puts "views: $views/tranent_dpd.lef"
}
