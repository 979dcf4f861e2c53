# ============================================================================
# floorplan.tcl : outline, rows, taps and pins of the tile
# ============================================================================

source flow/settings/asap7.tcl
source flow/settings/ibis_tile.tcl

read_technology
read_corner_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file
set_wire_values

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which the next stage
# puts in.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
array set scan_twin $scan_flop_map
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site ""
foreach lib [$db getLibs] {
  if {$site eq "" || $site eq "NULL"} { set site [$lib findSite $site_name] }
}
set site_w    [expr {[$site getWidth] / double($dbu)}]
set row_h     [expr {[$site getHeight] / double($dbu)}]
set core_h    [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set rows      [expr {int(ceil($core_h / $row_h))}]
set core_h    [expr {$rows * $row_h}]
set core_w    [expr {$cell_area / $utilization / $core_h}]

# A tile narrower than the top's pitch allows keeps its area in fewer rows.
if {$core_w + 2 * $core_margin < $min_die_width} {
  puts "floorplan: widened from [format %.2f $core_w] um for the top's pitch"
  set core_w [expr {$min_die_width - 2 * $core_margin}]
  set rows   [expr {int(ceil($cell_area / $utilization / $core_w / $row_h))}]
  set core_h [expr {$rows * $row_h}]
}

# Every pin must fit on the south edge.
set pin_count [llength [$block getBTerms]]
set pin_span  [expr {$pin_count * $pin_min_pitch + 2 * ($pin_edge_space + $core_margin)}]
if {$core_w + 2 * $core_margin < $pin_span} {
  puts "floorplan: widened from [format %.2f $core_w] um for $pin_count pins"
  set core_w [expr {$pin_span - 2 * $core_margin}]
}
set sites  [expr {int(ceil($core_w / $site_w))}]
set core_w [expr {$sites * $site_w}]
set die_w  [expr {$core_w + 2 * $core_margin}]
set die_h  [expr {$core_h + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
        $cell_area $core_w $core_h $rows [expr {100 * $cell_area / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of one port, in ascending order
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      lappend bits [list -1 $pin]
    } elseif {[string first "$name\[" $pin] == 0 && [string index $pin end] eq "\]"} {
      set bit [string range $pin [string length $name]+1 end-1]
      if {[string is integer -strict $bit]} { lappend bits [list $bit $pin] }
    }
  }
  if {![llength $bits]} { error "floorplan: no port $name" }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

set order {}
foreach {group names} $pin_groups {
  foreach name $names { lappend order {*}[port_bits $block $name] }
}
if {[llength $order] != $pin_count || [llength [lsort -unique $order]] != $pin_count} {
  error "floorplan: the pin groups hold [llength $order] pins, the tile has $pin_count"
}

# Even pins on the first layer, odd ones on the second, each on a track
proc layer_tracks {block layer} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  $grid getGridX
}

set tracks(0) [layer_tracks $block [lindex $pin_layers 0]]
set tracks(1) [layer_tracks $block [lindex $pin_layers 1]]
set first [expr {($core_margin + $pin_edge_space) * $dbu}]
set last  [expr {($die_w - $core_margin - $pin_edge_space) * $dbu}]
set pitch [expr {($last - $first) / double($pin_count - 1)}]

set index 0
array set used {}
foreach pin $order {
  set side  [expr {$index % 2}]
  set layer [lindex $pin_layers $side]
  set want  [expr {$first + $index * $pitch}]
  set best  ""
  foreach x $tracks($side) {
    if {$x < $want - 2 * $pitch} continue
    if {[info exists used($side,$x)]} continue
    if {$best eq "" || abs($x - $want) < abs($best - $want)} { set best $x }
    if {$x > $want + 2 * $pitch} break
  }
  if {$best eq ""} { error "floorplan: no free $layer track for $pin" }
  set used($side,$best) 1
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $pin -layer $layer \
    -location [list [expr {$best / double($dbu)}] [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length]
  incr index
}
puts "floorplan: $pin_count pins on the south edge, [format %.1f [expr {$pitch / $dbu * 1000}]] nm apart"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

file mkdir $build_dir/floorplan
write_db  $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
