# ============================================================================
# pdn.tcl : rails and straps of the tile, M6 straps as supply pins
# ============================================================================

source flow/settings/asap7.tcl
source flow/settings/ibis_tile.tcl

read_db $build_dir/scan/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_h [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# M6 straps in three bands: dense over the ring stations, then the bus band
# where the stage buses cross on M6, and the rest of the banks.
set south_top [expr {$south_band * $core_h}]
set bus_top   [expr {$bus_band * $core_h}]
set south_straps [expr {int(($south_top - $m6_offset) / $m6_south_pitch) + 1}]
set bus_offset   [expr {$m6_offset + $south_straps * $m6_south_pitch + $m6_bus_pitch / 2}]
set bus_straps   [expr {int(($bus_top - $bus_offset) / $m6_bus_pitch) + 1}]
set north_offset [expr {$bus_offset + $bus_straps * $m6_bus_pitch}]
set north_straps [expr {int(($core_h - $north_offset) / $m6_pitch) + 1}]

add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_south_pitch \
  -offset $m6_offset -number_of_straps $south_straps
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_bus_pitch \
  -offset $bus_offset -number_of_straps $bus_straps
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $north_offset -number_of_straps $north_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Second set of M5 straps
# ----------------------------------------------------------------------------

# pdngen draws straps at one pitch, so the second set, which halves the M5
# pitch over the whole tile, is a copy of the grid's own moved east by half
# a pitch. With the second set over the ring stations and the buses alone,
# the tile's own drop at its clock leaves was 1.10% at the virus window's
# power (run I11). A second pass over the existing wires adds their vias.
set m5        [[ord::get_db_tech] findLayer M5]
set m5_track  [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 2]
set shift     [expr {int(round($m5_south_pitch * $dbu / $m5_track)) * $m5_track}]
set m5_extra  0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  set spans {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  }
  foreach span $spans {
    lassign $span left right bottom top
    if {$right + $shift > [$core xMax]} continue
    odb::dbSBox_create $swire $m5 [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top STRIPE
    incr m5_extra
  }
}

pdngen -reset
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M2 M5}
add_pdn_connect -grid existing_grid -layers {M5 M6}
pdngen

puts [format "pdn: M6 pairs %d south (%.1f um), %d over the buses, %d north; %d M5 straps added" \
        $south_straps $m6_south_pitch $bus_straps $north_straps $m5_extra]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

file mkdir $build_dir/pdn
write_db  $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
