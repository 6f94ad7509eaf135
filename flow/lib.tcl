# Flow procedures

source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source $::env(KIT_CELLS)
set out $::env(OUT)

# Read the kit's views, and those of hardened blocks, at one corner or more.
proc read_views {corners} {
  foreach lef $::kit_lef {
    read_lef $lef
  }
  foreach block $::hardened {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach liberty [dict get $::kit_liberty $corner] {
      read_liberty {*}$scope $liberty
    }
    foreach block $::hardened {
      read_liberty {*}$scope $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
}

# Read the functional constraints. Once the tree is built they are read with
# ::clock_tree_built set, so that the port budgets count from the mean clock
# arrival at the registers.
proc read_constraints {} {
  read_sdc $::sdc_func

  # Free the scan controls, so that repair buffers their nets and the paths of
  # both modes are timed. Sign-off holds them by case analysis in each mode.
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Open a stage's database with the functional constraints and wire RC.
proc load_stage {stage {corners slow}} {
  read_views $corners
  read_db $::out/$stage.odb
  read_constraints

  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    use_signal_layers
  }

  # Wire RC fitted from this design's own extraction (scripts/rc_fit.py), in
  # place of the platform's table: its resistance on Metal2 to Metal5 is five
  # times the extracted one.
  source flow/layer_rc.tcl
  corner_wire_rc $corners
  set_dont_use [concat $::kit_dont_use $::kit_hold]
}

# Scale the wire capacitance of each loaded corner as sign-off does, since
# the kit's extraction rules are nominal only: 1.12 times at the slow corner
# and 0.88 times at the fast one. With nominal figures the top's long paths
# read 0.47 ns better in the flow than in sign-off (run T5).
proc corner_wire_rc {corners} {
  if {[llength $corners] < 2} {
    return
  }
  set stream [open flow/layer_rc.tcl]
  set text [read $stream]
  close $stream
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} $text] {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    foreach {line kind resistance capacitance} [regexp -all -inline -line \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $text] {
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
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

# Centre of an instance in um.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Report timing and size to a stage's report file. Spare cells and their
# tie-offs are counted apart from the logic.
proc report_stage {stage {extra {}}} {
  set report [open $::out/$stage.rpt w]
  set block [ord::get_db_block]
  set area 0.0
  set cells 0
  set spare_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $cell_area}]
    } else {
      incr cells
      set area [expr {$area + $cell_area}]
    }
  }
  lassign [utilisation] logic spare
  puts $report "stage $stage"
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.0f" $area]
  puts $report [format "utilisation_pct %.1f" $logic]
  puts $report "spare_cells $spares"
  puts $report [format "spare_area_um2 %.0f" $spare_area]
  puts $report [format "spare_utilisation_pct %.2f" $spare]
  puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict for {key value} $extra {
    puts $report "$key $value"
  }
  close $report
  puts [exec cat $::out/$stage.rpt]
}

# Standard cells and macros over the core, in percent, for the logic and the
# spare cells apart.
proc utilisation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  set spare 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
      set spare [expr {$spare + $cell_area}]
    } else {
      set used [expr {$used + $cell_area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [list [expr {100.0 * $used / $core_area}] [expr {100.0 * $spare / $core_area}]]
}

# Arrival of one clock at its registers at each corner: count, earliest,
# mean and latest, in ns. Clock gates and macros are no sinks here.
proc clock_arrivals {clock} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    return {}
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  set found {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set found $corner [list [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values]]
  }
  return $found
}

# Figures of each clock's arrivals for a stage report.
proc clock_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner arrival} [clock_arrivals $name] {
      lassign $arrival count earliest mean latest
      dict set figures ${name}_${corner}_sinks $count
      dict set figures ${name}_${corner}_latency_ns [format %.3f $mean]
      dict set figures ${name}_${corner}_skew_ns [format %.3f [expr {$latest - $earliest}]]
    }
  }
  return $figures
}

# Cells that drive the clock network below each clock port, by master, and
# the largest fanout of a clock net. Registers and macros end the walk.
proc clock_network {port} {
  set masters [dict create]
  set fanout 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
        dict incr masters $master
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  return [list $masters $fanout]
}

# Stop when a clock network holds a cell outside the clock cell list or a net
# with more sinks than the kit allows.
proc check_clock_network {port} {
  lassign [clock_network $port] masters fanout
  set stray [lmap master [dict keys $masters] {expr {$master in $::kit_clock ? [continue] : $master}}]
  puts "clock: $port: [dict size $masters] kinds of cell, largest fanout $fanout: $masters"
  if {[llength $stray] || $fanout > $::clock_fanout} {
    error "clock: $port: cells outside the clock list {$stray} or fanout $fanout over $::clock_fanout"
  }
  return [list ${port}_clock_cells [tcl::mathop::+ 0 {*}[dict values $masters]] ${port}_clock_fanout $fanout]
}

# Congested global-route cells that a congestion report lists.
proc congestion_figures {report} {
  set count 0
  if {[file exists $report]} {
    set count [regexp -all {violation type} [exec cat $report]]
  }
  return [list congested_gcells $count]
}

# Markers in a detailed router's report.
proc drc_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

# The instance pin that drives a net, or an empty string for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
