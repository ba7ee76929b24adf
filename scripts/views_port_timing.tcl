# Port timing of the block against its Liberty view

set corner $::env(SCE_CHECK_CORNER)
set source $::env(SCE_CHECK_SOURCE)
set work $::env(SCE_CHECK_DIR)
set tolerance_ps $::env(SCE_CHECK_TOLERANCE_PS)
set core_inputs {si_valid {si_data[0]} {si_data[127]} {si_row[0]} {si_angle[3]} si_last frame_start}
set core_outputs {si_ready co_valid {co_data[0]} {co_data[127]}}
set ring_inputs {ring_in_valid {ring_in_data[0]} {ring_in_data[7]}}
set ring_outputs {ring_out_valid {ring_out_data[0]} {ring_out_data[7]}}

# Write a top that holds the view, with the view's ports
proc write_wrapper {path} {
  set widths {}
  set directions {}
  foreach pin [get_lib_pins */sce/*] {
    set name [get_name $pin]
    set base $name
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
      dict set widths $base $index
    }
    dict set directions $base [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {base top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set file [open $path w]
  puts $file "module sce_view_check ([join [dict keys $widths] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  sce u_sce (\n[join $connections ,\n]\n  );\nendmodule"
  close $file
}

# Read the routed block or the view
if {$source eq "block"} {
  set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  foreach library [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(SCE_CHECK_FINAL)/sce.odb
  read_spef $::env(SCE_CHECK_FINAL)/sce.spef
} else {
  set view $::env(SCE_CHECK_VIEWS)/sce_[string tolower $corner].lib
  read_liberty $view
  write_wrapper $work/sce_view_check.v
  read_verilog $work/sce_view_check.v
  link_design sce_view_check
}

# Constrain both alike, from the clock ports
create_clock -name clk_core -period $::env(SCE_CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set_input_delay 0 -clock clk_core [get_ports $core_inputs]
set_output_delay 0 -clock clk_core [get_ports $core_outputs]
set_input_delay 0 -clock clk_ring [get_ports $ring_inputs]
set_output_delay 0 -clock clk_ring [get_ports $ring_outputs]

# Derate both alike
# The view's delay arcs carry no derate, so that the top's own derate applies
# to them as it does here. Its check arcs already hold the block's derates.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
if {$source eq "block"} {
  foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# Take the worst slack through one port
proc port_slack {direction port delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set text [with_output_to_variable report [list report_checks $side [get_ports $port] -path_delay $delay -digits 3]]
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    return $slack
  }
  return ""
}

# Measure every port
set figures {}
foreach {direction ports} [list input [concat $core_inputs $ring_inputs] output [concat $core_outputs $ring_outputs]] {
  foreach port $ports {
    foreach delay {max min} {
      dict set figures "$port $delay" [port_slack $direction $port $delay]
    }
  }
}
set output [open $work/port_timing_${source}_$corner.txt w]
dict for {key slack} $figures {
  puts $output "$key $slack"
}
close $output
puts "views_port_timing: $source at $corner, [dict size $figures] figures in $work/port_timing_${source}_$corner.txt"
if {$source eq "block"} {
  exit 0
}

# Compare the view with the block
set reference {}
set file [open $work/port_timing_block_$corner.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set reference "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $file
set failed 0
dict for {key slack} $figures {
  lassign $key port delay
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set block [expr {[dict exists $reference $key] ? [dict get $reference $key] : ""}]
  if {$slack eq "" || $block eq ""} {
    puts "FAIL $corner $port $check: no path (view '$slack', block '$block')"
    incr failed
    continue
  }
  set difference [expr {$slack - $block}]
  set verdict [expr {abs($difference) <= $tolerance_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s %-18s %-5s view %9.3f block %9.3f difference %7.3f ps" $verdict $corner $port $check $slack $block $difference]
}
if {$failed} {
  puts "FAIL views_port_timing $corner: $failed of [dict size $figures] figures off by more than $tolerance_ps ps"
  exit 1
}
puts "PASS views_port_timing $corner: [dict size $figures] figures within $tolerance_ps ps"
