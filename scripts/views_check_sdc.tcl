# SDC views read back into the timer

set grade $::env(SCE_CHECK_GRADE)
set period $::env(SCE_CHECK_PERIOD)
set mode $::env(SCE_CHECK_MODE)
set source $::env(SCE_CHECK_SOURCE)
set work $::env(SCE_CHECK_DIR)
set tolerance_ps $::env(SCE_CHECK_TOLERANCE_PS)
set view $::env(SCE_CHECK_VIEWS)/${grade}_$mode.sdc

# Read the routed block as the views were written
# The port budgets name the register nearest the mean arrival at every
# corner loaded, so the source constraints are read with the corners and
# without the parasitics of the views' own session, and the extraction
# only after them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_CHECK_FINAL)/sce.odb

# Read the view, or the source constraints at the grade's period
set ::clock_tree_built 1
if {$source eq "view"} {
  if {![file readable $view]} {
    puts "FAIL views_check_sdc $grade $mode: cannot read $view"
    exit 1
  }
  puts "views_check_sdc: reading $view"
  read_sdc $view
} else {
  set ::SCE_CORE_PERIOD $period
  set source_file $::env(SCE_CHECK_CONSTRAINTS)/sce_views_$mode.sdc
  puts "views_check_sdc: reading $source_file at $period ps"
  source $source_file
}

read_spef $::env(SCE_CHECK_FINAL)/sce.spef

# Take the worst slacks and the core period
set figures [dict create \
  setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  period [get_property [get_clocks clk_core] period]]
set file_name $work/sdc_${source}_${grade}_$mode.txt
set output [open $file_name w]
puts $output $figures
close $output
puts "views_check_sdc: $source of $grade $mode: $figures"
if {$source ne "view"} {
  exit 0
}

# Compare the view with the source
# The view is the source as read on this block and written out, so both
# must give the same worst slacks and the grade's period.
set file [open $work/sdc_constraints_${grade}_$mode.txt]
set reference [read $file]
close $file
set failed 0
foreach key {setup hold} {
  set difference [expr {[dict get $figures $key] - [dict get $reference $key]}]
  set verdict [expr {abs($difference) <= $tolerance_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s %s %s slack: view %.1f ps, source %.1f ps" $verdict $grade $mode $key \
    [dict get $figures $key] [dict get $reference $key]]
}
if {$mode eq "func" && abs([dict get $figures period] - $period) > 0.01} {
  puts [format "FAIL %s %s clk_core period %.1f ps in the view, %s ps for the grade" $grade $mode [dict get $figures period] $period]
  incr failed
}
if {$failed} {
  puts "FAIL views_check_sdc $grade $mode"
  exit 1
}
puts "PASS views_check_sdc $grade $mode"
