read_db $::env(ODB)
file mkdir [file dirname $::env(DEF)]
write_def $::env(DEF)
