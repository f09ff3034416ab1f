# CELLS AND SRAM VIEWS AT ONE CORNER
source $kit/liberty_suppressions.tcl
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib*]
    if {[llength $file] != 1} {
      fail "no single $group $vt $corner Liberty file of $issue in $kit/lib/NLDM"
    }
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
