# Clock tree and memory input report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCE_REPORT_ODB) $::env(SCE_REPORT_SDC)
set ::clock_tree_built 1
source $::env(SCE_SDC_FILE)
if {[info exists ::env(SCE_REPORT_SPEF)] && [file exists $::env(SCE_REPORT_SPEF)]} {
  read_spef $::env(SCE_REPORT_SPEF)
  puts "clock_report: parasitics from $::env(SCE_REPORT_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}
set block [ord::get_db_block]

proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register arrival and clock slew
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk_core $corner]
  set worst_slew 0
  set worst_pin ""
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock_report: %s clk_core register mean %.1f ps, worst register clock pin slew %.1f ps at %s" \
    $corner $mean $worst_slew $worst_pin]

  # Memory clock lead
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set at [arrival [$inst getName]/clk $corner]
    set slew [get_property [get_pins [$inst getName]/clk] slew_max]
    puts [format "clock_report: %s lead %6.1f ps, clock slew %5.1f ps at %s" $corner [expr {$mean - $at}] $slew [$inst getName]]
  }
}

# Hold at the memory inputs and the cells in front of them
set direct 0
set shared 0
set hold_buffers {}
set worst_hold 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst_hold} {
      set worst_hold $slack
    }
    set macro_loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        incr macro_loads
      }
    }
    if {$macro_loads > 1} {
      incr shared
    } else {
      incr direct
    }
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal] && [string match hold* [[$term getInst] getName]]} {
        lappend hold_buffers [[$term getInst] getName]
      }
    }
  }
}
puts [format "clock_report: memory inputs: worst hold slack %.1f ps, %d pins on nets shared with other memory pins, %d on nets of their own" \
  $worst_hold $shared $direct]
set hold_buffers [lsort -unique $hold_buffers]
set hold_pins 0
foreach name $hold_buffers {
  set buffer_net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  foreach term [$buffer_net getITerms] {
    if {[$term isInputSignal]} {
      incr hold_pins
    }
  }
}
puts [format "clock_report: memory inputs: %d hold buffers drive memory pins directly, %d loads in all" \
  [llength $hold_buffers] $hold_pins]
