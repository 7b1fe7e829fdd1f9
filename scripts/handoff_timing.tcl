read_db $::env(ODB)
file mkdir [file dirname $::env(LIB)]

# ONE CORNER
# Only this corner's Liberty is loaded, so the view carries this corner's
# clock-to-output delays and not the slow ones.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

# CONSTRAINTS
# Without port drivers, which the model would count into every arc.
set ::bcr_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY) -cell_name bcr $::env(LIB)
