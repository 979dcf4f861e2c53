# ============================================================================
# place.tcl : placement and repair of the top's own cells
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
set_thread_count $threads

read_db $build_dir/pdn/$design.odb
read_corner_libraries SS
read_liberty $tile_lib_ss
set ::SIGNOFF_MODE $timing_mode
read_sdc $sdc_file
set_wire_values $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Spine landmarks
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell && [regexp {(\d+)\D*$} [$inst getName] -> stop]} {
    set tile($stop) $inst
  }
}
set last_tile $tile([expr {$stops - 1}])

set core     [$block getCoreArea]
set spine_y1 [$core yMin]
set spine_y2 $spine_y1
foreach row [$block getRows] {
  set spine_y2 [expr {max($spine_y2, [[$row getBBox] yMax])}]
}
set spine_h  [expr {$spine_y2 - $spine_y1}]

# Mean x of a tile's pins that match any of the patterns
proc pin_center {inst patterns} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
        break
      }
    }
  }
  return [expr {$sum / $count}]
}

set west_middle [$tile([expr {$stops / 2 - 1}]) getBBox]
set east_middle [$tile([expr {$stops / 2}]) getBBox]
set anchor(order_point) [expr {([$west_middle xMax] + [$east_middle xMin]) / 2}]
set anchor(west_ring)   [pin_center $tile(0) {cw_in_* ccw_out_*}]
set anchor(east_ring)   [pin_center $last_tile {cw_out_* ccw_in_*}]
set anchor(ring_return) [pin_center $last_tile {rn_out_*}]

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# Each instance goes to the first guide that names it. Bus bits in instance
# names come escaped.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set key ""

  set index 0
  foreach {pattern from to depth} $spine_pipelines {
    if {[regexp $pattern $name -> stage]} {
      set key pipeline,$index,$stage
      break
    }
    incr index
  }

  set index 0
  foreach {pattern pin} $tile_copies {
    if {$key eq "" && [regexp $pattern $name -> stop]} {
      set key copy,$index,$stop
    }
    incr index
  }

  foreach {prefix half} $link_halves {
    if {$key ne "" || ![string match $prefix.* $name]} continue
    foreach {pattern fields} $link_stage_patterns {
      set values [regexp -inline $pattern $name]
      if {[llength $values] == 0} continue
      foreach field $fields value [lrange $values 1 end] { set $field $value }
      if {"pipe" in $fields} { set stage [expr {$pipe - 1}] }
      if {"valid_bit" in $fields} { set dir [expr {$valid_bit >= $link_cw_valid_low ? "cw" : "ccw"}] }
      set from_op [expr {($half eq "west") == ($dir eq "cw")}]
      set key link,$half,[expr {$from_op ? $stage + 1 : $link_stages - $stage}]
      break
    }
  }

  foreach {group patterns} [list register_port $register_block] {
    foreach pattern $patterns {
      if {$key eq "" && [string match $pattern $name]} { set key $group }
    }
  }

  if {$key ne ""} {
    dict lappend guided $key $inst
  }
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# A guide that would overlap an earlier one joins it.
proc guide {block name x width y1 y2 insts} {
  global guide_boxes
  set x1 [expr {round($x - $width / 2.0)}]
  set x2 [expr {$x1 + round($width)}]
  set region ""
  foreach {other box} [array get guide_boxes] {
    lassign $box ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { set region $other }
  }
  if {$region eq ""} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set guide_boxes($region) [list $x1 $y1 $x2 $y2]
  } else {
    set name "[$region getName] (joined)"
  }
  foreach inst $insts { $region addInst $inst }
  puts [format "place: %-16s %5d cells, x %7.1f um, %5.1f um wide" $name [llength $insts] \
    [um [expr {round($x)}]] [um [expr {round($width)}]]]
}

# Cluster wires run straight south from their pins, so no guide may stand
# across a tile's cluster pins: a guide there pushed their buffers aside and
# cost the outputs of u_tile_3 up to 40 ps (run T10).
set cluster_columns {}
for {set stop 0} {$stop < $stops} {incr stop} {
  set low  ""
  set high ""
  foreach iterm [$tile($stop) getITerms] {
    if {![string match cl_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  lappend cluster_columns [list [expr {$low - [dbu $cluster_margin]}] [expr {$high + [dbu $cluster_margin]}]]
}

proc clear_of_columns {x width} {
  global cluster_columns
  foreach column $cluster_columns {
    lassign $column low high
    if {$x + $width / 2 > $low && $x - $width / 2 < $high} {
      set west [expr {$low - $width / 2}]
      set east [expr {$high + $width / 2}]
      set x [expr {abs($x - $west) < abs($east - $x) ? $west : $east}]
    }
  }
  return $x
}

# The small pipelines keep to a band along the south edge, the larger
# groups to the spine above it, so that no two guides overlap.
set band_y [expr {$spine_y1 + [dbu $pipeline_band]}]

set insts  [dict get $guided register_port]
set width  [expr {max([dbu $stage_width], [cell_area $insts] / $register_density / ($spine_y2 - $band_y))}]
set anchor(register_port) [expr {[$core xMin] + $width / 2}]
guide $block register_port $anchor(register_port) $width $band_y $spine_y2 $insts

# Closing-link stages, position 1 next to the ordering point so that it
# stays compact, the others evenly spaced out to half a space before the
# end tile's ring pins
foreach {prefix half} $link_halves {
  set length [expr {$anchor(${half}_ring) - $anchor(order_point)}]
  set first  [expr {($length > 0 ? 1 : -1) * [dbu $link_first]}]
  set space  [expr {($length - $first) / ($link_stages - 0.5)}]
  for {set position 1} {$position <= $link_stages} {incr position} {
    set x [clear_of_columns [expr {$anchor(order_point) + $first + ($position - 1) * $space}] [dbu $stage_width]]
    guide $block ${half}_link_$position $x [dbu $stage_width] $band_y $spine_y2 \
      [dict get $guided link,$half,$position]
  }
}

set index 0
foreach {pattern from to depth} $spine_pipelines {
  set space [expr {($anchor($to) - $anchor($from)) / double($depth)}]
  for {set stage 0} {$stage < $depth} {incr stage} {
    set x [clear_of_columns [expr {$anchor($from) + ($stage + 0.5) * $space}] [dbu $pipeline_width]]
    guide $block pipeline_${index}_$stage $x [dbu $pipeline_width] $spine_y1 $band_y \
      [dict get $guided pipeline,$index,$stage]
  }
  incr index
}

set index 0
foreach {pattern pin} $tile_copies {
  for {set stop 0} {$stop < $stops} {incr stop} {
    set x [pin_center $tile($stop) [list $pin]]
    guide $block copy_${index}_$stop $x [dbu $pipeline_width] [expr {$spine_y2 - [dbu $pipeline_band]}] $spine_y2 \
      [dict get $guided copy,$index,$stop]
  }
  incr index
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Driving pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Buffer between an output port and the logic, made if missing. Its input
# is cut loose and a tie that fed it is removed.
proc output_buffer {block bterm master name} {
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm Y] connect $net
  }
  set input [$buffer findITerm A]
  set feed  [$input getNet]
  $input disconnect
  if {$feed ne "NULL"} {
    set source [net_driver $feed]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]] &&
        [llength [$feed getITerms]] == 1} {
      odb::dbInst_destroy [$source getInst]
    }
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $input
}

# Net behind an input port's buffer, buffered if the port had no loads
proc input_net {block bterm master name} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $block [$inst findITerm Y] ${name}_net]
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [output_net $block [$buffer findITerm Y] ${name}_net]
}

# Swap a synchronizer's first stage away from the end of a chain, with the
# nearest flop before it that is not one
proc clear_chain_end {order heads} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [string map {\\ {}} [[lindex $order $index] getName]]
    set head 0
    foreach pattern $heads {
      if {[string match $pattern $name]} { set head 1 }
    }
    if {$head} continue
    if {$index == $last} { return $order }
    set flop  [lindex $order $index]
    set order [lreplace $order $index $index [lindex $order $last]]
    return [lreplace $order $last $last $flop]
  }
  error "scan: a chain holds synchronizer stages only"
}

proc stitch {block first order} {
  global scan_net_count
  set previous $first
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN] scan_link_[incr scan_net_count]]
  }
  return $previous
}

set ring_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  switch -- $clock {
    ring_clk { lappend ring_flops [list [center_x $inst] $inst] }
    reg_clk  { lappend reg_flops  [list [center_x $inst] $inst] }
    default  { error "scan: [$inst getName] is clocked by $clock" }
  }
}

# Chains 0 to 7: from the last tile westward, the flops dealt out in turn
set scan_net_count 0
set buffer_master [$db findMaster $scan_buffer]
set ring_flops [lmap entry [lsort -integer -decreasing -index 0 $ring_flops] {lindex $entry 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  for {set index $chain} {$index < [llength $ring_flops]} {incr index $scan_chains} {
    lappend order [lindex $ring_flops $index]
  }
  set order [clear_chain_end $order $synchronizer_heads]
  set first [[$last_tile findITerm "scan_out\[$chain\]"] getNet]
  set end   [output_buffer $block [$block findBTerm "scan_out\[$chain\]"] $buffer_master scan_out_buffer_$chain]
  $end connect [stitch $block $first $order]
  puts "scan: chain $chain, [llength $order] top flops after the tiles"
}

# Chain 8: the reg_clk flops from the west edge
set order [lmap entry [lsort -integer -index 0 $reg_flops] {lindex $entry 1}]
set order [clear_chain_end $order $synchronizer_heads]
set first [input_net $block [$block findBTerm "scan_in\[$scan_chains\]"] $buffer_master scan_in_buffer_$scan_chains]
set end   [output_buffer $block [$block findBTerm "scan_out\[$scan_chains\]"] $buffer_master scan_out_buffer_$scan_chains]
$end connect [stitch $block $first $order]
puts "scan: chain $scan_chains, [llength $order] reg_clk flops"

# ----------------------------------------------------------------------------
# test_mode
# ----------------------------------------------------------------------------

# test_mode is held in every sign-off mode, so neither port buffering nor
# repair takes its net. It runs west to east as a chain of buffers, one at
# the port and one under each tile's pin, each driving the loads nearest it.
set test_net   [[$block findBTerm test_mode] getNet]
set test_loads [$test_net getITerms]
set port_box   [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set stage_x    [list [expr {[$port_box xMax] + [dbu 1.0]}]]
set stage_y    [list [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
for {set stop 0} {$stop < $stops} {incr stop} {
  lappend stage_x [pin_center $tile($stop) test_mode]
  lappend stage_y [expr {$spine_y2 - [dbu 2.0]}]
}
set test_master [$db findMaster $test_buffer]
set drive $test_net
set stage_nets {}
foreach x $stage_x y $stage_y {
  set index [llength $stage_nets]
  set buffer [odb::dbInst_create $block $test_master test_mode_stage_$index]
  $buffer setLocation $x [expr {$y - [$test_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $drive
  set drive [odb::dbNet_create $block test_mode_stage_${index}_net]
  [$buffer findITerm Y] connect $drive
  lappend stage_nets $drive
}
foreach iterm $test_loads {
  set box [$iterm getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set index 1} {$index < [llength $stage_x]} {incr index} {
    if {abs([lindex $stage_x $index] - $center) < abs([lindex $stage_x $nearest] - $center)} {
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $stage_nets $nearest]
}
puts "place: test_mode through [llength $stage_nets] buffers to [llength $test_loads] pins"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_connect
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup repair may not take out the port buffers, which sign-off asks for.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Repair sees no slew on nets that case analysis holds, and setup repair
# sizes their cells by function alone, so the cones of test_mode and
# scan_en are repaired for slew and load once more with both ports free.
# Reading the SDC again would not lift the case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/place
set report $build_dir/place/$design

report_checks -path_delay max -group_path_count 50 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report.setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set cells 0
set fast 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
  set cell_area [expr {$cell_area + $area}]
}
set core       [$block getCoreArea]
set spine_area [expr {double([$core dx]) * $spine_h}]
set core_area  [expr {double([$core dx]) * [$core dy]}]
puts [format "place: %d cells, %.1f%% SLVT, cell area %.1f um2, spine utilization %.1f%%, core utilization %.1f%%" \
  $cells [expr {100.0 * $fast / $cells}] [expr {$cell_area / 1e6}] \
  [expr {100 * $cell_area / $spine_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# The ordering point has no fence of its own: its neighbours on both sides
# are the first stages of the closing links, which centre it. A fence of its
# own piled its cells against the edges and crowded the routes there.
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match $order_point [$inst getName]]} {
    set sum [expr {$sum + [center_x $inst]}]
    incr count
  }
}
set op_offset [expr {$sum / $count - $anchor(order_point)}]
puts [format "place: ordering point, %d cells centred %.1f um from the middle channel" $count [um [expr {round($op_offset)}]]]

# Summary for the run table
set target [open $report.summary w]
puts $target [format "wns_ps %.1f\ntns_ps %.1f\ncells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nutilization_pct %.1f" \
  [worst_slack -max] [total_negative_slack -max] $cells [expr {100.0 * $fast / $cells}] \
  [expr {$cell_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $target

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $report.odb
write_def $report.def
write_verilog $report.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The kit's usual derating of every routing layer
set_global_routing_layer_adjustment $signal_layers 0.25
file delete -force $report.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt

if {abs($op_offset) > [dbu $order_tolerance]} {
  error "place: the ordering point lies [um [expr {round($op_offset)}]] um from the middle channel"
}
