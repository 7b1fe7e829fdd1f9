set bcr_mode shift
source [file join [file dirname [info script]] bcr.sdc]
