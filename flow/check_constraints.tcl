# Constraint checks of a placed level in one mode
source flow/lib.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_views slow
read_db $out/$stage.odb

# Note every query of the constraints that finds nothing, and every port that
# gets a delay, a bound or a constant.
set unmatched {}
set covered [dict create set_input_delay {} set_output_delay {} set_max_delay {} set_case_analysis {}]
proc note_query {command code result operation} {
  if {$code == 0 && ![llength $result]} {
    lappend ::unmatched $command
  }
}
proc note_ports {command operation} {
  set name [lindex $command 0]
  set objects [uplevel 1 [list subst [lindex $command end]]]
  if {$name eq "set_max_delay"} {
    set from [lsearch -exact $command -from]
    set objects [expr {$from < 0 ? {} : [uplevel 1 [list subst [lindex $command [expr {$from + 1}]]]]}]
  }
  foreach object $objects {
    if {![catch {get_full_name $object} port]} {
      dict lappend ::covered $name $port
    }
  }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  trace add execution $query leave note_query
}
dict for {command ports} $covered {
  trace add execution $command enter note_ports
}
read_sdc [set sdc_$mode]
foreach query $queries {
  trace remove execution $query leave note_query
}
dict for {command ports} $covered {
  trace remove execution $command enter note_ports
}

# Every input needs a delay, a bound or a constant, and every output a delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare {}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  set term [[ord::get_db_block] findBTerm $name]
  if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set given [concat [dict get $covered set_input_delay] [dict get $covered set_max_delay] \
      [dict get $covered set_case_analysis] $clock_ports]
  } else {
    set given [dict get $covered set_output_delay]
  }
  if {$name ni $given} {
    lappend bare $name
  }
}

# timing set-up
source flow/layer_rc.tcl
estimate_parasitics -placement
set report $out/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $report

# Scan inputs stay open until the chains are stitched, so they are no finding.
# Nor is a hardened block's pin that check_setup lists although a bound times
# the path to it, as for the partitions' reset pins.
set findings {}
set section ""
foreach line [split [exec cat $report] "\n"] {
  if {![string match "  *" $line]} {
    set section $line
    continue
  }
  set name [string trim $line]
  if {[string match "*unconstrained endpoints*" $section]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      continue
    }
    if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
  }
  lappend findings "$section $name"
}

# verdict
puts "check_constraints: $design $mode at $stage"
foreach query $unmatched {
  puts "check_constraints: matches nothing: $query"
}
foreach port $bare {
  puts "check_constraints: no delay or bound: $port"
}
foreach finding $findings {
  puts "check_constraints: check_setup: $finding"
}
if {[llength $unmatched] || [llength $bare] || [llength $findings]} {
  puts "check_constraints: FAIL"
  exit 1
}
puts "check_constraints: PASS"
