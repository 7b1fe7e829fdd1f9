read_db $::env(ODB)
file mkdir [file dirname $::env(SPEF)]

# EXTRACTION
# The kit's extraction rules at the corner's RC, as the project's own
# measurements extract them.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RC).calibre
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
