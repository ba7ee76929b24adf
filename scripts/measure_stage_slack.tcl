# Per-stage setup slack at SS

proc fail {message} {
    puts "measure_stage_slack: $message"
    puts "FAIL stage_slack_band_ps"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the settings
set def_file [setting SCE_DEF ""]
set spef_file [setting SCE_SPEF ""]
set sdc_file [setting SCE_SDC constraints/sce_func.sdc]
set table_file [setting SCE_TABLE runs/stage_slack.rst]
set band_limit [setting SCE_BAND_PS 100]
set period [setting SCE_CORE_PERIOD ""]
set beside [setting SCE_BESIDE ""]
set platform [setting SCE_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read '$file' (set SCE_DEF and SCE_SDC)"
    }
}
if {![string is double -strict $period]} {
    fail "no core period in SCE_CORE_PERIOD"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    fail "cannot read SPEF '$spef_file'"
}

# Read the kit at the slow corner
puts "measure_stage_slack: reading LEF and SS Liberty from $platform"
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
puts "measure_stage_slack: reading $def_file"
read_def $def_file

# Propagate clocks once a tree drives the registers, which the root's fanout shows
set root_loads [llength [get_pins -quiet -of_objects [get_nets -quiet clk_core]]]
set ::clock_tree_built [setting SCE_CLOCK_TREE [expr {$root_loads < 64}]]
puts "measure_stage_slack: clk_core root drives $root_loads pins, clock tree built: $::clock_tree_built"
read_sdc $sdc_file

# Take parasitics from the SPEF, else from placement
if {$spef_file ne ""} {
    puts "measure_stage_slack: reading $spef_file"
    read_spef $spef_file
    set parasitics "extracted parasitics from [file tail $spef_file]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# Sort the stage registers and the bank pins into stages
# The valid, group, row and restart registers carry a few control bits with
# short paths, so they are left out to keep them from setting the band. The
# compound path is split by what each stage does: the bank read runs from
# the macros' clock through the read mux into the C register, and the bank
# write and address stage ends on the macros' input pins.
set stage_names [dict create \
    compound,2 "s2 read select" \
    compound,3 "s3 bank read into the C register" \
    compound,8 "s8 write gather, low half" \
    compound,9 "s9 write gather, high half" \
    compound,10 "s10 bank access registers" \
    compound,11 "s10 bank write and address, macro pins"]
set worst [dict create]
set ignored 0
set control 0
set endpoints 0
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match fakeram7_256x256* $master]} {
        set path compound
        set stage 11
        set pins [get_pins -of_objects $inst -filter "direction == input"]
        set pins [lsearch -all -inline -not [lmap pin $pins {get_full_name $pin}] */clk]
    } elseif {[regexp {^(SDF|DFF)} $master] && [regexp {_s([0-9]+)(\[[0-9]+\])*(\$\w+)?$} $name -> stage]
              && ![regexp {\.sync_s[0-9]+} $name]} {
        if {[regexp {(^|\.)(valid|group|row|restart|output_valid)_s[0-9]+} $name]} {
            incr control
            continue
        } elseif {[regexp {^u_compound\.(g_\w+\[[0-9]+\]\.)?(read_select|compound|compound_high|write_low|write_high|bank_\w+)_s} $name]} {
            set path compound
        } elseif {[regexp {^(u_aligner\.|g_lane\[|u_motion\.|output_)} $name]} {
            set path sample
        } else {
            incr ignored
            continue
        }
        set pins [list $name/D]
    } else {
        continue
    }
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_max]
        if {![string is double -strict $slack]} {
            fail "no setup slack at $pin"
        }
        incr endpoints
        set key $path,$stage
        dict incr count $key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $pin]
        }
    }
}
if {$endpoints == 0} {
    fail "no stage endpoint found"
}
foreach key [dict keys $stage_names] {
    if {![dict exists $worst $key]} {
        fail "no endpoint found for [dict get $stage_names $key]"
    }
}
puts "measure_stage_slack: $endpoints endpoints, $control control registers left out, $ignored stage registers outside both paths"

# Reject untimed stages
# An untimed endpoint reports a huge slack, which would hide a missing constraint.
set slacks {}
foreach key [dict keys $worst] {
    set slack [lindex [dict get $worst $key] 0]
    if {abs($slack) > 1e6} {
        fail "stage $key is untimed (slack $slack)"
    }
    lappend slacks $slack
}
set lowest [tcl::mathfunc::min {*}$slacks]
set highest [tcl::mathfunc::max {*}$slacks]
set band [expr {$highest - $lowest}]

# Write the table
set rows {}
foreach path {sample compound} {
    for {set stage 0} {$stage <= 11} {incr stage} {
        if {![dict exists $worst $path,$stage]} continue
        lassign [dict get $worst $path,$stage] slack pin
        if {[dict exists $stage_names $path,$stage]} {
            set label [dict get $stage_names $path,$stage]
        } else {
            set label "s$stage"
        }
        lappend rows [list $path $label [format %.1f $slack] [dict get $count $path,$stage] "``$pin``"]
    }
}
set header {Path Stage "Slack (ps)" Ends "Worst endpoint"}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
    set line {}
    foreach cell $cells width $widths {
        lappend line [format "%-${width}s" $cell]
    }
    return [string trimright [join $line "  "]]
}

set source [setting SCE_SOURCE "[file tail $def_file]"]
file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out ".. Generated by scripts/measure_stage_slack.tcl (make measure-stage-slack). Do not edit."
puts $out ""
puts $out "Per-stage setup slack"
puts $out "====================="
puts $out ""
puts $out "Worst setup slack of each pipeline stage in functional mode at SS ($period ps),"
puts $out "with [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}] and $parasitics, on $source."
puts $out "Endpoints are grouped by the ``_s<N>`` stage of their register. The"
puts $out "valid, group, row and restart registers of the sequencing are left out."
puts $out "The memories have a typical view only, so the bank read and the bank"
puts $out "write and address figures are estimates."
puts $out ""
puts $out $rule
puts $out [table_line $header $widths]
puts $out $rule
foreach row $rows {
    puts $out [table_line $row $widths]
}
puts $out $rule
puts $out ""
puts $out [format "The stages span %.1f ps, from %.1f to %.1f ps, against a band of %s ps." \
               $band $lowest $highest $band_limit]
if {$beside ne ""} {
    puts $out $beside
}
close $out
puts "measure_stage_slack: table written to $table_file"

# Report the figures
foreach row $rows {
    puts [format "  %-8s %-40s %8s" {*}[lrange $row 0 2]]
}
puts [format "FIGURE core_period_ps %s" $period]
puts [format "FIGURE stage_slack_worst_ps %.1f" $lowest]
puts [format "FIGURE stage_slack_best_ps %.1f" $highest]
puts [format "FIGURE stage_slack_band_ps %.1f" $band]
if {$band <= $band_limit} {
    puts [format "PASS stage_slack_band_ps %.1f (limit %s)" $band $band_limit]
    exit 0
}
puts [format "FAIL stage_slack_band_ps %.1f (limit %s)" $band $band_limit]
exit 1
