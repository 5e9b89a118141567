# CORE PERIOD
# One period in ps for each speed grade. GRADE (the make setting, or the
# sign-off configuration's vars) selects it; a reader that sets none gets
# release 1.0's 1.125 GHz grade.
set grade_periods {1125 888 1200 833}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]
if {![dict exists $grade_periods $grade]} {
  error "no core period for speed grade $grade"
}
set core_period [dict get $grade_periods $grade]
