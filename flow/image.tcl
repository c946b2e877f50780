source $::env(BLOCK_DIR)/setup.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def $results/$stage.def

# cells and macros, with the grid above m5 left out since it would hide them
set options {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach supply {Power Ground} {
  lappend options -display_option [list "Nets/$supply" false]
}
save_image -resolution 0.1 {*}$options $results/$stage.png
