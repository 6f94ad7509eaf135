# rds_top antenna diodes at the partitions' pins

# The partition's abstract states no antenna values, so wires across its
# edge can break the rule in the GDS while check_antennas passes. Put a diode
# beside each partition input, on the top's side of the pin, and beside each
# gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set count 0
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode "antenna_part_$::count"]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  incr ::count
}
foreach name [instances_of rds_part] {
  set part [$block findInst $name]
  set edge [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      if {[$box yMax] >= [$edge yMax]} {
        set y [expr {[$edge yMax] / 1000.0 + 2.0}]
      } elseif {[$box yMin] <= [$edge yMin]} {
        set y [expr {[$edge yMin] / 1000.0 - 6.0}]
      } elseif {[$box xMin] <= [$edge xMin]} {
        set x [expr {[$edge xMin] / 1000.0 - 4.0}]
      } else {
        set x [expr {[$edge xMax] / 1000.0 + 2.0}]
      }

      # The channels between partitions have no rows: their pins' diodes
      # sit in the partitions' neighbours, not here.
      if {$x > $west_end && $x < $die_width - $east_end && $y > $part_band_bottom && $y < $part_band_top} {
        continue
      }
      place_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [centre [$load getInst]] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "groute: $count antenna diodes at the partitions' pins"
detailed_placement
global_connect
