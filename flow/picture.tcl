# Picture of the placed block for the documents

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/$::env(DESIGN_TOP).placed.def
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 4.0 doc/$::env(DESIGN_TOP)_placed.png
