source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

proc write_with_origin { path line } {
  set part [open $path.part]
  set text [read $part]
  close $part
  set file [open $path w]
  puts $file $line
  puts -nonewline $file $text
  close $file
  file delete $path.part
}

# The port budgets are measured on the built tree, so the parasitics are
# read before the constraints.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file rootname $::env(HANDOFF_ODB)].spef
set ::clock_tree_built 1

# constraints
# The flow variant holds the functional constraints with the flow's own
# additions, read as the step after the clock tree reads them. The layout was
# repaired against it from the tree on.
read_sdc $::env(HANDOFF_SDC)
set origin "constraints/[file tail $::env(HANDOFF_SDC)]"
if { $mode eq "flow" } {
  if { [info exists ::env(BLOCK_SDC_FLOW)] } {
    source $::env(BLOCK_SDC_FLOW)
    set origin "$origin and flow/$design/[file tail $::env(BLOCK_SDC_FLOW)]"
  } else {
    unset_case_analysis [get_ports scan_en]
    set origin "$origin with scan_en free"
  }
}
set_propagated_clock [all_clocks]

set written $out/${design}_$mode.sdc
write_sdc -no_timestamp $written.part
write_with_origin $written "# written by scripts/handoff/views.tcl from $origin on [file tail $::env(HANDOFF_ODB)]"
utl::info FLW 980 "[file tail $written] written from $origin"

# netlist with supply pins
# Physical-only cells are left out, as in the flow's own netlist, so that the
# two netlists differ only in their supply connections.
if { $mode eq "func" } {
  set netlist $out/${design}_supply.v
  write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $netlist.part
  write_with_origin $netlist "// written by scripts/handoff/views.tcl from [file tail $::env(HANDOFF_ODB)]"
  utl::info FLW 981 "[file tail $netlist] written"
}
