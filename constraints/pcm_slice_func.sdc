# Tag slice, functional mode

set period 1000
set scan_enable 0
set typical_only_macros {fakeram_256x64 fakeregfile_64x64}

source [file join [file dirname [info script]] partition.sdc]
