name,figure,value
tumbes_txs,bench_grants_per_kcycle,460
tumbes_txs,bench_tx_beats_per_kcycle,920
tumbes_txs,cell_area_um2,30539.3
tumbes_txs,core_area_um2,101042
tumbes_txs,die_area_um2,103846
tumbes_txs,hold_slack_ns,0.008708
tumbes_txs,period_ns,0.8695
tumbes_txs,power_mw,390.748
tumbes_txs,setup_slack_ns,0.014945
tumbes_txs,synth_cells,132058
tumbes_txs,wire_length_um,2.16482e+06
