# Detailed routing with the H-tree's wires held (htree_hold.tcl); the router's last hook gives them back
source $::env(TOP_FLOW_DIR)/htree_hold.tcl
htree_hold $::env(RESULTS_DIR)/htree_wires.txt
