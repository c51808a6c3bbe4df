# RVT LIBRARIES
# The measurement scripts read every RVT file of a corner, so that a netlist
# with RVT cells links before the platform lists them. A file that the
# platform already lists is not read twice.
proc with_rvt_liberty {corner files} {
  set corner [string toupper $corner]
  set rvt [list \
    $::lib_dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    $::lib_dir/asap7sc7p5t_OA_RVT_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
  foreach file $rvt {
    if {![file exists $file]} {
      error "RVT library $file is missing"
    }
    if {$file ni $files} {
      lappend files $file
    }
  }
  return $files
}
