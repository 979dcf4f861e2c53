# ============================================================================
# settings.tcl : layout settings of ibis_top, by stage
# ============================================================================

set design     ibis_top
set build_dir  build/ibis_top
set tile_views build/ibis_tile/views
if {[info exists ::env(BUILD)]} {
  set build_dir  $::env(BUILD)/ibis_top
  set tile_views $::env(BUILD)/ibis_tile/views
}

proc setting_from_env {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set netlist     [setting_from_env TOP_NETLIST $build_dir/synth/$design.v]
set sdc_file    [setting_from_env TOP_SDC     constraints/$design.sdc]
set tile_lef    [setting_from_env TILE_LEF    $tile_views/ibis_tile.lef]
set tile_lib_ss [setting_from_env TILE_LIB_SS $tile_views/ibis_tile_SS.lib]
set tile_lib_ff [setting_from_env TILE_LIB_FF $tile_views/ibis_tile_FF.lib]
set tile_lib_tt [setting_from_env TILE_LIB_TT $tile_views/ibis_tile_TT.lib]
set tile_gds    [setting_from_env TILE_GDS    [file dirname $tile_views]/gds/ibis_tile.gds]
set tile_summary [setting_from_env TILE_SUMMARY [file dirname $tile_views]/finish/ibis_tile.summary]
set threads     [setting_from_env THREADS     8]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set stops        8
set tile_cell    ibis_tile
# Tile origins on a common multiple of the site and the M3 and M5 track
# pitches, so that every copy's pins lie on the top's tracks
set tile_grid    0.432
# The tile pitch is 16 M7 pitches, so the top's straps stand at the same
# place against every tile's middle. The tile's width leaves the channel,
# which must lie between min_channel and channel.
set tile_m7_pitches 16
set min_channel  5.0
set channel      10.0
set edge_space   15.0
set spine_height 80.0
set core_margin  2.16
set tile_halo    2.16
set tap_distance 25

# West-edge pins, in this order from north to south
set west_pins {reg_clk reg_rst_n rp_req rp_write rp_addr* rp_wdata* rp_ack rp_rdata* rp_err
               test_mode scan_en scan_in* scan_out*}
set west_layer   M4
set south_pins   {ring_clk ring_rst_n}
set south_layer  M5
set pin_length   0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 7 leave the last tile and pass the top's ring_clk flops from
# east to west; chain 8 holds the reg_clk flops.
set scan_chains        8
set scan_flop_map      {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                        DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_buffer        BUFx2_ASAP7_75t_L
# First stages of synchronizers, which may not end a chain
set synchronizer_heads {*sync*first_stage*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width   0.018
set rail_pitch   0.54
# M7 pairs repeat 16 times a tile pitch. Over the tiles the VDD strap of
# each pair stands on the tiles' middles, with its VSS strap m7_pair_gap to
# the west, centre to centre, and more straps at tile_m7_vdd and
# tile_m7_vss from each middle. Over the spine the pairs are spine_m7_pair_gap apart and astride
# the middle line, with a thinner pair halfway between.
set m7_width           0.544
set m7_pitch           10.368
set m7_pair_gap        0.688
# Over the tiles M7 carries no signal, so the pairs repeat at a quarter of
# the pitch, and near each middle the nets alternate at m7_pair_gap. More V6
# arrays then take each pin's current up from M6 close to the tile's middle,
# where sign-off draws it.
set m7_tile_pitch      2.592
set tile_m7_vdd        {1.376 -1.376 2.752 -2.752}
set tile_m7_vss        {0.688 2.064 -2.064}
set spine_m7_pair_gap  1.2
set spine_m7_width     0.288
# Narrow M8 straps need only the minimum spacing, so more of the layer
# carries current across the tiles than 2 um straps 1 um apart.
set m8_width     0.48
set m8_spacing   0.08
set m9_width     4.0
set m9_spacing   1.0

# Bumps: checkerboard from the die's lower-left corner, VDD where i + j is
# even, pads taken as 16 um squares
set bump_pitch   40.0
set bump_offset  20.0
set pad_size     16.0
set feed_step    4.0
set supply_volts 0.7

# Static drop from the bumps to the tiles' pins and the top's cells, with
# each tile at its virus power at TT. The top's share of the budget is
# 1.6%; the grid is held to less.
set tile_power    0.045
set ir_target_pct 1.1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine is mostly wires, so cells are spread thin.
set place_density  0.30
# scan_en and test_mode reach every flop and tile from the west edge within
# a ring cycle only when left free, which no sign-off mode does: timing is
# repaired as in the functional mode.
set timing_mode    func
set signal_layers  M2-M7
set clock_layers   M6-M7
set max_fanout     24
set setup_margin   0

# Ordering point under the channel between the middle tiles, within this
# distance; the register port and master at the west end, at this density
# over the spine's height
set order_point      {u_order_point.*}
set order_tolerance  30.0
set register_block   {u_reg_port.* u_reg_master.* u_reg_rst_sync.*}
set register_density 0.30
set test_buffer      BUFx4_ASAP7_75t_L
set stage_width      40.0
set pipeline_band    10.0
set pipeline_width   10.0
set cluster_margin   4.0

# Closing-link stages. Each half has three stages: the first at this
# distance from the ordering point, the others spaced evenly out to the end
# tile's ring pins. A register is matched by half, direction and stage
# (counted from the link's input); the valid bits of both directions share
# one vector.
set link_halves  {u_west_link west u_east_link east}
set link_stages  3
set link_first   70.0
set link_stage_patterns {
  {\.(cw|ccw)_data_stage\[(\d+)\]}                      {dir stage}
  {\.g_(cw|ccw)_[a-z]+\[\d+\]\.g_stage\.pipe\[(\d+)\]} {dir pipe}
  {\.valid_stage\[(\d+)\]\[(\d+)\]}                     {stage valid_bit}
}
# valid_stage bits at and above this one are clockwise
set link_cw_valid_low 2

# Other register pipelines along the spine: the stage index in the name,
# the ends it runs from and to, and its depth
set spine_pipelines {
  {^u_reg_master\.return_(?:data|valid)\[(\d+)\]} ring_return   register_port 6
  {^u_reg_master\.return_rst_n\[(\d+)\]}          register_port ring_return   6
  {^u_reg_master\.event_stage\[(\d+)\]}           order_point   register_port 3
  {^u_reg_master\.limit_stage\[(\d+)\]}           register_port order_point   3
  {^u_reg_master\.op_link_rst_n\[(\d+)\]}         register_port order_point   3
}

# Registers with one copy for each tile, placed right under the tile pin
# that they drive: the stop number in the name, and the pin
set tile_copies {
  {^u_ring_rst_pipe\.g_stop\[(\d+)\]\.chain\[2\]} ring_rst_n
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tiles' clock pins are reached ahead of the top's flops by the tiles'
# own insertion delay, which the tree reads from their timing views. SLVT
# buffers shorten the tree, since 5% OCV on its 600 ps in LVT costs the
# cluster ports about 60 ps.
# Trunk: a repeater every trunk_segment along a band without rows at
# trunk_height of the spine's height. Clock nets above the leaves route on
# M6 and M7 (clock_layers), the trunk at trunk_width, so the clock estimate
# takes M6 at that width, in kohm and fF a micron.
set trunk_height     0.8
set trunk_band       2.16
set trunk_width      0.16
set trunk_spacing    0.072
set trunk_margin     1.08
set trunk_segment    170.0
set trunk_buffer     BUFx24_ASAP7_75t_SL
set clock_wire_rc    {0.0024 0.22}

# Delay chains ahead of the local trees: delay_stages buffers to start
# with, then as many as balance each leaf's registers with its tile's, in
# up to balance_rounds rounds; on routed wires the chain's head then takes
# the one of delay_sizes that balances best
set delay_buffer     BUFx2_ASAP7_75t_L
set delay_sizes      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                      BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set delay_stages     4
set balance_rounds   3
set clock_max_skew   30
set clock_buffers    {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                      BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_ndr        root_only
set clock_sink_slew  45
# With SS and FF loaded together the SDC's port reference falls on another
# register than in sign-off's one-corner runs, and the cluster outputs read
# up to 17 ps better (run T10), so repair keeps 20 to 25 ps of margin.
set cts_setup_margin 25
set hold_margin      10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The spine's hop bundles run on M4 and M6, which keep their full capacity.
set route_adjustments {M2 0.15 M3 0.1 M4 0 M5 0.1 M6 0 M7 0.1}
set route_iterations  100
# Gcell edges one track over the derated capacity, with free tracks beside
# them, which detailed routing clears. Router violations are checked after.
set route_max_overflow 25
set route_setup_margin 20
set route_bottom      M2
set route_top         M7
set rc_rules          $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set routed_rounds     4
set routed_setup_margin 20

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Last repair on the kit's extraction of the routed top, which the flat and
# sign-off timing read as well, one corner a session
set eco_hold_margin  3
# Flat timing reads hold at the tiles' input pins about 4 ps below what the
# tiles' timing views give. These inputs have over 60 ps of setup at SS, so
# they take delay cells up to a larger margin.
set eco_tile_hold_margin 7
set eco_hold_rounds  4
set eco_hold_cell    BUFx2_ASAP7_75t_L
set eco_setup_margin 3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set route_fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                   FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
