# Third timing ECO, on the second one's routed and extracted database, for the clock nets that are still
# slow once the detours of the first two rounds are routed again

set eco_round eco3
set eco_start eco2
source [file join [file dirname [info script]] eco.tcl]
