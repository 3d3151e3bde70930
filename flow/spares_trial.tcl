# ==============================================================================
# spares_trial.tcl: spare islands on a copy of the final database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage final 1

remove_fillers
insert_spare_islands $build/spare_islands.csv
spare_report

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

write_db  $build/spares.odb
write_def $build/spares.def
