# ============================================================================
# picture.tcl : image of the top after a layout stage
# ============================================================================

source flow/settings/asap7.tcl
source flow/top/settings.tcl

set stage place
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }

read_technology
read_lef $tile_lef
read_def $build_dir/$stage/$design.def

# Cells and tiles only: the grid's straps are dropped in this session.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution 1.0 $build_dir/$stage/$design.png
