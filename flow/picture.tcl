# Picture of a layout for the documents, drawn by the open OpenROAD from its DEF

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF_IN)

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Via4 false} \
    -display_option {Misc/Instances/Blockages true} \
    $::env(PICTURE_OUT)
