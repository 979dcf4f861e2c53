# ============================================================================
# ibis_tile.tcl : layout settings of the tile, by stage
# ============================================================================

set design      ibis_tile
set build_dir   build/ibis_tile
set sdc_file    constraints/ibis_tile.sdc
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization   0.64
set aspect_ratio  2.5
set core_margin   1.08
# The top places the tiles 165.888 um apart (16 of its M7 pitches) with
# channels of at most 10 um, so a narrower tile is widened to this and
# given fewer rows.
set min_die_width 155.888
set tap_distance  25

# Pin groups on the south edge, west to east. Each name is a scalar port or
# a bus, whose bits go in ascending order.
set pin_groups {
  cw_in   {cw_in_req cw_in_req_valid cw_in_data cw_in_data_valid
           cw_in_snp cw_in_snp_valid cw_in_slot cw_in_slot_valid}
  ccw_out {ccw_out_req ccw_out_req_valid ccw_out_data ccw_out_data_valid}
  middle  {cl_req cl_req_valid cl_req_ready cl_din cl_din_valid cl_din_ready
           cl_dout cl_dout_valid cl_dout_ready cl_snp cl_snp_valid cl_snp_ready
           cl_rsp cl_rsp_valid cl_rsp_ready cl_rpt cl_rpt_valid cl_rpt_ready
           rn_in_data rn_in_valid rn_out_data rn_out_valid
           ring_clk ring_rst_n stop_id scan_en test_mode scan_in scan_out}
  ccw_in  {ccw_in_req ccw_in_req_valid ccw_in_data ccw_in_data_valid}
  cw_out  {cw_out_req cw_out_req_valid cw_out_data cw_out_data_valid
           cw_out_snp cw_out_snp_valid cw_out_slot cw_out_slot_valid}
}
set pin_layers     {M3 M5}
set pin_length     0.2
set pin_edge_space 1.0
# Least pitch along the edge, so that two pins of one layer stay two M5
# tracks apart
set pin_min_pitch  0.048

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       8
set scan_flop_map     {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                       DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                       DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
# First stages of synchronizers, which may not end a chain
set synchronizer_heads {*sync*first_stage*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The south band holds the ring stations, with M6 straps at half the pitch.
# Above it the ring's stage buses run west to east on M4 and M6 over the
# filter banks, between straps at the kit's pitch.
set south_band      0.33
set bus_band        0.66
set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_offset       0.3
set m5_pitch        5.4
set m5_south_pitch  2.7
set m6_width        0.288
set m6_spacing      0.096
set m6_offset       0.513
set m6_pitch        5.4
set m6_south_pitch  2.7
set m6_bus_pitch    5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.70
set signal_layers   M2-M6
set clock_layers    M4-M6
set max_fanout      24
set setup_margin    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port registers must stay within 30 ps of the mean arrival, and routing
# adds a little skew.
set clock_max_skew   25
# Output-port registers may be clocked this much early, inside the 30 ps
# that sign-off allows port registers around the mean.
set clock_useful_skew 15
# Double-spaced clock nets cost the crowded south band its last horizontal
# tracks next to ring_clk, so only the root net gets the rule.
set clock_ndr        root_only
set clock_sink_slew  45
set cts_setup_margin 10
set hold_margin      10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Horizontal demand peaks in the south band, where the stage buses cross
# the pin groups. Full M4 and M6 capacity with light adjustments below
# leaves no global overflow there.
set route_adjustments {M2 0.1 M3 0.1 M4 0 M5 0.1 M6 0}
set route_iterations  100
# Global overflow that still lets detailed routing start. A few gcell edges in
# the south band stay a track over, with free tracks beside them.
set route_max_overflow 4
set route_setup_margin 5

# Signals stay on M6 and below, which leaves M7 to the top's grid.
set route_bottom    M2
set route_top       M6
set rc_rules        $platform_dir/rcx_patterns.rules
set routed_rounds   4
# Extracted port wires still cost a few ps after the last global repair.
set routed_setup_margin 5

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_rounds        3
set eco_setup_margin  8
set eco_hold_margin   6
# Registers that launch an output port with less setup slack than this
# take their SLVT twin
set port_register_slack 12
# Registers behind cl_snp_ready and cl_dout_ready with less setup slack than
# this get their clock through one more buffer.
set ready_skew_slack  2
set ready_skew_cell   BUFx4f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set route_fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                   FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
