# Extraction of an ECO round's database, in a session of its own: extract_parasitics drops the router's
# patches from the database in memory, so nothing is written back.
# Environment: DATABASE, PLATFORM_DIR, MACRO_LIBS, SPEF

source [file join [file dirname [file normalize [info script]]] read_libs.tcl]
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
