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

# The abstract does not depend on the corner, so only the slow session writes it.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  utl::info FLW 954 "wrote $views/$design.lef"
}
