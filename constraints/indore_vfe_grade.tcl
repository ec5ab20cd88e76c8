# ============================================================================
# indore_vfe_grade.tcl: values that differ between the speed grades
# ============================================================================
# Times in ps. The grade is the global Tcl variable SPEED_GRADE, else the
# environment's SPEED_GRADE, else 1066. The stream budgets keep their share
# of the period in both grades.

set speed_grade 1066
if {[info exists ::env(SPEED_GRADE)]} { set speed_grade $::env(SPEED_GRADE) }
if {[info exists ::SPEED_GRADE]} { set speed_grade $::SPEED_GRADE }

# grade    clk_core period     crossing bound        point stream         feature stream
if {$speed_grade == 1066} {
    set core_period 938;  set crossing_bound 938;  set point_budget 420;  set feature_budget 375
} elseif {$speed_grade == 1200} {
    set core_period 833;  set crossing_bound 833;  set point_budget 373;  set feature_budget 333
} else {
    error "indore_vfe_grade.tcl: no speed grade $speed_grade (1066 or 1200)"
}
