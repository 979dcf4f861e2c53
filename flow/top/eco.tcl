# ============================================================================
# eco.tcl : last hold and setup repair on the routed top
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
source flow/tile/summary.tcl
set_thread_count $threads

# Each corner has a session of its own, setup at SS and then hold at FF, as
# in sign-off, since with both loaded the SDC's port reference falls on
# another register and the cluster ports read up to 18 ps better.
set corner $::env(ECO_CORNER)
if {$corner eq "SS"} {
  set from_dir $build_dir/route
  set eco_dir  $build_dir/eco/setup
} else {
  set from_dir $build_dir/eco/setup
  set eco_dir  $build_dir/eco
}

read_db $from_dir/$design.odb
read_corner_libraries $corner
read_liberty [dict get [list SS $tile_lib_ss FF $tile_lib_ff] $corner]
set ::SIGNOFF_MODE $timing_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $eco_dir
set report $eco_dir/$design
set route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]

# ----------------------------------------------------------------------------
# Kit extraction of the routed top
# ----------------------------------------------------------------------------

# The router reads the trunk's via chains faster than the kit's extraction,
# by up to 20 ps of skew between leaves at FF, so this repair works on the
# kit's parasitics. The SDC picks its port reference from them again.
read_spef $from_dir/$design.rcx.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps at %s" $before_setup $before_hold $corner]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets that a repair splits or moves lose their wires, so that the router
# lays them afresh.
proc touched_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

set old_insts {}
foreach inst [$block getInsts] { dict set old_insts [$inst getName] [list [$inst getMaster] [$inst getLocation]] }

global_route -start_incremental
# Cells stay where they are, and so do the clock tree's, so that the ECO
# touches only the paths it mends. Repair's own hold pass padded hundreds of
# cluster outputs that met hold narrowly, at a cost in setup, so each
# register input that misses hold gets delay cells of its own instead.
set padded 0
if {$corner eq "SS"} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_cell_moves
} else {
  for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max [expr {max($eco_hold_margin, $eco_tile_hold_margin)}]] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set margin $eco_hold_margin
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_cell} {
        set margin $eco_tile_hold_margin
      }
      if {[get_property $path slack] >= $margin} continue
      lappend pins [get_full_name $pin]
    }
    if {[llength $pins] == 0} break
    foreach pin $pins {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell $eco_hold_cell -net $net -load_pins [list $pin]
      incr padded
    }
  }
}
puts "eco: $padded delay cells at register inputs that missed hold"
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [list [$inst getMaster] [$inst getLocation]]} {
    lappend changed $inst
  }
}
foreach net [touched_nets $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route {*}$route_args -output_drc $report.drc.rpt
puts "eco: [llength $changed] cells added, resized or moved"

set drc_count 0
file delete $report.drc.rpt
check_routes $report.drc.rpt
if {[file exists $report.drc.rpt]} {
  set source [open $report.drc.rpt]
  set drc_count [regexp -all {violation type:} [read $source]]
  close $source
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v

write_summary $report.summary [list \
  before_wns_ps      [format %.1f $before_setup] \
  before_hold_wns_ps [format %.1f $before_hold] \
  changed_cells      [llength $changed] \
  drc                $drc_count \
  {*}[cell_figures]]
