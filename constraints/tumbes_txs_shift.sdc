# Tumbes-TXS scan shift, times in ps and loads in fF

set sched_period 10000.0
set fab_period 10000.0

set command_budget 3000
set payload_budget 3000
set credit_budget 3000
set transmit_budget 3000
set status_budget 3000
set passthrough_budget 3000
set other_budget 3000

source [file join [file dirname [info script]] tumbes_txs_common.tcl]
