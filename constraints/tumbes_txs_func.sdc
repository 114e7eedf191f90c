# Tumbes-TXS functional mode, times in ps and loads in fF

set sched_period 869.5
set fab_period 800.0

set command_budget 305
set payload_budget 350
set credit_budget 390
set transmit_budget 390
set status_budget 435
set passthrough_budget 400
set other_budget 305

# Scan shift is a mode of its own, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tumbes_txs_common.tcl]
