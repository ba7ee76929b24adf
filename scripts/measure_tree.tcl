# Clock tree census

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set def_file [setting SCE_DEF ""]
set spef_file [setting SCE_SPEF ""]
set sdc_file [setting SCE_SDC constraints/sce_func.sdc]
set out_file [setting SCE_TREE_CELLS tree_cells.tsv]
set platform [setting SCE_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} {
        puts "measure_tree: cannot read '$file'"
        puts "FAIL tree"
        exit 1
    }
}

# Read the kit at SS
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
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "measure_tree: parasitics estimated from placement"
}

# Walk the tree from each clock port
# Each cell on the way is written with its depth, kind, the gate above it
# and the sinks below it.
set table [open $out_file w]
puts $table "clock\tinstance\tcell\tkind\tdepth\tgate\tarrival_ps\tinput_slew_ps\tfanout"
foreach clock {clk_core clk_ring} {
    set pending [list [list [get_ports $clock] 0 root]]
    set sink_depths {}
    set sink_arrivals {}
    while {[llength $pending]} {
        lassign [lindex $pending end] driver depth gate
        set pending [lrange $pending 0 end-1]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_property $pin instance]
            set master [get_property $inst ref_name]
            set name [get_full_name $inst]
            if {[lsearch -exact $macros $master] >= 0 || [get_property $pin is_register_clock]} {
                lappend sink_depths $depth
                set arrival [get_property $pin arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    lappend sink_arrivals $arrival
                }
                continue
            }
            set kind other
            if {[string match ICG* $master]} {
                set kind gate
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                set kind buffer
            } elseif {[string match INV* $master]} {
                set kind inverter
            }
            set outputs [get_pins -of_objects $inst -filter "direction == output"]
            set fanout 0
            foreach output $outputs {
                set out_net [get_nets -quiet -of_objects $output]
                if {$out_net ne ""} {
                    incr fanout [llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]]
                }
            }
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            puts $table [join [list $clock $name $master $kind [expr {$depth + 1}] $gate $arrival $slew $fanout] \t]
            set below [expr {$kind eq "gate" ? $name : $gate}]
            foreach output $outputs {
                lappend pending [list $output [expr {$depth + 1}] $below]
            }
        }
    }
    set count [llength $sink_arrivals]
    set total 0.0
    foreach a $sink_arrivals { set total [expr {$total + $a}] }
    puts [format "measure_tree: %s %d sinks, depth %d to %d, insertion mean %.1f ps, max %.1f ps" $clock \
        [llength $sink_depths] [tcl::mathfunc::min {*}$sink_depths] [tcl::mathfunc::max {*}$sink_depths] \
        [expr {$count ? $total / $count : 0}] [expr {$count ? [tcl::mathfunc::max {*}$sink_arrivals] : 0}]]
}
close $table
puts "PASS tree"
