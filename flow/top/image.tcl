source $::env(FLOW_DIR)/common/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files $::env(VIEW_DIR)/attn_part.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, partitions and regions, without wires and taps.
save_image -resolution 0.25 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
