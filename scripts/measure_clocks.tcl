# Clock skew, insertion delay and slew

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [string toupper [setting SCE_CORNER SS]]
set mode [setting SCE_MODE func]
set label "[string tolower $corner]_$mode"
set failures 0

proc fail {message} {
    puts "measure_clocks: $message"
    puts "FAIL clocks_$::label"
    exit 1
}

proc judge {name value limit} {
    if {$value > $limit} {
        puts [format "  over: %s %.1f ps, limit %.1f ps" $name $value $limit]
        incr ::failures
    }
}

# Read the settings
set def_file [setting SCE_DEF ""]
set spef_file [setting SCE_SPEF ""]
set sdc_file [setting SCE_SDC constraints/sce_$mode.sdc]
set platform [setting SCE_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set port_skew_limit [setting SCE_PORT_SKEW_PS 30]
set clock_pin_slew_limit [setting SCE_CLOCK_PIN_SLEW_PS 60]
if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is none of SS, TT and FF"
}
foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read '$file' (set SCE_DEF, SCE_MODE or SCE_SDC)"
    }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    fail "cannot read SPEF '$spef_file'"
}

# Read the kit at one corner
# The memories have a typical view only, which serves at every corner.
puts "measure_clocks: $corner corner, $mode mode"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macros {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout
puts "measure_clocks: reading $def_file"
read_def $def_file
set root_loads [llength [get_pins -quiet -of_objects [get_nets -quiet clk_core]]]
if {$root_loads >= 64} {
    fail "clk_core drives $root_loads pins from its port, so no clock tree is built to measure"
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file ne ""} {
    puts "measure_clocks: reading $spef_file"
    read_spef $spef_file
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "measure_clocks: parasitics estimated from placement"
}

# Walk each clock tree from its port
# Buffers, inverters, gates and muxes pass the clock on from every output.
# A register or memory clock pin ends the walk.
set tree_pins {}
foreach clock {clk_core clk_ring} {
    set pending [list [get_ports $clock]]
    set registers($clock) {}
    set memories($clock) {}
    set seen [dict create]
    while {[llength $pending]} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend tree_pins $driver
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            lappend tree_pins $pin
            set inst [get_property $pin instance]
            set master [get_property $inst ref_name]
            if {[lsearch -exact $macros $master] >= 0} {
                lappend memories($clock) $pin
            } elseif {[get_property $pin is_register_clock]} {
                lappend registers($clock) $pin
            } else {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend pending $output
                }
            }
        }
    }
    puts [format "measure_clocks: %s reaches %d registers and %d memory clock pins" $clock \
              [llength $registers($clock)] [llength $memories($clock)]]
}

# Summarize late arrivals
proc spread {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    foreach time $times {
        if {![string is double -strict $time] || abs($time) > 1e6} {
            fail "no clock arrival at one of [llength $pins] pins"
        }
    }
    set total 0.0
    foreach time $times {
        set total [expr {$total + $time}]
    }
    set lowest [tcl::mathfunc::min {*}$times]
    set highest [tcl::mathfunc::max {*}$times]
    return [list [expr {$total / [llength $times]}] $lowest $highest]
}

# Measure skew and insertion delay
foreach clock {clk_core clk_ring} {
    if {![llength $registers($clock)]} {
        fail "$clock reaches no register"
    }
    lassign [spread $registers($clock)] mean lowest highest
    set arrival($clock) $mean
    puts [format "FIGURE %s_insertion_mean_ps_%s %.1f" $clock $label $mean]
    puts [format "FIGURE %s_insertion_max_ps_%s %.1f" $clock $label $highest]
    puts [format "FIGURE %s_skew_ps_%s %.1f" $clock $label [expr {$highest - $lowest}]]
    if {[llength $memories($clock)]} {
        lassign [spread $memories($clock)] memory_mean memory_lowest memory_highest
        puts [format "FIGURE %s_memory_insertion_mean_ps_%s %.1f" $clock $label $memory_mean]
        puts [format "FIGURE %s_memory_skew_ps_%s %.1f" $clock $label [expr {$memory_highest - $memory_lowest}]]
        puts [format "FIGURE %s_memory_lead_ps_%s %.1f" $clock $label [expr {$mean - $memory_mean}]]
    }
}

# Measure skew at the port registers
source [file join [file dirname [info script]] port_registers.tcl]
set port_cells [dict create]
foreach name [port_register_cells] {
    dict set port_cells $name 1
}
foreach clock {clk_core clk_ring} {
    set pins {}
    foreach pin $registers($clock) {
        if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "no port register found on $clock"
    }
    lassign [spread $pins] mean lowest highest
    set skew [expr {$highest - $lowest}]
    set offset [expr {max($highest - $arrival($clock), $arrival($clock) - $lowest)}]
    puts [format "measure_clocks: %s has %d port registers" $clock [llength $pins]]
    puts [format "FIGURE %s_port_skew_ps_%s %.1f" $clock $label $skew]
    puts [format "FIGURE %s_port_offset_ps_%s %.1f" $clock $label $offset]
    judge "$clock port register skew" $skew $port_skew_limit
}

# Check the slew at every pin of the trees
# Register and memory clock pins are held to the clock-pin limit at TT, the
# memory clock pins also at SS, where their tree is built to meet it, and
# every pin to the limit of its own Liberty view, which only the timer's
# violator report gives.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_violators [dict create]
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
        dict set slew_violators $name [list $slew $limit]
    }
}
set expected [sta::max_slew_violation_count]
if {[dict size $slew_violators] != $expected} {
    fail "read [dict size $slew_violators] of $expected slew violators from the timer's report"
}

set worst_slew 0.0
set worst_clock_pin 0.0
set over_count 0
foreach pin $tree_pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    set clock_pin [expr {[get_property $pin direction] eq "input" && ![get_property $pin is_port]
                         && ([get_property $pin is_register_clock]
                             || [lsearch -exact $macros [get_property [get_property $pin instance] ref_name]] >= 0)}]
    set limit ""
    if {$clock_pin} {
        set worst_clock_pin [expr {max($worst_clock_pin, $slew)}]
        set memory_pin [expr {[lsearch -exact $macros [get_property [get_property $pin instance] ref_name]] >= 0}]
        if {($corner eq "TT" || ($corner eq "SS" && $memory_pin)) && $slew > $clock_pin_slew_limit} {
            set limit $clock_pin_slew_limit
        }
    }
    if {$limit eq "" && [dict exists $slew_violators $name]} {
        set limit [lindex [dict get $slew_violators $name] 1]
    }
    if {$limit ne ""} {
        incr over_count
        if {$over_count <= 10} {
            judge "slew at $name" $slew $limit
        } else {
            incr failures
        }
    }
}
if {$over_count > 10} {
    puts "  and [expr {$over_count - 10}] more tree pins over their slew limits"
}
puts [format "measure_clocks: %d tree pins, worst slew %.1f ps, worst clock-pin slew %.1f ps" \
          [llength $tree_pins] $worst_slew $worst_clock_pin]
puts [format "FIGURE clock_tree_slew_ps_%s %.1f" $label $worst_slew]
puts [format "FIGURE clock_pin_slew_ps_%s %.1f" $label $worst_clock_pin]

if {$failures} {
    puts "FAIL clocks_$label ($failures over their limits)"
    exit 1
}
puts "PASS clocks_$label"
exit 0
