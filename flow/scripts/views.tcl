source $::env(SCRIPTS_DIR)/load.tcl

# One corner is loaded in each session. With both loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the next level.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "views are written one corner a session, CORNERS is '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set source $::env(D2C_VIEW_DB)
set views $::env(D2C_VIEW_DIR)
if {![file exists $source]} {
  utl::error FLW 952 "database $source is missing"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source

# CONSTRAINTS
# The model would count the clock port's driving cell into every arc, so the constraints are read with
# set_driving_cell dropped. Everything else in them stands.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(D2C_VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS AND CLOCKS
# The database's name starts with its stage number (3_3_place_gp, 4_cts, 6_final). A routed database must come
# with its extracted SPEF.
set stage [string index [file tail $source] 0]
set spef [file rootname $source].spef
if {$stage >= 5} {
  if {![file exists $spef]} {
    utl::error FLW 955 "routed database $source has no SPEF beside it"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $views
write_timing_model -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
utl::info FLW 953 "wrote $views/${design}_$view_corner.lib from [file tail $source]"

# CLOCK INSERTION
# The mean, least and greatest clock arrival at the registers from each clock's port at this corner, in ps, beside
# the Liberty file: the Liberty arcs hold the latency, but not where the registers' clock lands, which the next level
# balances its own registers against. SRAM clock pins and clock gates are left out.
sta::worst_slack_cmd max
set insertion_file $views/${design}_$view_corner.clock
set stream [open $insertion_file w]
puts $stream "# clock registers mean_ps least_ps greatest_ps, at the $view_corner corner, written by views.tcl from\
  [file tail $source]"
set written 0
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest ne ""} { lappend times [expr {$latest * 1e12}] }
  }
  if {![llength $times]} continue
  puts $stream [format "%s %d %.1f %.1f %.1f" [get_name $clock] [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
  incr written
}
close $stream
if {!$written} {
  utl::error FLW 956 "no register clock arrival could be read for $insertion_file"
}
utl::info FLW 957 "wrote $insertion_file"

# The abstract does not depend on the corner, so only the slow session writes it.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  utl::info FLW 954 "wrote $views/$design.lef"
}
