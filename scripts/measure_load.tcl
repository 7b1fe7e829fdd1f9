set bank_macro sky130_sram_1kbyte_1rw1r_32x256_8
# bcr has nine banks, the register-file derivative none.
set bank_total [expr {[info exists ::env(MEASURE_BANKS)] ? $::env(MEASURE_BANKS) : 9}]
set platform_dir $::env(PLATFORM_DIR)
set macro_views $::env(MACRO_VIEWS)
set out_dir $::env(MEASURE_OUT)
file mkdir $out_dir

# DATABASE
# A DEF needs the views that the layout was made with.
set db_file $::env(MEASURE_DB)
if {[file extension $db_file] eq ".def"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $macro_views/$bank_macro.lef
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]

# Fill, decap and tap cells are left out of every area figure.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {__(fill|decap|tap)} [$master getName]]}]
}

# CORNERS
# The bank has a typical view only, so the slow copy stands in at tt.
set corners {
  ss_100C_1v60 {voltage 1.60 bank slow rc max}
  tt_025C_1v80 {voltage 1.80 bank slow rc nom}
  ff_n40C_1v95 {voltage 1.95 bank fast rc min}
}

proc load_corner {corner propagated} {
  global corners bank_macro macro_views platform_dir out_dir block
  if {![dict exists $corners $corner]} {
    error "unknown corner $corner, not one of [dict keys $corners]"
  }
  set view [dict get $corners $corner]
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $macro_views/${bank_macro}_[dict get $view bank].lib

  set ::clock_tree_built $propagated
  read_sdc $::env(MEASURE_SDC)

  # PARASITICS
  # A routed database is extracted with the kit's rules for the corner,
  # anything earlier is estimated from the placement.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $view rc].calibre
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/$corner.spef
    read_spef $out_dir/$corner.spef
    puts "corner $corner, parasitics extracted with rc [dict get $view rc]"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "corner $corner, parasitics estimated from the placement"
  }

  # An extracted net that drives a load must carry parasitics, or its
  # figures would be ideal. Estimates leave out constant nets, which the
  # clock script checks for its own nets.
  if {$routed} {
    set bare [unannotated_drivers]
    if {[llength $bare] > 0} {
      error "no parasitics on [llength $bare] driven nets, first [get_full_name [lindex $bare 0]]"
    }
  }
  return [dict get $view voltage]
}

# A clock port whose net reaches the register clock pins directly has no
# tree behind it yet.
proc clock_tree_present {} {
  set root [get_nets -of_objects [get_ports clk_core]]
  set loads [get_pins -of_objects $root -filter "direction == input"]
  return [expr {[llength $loads] <= 16}]
}

# Driver pins without parasitics whose net has a load
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    error "unreadable parasitics report: [string range $report 0 200]"
  }
  set drivers {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "driver $name of the parasitics report not found"
      }
      set pin [sta::get_port_pin $port]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend drivers $pin
    }
  }
  return $drivers
}
