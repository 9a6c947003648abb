# Abstract of the placed tile
read_db $::env(RESULTS_DIR)/3_place.odb
file mkdir $::env(WORK_HOME)/views
write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/views/$::env(DESIGN_NAME).lef
