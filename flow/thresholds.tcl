# Threshold flavors

# Choose the flavors
# The 800 MHz parts use LVT and RVT. The 900 MHz grade adds SLVT (SAU_VT), which only setup
# repair may use, so that SLVT lands on the cones of the paths that miss and nowhere else.
set vt_flavors {LVT RVT}
if {[info exists ::env(SAU_VT)]} {
  set vt_flavors $::env(SAU_VT)
}

# Keep SLVT cells out of the repairs that follow
proc keep_slvt_out {} {
  if {"SLVT" in $::vt_flavors} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Repair setup
# With SLVT loaded, the failing paths first get threshold swaps, which keep each cell's
# footprint, and only then sizing and buffering. The stage's don't-use list is applied again
# after SLVT is let in, so that its masters stay out in every flavor.
proc repair_setup {dont_use args} {
  if {"SLVT" ni $::vt_flavors} {
    repair_timing -setup {*}$args
    return
  }
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use
  repair_timing -setup -sequence vt_swap {*}$args
  repair_timing -setup {*}$args
  keep_slvt_out
}
