# Tag slice, scan shift

set period 10000
set scan_enable 1
set typical_only_macros {fakeram_256x64 fakeregfile_64x64}

source [file join [file dirname [info script]] partition.sdc]
