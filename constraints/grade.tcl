# Clock grade

# Read the period and budgets of the grade that CLOCK_GRADE names
# The 850 MHz grade is the default, so that release 1.2 builds from its own
# constraints unchanged.
set clock_grade 850mhz
if {[info exists ::env(CLOCK_GRADE)]} {
  set clock_grade $::env(CLOCK_GRADE)
}
set grade_file [file join [file dirname [file normalize [info script]]] grade_$clock_grade.tcl]
if {![file exists $grade_file]} {
  error "grade.tcl: no file for grade $clock_grade"
}
source $grade_file
