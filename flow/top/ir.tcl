# ============================================================================
# ir.tcl : supply decks of the top at virus power, fed at the bumps
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
set_thread_count $threads

set stage        [setting_from_env TOP_STAGE place]
set activity_dir [file dirname $build_dir]/activity
set saif_file    [setting_from_env IR_SAIF $activity_dir/$design.saif]
set tile_report  [setting_from_env IR_TILE_POWER $activity_dir/${tile_cell}_power.rpt]
set ir_dir       [setting_from_env IR_OUT $build_dir/ir]
# Given sign-off's table of each instance's power (power/instances.tsv of a
# top run), every cell and every tile takes that power in place of the
# virus activity, so that the drops can be set beside sign-off's ir figures
# at the same currents.
set inst_table   [setting_from_env IR_INSTANCE_POWER ""]
# Sign-off's table gives each tile 0 W and adds its own run's power, which
# IR_TILE_MW then gives, in mW.
set table_tile_mw [setting_from_env IR_TILE_MW ""]
if {$inst_table ne "" && ![string is double -strict $table_tile_mw]} {
  error "ir: IR_INSTANCE_POWER needs IR_TILE_MW, the tiles' own power in mW"
}
file mkdir $ir_dir

read_db $build_dir/$stage/$design.odb

# The grid keeps the kit's sheet and cut resistances that the database was
# written with, since the wire values of the timing estimate overwrite them
# in other units.
set tech [ord::get_db_tech]
set grid_ohms {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set grid_ohms [$layer getName] [$layer getResistance]
  }
}

read_corner_libraries TT
read_liberty $tile_views/${tile_cell}_TT.lib
set ::SIGNOFF_MODE $timing_mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values $clock_wire_rc

# Routed stages have their own parasitics.
set spef $build_dir/$stage/$design.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The kit gives M8, M9 and V9 no resistance. M8 and M9 take M7's sheet
# resistance, which is what the kit's extraction gives the three top layers
# alike, and V9 takes V8's.
dict set grid_ohms M8 [dict get $grid_ohms M7]
dict set grid_ohms M9 [dict get $grid_ohms M7]
dict set grid_ohms V9 [dict get $grid_ohms V8]
set summary {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
  set ohms [dict get $grid_ohms $layer]
  if {$ohms <= 0} { error "ir: $layer has no resistance" }
  [$tech findLayer $layer] setResistance $ohms
  lappend summary "$layer [format %.4g $ohms]"
}
puts "ir: ohm a square or cut: [join $summary {, }]"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Virus power
# ----------------------------------------------------------------------------

if {$inst_table eq ""} {
  # The top's cells take the activity of the virus window on the final
  # netlist. Every pin but those of taps and fillers must be annotated.
  read_saif -scope ${design}_tb/dut $saif_file
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "ir: activity annotation not understood:\n$annotation"
  }
  if {![regexp {saif\s+(\d+)} $annotation -> annotated]} { set annotated 0 }
  if {$unannotated > 0.01 * ($annotated + $unannotated)} {
    error "ir: $unannotated of [expr {$annotated + $unannotated}] pins have no activity from $saif_file"
  }

  # Each tile takes its own virus power.
  set source [open $tile_report]
  set found [regexp -line {^power_mw\s+([0-9.]+)$} [read $source] -> tile_mw]
  close $source
  if {!$found} { error "ir: no power_mw line in $tile_report" }

} else {
  # One row an instance: instance, cell, internal_w, switching_w,
  # leakage_w, total_w. Names are compared without escapes.
  set table_watts [dict create]
  set source [open $inst_table]
  set header [split [gets $source] \t]
  if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    error "ir: $inst_table: header not understood: $header"
  }
  set line_number 1
  while {[gets $source line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
      error "ir: $inst_table line $line_number not understood: $line"
    }
    dict set table_watts [lindex $fields 0] [lindex $fields end]
  }
  close $source
}

# The tiles draw nothing in the tool's analysis, which spreads a block's
# current along its pin shapes. The solver adds each tile's current at the
# middle of each of its pin shapes, where sign-off's analysis draws it.
# With sign-off's table, every other instance takes its row too, and one
# without a row stops the analysis.
set tiles {}
set tile_mws [dict create]
set table_own 0.0
set unlisted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set listed [expr {$inst_table ne "" && [dict exists $table_watts $name]}]
  if {$inst_table ne "" && !$listed} {
    lappend unlisted $name
    continue
  }
  if {[[$inst getMaster] getName] eq $tile_cell} {
    lappend tiles $inst
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    if {$listed} {
      dict set tile_mws [$inst getName] [expr {1000.0 * [dict get $table_watts $name] + $table_tile_mw}]
    } else {
      dict set tile_mws [$inst getName] $tile_mw
    }
  } elseif {$listed} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $table_watts $name]
    set table_own [expr {$table_own + [dict get $table_watts $name]}]
  }
}
if {[llength $unlisted] > 0} {
  error "ir: [llength $unlisted] instances have no row in $inst_table, such as [lrange $unlisted 0 4]"
}
if {[llength $tiles] != $stops} {
  error "ir: [llength $tiles] copies of $tile_cell, not $stops"
}

report_power > $ir_dir/$design.power.rpt
if {$inst_table eq ""} {
  set groups    [sta::design_power [sta::cmd_scene]]
  set own_power [expr {[lindex $groups 3] - [lindex $groups 19]}]
} else {
  set own_power $table_own
}
set tile_mw [tcl::mathfunc::max {*}[dict values $tile_mws]]

# ----------------------------------------------------------------------------
# Tiles and their pin middles
# ----------------------------------------------------------------------------

set target [open $ir_dir/tiles.csv w]
puts $target "instance,orient,x0_um,y0_um,x1_um,y1_um,power_mw"
foreach inst $tiles {
  set box [$inst getBBox]
  set row [list [$inst getName] [$inst getOrient]]
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend row [format %.3f [expr {$edge / double($dbu)}]]
  }
  lappend row [format %.4f [dict get $tile_mws [$inst getName]]]
  puts $target [join $row ,]
}
close $target

# Middles in database units, as the deck names its nodes
set target [open $ir_dir/tile_pins.csv w]
puts $target "instance,net,layer,x_dbu,y_dbu"
foreach inst $tiles {
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    set mterm [[$inst findITerm $net_name] getMTerm]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        puts $target [join [list [$inst getName] $net_name [[$shape getTechLayer] getName] \
                              [expr {([$rect xMin] + [$rect xMax]) / 2}] \
                              [expr {([$rect yMin] + [$rect yMax]) / 2}]] ,]
      }
    }
  }
}
close $target

# ----------------------------------------------------------------------------
# Feed boxes
# ----------------------------------------------------------------------------

# Each net is fed over block pins made of the feed boxes under the bumps.
foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  set pin [odb::dbBPin_create $port]
  set source [open $build_dir/pdn/$net_name.feeds.csv]
  gets $source
  set count 0
  while {[gets $source line] >= 0} {
    lassign [split $line ,] layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr count
  }
  close $source
  $pin setPlacementStatus FIRM
  puts "ir: $net_name fed over $count boxes"
}

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The voltage files hold the top's cells alone, against which the solver
# checks its reading of the decks.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $ir_dir/$net_name.voltage.csv
  write_pg_spice -net $net_name $ir_dir/$net_name.sp
}

set target [open $ir_dir/$design.ir w]
foreach {name value} [list stage $stage dbu $dbu supply_volts $supply_volts \
                        tile_power_mw [format %.4f $tile_mw] own_power_mw [format %.2f [expr {1000 * $own_power}]]] {
  puts $target "$name $value"
}
close $target
puts [format "ir: %s at the %s stage, own cells %.2f mW, each tile at most %.2f mW" \
        $design $stage [expr {1000 * $own_power}] $tile_mw]
