# Flow procedures

source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source $::env(KIT_CELLS)
set out $::env(OUT)

# Read the kit's views, and those of hardened blocks, at one corner.
proc read_views {corner} {
  foreach lef $::kit_lef {
    read_lef $lef
  }
  foreach block $::hardened {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
  foreach liberty [dict get $::kit_liberty $corner] {
    read_liberty $liberty
  }
  foreach block $::hardened {
    read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

# Open a stage's database with the functional constraints and wire RC.
proc load_stage {stage {corner slow}} {
  read_views $corner
  read_db $::out/$stage.odb
  read_sdc $::sdc_func

  # Free the scan controls, so that repair buffers their nets and the paths of
  # both modes are timed. Sign-off holds them by case analysis in each mode.
  unset_case_analysis [get_ports {scan_en scan_mode}]

  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    use_signal_layers
  }

  # Wire RC is the platform's until this design's own extraction gives a fit.
  source $::platform/setRC.tcl
  set_dont_use [concat $::kit_dont_use $::kit_hold]
}

# Route signals and clocks within the level's layer range.
proc use_signal_layers {} {
  set range $::min_signal_layer-$::max_signal_layer
  set_routing_layers -signal $range -clock $range
}

# Spread pins evenly along one side of the die, west to east or south to north.
proc spread_pins {names side layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      north { set location [list $position [expr {[$die yMax] / 1000.0}]] }
      south { set location [list $position [expr {[$die yMin] / 1000.0}]] }
      east { set location [list [expr {[$die xMax] / 1000.0}] $position] }
      west { set location [list [expr {[$die xMin] / 1000.0}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# List the instances of one master in instance-path order.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# List a level's pins that match a pattern, in bus order.
proc pins_matching {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Report timing and size to a stage's report file.
proc report_stage {stage} {
  set report [open $::out/$stage.rpt w]
  set block [ord::get_db_block]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts $report "stage $stage"
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.0f" $area]
  puts $report [format "utilisation_pct %.1f" [utilisation]]
  puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $report
  puts [exec cat $::out/$stage.rpt]
}

# Standard cells and macros over the core, in percent.
proc utilisation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}
