name,figure,value
tumbes_txs,bench_grants_per_kcycle,473
tumbes_txs,bench_tx_beats_per_kcycle,946
tumbes_txs,cell_area_um2,27139.8
tumbes_txs,core_area_um2,101042
tumbes_txs,die_area_um2,103846
tumbes_txs,hold_slack_ns,0.002448
tumbes_txs,period_ns,0.8695
tumbes_txs,power_mw,385.751
tumbes_txs,setup_slack_ns,0.01999
tumbes_txs,synth_cells,119794
tumbes_txs,wire_length_um,2.0503e+06
