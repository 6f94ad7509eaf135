# rds_part floorplan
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
set core_top [expr {[$core yMax] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]

# Stack the banks at the east side from the top, pins facing south, with a pin
# channel below each.
set banks [instances_of $bank_master]
if {[llength $banks] != $bank_count} {
  error "floorplan: found [llength $banks] banks, expected $bank_count"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$master getWidth] / 1000.0}]
set bank_height [expr {[$master getHeight] / 1000.0}]
set bank_x [expr {floor(($core_right - $bank_halo - $bank_width) / 0.48) * 0.48}]
set bank_y [expr {$core_top - $bank_halo - $bank_height}]
foreach name $banks {
  set bank_y [expr {floor($bank_y / 0.42) * 0.42}]
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set bank_y [expr {$bank_y - $bank_pin_channel - $bank_height - 2 * $bank_halo}]
}

# Keep cells off the banks' edges. The pin channels stay open to cells, so that
# the registers of the bank ports sit right under the pins.
set bank_west [expr {$bank_x - $bank_halo_side}]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($bank_halo * 1000)}]
  set side [expr {round($bank_halo_side * 1000)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $bank_halo_side -halo_width_y $bank_halo

# Keep logic out of the channels between the banks but for a strip of rows
# under each bank's pins. The partition has no upright layer over a bank, so a
# net between two channels would have to run round the banks' west end. The
# blockages are soft, so that the global placer keeps to them while clock
# buffers may still stand in the channels, under the tree's branches.
foreach upper [lrange $banks 0 end-1] lower [lrange $banks 1 end] {
  set top [expr {[[[$block findInst $upper] getBBox] yMin] - round(($bank_halo + $bank_pin_strip) * 1000)}]
  set bottom [expr {[[[$block findInst $lower] getBBox] yMax] + round($bank_halo * 1000)}]
  [odb::dbBlockage_create $block [expr {round($bank_west * 1000)}] $bottom [$core xMax] $top] setSoft
}

# Clock at the north centre, which must lie west of the banks.
set centre [expr {$die_width / 2.0}]
if {$centre > $bank_west - 20.0} {
  error "floorplan: the north centre lies over the banks"
}
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre $die_height] \
  -pin_size {0.2 0.4} -force_to_die_boundary

# Controls, links and event strobes on the north edge west of the banks, in
# link order, split around the clock.
set north [concat [pins_matching core_rst_n] [pins_matching part_id*] [pins_matching scan_en] \
  [pins_matching scan_mode]]
for {set link 0} {$link < 3} {incr link} {
  lappend north lnk_valid\[$link\] lnk_verdict\[$link\]
  for {set bit [expr {32 * $link}]} {$bit < 32 * $link + 32} {incr bit} {
    lappend north lnk_object\[$bit\]
  }
}
set north [concat $north [pins_matching lnk_end*] [pins_matching evt_*]]
set half [expr {[llength $north] / 2}]
spread_pins [lrange $north 0 [expr {$half - 1}]] north $pin_layer_vertical 20.0 [expr {$centre - 5.0}]
spread_pins [lrange $north $half end] north $pin_layer_vertical [expr {$centre + 5.0}] [expr {$bank_west - 20.0}]

# results on the south edge
spread_pins [pins_matching res_*] south $pin_layer_vertical 20.0 [expr {$die_width - 20.0}]

# Chain and scan pins at equal heights on the west and east edges, below the
# lowest bank's pin channel.
set lowest [expr {$bank_y + $bank_height + $bank_halo}]
set chain_top [expr {min($lowest - 20.0, 300.0)}]
spread_pins [concat [pins_matching chain_in_*] [pins_matching scan_in*]] west $pin_layer_horizontal 40.0 $chain_top
spread_pins [concat [pins_matching chain_out_*] [pins_matching scan_out*]] east $pin_layer_horizontal 40.0 $chain_top

# Every pin must have a place.
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "floorplan: pin [$term getName] has no place"
  }
}

# Lengthen every pin into the die to its layer's minimum area, in steps of
# 0.1 um, since a pin that no wire widens is a shape of its own (rules M3.d,
# M4.d). The boxes are redrawn in place: placing the pins again moves them
# along crowded edges.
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
