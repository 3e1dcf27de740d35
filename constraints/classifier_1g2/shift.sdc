# the speed grade at 1.20 GHz
set ::core_period 833
source [file join [file dirname [info script]] ../classifier/shift.sdc]
