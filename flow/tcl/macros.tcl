# Macro placement

# Hooks run inside a procedure, so the shared names are global
global block core_lx core_ly core_ux core_uy site_width row_height pin_track_origin pin_track_pitch

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set site_width 0.054
set row_height 0.270

set pin_grid [$block findTrackGrid [$tech findLayer M4]]
set pin_tracks [$pin_grid getGridY]
set pin_track_origin [ord::dbu_to_microns [lindex $pin_tracks 0]]
set pin_track_pitch [expr {[ord::dbu_to_microns [lindex $pin_tracks 1]] - $pin_track_origin}]

# Find the macros by instance name
proc macros_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro with its lower-left corner on the site and row grid at or
# below the given point, and step down a row at a time until its M4 pins lie
# on tracks. Mirrored copies sit half a track off otherwise.
proc place_at {inst x y orient} {
  $inst setOrient $orient
  set x [expr {$::core_lx + ceil(($x - $::core_lx) / $::site_width - 1e-6) * $::site_width}]
  set y [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height}]
  set probe ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set probe $iterm
      break
    }
  }
  for {set step 0} {$step < 16} {incr step} {
    set row_y [expr {$y - $step * $::row_height}]
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$box xMin]}] [expr {[ord::microns_to_dbu $row_y] - [$box yMin]}]
    set pin_box [$probe getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set off [expr {fmod($pin_y - $::pin_track_origin, $::pin_track_pitch)}]
    if {abs($off) < 1e-4 || abs($off - $::pin_track_pitch) < 1e-4} {
      break
    }
  }
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] $orient at [format %.3f $x] [format %.3f $row_y]"
}

set north_row [concat [macros_matching {^u_ref_ram_([0-9]+)\.u_macro$}] [macros_matching {^u_basis_ram_([0-9]+)\.u_macro$}]]
set observation [macros_matching {^u_obs_ram_([0-9]+)\.u_macro$}]
# The database keeps the escapes of the generate-block brackets
set factor_banks [macros_matching {^u_solver\.lanes\\?\[([0-9]+)\\?\]\.u_lane\.u_factor_ram\.u_macro$}]
puts "macros: [llength $north_row] in the north row, [llength $observation] observation, [llength $factor_banks] factor banks"
if {[llength $north_row] != 8 || [llength $observation] != 2 || [llength $factor_banks] < 1} {
  error "macros: unexpected macro set"
}

# North row in pairs back to back, pins facing the channels between the
# pairs and clock and address pins at the south end. The pairs spread over
# the width west of the observation macros, with equal channels.
lassign [size_of [lindex $observation 0]] east_width east_height
set east_x [expr {$core_lx + floor(($core_ux - $east_width - $core_lx) / $site_width + 1e-6) * $site_width}]
set row_width 0
foreach inst $north_row {
  set row_width [expr {$row_width + [lindex [size_of $inst] 0]}]
}
set gap [expr {max($channel, ($east_x - $core_lx - $row_width) / 5.0)}]
set x [expr {$core_lx + $gap}]
set north_height 0
set index 0
foreach inst $north_row {
  lassign [size_of $inst] width height
  set north_height [expr {max($north_height, $height)}]
  if {$index % 2 == 0} {
    set orient MX
  } else {
    set orient R180
  }
  if {$index == 4} {
    set basis_lx $x
  }
  place_at $inst $x [expr {$core_uy - $height}] $orient
  set x [ord::dbu_to_microns [[$inst getBBox] xMax]]
  if {$index % 2 == 1} {
    set x [expr {$x + $gap}]
  }
  incr index
}
set basis_ux [expr {$x - $gap}]
set north_ux [expr {$basis_ux + $channel}]

# Observation macros stacked on the east edge, pins facing west
if {$east_x >= $north_ux} {
  set top $core_uy
} else {
  set top [expr {$core_uy - $north_height - $channel}]
}
foreach inst $observation {
  lassign [size_of $inst] width height
  place_at $inst $east_x [expr {$top - $height}] R0
  set top [ord::dbu_to_microns [[$inst getBBox] yMin]]
}

# Factor banks in a row below the basis macros, pins facing west
set count [llength $factor_banks]
lassign [size_of [lindex $factor_banks 0]] width height
set band_top [expr {$core_uy - $north_height - $channel}]
set y [expr {($core_ly + $band_top - $height) / 2}]
set pitch [expr {($basis_ux - $basis_lx) / $count}]
if {$pitch < $width + $channel} {
  set pitch [expr {$width + $channel}]
}
set x [expr {$basis_lx + ($pitch - $width) / 2 + $channel / 2}]
foreach inst $factor_banks {
  place_at $inst $x $y R0
  set x [expr {$x + $pitch}]
}
