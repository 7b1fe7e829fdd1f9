set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan twin of a flop: df* becomes sdf* and edf* becomes sedf*, at the
# same drive where the library has it.
proc scan_twin {name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> library kind drive]} {
    return NULL
  }
  foreach candidate [list ${library}s${kind}_$drive ${library}s${kind}_1] {
    set master [[ord::get_db] findMaster $candidate]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# SWAP
# The twin has two more pins than the flop, so the instance is made anew
# under the same name and every net goes back onto its pin.
set swapped {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  dict incr swapped "[[$inst getMaster] getName] -> [$twin getName]"
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

set total 0
dict for {swap count} $swapped {
  utl::info FLW 921 "$count x $swap"
  incr total $count
}
utl::info FLW 922 "$total flops swapped for scan flops"
