# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour with its enable on scan_en. The chains are stitched
# by location after global placement, so SI stays open here.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Only the reset synchronizers may keep a flop without a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] && ![string match "DFFASRHQNx1_*" $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
puts "scan swap: $swapped flops"
