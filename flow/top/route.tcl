# ============================================================================
# route.tcl : global and detailed routes of the top
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
source flow/tile/summary.tcl
source flow/top/clock.tcl
set_thread_count $threads

read_db $build_dir/cts/$design.odb
read_signoff_corners
read_liberty -corner SS $tile_lib_ss
read_liberty -corner FF $tile_lib_ff
set ::SIGNOFF_MODE $timing_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $build_dir/route
set report $build_dir/route/$design

# Entries of a congestion or router report
proc violation_count {file} {
  if {![file exists $file]} { return 0 }
  set source [open $file]
  set count [regexp -all {violation type:} [read $source]]
  close $source
  return $count
}

# ----------------------------------------------------------------------------
# M7 over the tiles
# ----------------------------------------------------------------------------

# M7 carries only the supply straps over the tiles, so signals cross them
# on no layer at all.
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The rows on either side of the trunk band lose their horizontal trunk
# layer, so that the trunk runs in the band's straight tracks rather than
# along its buffers' rows, where the rails' stacks to M7 make it jog.
set core [$block getCoreArea]
set band [lmap y [trunk_band [expr {[$core yMin] + [ord::microns_to_dbu $spine_height]}]] { ord::dbu_to_microns $y }]
set x1 [ord::dbu_to_microns [$core xMin]]
set x2 [ord::dbu_to_microns [$core xMax]]
foreach {y1 y2} [list [expr {[lindex $band 0] - $trunk_margin}] [lindex $band 0] \
                      [lindex $band 1] [expr {[lindex $band 1] + $trunk_margin}]] {
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 1.0
}
global_route -congestion_iterations $route_iterations -congestion_report_file $report.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# No design repair here: on global routes it buffered some 45,000 nets into
# the tiles for edges far sharper than their views ask, and overflowed the
# spine. Placement and the tree stage have repaired slew and load.
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired placement is routed afresh, so that the guides and the
# overflow count cover every net.
file delete -force $report.congestion.rpt
global_route -congestion_iterations $route_iterations -congestion_report_file $report.congestion.rpt -allow_congestion

set overflow [violation_count $report.congestion.rpt]
estimate_parasitics -global_routing
set global_wns  [worst_slack -max -scene SS]
set global_hold [worst_slack -min -scene FF]
puts [format "route: global overflow %d, setup WNS %.1f ps at SS, hold %.1f ps at FF" $overflow $global_wns $global_hold]
if {$overflow > $route_max_overflow} { error "route: $overflow gcell edges overflow, see $report.congestion.rpt" }

set antennas [check_antennas]
if {$antennas} { error "route: $antennas antenna violations" }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
detailed_route {*}$route_args -output_drc $report.drc.rpt
set_extraction_rules_file $rc_rules

# ----------------------------------------------------------------------------
# Balance of the levels on extracted wires
# ----------------------------------------------------------------------------

# The routed trunk, delay chains and local trees each lose some ten ps to
# their estimates, by different amounts, so the chains are balanced again
# on the routed wires. A leaf net whose chain changed is routed afresh. The
# SDC picks its port reference from the extracted clock, as sign-off does.
extract_for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set tiles [tile_clock_pins $tile_cell]
set balance [level_balance $report.balance_routed.rpt $tiles $tile_summary]
for {set stop 0} {$stop < [llength $tiles]} {incr stop} {
  set chain($stop) [delay_chain $tiles $stop]
}
global_route -start_incremental
set changed [balance_chains $tiles $balance $delay_buffer]
set trimmed [trim_chains $tiles $balance $delay_sizes [lmap stop [lsort -integer [array names chain]] {
  expr {[delay_chain $tiles $stop] eq $chain($stop) ? $stop : [continue]}
}]]
# Changed chains may move to legal sites, and their nets are routed afresh.
set moved {}
for {set stop 0} {$stop < [llength $tiles]} {incr stop} {
  if {[delay_chain $tiles $stop] ne $chain($stop) || $stop in $trimmed} {
    foreach name [delay_chain $tiles $stop] {
      set inst [$block findInst $name]
      $inst setPlacementStatus PLACED
      lappend moved $inst
      foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
  }
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus FIRM }
global_route -end_incremental
if {$changed || [llength $trimmed]} {
  detailed_route {*}$route_args
}
puts "route: $changed delay buffers added or taken out, [llength $trimmed] chain heads resized on routed wires"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Hold is left to the ECO stage, which pads only the register inputs that
# miss it on the kit's extraction. The router's own hold pass added some
# 3,900 buffers for 69 ends here, and their wires broke the design rules in
# the link stages' regions.
repair_routed $routed_rounds $routed_setup_margin $route_args timing none

file delete $report.drc.rpt
check_routes $report.drc.rpt
set drc_count [violation_count $report.drc.rpt]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
write_verilog $build_dir/route/$design.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -scene SS -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scene FF -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.hold.rpt
report_clock_skew -scenes SS -digits 1 > $report.clock.rpt
report_clock_skew -scenes FF -digits 1 >> $report.clock.rpt

write_summary $report.summary [list \
  wns_ps             [format %.1f [worst_slack -max -scene SS]] \
  tns_ps             [format %.1f [total_negative_slack -max -scene SS]] \
  hold_wns_ps        [format %.1f [worst_slack -min -scene FF]] \
  hold_tns_ps        [format %.1f [total_negative_slack -min -scene FF]] \
  global_wns_ps      [format %.1f $global_wns] \
  global_hold_wns_ps [format %.1f $global_hold] \
  overflow           $overflow \
  drc                $drc_count \
  {*}[cell_figures]]
