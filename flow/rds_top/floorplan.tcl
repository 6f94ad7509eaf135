# rds_top floorplan
source flow/lib.tcl
load_stage 1_synth

# Strip the buffers of logic mapping, which placement repair rebuilds where the
# wires need them.
remove_buffers

# outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/tracks.tcl
use_signal_layers
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {$die_width / 2.0}]

# Partitions west to east in the partition band, 30 um apart.
set parts [instances_of rds_part]
if {[llength $parts] != $part_count} {
  error "floorplan: found [llength $parts] partitions, expected $part_count"
}
set x $west_end
foreach name $parts {
  place_macro -macro_name $name -location [list $x $part_band_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $part_width + $part_channel}]
}

# Reorder banks in one row on the south edge, mirrored so that their pins face
# north, two each side of the centre gap.
set banks [instances_of $bank_master]
if {[llength $banks] != $bank_count} {
  error "floorplan: found [llength $banks] banks, expected $bank_count"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$master getWidth] / 1000.0}]
set bank_y [expr {ceil(([$core yMin] / 1000.0 + $bank_halo) / 0.42) * 0.42}]
set west_edge [expr {floor(($centre - $centre_gap / 2.0 - $bank_halo - 2 * $bank_width - $bank_spacing) / 0.48) * 0.48}]
set east_edge [expr {ceil(($centre + $centre_gap / 2.0 + $bank_halo) / 0.48) * 0.48}]
set places [list $west_edge [expr {$west_edge + $bank_width + $bank_spacing}] \
  $east_edge [expr {$east_edge + $bank_width + $bank_spacing}]]
foreach name $banks x $places {
  set x [expr {round($x / 0.005) * 0.005}]
  place_macro -macro_name $name -location [list $x $bank_y] -orientation MX
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep cells off the banks' edges and out of the partitions' surroundings.
# Rows stop 4 um short of the macros' sides, since at 2 um the rows' NWell
# came within 1.8 um of the banks' own (rule NW.b1, 80 markers in run T6).
foreach name [concat $banks $parts] {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($bank_halo * 1000)}]
  set side [expr {round($bank_halo_side * 1000)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $bank_halo_side -halo_width_y $bank_halo

# Remove the rows in the channels between partitions, which carry wires only.
# Their rails would lie between the grid's straps with nothing to feed them.
set band_low [expr {round(($part_band_bottom - $bank_halo) * 1000)}]
set band_high [expr {round(($part_band_top + $bank_halo) * 1000)}]
set west_part [expr {round($west_end * 1000)}]
set east_part [expr {round(($die_width - $east_end) * 1000)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high && [$box xMin] >= $west_part && [$box xMax] <= $east_part} {
    odb::dbRow_destroy $row
  }
}

# Clocks, resets, ring and test pins on the west edge, the core clock highest
# since its trunk runs in the north band.
set west [concat [pins_matching scan_in*] [pins_matching scan_out*] [pins_matching scan_en] \
  [pins_matching scan_mode] [pins_matching ring_out_*] [pins_matching ring_in_*] \
  [pins_matching ring_rst_n] [pins_matching ring_clk] [pins_matching core_rst_n] [pins_matching core_clk]]
spread_pins $west west $pin_layer_horizontal [expr {$part_band_bottom + 10.0}] [expr {$die_height - 10.0}]

# Links on the north edge in link order, each group of three over its partition.
for {set part 0} {$part < $part_count} {incr part} {
  set box [[$block findInst [lindex $parts $part]] getBBox]
  set north {}
  for {set link [expr {3 * $part}]} {$link < 3 * $part + 3} {incr link} {
    set north [concat $north [pins_matching rx${link}_valid] [pins_matching rx${link}_data*]]
  }
  spread_pins $north north $pin_layer_vertical [expr {[$box xMin] / 1000.0 + 20.0}] [expr {[$box xMax] / 1000.0 - 20.0}]
}

# output links on the south edge in the centre gap
set south [concat [pins_matching tx0_*] [pins_matching tx1_*]]
spread_pins $south south $pin_layer_vertical [expr {$centre - $centre_gap / 2.0 + 5.0}] \
  [expr {$centre + $centre_gap / 2.0 - 5.0}]

# Every pin must have a place.
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "floorplan: pin [$term getName] has no place"
  }
}

# Lengthen every pin into the die to its layer's minimum area, in steps of
# 0.1 um, since a pin that no wire widens is a shape of its own (rule M4.d,
# 25 markers on the output pins in run T6).
set die [$block getDieArea]
foreach term [$block getBTerms] {
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set upright [expr {$y0 == [$die yMin] || $y1 == [$die yMax]}]
  set along [expr {($upright ? $x1 - $x0 : $y1 - $y0) / 1000.0}]
  set depth [expr {round(1000 * ceil([$layer getArea] / $along * 10.0 - 1e-6) / 10.0)}]
  if {$depth <= ($upright ? $y1 - $y0 : $x1 - $x0)} {
    continue
  }
  if {$y0 == [$die yMin]} { set y1 [expr {$y0 + $depth}] }
  if {$y1 == [$die yMax]} { set y0 [expr {$y1 - $depth}] }
  if {$x0 == [$die xMin]} { set x1 [expr {$x0 + $depth}] }
  if {$x1 == [$die xMax]} { set x0 [expr {$x1 - $depth}] }
  set status [$pin getPlacementStatus]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
}

# Replace registers by scan registers now, since the replacement fails once
# the power grid is built.
scan_replace

# spread tie cells
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout [get_name [get_property [lindex [get_lib_cells [lindex [split $tie /] 0]] 0] library]]/$tie
}

report_stage 2_floorplan
write_db $out/2_floorplan.odb
