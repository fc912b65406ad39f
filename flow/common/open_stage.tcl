# the database of the stage before, with its libraries, constraints and wire values
read_db $::env(STAGE_DIR)/$stage_input.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
