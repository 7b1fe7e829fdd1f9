read_db $::env(ODB)

# CORNERS
# The slow and fast corners are loaded, as sign-off times them, so that
# the register chosen as the port budgets' reference sits near the mean
# clock arrival at both.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
# Read as the routed block reads them: the tree is built and the ports
# keep their drivers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# FLATTENED COPY
# The writer names a corner's library in the drivers and the bank derate.
# Those names differ from corner to corner, so the library is dropped from
# the drivers and the derate is given for the bank cell of any library, as
# in the sources. Both corners' derates then read alike, and one is kept.
set flat $::env(OUT_SDC).tmp
write_sdc -digits 4 $flat
set file [open $flat]
set lines [split [read $file] "\n"]
close $file
file delete $flat

set any_library {get_lib_cells \{[^/\}]+/}
set kept {}
set seen {}
foreach line $lines {
  regsub -all $any_library $line "get_lib_cells \{*/" line
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# A library name left outside the comments would tie the file to one corner.
foreach library [get_libs *] {
  set name [get_name $library]
  foreach line $kept {
    if {![string match "#*" $line] && [string first $name $line] >= 0} {
      error "library $name is still named in: $line"
    }
  }
}
foreach line $kept {
  if {[regexp {^\s*source\s} $line]} {
    error "the written constraints still source a file"
  }
}

set file [open $::env(OUT_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file
