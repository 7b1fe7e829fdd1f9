set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

read_db $::env(CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# CONSTRAINTS
# Every object that the constraints name must exist: a warning while they
# are read means that some command matched nothing.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [sta::redirect_string_end]
if {$read_error} {
  fail "constraints stop: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

# A forwarded clock's port is an endpoint that no delay constrains, and its
# clock is what times it, so it is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set warning ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    continue
  }
  set object [string trim $line]
  if {$warning ne "" && $object ne "" && $object ni $clock_ports} {
    fail "check_setup: $object ($warning)"
  }
}

# BANKS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 9} {
  fail "[llength $banks] banks, not nine"
}
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$bank getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$bank getOrient] ni {R0 MX}} {
    fail "$name is turned [$bank getOrient]"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $bank && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach {pin net} {vccd1 VDD vssd1 VSS} {
    set supply [[$bank findITerm $pin] getNet]
    if {$supply eq "NULL" || [$supply getName] ne $net} {
      fail "$name/$pin is not on $net"
    }
  }
}

# Standard cells sit on their rows only after detailed placement. Before
# it, the grid is checked with the banks alone.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
if {$legal && [catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
    fail "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}

if {[llength $failures] > 0} {
  puts "flow checks failed: [llength $failures]"
  exit 1
}
puts "flow checks passed"
