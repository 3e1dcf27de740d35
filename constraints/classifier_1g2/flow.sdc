# the speed grade at 1.20 GHz; the flow reads a copy of this file, so the shared one is found from the project root
set ::core_period 833
source [file join $::env(PROJECT_ROOT) constraints/classifier/flow.sdc]
