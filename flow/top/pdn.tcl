# ============================================================================
# pdn.tcl : power grid of ibis_top from the bumps to the tiles
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
set_thread_count $threads

read_db $build_dir/scan/$design.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails reach M7 directly, so M3 to M6 over the spine stay free for the
# hop bundles apart from one via stack at each rail and strap crossing. The
# M7 straps are drawn below, and a second pass adds the vias to them.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch [expr {2 * ($m8_width + $m8_spacing)}] -offset [expr {$m8_spacing / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch [expr {2 * ($m9_width + $m9_spacing)}] -offset [expr {$m9_spacing / 2}]

add_pdn_connect -grid top -layers {M1 M2}
# Default V8 arrays break the wide-metal rules in the GDS
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen

# ----------------------------------------------------------------------------
# M7 straps
# ----------------------------------------------------------------------------

# The tile pitch is 16 M7 pitches, so every strap stands at the same place
# against each tile's middle. Sign-off draws a tile's current at the middle
# of its M6 pins, so over the tiles a VDD strap stands on each middle, with
# VSS straps close on both sides. Over the spine the pairs keep the places
# where the cluster pins' wires reach the tiles' edges without design rule
# faults, and a thinner pair stands halfway between every two.
set dbu       [$block getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {int(round($microns * $dbu))}]
}
set core      [$block getCoreArea]
set m7        [$tech findLayer M7]
set first     [[$block findInst u_tile_0] getBBox]
set middle    [expr {([$first xMin] + [$first xMax]) / 2}]
set tile_y    [$first yMin]
# Straps reach half a micron past the core, over its outer rails
set bottom    [expr {[$core yMin] - [dbu 0.5]}]
set top       [expr {[$core yMax] + [dbu 0.5]}]
set spine_top [$core yMin]
foreach row [$block getRows] {
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}

# Straps of one net and width at each pitch from the tile middle plus offset
proc m7_straps {net_name offset width y1 y2} {
  global block core m7 middle m7_pitch
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set pitch [dbu $m7_pitch]
  set half  [expr {[dbu $width] / 2}]
  set center [expr {$middle + [dbu $offset]}]
  set center [expr {$center - (($center - [$core xMin]) / $pitch) * $pitch}]
  set count 0
  for {} {$center + $half <= [$core xMax]} {incr center $pitch} {
    if {$center - $half < [$core xMin]} continue
    odb::dbSBox_create $swire $m7 [expr {$center - $half}] $y1 [expr {$center + $half}] $y2 STRIPE
    incr count
  }
  return $count
}

# The two sets stop short of each other at the tiles' edge, since a strap
# that meets another of its net at an offset is not a rectangle.
set spine_end [expr {$tile_y - [dbu 0.5]}]
set straps 0
set spine_vss [expr {-$spine_m7_pair_gap / 2 - $m7_width / 2}]
set spine_vdd [expr {$spine_vss + $spine_m7_pair_gap}]
incr straps [m7_straps VSS $spine_vss $m7_width $bottom $spine_end]
incr straps [m7_straps VDD $spine_vdd $m7_width $bottom $spine_end]
incr straps [m7_straps VSS [expr {$spine_vss + $m7_pitch / 2}] $spine_m7_width $bottom $spine_top]
incr straps [m7_straps VDD [expr {$spine_vdd + $m7_pitch / 2}] $spine_m7_width $bottom $spine_top]
incr straps [m7_straps VDD 0 $m7_width $tile_y $top]
incr straps [m7_straps VSS [expr {-$m7_pair_gap}] $m7_width $tile_y $top]

# Straps of both nets beside each tile's middle, and pairs between those of
# the pitch, over the tile only
set half [expr {[dbu $m7_width] / 2}]
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set steps [expr {int(round($m7_pitch / $m7_tile_pitch))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  set box [$inst getBBox]
  set tile_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {wire offsets} [list $vdd_wire $tile_m7_vdd $vss_wire $tile_m7_vss] {
    foreach offset $offsets {
      set center [expr {$tile_middle + [dbu $offset]}]
      odb::dbSBox_create $wire $m7 [expr {$center - $half}] [$box yMin] [expr {$center + $half}] [$box yMax] STRIPE
      incr straps
    }
  }
  set reach [expr {-(([$box xMax] - [$box xMin]) / 2) / [dbu $m7_tile_pitch]}]
  for {set step $reach} {$step <= -$reach} {incr step} {
    if {$step % $steps == 0 || abs($step) <= 1} continue
    set center [expr {$tile_middle + $step * [dbu $m7_tile_pitch]}]
    set vss_center [expr {$center - [dbu $m7_pair_gap]}]
    if {$vss_center - $half < [$box xMin] || $center + $half > [$box xMax]} continue
    odb::dbSBox_create $vdd_wire $m7 [expr {$center - $half}] [$box yMin] [expr {$center + $half}] [$box yMax] STRIPE
    odb::dbSBox_create $vss_wire $m7 [expr {$vss_center - $half}] [$box yMin] [expr {$vss_center + $half}] [$box yMax] STRIPE
    incr straps 2
  }
}

# Default V6 arrays stand 34 nm apart, under the 45 nm that the rules ask
# for, here and at the tiles' pins, whose M6 straps are their supply pins.
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid existing_grid -layers {M7 M8}
define_pdn_grid -name tile -macro -cells $tile_cell -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
pdngen
puts "pdn: $straps M7 straps"

# ----------------------------------------------------------------------------
# Signal blockage over the tiles
# ----------------------------------------------------------------------------

# M7 over a tile carries power only
set m7 [$tech findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

file mkdir $build_dir/pdn
write_db  $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
