# ============================================================================
# modes.tcl : timing of a finished level in one test mode
# ============================================================================

source flow/settings/asap7.tcl
if {$::env(MODE_LEVEL) eq "top"} {
  source flow/top/settings.tcl
} else {
  source flow/settings/ibis_tile.tcl
}

set mode $::env(SIGNOFF_MODE)

read_db $build_dir/finish/$design.odb
read_signoff_corners
if {$::env(MODE_LEVEL) eq "top"} {
  read_liberty -corner SS $tile_lib_ss
  read_liberty -corner FF $tile_lib_ff
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/finish/$design.spef

set report $build_dir/finish/$design.$mode.rpt
set setup [worst_slack -max -scene SS]
set hold  [worst_slack -min -scene FF]
set target [open $report w]
puts $target [format "mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode \
                $setup [total_negative_slack -max -scene SS] $hold [total_negative_slack -min -scene FF]]
close $target
report_checks -path_delay max -scene SS -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scene FF -group_path_count 5 -digits 1 >> $report
puts [format "modes: %s setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
