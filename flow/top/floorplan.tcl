# ============================================================================
# floorplan.tcl : die, tile row, rows, taps and pins of ibis_top
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
set_thread_count $threads

read_technology
read_lef $tile_lef
read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Multiple of a grid at or above (or below) a value, in microns
proc snap {value grid {mode up}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$mode eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps * $grid * 1000.0) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set site ""
foreach lib [$db getLibs] {
  if {$site eq "" || $site eq "NULL"} { set site [$lib findSite $site_name] }
}
set site_w [um [$site getWidth]]
set row_h  [um [$site getHeight]]

set tile_master [$db findMaster $tile_cell]
set tile_w [um [$tile_master getWidth]]
set tile_h [um [$tile_master getHeight]]

set tile_pitch [expr {$tile_m7_pitches * $m7_pitch}]
set gap        [expr {$tile_pitch - $tile_w}]
if {$gap < $min_channel || $gap > $channel} {
  error [format "floorplan: a tile %.3f um wide leaves a channel of %.3f um at the pitch of %.3f um, outside %.1f to %.1f um" \
    $tile_w $gap $tile_pitch $min_channel $channel]
}
set tile_x0    [snap $edge_space $tile_grid]
set spine_top  [expr {$core_margin + [snap $spine_height $row_h]}]
set tile_y     [expr {$spine_top + $tile_halo}]
set die_w      [snap [expr {2 * $tile_x0 + ($stops - 1) * $tile_pitch + $tile_w}] $site_w]
set die_h      [expr {$tile_y + [snap $tile_h $row_h] + $core_margin}]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um at a pitch of %.3f um (channel %.3f um), spine %.3f um" \
  $die_w $die_h $tile_w $tile_h $tile_pitch [expr {$tile_pitch - $tile_w}] [expr {$spine_top - $core_margin}]]

# ----------------------------------------------------------------------------
# Die and tile row
# ----------------------------------------------------------------------------

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Tiles by the stop number at the end of their instance names
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell && [regexp {(\d+)\D*$} [$inst getName] -> stop]} {
    lappend tiles [list $stop $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != $stops || [lindex $tiles end 0] != $stops - 1} {
  error "floorplan: expected stops 0 to [expr {$stops - 1}], found [llength $tiles] tiles"
}

foreach entry $tiles {
  lassign $entry stop inst
  set x [expr {$tile_x0 + $stop * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set tile($stop) $inst
}

# Rows stay in the spine, so that the channels and the band of the tiles
# hold no cells and need no taps.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [dbu $spine_top]} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block 0 [dbu $spine_top] [dbu $die_w] [dbu $die_h]

# A band of the spine without rows, and so without rails or their stacks up
# to M7, keeps straight M3 to M6 tracks along the die for the clock trunk.
set band_center [expr {$core_margin + [snap [expr {$trunk_height * ($spine_top - $core_margin)}] $row_h]}]
set band_y1 [dbu [expr {$band_center - $trunk_band / 2}]]
set band_y2 [dbu [expr {$band_center + $trunk_band / 2}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y2 && [$box yMax] > $band_y1} {
    odb::dbRow_destroy $row
  }
}
puts [format "floorplan: trunk band %.3f to %.3f um" [um $band_y1] [um $band_y2]]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Cluster pins
# ----------------------------------------------------------------------------

# Stop k's bits of each cluster port lie on the south edge right under the
# tile pin that they feed, on its layer.
foreach mterm [$tile_master getMTerms] {
  dict incr bus_width [regsub {\[\d+\]$} [$mterm getName] ""]
}
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(cl_\w+)\[(\d+)\]$} $name -> bus bit]} {
    continue
  }
  set width [dict get $bus_width $bus]
  set stop  [expr {$bit / $width}]
  set pin   [expr {$width == 1 ? $bus : "$bus\[[expr {$bit % $width}]\]"}]
  set shape [lindex [[lindex [[[$tile($stop) findITerm $pin] getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x     [um [expr {([$shape xMin] + [$shape xMax]) / 2 + [lindex [$tile($stop) getLocation] 0]}]]
  set size  [list [um [expr {[$shape xMax] - [$shape xMin]}]] $pin_length]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
  lappend placed $name
}

# ----------------------------------------------------------------------------
# Other pins
# ----------------------------------------------------------------------------

# Ring clock and reset at the middle of the south edge, under the channel
# between the middle tiles
set width [um [[[$db getTech] findLayer $south_layer] getWidth]]
set x [expr {$die_w / 2 - 0.48 * ([llength $south_pins] - 1) / 2.0}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $south_layer -location [list $x 0] -pin_size [list $width $pin_length] \
    -force_to_die_boundary
  set x [expr {$x + 0.48}]
  lappend placed $name
}

# Register port, its clock and reset, scan and test on the west edge, over
# the spine's height
set west {}
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach pattern $west_pins {
  foreach name $names {
    if {[string match $pattern $name] && $name ni $west} { lappend west $name }
  }
}
set width [um [[[$db getTech] findLayer $west_layer] getWidth]]
set step  [expr {($spine_top - 2 * $core_margin) / [llength $west]}]
set y     [expr {$spine_top - $core_margin}]
foreach name $west {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -pin_size [list $pin_length $width] \
    -force_to_die_boundary
  set y [expr {$y - $step}]
  lappend placed $name
}

set missing [lmap name $names {expr {$name in $placed ? [continue] : $name}}]
if {[llength $missing] > 0} {
  error "floorplan: [llength $missing] ports have no place, first [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
file mkdir $build_dir/floorplan
write_db  $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
