# Miss buffer, functional mode

set period 1000
set scan_enable 0
set typical_only_macros {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

source [file join [file dirname [info script]] partition.sdc]
