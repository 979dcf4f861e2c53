# ============================================================================
# finish.tcl : fill, final reports and hand-off files of the top
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl
source flow/tile/summary.tcl
source flow/top/clock.tcl
set_thread_count $threads

read_db $build_dir/eco/$design.odb
read_signoff_corners
read_liberty -corner SS $tile_lib_ss
read_liberty -corner FF $tile_lib_ff
set ::SIGNOFF_MODE $timing_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values $clock_wire_rc

file mkdir $build_dir/finish
set report $build_dir/finish/$design

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $route_fillers
global_connect
check_placement -verbose

check_routes $report.drc.rpt
set drc_count 0
if {[file exists $report.drc.rpt]} {
  set source [open $report.drc.rpt]
  set drc_count [regexp -all {violation type:} [read $source]]
  close $source
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/finish/$design.odb
write_def $build_dir/finish/$design.def
write_verilog $build_dir/finish/$design.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

# Fillers add no wires, so the kit's extraction of the ECO stage stands.
file copy -force $build_dir/eco/$design.rcx.spef $report.spef
read_spef $report.spef
# The SDC picks its port reference from the extracted clock, as sign-off does.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_checks -path_delay max -scene SS -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scene FF -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_clock_skew -scenes SS -digits 1 > $report.clock.rpt
report_clock_skew -scenes FF -digits 1 >> $report.clock.rpt

set balance [level_balance $report.balance.rpt [tile_clock_pins $tile_cell] $tile_summary]
write_summary $report.summary [list \
  wns_ps          [format %.1f [worst_slack -max -scene SS]] \
  tns_ps          [format %.1f [total_negative_slack -max -scene SS]] \
  hold_wns_ps     [format %.1f [worst_slack -min -scene FF]] \
  hold_tns_ps     [format %.1f [total_negative_slack -min -scene FF]] \
  drc             $drc_count \
  tile_registers_ss_ps [format %.1f [lindex [dict get $balance SS all] 0]] \
  top_registers_ss_ps  [format %.1f [lindex [dict get $balance SS all] 1]] \
  tile_registers_ff_ps [format %.1f [lindex [dict get $balance FF all] 0]] \
  top_registers_ff_ps  [format %.1f [lindex [dict get $balance FF all] 1]] \
  {*}[cell_figures]]
