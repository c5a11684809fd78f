# Filler masters

source flow/thresholds.tcl

# List the filler masters of every flavor
# Each flavor has its own implant layer, so the placer fills a gap with fillers of the flavor of
# its neighbours.
proc filler_masters {} {
  set masters {}
  foreach vt $::vt_flavors {
    set suffix [dict get {LVT L RVT R SLVT SL} $vt]
    lappend masters FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
  }
  return $masters
}
