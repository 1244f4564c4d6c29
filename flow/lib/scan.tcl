proc signal_pins { master } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(DFF|DHL|DLL)} [$master getName]] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size library] } {
    utl::error FLW 901 "[$inst getName] ([$master getName]) has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${size}_$library]
  if { $scan_master eq "NULL" } {
    utl::error FLW 902 "SDF${edge}x${size}_$library is not loaded"
  }

  # ASAP7 scan flops have only QN, so the swap keeps the polarity of the
  # plain QN flop. A flop with Q would need an inverter after it.
  if { [signal_pins $master] ne {CLK D QN} || [signal_pins $scan_master] ne {CLK D QN SE SI} } {
    utl::error FLW 903 "[$master getName] and [$scan_master getName] do not match pin for pin"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable

  # chains are stitched after placement
  set tie [odb::dbInst_create $block $tie_master ${name}_scan_tie]
  set low [odb::dbNet_create $block ${name}_scan_low]
  [$tie findITerm $tie_pin] connect $low
  [$scan findITerm SI] connect $low
  incr swapped
}

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set test [$inst findITerm SE]
  set old [$test getNet]
  if { $old eq $enable } {
    continue
  }
  $test disconnect
  $test connect $enable
  if { $old ne "NULL" && [llength [$old getITerms]] == 1 } {
    set driver [[lindex [$old getITerms] 0] getInst]
    if { [$driver getMaster] eq $tie_master } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}
utl::info FLW 904 "scan: $swapped flops swapped, $gates clock gates on scan_en"

# enable tree
# The functional constraints hold scan_en at 0, and the flow neither buffers
# a port under case analysis nor repairs a constant net. The enable is freed
# here, so that its port is buffered and its fanout gets a tree.
unset_case_analysis [get_ports scan_en]
