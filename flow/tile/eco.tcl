# ============================================================================
# eco.tcl : last setup repair on the routed tile
# ============================================================================

source flow/settings/asap7.tcl
source flow/settings/ibis_tile.tcl
source flow/tile/summary.tcl

read_db $build_dir/route/$design.odb
read_signoff_corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build_dir/eco
set report $build_dir/eco/$design

set_extraction_rules_file $rc_rules
set route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]

# ----------------------------------------------------------------------------
# Useful skew behind the ready inputs
# ----------------------------------------------------------------------------

# cl_snp_ready moves the snoop queue's pointers and enables the cl_snp port
# register, and cl_dout_ready enables the cl_dout port register. Repair alone
# leaves some of these registers a few ps short, so those clock one fast
# buffer later. A BUFx2 there put cl_snp 34.5 ps off the mean, too near the
# 35.7 ps that port registers may lie from it.
extract_for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set late_pins {}
foreach port {cl_snp_ready cl_dout_ready} {
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scene SS \
                  -group_path_count 500 -endpoint_path_count 1 -slack_max $ready_skew_slack] {
    set clock_pin [get_pins [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    dict lappend late_pins [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
}

global_route -start_incremental
dict for {net pins} $late_pins {
  insert_buffer -buffer_cell $ready_skew_cell -net $net -load_pins [lsort -unique $pins]
}
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
puts "eco: [dict size $late_pins] leaf nets delayed for the ready inputs"

# ----------------------------------------------------------------------------
# Port registers in SLVT
# ----------------------------------------------------------------------------

# Repair may not size scan flops, so a register that launches a hop from a
# late leaf can stay a few ps short of the 200 ps budget. Its SLVT twin has
# the same footprint and a shorter clock-to-output, and swaps in place
# ahead of repair, which then mends the hold that the faster register costs
# on its scan link.
extract_for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set swapped 0
foreach path [find_timing_paths -path_delay max -scene SS -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $port_register_slack] {
  if {![get_property [get_property $path endpoint] is_port]} continue
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $start]]]
  set name [[$inst getMaster] getName]
  if {![string match SDFH*_ASAP7_75t_L $name]} continue
  $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  incr swapped
}
puts "eco: $swapped port registers in SLVT"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off's extraction reads the last paths of the routed tile a few ps
# worse than the router's own, so these rounds aim further past zero.
repair_routed $eco_rounds $eco_setup_margin $route_args every $eco_hold_margin

check_routes $report.drc.rpt
set drc_count 0
if {[file exists $report.drc.rpt]} {
  set source [open $report.drc.rpt]
  set drc_count [regexp -all {violation type:} [read $source]]
  close $source
}

write_db  $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def
write_verilog $build_dir/eco/$design.v

extract_for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -scene SS -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.setup.rpt
write_summary $report.summary [list \
  wns_ps      [format %.1f [worst_slack -max -scene SS]] \
  tns_ps      [format %.1f [total_negative_slack -max -scene SS]] \
  hold_wns_ps [format %.1f [worst_slack -min -scene FF]] \
  hold_tns_ps [format %.1f [total_negative_slack -min -scene FF]] \
  drc         $drc_count \
  {*}[cell_figures]]
