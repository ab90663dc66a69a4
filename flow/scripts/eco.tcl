source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(D2C_ECO_INPUT)] 5_route.sdc
set block [ord::get_db_block]
set output $::env(D2C_ECO_OUTPUT)

# PARASITICS
# Each corner reads the extracted SPEF on its own. Read once for all corners, the fast corner's hold was a few ps
# off the sign-off's.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 961 [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [expr {$setup * 1e12}] \
    [expr {$hold * 1e12}]]
  return [expr {$setup < 0 || $hold < 0}]
}

set_propagated_clock [all_clocks]
extract_corners 5_4_eco_before
report_tns
report_wns
report_worst_slack -min

if {![violations]} {
  utl::info FLW 962 "no violation at either corner, the routed database is kept as it is"
  write_db $output
  exit
}

# SNAPSHOT
# Nets whose pins change and cells that move are the ones rerouted.
proc snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [list $nets $places]
}
lassign [snapshot $block] nets_before places_before

# REPAIR
# Fill is taken out so that new buffers and resized cells find room, and goes back after.
# The routed database keeps no global routes that match its nets after detailed routing (RSZ-0074 during repair), so
# they are built again before the incremental session.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

lassign [snapshot $block] nets_after places_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 963 "[dict size $touched] nets rerouted"

# ROUTING
# The router's own run may leave violations that no iteration clears (a pin against an abutting macro), and the
# router would spend every iteration on them again, so the ECO route stops after ten.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 10 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners 5_4_eco_after
report_tns
report_wns
report_worst_slack -min
violations
write_db $output
