source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files [lmap block $hard_blocks { file join $view_dir $block.lef }]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and the layers that the level shows, without taps.
set options [list -display_option {Layers/* false}]
foreach layer $image_layers {
    lappend options -display_option [list Layers/$layer true]
}
lappend options -display_option {Instances/Physical/* false}
save_image -resolution $image_resolution {*}$options $::env(IMAGE_PNG)
