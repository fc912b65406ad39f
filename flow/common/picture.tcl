# picture of a layout: LEF_FILES, DEF_FILE, IMAGE_FILE
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 900 $::env(IMAGE_FILE)
exit
