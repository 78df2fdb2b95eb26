# Pin sides by interface

# Hooks run inside a procedure, so the shared names are global
global block

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

proc span_of {pattern} {
  set low ""
  set high ""
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set inst_low [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set inst_high [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {$low eq ""} {
      set low $inst_low
      set high $inst_high
    }
    set low [list [expr {min([lindex $low 0], [lindex $inst_low 0])}] [expr {min([lindex $low 1], [lindex $inst_low 1])}]]
    set high [list [expr {max([lindex $high 0], [lindex $inst_high 0])}] [expr {max([lindex $high 1], [lindex $inst_high 1])}]]
  }
  if {$low eq ""} {
    error "pins: no macro matches $pattern"
  }
  return [concat $low $high]
}

# North: reference over the reference macros, coefficients over the basis macros
lassign [span_of {^u_ref_ram_[0-9]+\.u_macro$}] lx ly ux uy
set_io_pin_constraint -pin_names [ports_matching {ref_*}] -region top:$lx-$ux
lassign [span_of {^u_basis_ram_[0-9]+\.u_macro$}] lx ly ux uy
set_io_pin_constraint -pin_names [ports_matching {coef_*}] -region top:$lx-$ux

# East: observation over the observation macros
lassign [span_of {^u_obs_ram_[0-9]+\.u_macro$}] lx ly ux uy
set_io_pin_constraint -pin_names [ports_matching {obs_*}] -region right:$ly-$uy

# West: sync, ring and resets, with clk_core at the southwest corner
set west_low [expr {0.2 * $die_uy}]
set west_high [expr {0.8 * $die_uy}]
set_io_pin_constraint -pin_names [ports_matching {div_sync ring_* clk_ring rst_core_n rst_ring_n}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names clk_core -region left:0-3

# South, west part: test
set south_high [expr {$die_ux / 3}]
set_io_pin_constraint -pin_names [ports_matching {clk_scan test_mode scan_en scan_in* scan_out*}] -region bottom:5-$south_high
