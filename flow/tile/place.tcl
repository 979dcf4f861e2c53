# ============================================================================
# place.tcl : placement, scan stitching and repair of the tile
# ============================================================================

source flow/settings/asap7.tcl
source flow/settings/ibis_tile.tcl

read_db $build_dir/pdn/$design.odb
read_corner_libraries SS
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

# Each chain takes a column of the tile, west to east, and runs north on the
# column's west half and back south on its east half, in rows of four cell
# rows that it crosses alternately.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $flop_count / $scan_chains}] \
                            [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set order {}
  foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {up down} {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$east} { set row [lreverse $row] }
      foreach flop $row { lappend order [lindex $flop 2] }
      set east [expr {!$east}]
    }
  }

  lappend chains $order
}

# Each chain ends on the free flop nearest its scan_out pin. The link to the
# port is timed in the functional modes as well, and a chain that ended at
# the far end of its column missed the output budget. No tail is a
# synchronizer's first stage, so none ends a chain.
set ends [lmap order $chains { lindex $order end }]
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set best ""
  set best_distance 0
  foreach entry $flops {
    lassign $entry x y inst
    if {$inst in $tails || $inst in $ends} continue
    set head 0
    foreach pattern $synchronizer_heads { if {[string match $pattern [$inst getName]]} { set head 1 } }
    if {$head} continue
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend tails $best
}
set chains [lmap order $chains tail $tails {
  set order [lmap inst $order { if {$inst in $tails} continue; set inst }]
  linsert $order end $tail
}]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set link 0
set chain 0
foreach order $chains {
  set scan_in  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]

  set previous $scan_in
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN] scan_link_[incr link]]
  }

  # The port's tie or buffer gives way to a buffer from the chain's end.
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr loads }
      }
      if {!$loads} { odb::dbInst_destroy $driver }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  lassign [center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr chain
}
puts "scan: $flop_count flops in $scan_chains chains of [expr {$flop_count / $scan_chains}] or more"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Ties that lost their loads to the chains
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach pin [$inst getITerms] { if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr loads } }
    if {!$loads} { odb::dbInst_destroy $inst }
  }
}

# A buffer at every switching port, which sign-off asks for
buffer_ports -inputs -outputs
global_connect

# The fan-out limit also builds the scan_en tree.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup repair may not take out buffers, since it would also take the port
# buffers that sign-off asks for.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/place
set report $build_dir/place/$design

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set cells 0
set fast 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [format "wns_ps %.1f\ntns_ps %.1f\ncells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nutilization_pct %.1f" \
               [worst_slack -max] [total_negative_slack -max] \
               $cells [expr {100.0 * $fast / $cells}] $logic_area [expr {100 * $logic_area / $core_area}]]
set target [open $report.summary w]
puts $target $summary
close $target
puts $summary

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_verilog $build_dir/place/$design.v
