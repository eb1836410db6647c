# RESULT PIN BUFFERS
# Each partition's result valid, row and segment outputs (13 pins a partition) feed the crossbar's push select,
# which gates every write-buffer entry of the four groups, up to about 365 um from the pin. On run 19's trial global
# route a buffer at each of these 52 pins took the worst setup path into the write buffers from -99.6 to -60.5 ps
# before any repair, and the same repair then ended at +37.3 ps on the entry registers against +16.0 ps without
# them: the partition's output drives a short wire to a strong buffer instead of the whole tree.
#
# The buffer stands at the pin and is legalized with the rest; the placement stage's setup repair may size it.
proc buffer_partition_results {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "result buffers: no cell $master_name"
  }
  set pins {result_valid}
  foreach bus {result_row result_segment} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend pins "$bus\[$bit\]"
    }
  }
  set added 0
  foreach partition {0 1 2 3} {
    set inst [$block findInst u_partition_$partition]
    if {$inst eq "NULL"} {
      error "result buffers: no instance u_partition_$partition"
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "result buffers: u_partition_$partition/$pin is missing or unconnected"
      }
      set net [$iterm getNet]
      # The pin's own shape gives the place; the buffer goes just outside the partition's edge
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "result buffers: u_partition_$partition/$pin has no shape"
      }
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set margin [expr {2 * $dbu}]
      if {$y >= [$box yMax] - $margin} {
        set y [expr {[$box yMax] + $margin}]
      } elseif {$y <= [$box yMin] + $margin} {
        set y [expr {[$box yMin] - $margin}]
      } elseif {$x >= [$box xMax] - $margin} {
        set x [expr {[$box xMax] + $margin}]
      } else {
        set x [expr {[$box xMin] - $margin}]
      }
      set name "result_buffer_${partition}_[string map {[ _ ] {}} $pin]"
      set buffer [odb::dbInst_create $block $master $name]
      set buffered [odb::dbNet_create $block "${name}_in"]
      # The buffer takes the partition's pin; the old net, with all its loads, is driven by the buffer
      $iterm disconnect
      $iterm connect $buffered
      [$buffer findITerm A] connect $buffered
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  if {$added != 52} {
    error "result buffers: $added buffered, 52 expected"
  }
  puts "result buffers: $added partition result pins buffered with $master_name"
}
