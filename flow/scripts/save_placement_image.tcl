# Picture of the placed design
read_db $::env(RESULTS_DIR)/3_place.odb
save_image -width 1600 -display_option {Nets/Signal false} $::env(REPORTS_DIR)/3_place.png
