# database for the next stage, DEF for the other tools
write_db $::env(STAGE_DIR)/$stage_output.odb
write_def $::env(STAGE_DIR)/$stage_output.def
