# Bank corners and parasitics

source flow/thresholds.tcl

# List one corner's Liberty files for the cells of each flavor and the register file
proc corner_libraries {corner} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt $::vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $dir/fakeregfile_128x64.lib
  return $files
}

# Silence the kit's known Liberty warning about timing groups on output pins
suppress_message STA 1212

# Load the slow corner for setup and the fast one for hold, or the one that BANK_CORNER names.
# The register file has a typical view only, which serves every corner.
set corner_names {slow SS fast FF typical TT}
if {[info exists ::env(BANK_CORNER)]} {
  set corner_names [list $::env(BANK_CORNER) [dict get $corner_names $::env(BANK_CORNER)]]
} else {
  set corner_names [dict remove $corner_names typical]
}
define_corners {*}[dict keys $corner_names]
dict for {name corner} $corner_names {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $name $file
  }
}
