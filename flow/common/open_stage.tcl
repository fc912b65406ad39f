# the database of the stage before, with its libraries, constraints and wire values
# Stages from the clock tree on time a fast corner beside the slow one.
set corners {}
if {[info exists ::env(FAST_LIB_FILES)]} {
    set corners {slow fast}
    define_corners {*}$corners
}
read_db $::env(STAGE_DIR)/$stage_input.odb
if {[llength $corners]} {
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
