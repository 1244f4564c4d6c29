source $::env(PROJECT_FLOW)/clock_tree.tcl

# table srams
# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs well ahead of the registers around them. Their clock pins are taken
# off the net here and hung on the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 940 "[llength $::sram_clocks] SRAM clock pins held back from the tree"
