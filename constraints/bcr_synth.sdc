set bcr_mode func
source [file join [file dirname [info script]] bcr.sdc]

# SHIFT-MODE CAPTURE
# In test mode clk_core drives the clk_adc registers at the 50 ns shift
# period, so synthesis builds their logic for that period too, less the
# shift uncertainty and 8 ns for what layout adds, and not for 200 ns
# alone. Only synthesis reads this.
set_max_delay 40.0 -from [get_clocks clk_adc] -to [get_clocks clk_adc]
