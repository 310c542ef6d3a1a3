# Abstract LEF and one corner's Liberty of the placed level

# One corner only, and an SDC without driving cells: with several corners
# loaded every view takes the slow clock-to-output, and a driving cell on
# the clock port would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
