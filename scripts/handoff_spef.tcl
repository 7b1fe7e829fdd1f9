read_db $::env(ODB)
file mkdir $::env(OUT)

# EXTRACTION
# The kit's calibre-derived rules, at the corner's RC.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RC).calibre
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
