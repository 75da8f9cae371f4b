set ::SIGNOFF_MODE shift
source [file join [file dirname [info script]] denc_top.sdc]
