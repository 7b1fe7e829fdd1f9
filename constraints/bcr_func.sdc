set bcr_mode func
source [file join [file dirname [info script]] bcr.sdc]
