# picture of a placed or routed layout: LEF_FILES, DEF_FILE, IMAGE_FILE
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Physical*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 900 $::env(IMAGE_FILE)
exit
