# The flow's constraints are the function's. Shift joins them as a second
# mode with a slow and a fast scene of its own, so that hold repair also
# sees the port and scan paths of shift, which the function never times.
# Setup is repaired in the function alone, since shift's setup is judged
# at sign-off. The first mode set takes over the constraints' default mode
# and drops them, so the function's are read again.
set ::clock_tree_built 1
set_mode func
source $::env(BCR_FLOW_SDC)

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(BCR_SHIFT_SDC)
set_mode func
