# Summary of a top stage: cells, utilization, slack at each corner and the
# core clock's arrival at the top's registers and at each lane. A lane's
# registers see its clock pin's arrival plus the lane's own insertion delay,
# which its timing view gives as min_ and max_clock_tree_path. Sourced at the
# end of a stage, with the stage's parasitics in place.
source /opt/signoff/sdc.tcl

# The lane's earliest and latest register clock arrival behind its clock pin,
# from its view's min_ and max_clock_tree_path at the smallest input slew.
proc top_lane_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type\\s*:\\s*$type\\s*;\[^\}\]*?values\\(\"(\[-0-9.\]+)" $text -> value]} {
            error "report_stage.tcl: no $type in $lib"
        }
        lappend found $value
    }
    return $found
}

proc top_clock_arrival {pin corner} {
    set head "(core_clk ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc report_top_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set summary [open $::env(REPORTS_DIR)/${stage}_top_summary.txt w]

    # CELLS AND UTILIZATION
    # Fill and decap cells are left out, taps counted; the lanes are macros.
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set lanes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend lanes [$inst getName]
        } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    # SLACK
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {side name} {max setup min hold} {
            puts $summary [format "%s_wns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            puts $summary [format "%s_tns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }

    # CORE CLOCK ACROSS THE HIERARCHY
    set arrivals [::clock_arrival::sinks core_clk]
    dict for {corner pins} $arrivals {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $summary [format "registers_%s %d" $corner [llength $times]]
        puts $summary [format "latency_mean_%s_ps %.1f" $corner $mean]
        puts $summary [format "register_spread_%s_ps %.1f" $corner [expr {$high - $low}]]
        set lib [expr {$corner eq "fast" ? $::env(TOP_LANE_FAST_LIB) : $::env(TOP_LANE_SLOW_LIB)}]
        lassign [top_lane_insertion $lib] earliest latest
        set lane_low $low
        set lane_high $high
        foreach lane $lanes {
            set pin_arrival [top_clock_arrival [get_pins $lane/clk] $corner]
            if {$pin_arrival eq ""} continue
            set lane_low [expr {min($lane_low, $pin_arrival + $earliest)}]
            set lane_high [expr {max($lane_high, $pin_arrival + $latest)}]
            puts $summary [format "lane_clock_%s_%s_ps %.1f at the pin, registers %.1f to %.1f" $lane $corner \
                $pin_arrival [expr {$pin_arrival + $earliest}] [expr {$pin_arrival + $latest}]]
        }
        puts $summary [format "hierarchy_spread_%s_ps %.1f" \
            $corner [expr {$lane_high - $lane_low}]]
        with_output_to_variable text [list report_clock_skew -scenes $corner -digits 1]
        if {[regexp {(-?[\d.]+)\s+setup skew} $text -> skew]} {
            puts $summary [format "setup_skew_%s_ps %s" $corner $skew]
        }
    }
    close $summary

    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
        > $::env(REPORTS_DIR)/${stage}_top_setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $::env(REPORTS_DIR)/${stage}_top_hold_paths.rpt
    report_clock_skew -digits 1 > $::env(REPORTS_DIR)/${stage}_top_skew.rpt
    report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/${stage}_top_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_top_electrical.rpt
    puts "report_stage.tcl: $::env(REPORTS_DIR)/${stage}_top_summary.txt"
}
