set design $::env(D2C_DESIGN)
if {![file readable $::env(D2C_DB)]} {
  puts "utilization: FAIL: $design: $::env(D2C_DB) is missing"
  exit 1
}
read_db $::env(D2C_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area {master} {
  global dbu
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

# AREAS
# Standard cells count with taps and ties, and macros by their outline. Filler and decap cells are left out.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr macro_count
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill_count
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
  } else {
    puts "utilization: FAIL: $design: [$inst getName] is a [$master getName] of class [$master getType]"
    exit 1
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$cell_count == 0 || $core_area <= 0} {
  puts "utilization: FAIL: $design: no placed cells or no core in $::env(D2C_DB)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# VERDICT
set figure [format "%.1f%% (%d cells %.0f um2, %d macros %.0f um2, over a core of %.0f um2, %d fill cells left out)" \
  $utilization $cell_count $cell_area $macro_count $macro_area $core_area $fill_count]
set bounds $::env(D2C_UTILIZATION_PCT)
if {![llength $bounds]} {
  puts "utilization: PASS: $design: $figure, no figure is set for this level"
  exit 0
}
lassign $bounds low high
if {$utilization < $low || $utilization > $high} {
  puts "utilization: FAIL: $design: $figure, outside $low to $high%"
  exit 1
}
puts "utilization: PASS: $design: $figure, within $low to $high%"
