# ============================================================================
# layout.tcl : the router's own steps under the flow's names
# ============================================================================

# Clock tree, from the given cells if any, under the given nets only if any
proc build_clock_tree {max_skew useful_skew sink_slew ndr {buffers {}} {nets {}}} {
  set options [list -max_skew $max_skew]
  if {[llength $nets]} {
    lappend options -clk_nets $nets
  }
  if {$useful_skew ne ""} {
    lappend options -useful_skew $useful_skew
  }
  if {[llength $buffers]} {
    lappend options -buf_list $buffers
  }
  lappend options -max_sink_slew $sink_slew -apply_ndr $ndr
  clock_tree_synthesis {*}$options
}

# Timing repair on routed wires. Scope "every" takes any gain, "timing"
# leaves slew and load repair out. A hold margin of "none" leaves hold to a
# later stage.
proc repair_routed {rounds setup_margin route_args scope {hold_margin 0}} {
  set options [list -rounds $rounds -setup_margin $setup_margin]
  if {$hold_margin eq "none"} {
    lappend options -skip_hold
  } else {
    lappend options -hold_margin $hold_margin
  }
  switch -- $scope {
    every   { lappend options -all_gains }
    timing  { lappend options -skip_design }
    default { error "repair_routed: unknown scope $scope" }
  }
  repair_routed_timing {*}$options -repair_args {-skip_buffer_removal} -route_args $route_args
}

# Router's check of the routed wires
proc check_routes {drc_file} {
  detailed_route -check_only -output_drc $drc_file
}

# Extraction for timing
proc extract_for_timing {} {
  extract_parasitics -for_timing
}
