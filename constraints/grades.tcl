# Speed grades of the unit: the core clock's period and the port budgets that follow from it (ps)
#
# Every SDC of the unit sources this file from the project's root, so that the period and the
# budgets of a grade stand in one place. EMLU_GRADE names the grade: the build exports it to
# each synthesis, layout and check session, and each sign-off configuration gives it to its
# modes. Without it, or with a grade that is not listed here, the SDC stops, so that no session
# takes another grade's period unawares.
#
#   grade  core clock  period
#   1060   1.06 GHz    943    released as 1.0 and 1.1
#   1150   1.15 GHz    869    the faster grade, on the same RTL
#
# The top's port budgets (360/380 ps, and 470/500 ps in the ECO revision) are the
# specification's in ns and do not follow the period, so they stay in the top's SDCs.

set emlu_grade_periods {1060 943 1150 869}
if {![info exists ::env(EMLU_GRADE)] || ![dict exists $emlu_grade_periods $::env(EMLU_GRADE)]} {
    error "constraints/grades.tcl: EMLU_GRADE must name one of the grades [dict keys $emlu_grade_periods]"
}
set emlu_grade $::env(EMLU_GRADE)
set emlu_period [dict get $emlu_grade_periods $emlu_grade]

# Clock uncertainty of the core clock, the specification's at every grade
set emlu_setup_uncertainty 30
set emlu_hold_uncertainty 8

# Partition chain budgets
# Each partition port is a register one cycle away from a register of the neighbouring
# partition. Each side keeps 300 ps of the cycle for its flop, port buffer, wire and hold cells,
# and the rest of the cycle after the setup uncertainty lies outside: 943 - 30 - 300 = 613 ps at
# 1.06 GHz, 869 - 30 - 300 = 539 ps at 1.15 GHz.
set emlu_stage_inside 300
set emlu_stage_outside [expr {$emlu_period - $emlu_setup_uncertainty - $emlu_stage_inside}]

# The valid handshake between partitions splits the same boundary unevenly: in_valid enables a
# clock gate straight from its port and keeps 400 ps outside, so out_valid upstream gets the
# rest of the cycle after the uncertainty (513 ps at 1.06 GHz, 439 ps at 1.15 GHz).
set emlu_stage_valid_in 400
set emlu_stage_valid_out [expr {$emlu_period - $emlu_setup_uncertainty - $emlu_stage_valid_in}]
