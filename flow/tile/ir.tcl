# ============================================================================
# ir.tcl : static drop of the routed tile at virus power
# ============================================================================

source flow/settings/asap7.tcl
source flow/settings/ibis_tile.tcl

set ir_dir $build_dir/ir
file mkdir $ir_dir/feeds

read_db $build_dir/finish/$design.odb
read_corner_libraries TT
set ::SIGNOFF_MODE func
read_spef $build_dir/finish/$design.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Virus power
# ----------------------------------------------------------------------------

# The virus window's activity on the final netlist, as the top's analysis
# takes it for each copy
set activity $::env(IR_SAIF)
read_saif -scope ibis_tile_tb/dut $activity
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] ||
    ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  error "ir: activity annotation not understood:\n$annotation"
}
if {$unannotated > 0.01 * ($annotated + $unannotated)} {
  error "ir: $unannotated of [expr {$annotated + $unannotated}] pins have no activity from $activity"
}

report_power > $ir_dir/$design.power.rpt
set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Buffers, inverters and gates: every cell with a clock on an output
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  if {[llength [get_property $pin clocks]] == 0} continue
  lappend clock_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}
set clock_cells [lsort -unique $clock_cells]
if {[llength $clock_cells] == 0} {
  error "ir: no cell drives a clock net"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The M6 pins are fed where the top's M7 pairs cross them over the tile.
# The grid is solved at feed_offsets offsets across one pair pitch, and each
# pin keeps its worst voltage, which leaves out the extra straps beside the
# tile's middle.
set top_settings [interp create]
$top_settings eval {
  source flow/settings/asap7.tcl
  source flow/top/settings.tcl
}
foreach name {m7_tile_pitch m7_width m7_pair_gap supply_volts} {
  set $name [$top_settings eval [list set $name]]
}
interp delete $top_settings
set feed_offsets 8

# Writes a source file for one net and offset, returns its point count
proc write_feeds {file net_name offset level} {
  global block dbu m7_tile_pitch m7_width
  set target [open $file w]
  set count 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set left  [expr {[$box xMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      for {set x $offset} {$x < $right} {set x [expr {$x + $m7_tile_pitch}]} {
        if {$x <= $left} continue
        puts $target [format "%.3f,%.3f,%.3f,%.3f" $x $y $m7_width $level]
        incr count
      }
    }
  }
  close $target
  return $count
}

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------

set figures [list power_mw [format %.2f [expr {1000 * $power}]] activity [file tail $activity] \
               supply_volts $supply_volts feed_offsets $feed_offsets]

foreach {net_name level first} [list VDD $supply_volts 0.0 VSS 0.0 $m7_pair_gap] {
  set_pdnsim_net_voltage -net $net_name -voltage $level
  array unset worst
  set spread {}

  for {set step 0} {$step < $feed_offsets} {incr step} {
    set offset [expr {fmod($first + $step * $m7_tile_pitch / $feed_offsets, $m7_tile_pitch)}]
    set feeds  $ir_dir/feeds/$net_name.$step.vsrc
    set points [write_feeds $feeds $net_name $offset $level]
    if {$points == 0} {
      error "ir: no $net_name pin under an M7 strap at offset $offset"
    }
    set voltages $ir_dir/feeds/$net_name.$step.csv
    analyze_power_grid -net $net_name -vsrc $feeds -voltage_file $voltages

    set source [open $voltages]
    set header [gets $source]
    set drop 0.0
    while {[gets $source line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set key [join [list $inst $terminal $layer $x $y] ,]
      set lost [expr {abs($volts - $level)}]
      set drop [expr {max($drop, $lost)}]
      if {![info exists worst($key)] || $lost > [lindex $worst($key) 0]} {
        set worst($key) [list $lost $volts]
      }
    }
    close $source
    file delete $voltages
    lappend spread [format %.2f [expr {1000 * $drop}]]
  }

  # Worst voltage of each pin over the offsets
  set target [open $ir_dir/$net_name.voltage.csv w]
  puts $target $header
  set drop 0.0
  foreach key [lsort [array names worst]] {
    lassign $worst($key) lost volts
    puts $target "$key,$volts"
    set drop [expr {max($drop, $lost)}]
    set inst [lindex [split $key ,] 0]
    if {![info exists cell_drop($inst)] || ![dict exists $cell_drop($inst) $net_name]
        || $lost > [dict get $cell_drop($inst) $net_name]} {
      dict set cell_drop($inst) $net_name $lost
    }
  }
  close $target

  set percent [expr {100.0 * $drop / $supply_volts}]
  lappend figures ${net_name}_drop_mv [format %.2f [expr {1000 * $drop}]] \
                  ${net_name}_drop_pct [format %.3f $percent]
  puts [format "ir: %s drops %.2f mV, %.3f%% of the supply (by offset: %s mV)" \
          $net_name [expr {1000 * $drop}] $percent [join $spread " "]]
}

# ----------------------------------------------------------------------------
# Drop at the clock network
# ----------------------------------------------------------------------------

set target [open $ir_dir/clock_cells.csv w]
puts $target "instance,cell,x_um,y_um,vdd_drop_mv,vss_drop_mv"
set clock_worst {VDD 0.0 VSS 0.0}
set clock_worst_cell {VDD {} VSS {}}
foreach name $clock_cells {
  if {![info exists cell_drop($name)]} {
    error "ir: clock cell $name has no supply voltage"
  }
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set row  [list [string map {\\ {}} $name] [[$inst getMaster] getName] \
             [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
             [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
  foreach net_name {VDD VSS} {
    set lost [dict get $cell_drop($name) $net_name]
    lappend row [format %.4f [expr {1000 * $lost}]]
    if {$lost > [dict get $clock_worst $net_name]} {
      dict set clock_worst $net_name $lost
      dict set clock_worst_cell $net_name $name
    }
  }
  puts $target [join $row ,]
}
close $target

lappend figures clock_cells [llength $clock_cells]
foreach net_name {VDD VSS} {
  set lost [dict get $clock_worst $net_name]
  lappend figures clock_${net_name}_drop_mv [format %.2f [expr {1000 * $lost}]] \
                  clock_${net_name}_drop_pct [format %.3f [expr {100.0 * $lost / $supply_volts}]]
  puts [format "ir: worst clock cell on %s is %s at %.2f mV" $net_name \
          [string map {\\ {}} [dict get $clock_worst_cell $net_name]] [expr {1000 * $lost}]]
}

set target [open $ir_dir/$design.ir w]
foreach {name value} $figures { puts $target "$name $value" }
close $target
puts "ir: $design at [format %.2f [expr {1000 * $power}]] mW, [llength $clock_cells] clock cells"
