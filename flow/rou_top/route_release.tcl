# The held H-tree wires become ordinary wiring again, shape for shape, after detailed routing
htree_release $::env(RESULTS_DIR)/htree_wires.txt
