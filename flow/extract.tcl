# ============================================================================
# extract.tcl : parasitics of a routed DEF by the kit's rules
# ============================================================================

# Runs in OpenROAD itself, whose extractor sign-off uses. The router's own
# extraction reads single-cut via chains, such as the top's clock trunk,
# faster than this one does.

source flow/settings/asap7.tcl

set def_file  $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

read_technology
if {[info exists ::env(EXTRACT_LEFS)]} {
  foreach lef [split $::env(EXTRACT_LEFS) ,] { read_lef $lef }
}
read_def $def_file

# Cut resistances come from the platform's values in kohm, so a library
# sets the units first.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file
