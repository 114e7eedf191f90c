# Second timing ECO, on the first one's routed and extracted database. The first one's incremental route
# lengthens some nets that its repair did not touch, and this round repairs those.

set eco_round eco2
set eco_start eco
source [file join [file dirname [info script]] eco.tcl]
