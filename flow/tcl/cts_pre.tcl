# Clock trunk and tree setup

# Hooks run inside a procedure, so the shared names are global
global block dbu held_root_pins trunk_nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the root net at the core mux
set core_mux [$block findInst u_clocking.u_core_mux.u_cell]
if {$core_mux eq "NULL"} {
  error "cts_pre: no core mux u_clocking.u_core_mux.u_cell"
}
set root_net [[$core_mux findITerm Y] getNet]
set input_iterm [$core_mux findITerm A1]
set port_net [$input_iterm getNet]
set port [$block findBTerm clk_core]
if {$port eq "NULL" || $port_net eq "NULL" || [$port getNet] ne $port_net} {
  error "cts_pre: the core mux A1 is not on the clk_core port"
}

# Take the root muxes to SLVT, since the AO22 is the slowest cell on the trunk
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach mux {u_core_mux u_smp_mux u_obs_mux} {
  [$block findInst u_clocking.$mux.u_cell] swapMaster $mux_master
}

# Take the dividers and the inverters after them to SLVT, so that the divided
# roots start early enough for their trees
foreach divider {smp_divider_q obs_divider_q} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match u_clocking.$divider* [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH)} $master_name]} continue
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_SL]]
    set found 1
  }
  if {!$found} {
    error "cts_pre: no register u_clocking.$divider"
  }
}
foreach mux {u_smp_mux u_obs_mux} {
  set driver [[[[$block findInst u_clocking.$mux.u_cell] findITerm A1] getNet] getFirstOutput]
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^INV} $master_name]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_SL]]
  }
}

# Buffer the trunk from the corner pin to the origin. The buffers stand about
# 110 um apart, because a stage costs far more in the buffer than in its wire.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_spacing [expr {110 * $dbu}]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [center_of $core_mux] mux_x mux_y
set core [$block getCoreArea]
set trunk_y [expr {max($pin_y, [$core yMin] + 2 * $dbu)}]
set run_x [expr {abs($mux_x - $pin_x)}]
set run_y [expr {abs($mux_y - $trunk_y)}]
set trunk_length [expr {$run_x + $run_y}]
set stage_count [expr {max(1, int(ceil(double($trunk_length) / $trunk_spacing)))}]
puts "cts_pre: trunk of [expr {$trunk_length / $dbu}] um in $stage_count stages of $trunk_buffer"

# Walk the L from the mux back to the pin, one buffer a stage
set trunk_nets {}
for {set stage $stage_count} {$stage >= 1} {incr stage -1} {
  set distance [expr {$trunk_length * ($stage - 1) / double($stage_count) + 3 * $dbu}]
  if {$distance <= $run_x} {
    set x [expr {$pin_x + ($mux_x > $pin_x ? 1 : -1) * $distance}]
    set y $trunk_y
  } else {
    set x $mux_x
    set y [expr {$trunk_y + ($mux_y > $trunk_y ? 1 : -1) * ($distance - $run_x)}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - $dbu, round($y)))}]
  set port_net [$port getNet]
  insert_buffer -buffer_cell $trunk_buffer -net [$port_net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_core_trunk_$stage -net_name clk_core_trunk_$stage
  set port_net [$port getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $trunk_buffer} {
    error "cts_pre: trunk buffer $stage was not created"
  }
  lappend trunk_nets [[[$buffer findITerm Y] getNet] getName]
}

lappend trunk_nets [[$port getNet] getName]

# Route the trunk, the tree's long hops and its branch and region nets at
# double spacing and the layers' own width. At double width (full-3) and
# triple width (full-2) on M4 and M5 nearly every violation that detailed
# routing could not clear was a wide clock wire breaking the kit's
# rectangle-only rule.
create_ndr -name clock_trunk -spacing *2 -width *1
create_ndr -name clock_tree -spacing *2 -width *1
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts_pre: trunk nets [join $trunk_nets { }]"

# Drive each root from one strong buffer beside its mux
set root_buffer BUFx24_ASAP7_75t_SL
foreach mux {u_core_mux u_smp_mux u_obs_mux} {
  set cell [$block findInst u_clocking.$mux.u_cell]
  set mux_net [[$cell findITerm Y] getNet]
  lassign [center_of $cell] x y
  insert_buffer -buffer_cell $root_buffer -net [$mux_net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name [string map {u_ "" _mux ""} $mux]_root -net_name [$mux_net getName]_root
}
foreach iterm [[[$core_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] getFirstOutput] getNet]
  }
}
puts "cts_pre: root buffers of $root_buffer after the muxes, core root net [$root_net getName]"

# Hold the two divider registers off the tree while it is built, so that the
# divided trees start early. Their control (phase, sync_phase, div_sync_q)
# stays on the tree with every other clk_core register.
set register_pattern {^u_clocking\.(smp_divider_q|obs_divider_q)(\$.*)?$}
set held_root_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![regexp $register_pattern [$inst getName]]} continue
  lappend held_root_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $held_root_pins] != 2} {
  error "cts_pre: [llength $held_root_pins] divider registers on the root net, not 2"
}
puts "cts_pre: held [llength $held_root_pins] divider registers off the tree"

# Upsize the clock gates, since each gate drives up to 20 flops itself
set gate_cell ICGx5_ASAP7_75t_SL
set gate_count 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_cell} {
    replace_cell [$inst getName] $gate_cell
    incr gate_count
  }
}
puts "cts_pre: $gate_count clock gates now $gate_cell"

# Build the clk_core, clk_smp and clk_obs trees here and keep the tree
# builder off them. The scan clock reaches the same nets through the root
# muxes, so it is skipped too.
source [file join [file dirname [info script]] clock_tree.tcl]
set scan_port [$block findBTerm clk_scan]
if {$scan_port eq "NULL"} {
  error "cts_pre: no clk_scan port"
}
set skipped [list [[$port getNet] getName] [[$scan_port getNet] getName]]
foreach mux {u_smp_mux u_obs_mux} {
  lappend skipped [[[[$block findInst u_clocking.$mux.u_cell] findITerm Y] getNet] getName]
}
set_cts_config -skip_nets $skipped
puts "cts_pre: the tree builder skips [join $skipped {, }]"
