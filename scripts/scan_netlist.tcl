read_db $::env(ODB)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill, decap) carry no function, so they
# are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}

# A net named like an instance is renamed, because Verilog keeps nets and
# instances in one name space and the simulator rejects the pair. The
# database is not saved, so only the netlist sees the new names.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 961 "$renamed nets renamed apart from instances of the same name"

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
