source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT)] 6_final.sdc
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# Sign-off's own extraction is read where it is given, one file for each
# corner, else the routed wires are extracted here.
proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
    }
  } else {
    set spef [file rootname $::env(ECO_OUTPUT)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}
define_process_corner -ext_model_index 0 X
read_parasitics

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::info FLW 981 "before the round, function: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
if {$setup_slack >= 0 && $hold_slack >= 0} {
  write_db $::env(ECO_OUTPUT)
  write_def [file rootname $::env(ECO_OUTPUT)].def
  puts "eco done: nothing to fix"
} else {
  # CELLS AS THEY STAND
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # EDITS
  # Fill and filler cells come out first and go back after routing, so that
  # the new wires and cells find room.
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -verbose
  source [file join [file dirname [info script]] modes.tcl]

  # Cells that setup repair resized or added are not wired yet, so the
  # extractor would refuse the layout. Hold repair works on the global
  # route's estimate instead.
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that only these move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 982 "[llength $changed] cells new or resized"

  # REROUTE
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
  }

  read_parasitics
  utl::info FLW 983 "after the round, function and shift: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
  write_db $::env(ECO_OUTPUT)
  write_def [file rootname $::env(ECO_OUTPUT)].def
  puts "eco done: [llength $changed] cells changed"
}
