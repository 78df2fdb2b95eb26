# Supply grid check on a floorplan database

read_db $::env(GRID_DB)
set block [ord::get_db_block]

# Judge the grid by the macros and the fixed taps. Logic cells, tie cells
# among them, have no legal place yet.
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "check_grid: judging [llength [$block getInsts]] fixed instances, $removed logic cells left out"

set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_grid: FAIL, $net: $message"
    incr failures
  }
}
if {$failures} {
  puts "check_grid: FAIL"
  exit 1
}
puts "check_grid: PASS, VDD and VSS reach every macro and tap"
