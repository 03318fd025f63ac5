# Picture of the placed layout for the documents, drawn by the open OpenROAD

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF_IN)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -resolution 3.0 $::env(PICTURE_OUT)
