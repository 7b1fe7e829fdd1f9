source [file join [file dirname [info script]] measure_load.tcl]

# BANK PIN SLEW
# Worst slew at the banks' address and mask pins at one corner, against the
# limit that the kit's best driver beside a pin meets there (specification,
# Budgets: bank pin slew). The bank's own view allows 0.04 ns.
set corner $::env(MEASURE_CORNER)
set limits {ss_100C_1v60 0.065 tt_025C_1v80 0.045 ff_n40C_1v95 0.040}
set bank_view_limit 0.04
set failures 0

if {$bank_total == 0} {
  error "this level has no banks, so there are no bank pins to measure"
}
load_corner $corner 1

set banks [get_cells -hierarchical -filter "ref_name == $bank_macro"]
if {[llength $banks] != $bank_total} {
  error "[llength $banks] banks found, not $bank_total"
}
set pins [get_pins -of_objects $banks -filter "name =~ addr0* || name =~ addr1* || name =~ wmask0*"]
set expected [expr {$bank_total * 20}]
if {[llength $pins] != $expected} {
  error "[llength $pins] address and mask pins found, not $expected"
}

# Rise and fall, worst of both, with the derates of the constraints, which
# change delays and not slews.
set worst 0.0
set worst_pin ""
set over_view 0
set over_limit 0
set limit [dict get $limits $corner]
foreach pin $pins {
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value eq "" || ![string is double -strict $value]} {
      error "no $edge slew at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
  }
  if {$slew > $bank_view_limit} {
    incr over_view
  }
  if {$slew > $limit} {
    incr over_limit
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

puts [format "bank pins %d, over the view's %.2f ns: %d, over the limit: %d" \
        [llength $pins] $bank_view_limit $over_view $over_limit]
if {$worst > $limit} {
  puts [format "FAIL  bank pin slew %.3f ns at %s, limit %.3f ns, at %s" $worst $corner $limit $worst_pin]
  incr failures
} else {
  puts [format "pass  bank pin slew %.3f ns at %s, limit %.3f ns, at %s" $worst $corner $limit $worst_pin]
}
if {$failures > 0} {
  exit 1
}
