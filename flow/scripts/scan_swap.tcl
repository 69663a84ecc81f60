# Scan flop swap: every DFFHQN becomes the SDFH of the same drive, with SE on scan_en.
# Synchroniser first stages stay plain flops, so no chain can end on one. SI is held on
# the flop's own D net until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match "*stage1_q*" $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # pin nets of the old flop
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach term {D CLK QN} {
    [$scan_inst findITerm $term] connect [dict get $nets $term]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

# Clock gates are held open by scan_mode while the chains shift. Synthesis tied SE low; the
# tie cell goes once nothing else uses its net.
set scan_mode [[$block findBTerm scan_mode] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set tie_net [$enable_pin getNet]
  $enable_pin disconnect
  $enable_pin connect $scan_mode
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
  }
}

puts "scan_swap: $swapped flops swapped, $kept synchroniser first stages kept, $gates clock gates on scan_mode"
