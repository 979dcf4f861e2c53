# ============================================================================
# asap7.tcl : ASAP7 views, wire values and cell choices
# ============================================================================

# The router's own steps, where the layout run names them
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set site_name   asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# LVT is the main flavour and gives flops, tie cells and clock buffers. SLVT
# adds faster logic. RVT is read only for the port drivers of the
# constraints and for cells that the RTL names.
set main_vt  L
set fast_vt  SL

# Cells that no step may add. Scan flops and clock gates come from the RTL
# and the scan stage only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# Liberty of one corner (SS, TT or FF). With scenes defined, the files go
# to the scene of the same name.
proc read_corner_libraries {corner {scene ""}} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Slow corner for setup, fast corner for hold, in one session
proc read_signoff_corners {} {
  define_corners SS FF
  read_corner_libraries SS SS
  read_corner_libraries FF FF
}

proc read_technology {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
}

# Wire values of the kit, with the clock on M5
# Clock wires as M5, or as the given kohm and fF a micron
proc set_wire_values {{clock_rc {}}} {
  global platform_dir
  source $platform_dir/setRC.tcl
  if {[llength $clock_rc] == 2} {
    set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [lindex $clock_rc 1]
  } else {
    set_wire_rc -clock -layer M5
  }
}
