# PARTITION ABSTRACT
# The top's floorplan reads the partition's placement views, whose LEF came from the placed partition. Its
# obstructions cover the implant layers of the cells placed then, LVTN and LVTP, while the final partition also
# holds RVT and SLVT cells from its repairs, so the hand-off LEF blocks RVTN, RVTP, SLVTN and SLVTP as well, and
# sign-off compares the two. Here the partition's master in the top's database takes every obstruction of the
# hand-off LEF that it lacks. An obstruction of the master that the hand-off LEF does not have, or a size or pin
# that differs, stops the stage: those would need the top's floorplan again.
source flow/common/setup.tcl

read_db $::env(IN_DB)
set master [[ord::get_db] findMaster ldpc_partition]
if {$master eq "NULL"} {
  error "partition_abstract: no ldpc_partition master in $::env(IN_DB)"
}

# Hand-off LEF in a database of its own, after the technology LEF
set views [odb::dbDatabase_create]
odb::read_lef $views [lindex [read_list $::tech/lefs] 0]
odb::read_lef $views $::env(BLOCK_VIEWS)/ldpc_partition.lef
set handoff NULL
foreach lib [$views getLibs] {
  if {[set found [$lib findMaster ldpc_partition]] ne "NULL"} {
    set handoff $found
  }
}
if {$handoff eq "NULL"} {
  error "partition_abstract: no ldpc_partition in $::env(BLOCK_VIEWS)/ldpc_partition.lef"
}

proc obstructions {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $boxes]
}

proc pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# CHECKS
if {[$master getWidth] != [$handoff getWidth] || [$master getHeight] != [$handoff getHeight]} {
  error "partition_abstract: size [$master getWidth] x [$master getHeight] against [$handoff getWidth] x [$handoff getHeight]"
}
if {[pins $master] ne [pins $handoff]} {
  error "partition_abstract: the pins differ from the hand-off LEF"
}
set present [obstructions $master]
set wanted [obstructions $handoff]
foreach box $present {
  if {$box ni $wanted} {
    error "partition_abstract: obstruction $box is not in the hand-off LEF"
  }
}

# OBSTRUCTIONS
set tech [ord::get_db_tech]
set added 0
foreach box $wanted {
  if {$box ni $present} {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $master [$tech findLayer $layer] $x1 $y1 $x2 $y2
    puts "partition_abstract: obstruction $box added"
    incr added
  }
}
if {[obstructions $master] ne $wanted} {
  error "partition_abstract: the obstructions still differ after $added were added"
}
puts "partition_abstract: $added obstructions added"
write_db $::env(OUT_DIR)/partition_abstract.odb
