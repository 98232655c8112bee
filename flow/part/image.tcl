source $::env(FLOW_DIR)/common/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and the straps only, without taps and the routing layers below M5.
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_PNG)
