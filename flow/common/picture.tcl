# Picture of a layout from its DEF

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.1 $::env(IMAGE)
