source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set built [regexp {^[456]_} [file tail $::env(VIEW_ODB)]]
set ::clock_tree_built $built
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
set spef [file rootname $::env(VIEW_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $built } {
  set_propagated_clock [all_clocks]
}

set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
utl::info FLW 960 "$library written from [file tail $::env(VIEW_ODB)] with corner $::env(CORNERS)"
