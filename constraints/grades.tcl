# Vardar-DDNP speed grades

# Compute-clock period and compute-side port budgets in ps. Each budget keeps
# its share of the period: equalizer 40%, sequencer and scan 50%, decisions
# and LLRs 45%. The fabric clock, the bus budget and scan shift are the same
# in every grade.
set grade_table {
  900mhz {clk_period 1111 eq_budget 444 seq_budget 556 dec_budget 500 llr_budget 500 scan_budget 556}
  1ghz   {clk_period 1000 eq_budget 400 seq_budget 500 dec_budget 450 llr_budget 450 scan_budget 500}
}

# Pick the grade from GRADE, as a Tcl or an environment variable
proc speed_grade {} {
  if {[info exists ::GRADE]} {
    set grade $::GRADE
  } elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
  } else {
    error "no speed grade: set GRADE to one of [dict keys $::grade_table]"
  }
  if {![dict exists $::grade_table $grade]} {
    error "unknown speed grade $grade: set GRADE to one of [dict keys $::grade_table]"
  }
  return $grade
}

proc grade_value {name} {
  return [dict get $::grade_table [speed_grade] $name]
}
