# Endpoint setup slack of one stage in one mode
source flow/lib.tcl
set stage $::env(STAGE)
set mode $::env(MODE)

# Open the stage as the flow timed it: placement with ideal clocks and one
# corner, the later stages with the tree built and both corners, so that
# the slow corner's wires carry sign-off's capacitance.
set corners [expr {$stage eq "4_place" ? "slow" : "slow fast"}]
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_views $corners
read_db $out/$stage.odb
read_sdc [set sdc_$mode]
use_signal_layers
source flow/layer_rc.tcl
corner_wire_rc $corners

# Estimate the stage's parasitics, or read the routed level's extraction at
# sign-off's slow-corner capacitance, 1.12 times the nominal rules.
switch $stage {
  4_place {
    estimate_parasitics -placement
  }
  5_cts {
    # The top's tree stage times its clock nets at Metal3's figures, which
    # its own clock script sets, so set them here too.
    if {$design eq "rds_top"} {
      foreach corner $corners {
        set_wire_rc -clock -corner $corner -layer Metal3
      }
    }
    estimate_parasitics -placement
  }
  6_groute {
    grt::read_segments $out/6_groute.segments
    estimate_parasitics -global_routing
  }
  final {
    exec $::env(PYTHON) flow/scale_spef.py $out/final.spef $out/endpoints_final_slow.spef --factor 1.12
    read_spef -corner slow $out/endpoints_final_slow.spef
    file delete $out/endpoints_final_slow.spef
  }
  default {
    error "endpoints: no parasitics for stage $stage"
  }
}

# Keep the worst slack of each endpoint over its path groups.
set scope [expr {[llength $corners] > 1 ? [list -corner slow] : {}}]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max {*}$scope -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
if {![dict size $worst]} {
  error "endpoints: $design $stage $mode: no constrained endpoint"
}

# Write one line per endpoint, worst first.
set file $out/endpoints_${stage}_$mode.csv
set stream [open $file.tmp w]
puts $stream "endpoint,slack_ns"
foreach {name slack} [lsort -real -stride 2 -index 1 $worst] {
  if {[regexp {[",]} $name]} {
    set name "\"[string map {\" \"\"} $name]\""
  }
  puts $stream [format "%s,%.4f" $name $slack]
}
close $stream
file rename -force $file.tmp $file
puts [format "endpoints: %s %s %s: %d endpoints, worst %.3f ns" $design $stage $mode [dict size $worst] \
  [lindex [lsort -real [dict values $worst]] 0]]
