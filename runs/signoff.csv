name,figure,value
tumbes_txs,bench_grants_per_kcycle,474
tumbes_txs,bench_tx_beats_per_kcycle,947
tumbes_txs,cell_area_um2,26067
tumbes_txs,core_area_um2,101042
tumbes_txs,die_area_um2,103846
tumbes_txs,hold_slack_ns,0.009239
tumbes_txs,period_ns,0.8695
tumbes_txs,power_mw,385.207
tumbes_txs,setup_slack_ns,0.029454
tumbes_txs,synth_cells,114512
tumbes_txs,wire_length_um,2.10863e+06
