# LANE CLOCK TRIM ON EXTRACTED WIRES
# The tree stage balances the lanes' clock pins on estimated wires, which
# the routed wires undo in part (run top-18: the pins 20 ps apart at SS on
# the estimate, 36 ps extracted). Each lane's register window, its pin's
# arrival plus the view's min_ and max_clock_tree_path at the pin's slew, is
# brought over the top registers' window here, by a new buffer at the pin or
# another flavour of the one it has, with incremental routing. A round that
# takes setup or hold below the flow's margins, leaves router violations or
# open nets, or does not narrow the spread is taken back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
source $::env(TOP_FLOW)/dont_use.tcl
source $::env(TOP_FLOW)/report_stage.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

set trim_rounds 3
set trim_tolerance 1.0 ;# ps
set trim_gain 1.5 ;# ps, least narrowing for which a round is run
set setup_limit $::env(SETUP_SLACK_MARGIN)
set hold_limit $::env(HOLD_SLACK_MARGIN)
set start_time [clock seconds]
set block [ord::get_db_block]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes [$inst getName] }
}
set lanes [lsort $lanes]
if {![llength $lanes]} { error "lane_clock_trim.tcl: no lane in the design" }

# LANE VIEWS
proc trim_view_tables {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type\\s*:\\s*$type\\s*;\[^\}\]*?cell_rise\\((\\w+)\\)\[^\"\]*values\\(\"(\[^\"\]+)\"" \
                $text -> template values]} {
            error "lane_clock_trim.tcl: no $type in $lib"
        }
        if {![regexp "lu_table_template\\($template\\)\[^\}\]*?index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
            error "lane_clock_trim.tcl: no index for $template in $lib"
        }
        lappend tables [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    return $tables
}

proc trim_lookup {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $slew > [lindex $index $at+1]} {incr at} {}
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set views [dict create slow [trim_view_tables $::env(TOP_LANE_SLOW_LIB)] fast [trim_view_tables $::env(TOP_LANE_FAST_LIB)]]

proc trim_window {corner arrival slew} {
    lassign [dict get $::views $corner] early late
    list [expr {$arrival + [trim_lookup $early $slew]}] [expr {$arrival + [trim_lookup $late $slew]}]
}

# CANDIDATE BUFFERS
# The flavours up to x12 that DONT_USE_CELLS leaves free. Larger ones time
# just as well at one pin, through their input load, but add clock power.
set buffers {}
foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use] || ![regexp {^BUFx(\d+)} $name -> drive] || $drive > 12} continue
    if {$name ni $buffers && [[ord::get_db] findMaster $name] ne "NULL"} { lappend buffers $name }
}
set buffers [lsort $buffers]
puts "lane_clock_trim.tcl: [llength $buffers] buffer flavours"

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc trim_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/5_4_trim.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(OBJECTS_DIR)/5_4_trim.spef
    }
}

# ARRIVALS
# The timer gives a pin's slew over both corners at once: the largest is
# taken for SS and the smallest for FF.
proc trim_pin {pin} {
    set found {}
    foreach corner {slow fast} property {slew_max_rise slew_min_rise} {
        set arrival [top_clock_arrival [get_pins $pin] $corner]
        if {$arrival eq ""} { error "lane_clock_trim.tcl: no core_clk arrival at $pin ($corner)" }
        lappend found $arrival [get_property [get_pins $pin] $property]
    }
    return $found
}

proc trim_worst {args} {
    set worst 1e30
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

proc trim_delay_buffer {lane} {
    set net [[[[ord::get_db_block] findInst $lane] findITerm clk] getNet]
    if {[llength [$net getITerms]] != 2} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match lane_clock_delay_* [$inst getName]]} { return [$inst getName] }
    }
    return ""
}

# MEASUREMENT
proc trim_measure {lanes} {
    set state {}
    foreach lane $lanes {
        dict set state pin $lane [trim_pin $lane/clk]
        set buffer [trim_delay_buffer $lane]
        dict set state buffer $lane $buffer
        dict set state cell $lane [expr {$buffer eq "" ? "none" : [get_property [get_cells $buffer] ref_name]}]
        set inputs [get_pins -filter "direction == input" $lane/*]
        set outputs [get_pins -filter "direction == output" $lane/*]
        foreach corner {slow fast} {
            dict set state lane_slack $lane $corner [list \
                [trim_worst -path_delay max -to $inputs -scenes $corner] \
                [trim_worst -path_delay min -to $inputs -scenes $corner] \
                [trim_worst -path_delay max -through $outputs -scenes $corner] \
                [trim_worst -path_delay min -through $outputs -scenes $corner]]
        }
    }
    dict for {corner pins} [::clock_arrival::sinks core_clk] {
        set times [dict values $pins]
        dict set state top $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach scene [sta::scenes] {
        foreach side {max min} {
            dict set state slack [$scene name] $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        }
    }
    return $state
}

# SPREAD
proc trim_spread {top windows} {
    lassign $top low high
    foreach window $windows {
        set low [expr {min($low, [lindex $window 0])}]
        set high [expr {max($high, [lindex $window 1])}]
    }
    expr {$high - $low}
}

proc trim_state_spread {state corner} {
    set position [expr {$corner eq "slow" ? 0 : 2}]
    trim_spread [dict get $state top $corner] [lmap {lane pin} [dict get $state pin] {
        trim_window $corner [lindex $pin $position] [lindex $pin $position+1]
    }]
}

# OPTIONS
# Swaps are timed on the extracted wires as they stand. A new buffer is
# tried in place with each flavour and taken out again; its input net then
# has no parasitics, so the old net's wire delay is added to the pin's
# arrival, and the error left (about 5 ps on run top-18) goes to the next
# round. The trial takes the net's detailed wires, which the round's routing
# puts back.
proc trim_options {lane state buffers} {
    set before [dict get $state pin $lane]
    set options [list [list keep "" {*}$before]]
    set buffer [dict get $state buffer $lane]
    if {$buffer ne ""} {
        set original [get_property [get_cells $buffer] ref_name]
        foreach cell $buffers {
            if {$cell eq $original} continue
            replace_cell $buffer $cell
            lappend options [list swap $cell {*}[trim_pin $lane/clk]]
        }
        replace_cell $buffer $original
        return $options
    }
    set block [ord::get_db_block]
    set iterm [[$block findInst $lane] findITerm clk]
    set net [$iterm getNet]
    set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
    lassign [trim_pin [get_full_name $driver]] driver_slow - driver_fast -
    set wire_slow [expr {[lindex $before 0] - $driver_slow}]
    set wire_fast [expr {[lindex $before 2] - $driver_fast}]
    set trial [insert_buffer -buffer_cell [lindex $buffers 0] -load_pins [get_pins $lane/clk] \
        -location [trim_pin_location $iterm] -buffer_name lane_clock_trial -net_name lane_clock_trial]
    set trial [get_full_name $trial]
    foreach cell $buffers {
        replace_cell $trial $cell
        lassign [trim_pin $lane/clk] slow slow_slew fast fast_slew
        lappend options [list insert $cell [expr {$slow + $wire_slow}] $slow_slew [expr {$fast + $wire_fast}] $fast_slew]
    }
    set inst [$block findInst $trial]
    set trial_net [[$inst findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $trial_net
    return $options
}

proc trim_pin_location {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# MARGIN
# A lane's clock shift moves the slack of the paths into and out of it. An
# option that takes one of them below its limit, and makes it worse, is
# refused.
proc trim_margin {option slacks setup_limit hold_limit before} {
    set margin 1e30
    foreach corner {slow fast} position {2 4} {
        set shift [expr {[lindex $option $position] - [lindex $before $position-2]}]
        lassign [dict get $slacks $corner] setup_in hold_in setup_out hold_out
        foreach {slack limit sign} [list $setup_in $setup_limit 1 $hold_in $hold_limit -1 \
                $setup_out $setup_limit -1 $hold_out $hold_limit 1] {
            set after [expr {$slack + $sign * $shift}]
            if {$after < $limit && $after < $slack} { return "" }
            set margin [expr {min($margin, $after - $limit)}]
        }
    }
    return $margin
}

# CHOICE
# The lowest spread at SS, with each window start in turn as the earliest.
# Among the choices within the tolerance of it the most margin on the lanes'
# paths wins, since a delayed lane takes setup from the paths it launches;
# then the fewest edits, windows centred on the top registers', and the
# smallest buffers.
proc trim_choose {windows top tolerance} {
    lassign $top top_low top_high
    set starts [lsort -real -unique [concat {*}[lmap {lane list} $windows { lmap entry $list { lindex $entry 1 0 } }]]]
    set best 1e30
    foreach start $starts {
        set chosen {}
        foreach {lane list} $windows {
            set ends [lmap entry $list { expr {[lindex $entry 1 0] >= $start ? [lindex $entry 1 1] : [continue]} }]
            if {![llength $ends]} { set chosen {}; break }
            lappend chosen [list $start [tcl::mathfunc::min {*}$ends]]
        }
        if {[llength $chosen]} { set best [expr {min($best, [trim_spread $top $chosen])}] }
    }
    set centre [expr {($top_low + $top_high) / 2.0}]
    set limit [expr {$best + $tolerance}]
    set plan {}
    set plan_cost {}
    foreach start $starts {
        set floor [expr {min($top_low, $start)}]
        if {$top_high - $floor > $limit} continue
        set ceiling [expr {$floor + $limit}]
        set fitting {}
        foreach {lane list} $windows {
            set entries [lmap entry $list {
                lassign [lindex $entry 1] low high
                expr {$low >= $start && $high <= $ceiling ? $entry : [continue]}
            }]
            if {![llength $entries]} { set fitting {}; break }
            dict set fitting $lane $entries
        }
        if {![dict size $fitting]} continue
        set margin [tcl::mathfunc::min {*}[lmap {lane entries} $fitting {
            tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }] }]]
        set step [expr {floor($margin / $tolerance)}]
        set picks {}
        set cost [list [expr {-$step}] 0 0.0 0.0]
        dict for {lane entries} $fitting {
            set pick {}
            set pick_cost {}
            foreach entry $entries {
                lassign $entry option window option_margin
                if {floor($option_margin / $tolerance) < $step} continue
                lassign $window low high
                set cell [lindex $option 1]
                set area [expr {$cell eq "" ? 0.0 : [get_property [lindex [get_lib_cells */$cell] 0] area]}]
                set entry_cost [list 0 [expr {[lindex $option 0] ne "keep"}] \
                    [expr {floor(abs(($low + $high) / 2.0 - $centre) / $tolerance)}] $area]
                if {$pick eq "" || [trim_less $entry_cost $pick_cost]} {
                    set pick $option
                    set pick_cost $entry_cost
                }
            }
            dict set picks $lane $pick
            set cost [lmap total $cost part $pick_cost { expr {$total + $part} }]
        }
        if {$plan eq "" || [trim_less $cost $plan_cost]} {
            set plan $picks
            set plan_cost $cost
        }
    }
    return $plan
}

proc trim_less {a b} {
    foreach x $a y $b {
        if {$x < $y - 1e-9} { return 1 }
        if {$x > $y + 1e-9} { return 0 }
    }
    return 0
}

# EDITS
# Every other cell is locked, so that legalisation moves only the new and
# changed buffers.
proc trim_apply {plan} {
    set block [ord::get_db_block]
    set edited {}
    global_route -start_incremental
    dict for {lane option} $plan {
        lassign $option action cell
        switch $action {
            swap {
                set buffer [trim_delay_buffer $lane]
                replace_cell $buffer $cell
                lappend edited $buffer
            }
            insert {
                set iterm [[$block findInst $lane] findITerm clk]
                set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $lane/clk] \
                    -location [trim_pin_location $iterm] -buffer_name lane_clock_delay_trim -net_name lane_clock_delay_trim]
                lappend edited [get_full_name $inst]
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $edited} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach name $edited {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    return $edited
}

# ROUNDS
trim_extract
set state [trim_measure $lanes]
set first $state
set kept 0
set kept_file $::env(RESULTS_DIR)/5_route_routed.odb
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set round_start [clock seconds]
    set windows {}
    foreach lane $lanes {
        set before [dict get $state pin $lane]
        set slacks [dict get $state lane_slack $lane]
        dict set windows $lane [lmap option [trim_options $lane $state $buffers] {
            set margin [trim_margin $option $slacks $setup_limit $hold_limit $before]
            if {$margin eq ""} continue
            list $option [trim_window slow [lindex $option 2] [lindex $option 3]] $margin
        }]
    }
    set spread [trim_state_spread $state slow]
    set plan [trim_choose $windows [dict get $state top slow] $trim_tolerance]
    set aimed [trim_spread [dict get $state top slow] [lmap {lane option} $plan {
        trim_window slow [lindex $option 2] [lindex $option 3] }]]
    puts [format "lane_clock_trim.tcl: round %d, spread at SS %.1f ps, %.1f ps aimed" $round $spread $aimed]
    dict for {lane option} $plan {
        lassign $option action cell slow slew
        puts [format "lane_clock_trim.tcl:   %-16s %-6s %-20s %.1f -> %.1f ps, slew %.1f ps" \
            $lane $action $cell [lindex [dict get $state pin $lane] 0] $slow $slew]
    }
    set edits [llength [lsearch -all -not -index 0 [dict values $plan] keep]]
    if {$edits == 0 || $spread - $aimed < $trim_gain} {
        puts "lane_clock_trim.tcl: round $round, nothing to gain"
        break
    }

    remove_fillers
    set edited [trim_apply $plan]
    set report $::env(REPORTS_DIR)/5_4_trim_drc_$round.rpt
    detailed_route -output_drc $report -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all {violation type} [read $file]]
        close $file
    }
    trim_extract
    set after [trim_measure $lanes]
    set spread_after [trim_state_spread $after slow]

    set faults {}
    if {$violations} { lappend faults "$violations router violations" }
    if {![design_is_routed -verbose]} { lappend faults "nets left unrouted" }
    foreach corner {slow fast} {
        foreach {side limit name} [list max $setup_limit setup min $hold_limit hold] {
            set was [dict get $state slack $corner $side]
            set now [dict get $after slack $corner $side]
            if {$now < $limit && $now < $was} { lappend faults [format "%s at %s %.1f ps (was %.1f)" $name $corner $now $was] }
        }
    }
    if {$spread_after >= $spread} { lappend faults [format "spread %.1f ps, not below %.1f" $spread_after $spread] }
    puts [format "lane_clock_trim.tcl: round %d, %d cells edited, spread at SS %.1f ps, %d s" \
        $round [llength $edited] $spread_after [expr {[clock seconds] - $round_start}]]
    if {[llength $faults]} {
        puts "lane_clock_trim.tcl: round $round taken back: [join $faults {; }]"
        break
    }
    set state $after
    set kept $round
    set kept_file $::env(OBJECTS_DIR)/5_4_trim_$round.odb
    write_db $kept_file
}

# BEFORE AND AFTER
puts "lane_clock_trim.tcl: $kept rounds kept"
puts [format "%-18s %9s %9s %9s %9s   %s" lane "SS before" "SS after" "FF before" "FF after" "delay buffer"]
foreach lane $lanes {
    lassign [dict get $first pin $lane] slow_before - fast_before -
    lassign [dict get $state pin $lane] slow_after - fast_after -
    puts [format "%-18s %9.1f %9.1f %9.1f %9.1f   %s -> %s" $lane $slow_before $slow_after $fast_before $fast_after \
        [dict get $first cell $lane] [dict get $state cell $lane]]
}
foreach corner {slow fast} position {0 2} {
    set pin_spreads [lmap key {first state} {
        set pins [lmap {lane pin} [dict get [set $key] pin] { lindex $pin $position }]
        expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}
    }]
    puts [format "lane_clock_trim.tcl: %s register spread %.1f -> %.1f ps, lane pins %.1f -> %.1f ps" $corner \
        [trim_state_spread $first $corner] [trim_state_spread $state $corner] {*}$pin_spreads]
    foreach {side name limit} [list max setup $setup_limit min hold $hold_limit] {
        puts [format "lane_clock_trim.tcl: %s %s %.1f -> %.1f ps, limit %.1f" $corner $name \
            [dict get $first slack $corner $side] [dict get $state slack $corner $side] $limit]
    }
}
file copy -force $kept_file $::env(RESULTS_DIR)/5_route.odb
file mtime $::env(RESULTS_DIR)/5_route.odb [clock seconds]
file delete {*}[glob -nocomplain $::env(OBJECTS_DIR)/5_4_trim_*.odb]
puts "lane_clock_trim.tcl: wrote 5_route.odb, [expr {[clock seconds] - $start_time}] s"
