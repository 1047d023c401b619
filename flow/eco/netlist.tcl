# FUNCTIONAL PATCH OF THE NETLIST
# Reads the patch that flow/eco/cones.py wrote ($::env(ECO_PATCH)): the gates
# of the changed and added registers' fan-in cones, taken from the netlist of
# the patched RTL, with each cone input given as a register output, an
# existing gate's output, a port, a lane pin or a constant. Gate and net
# names of that netlist mean nothing here, so every gate and net it brings
# gets a new name under its block's instance name (u_counters.eco_1399_).
# Registers keep their names. The gates left without a load afterwards are
# removed.
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

set ::eco_new_insts {}
set ::eco_added_flops {}
set ::eco_touched_nets {}
set ::eco_removed {}
set eco_nets [dict create]

proc eco_fail {message} {
    error "eco netlist: $message"
}

# The database keeps bus brackets in names escaped.
proc eco_escape {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_name {name} {
    if {[regexp {^(.*)\.([^.]*)$} $name -> prefix base]} {
        return [eco_escape "$prefix.eco$base"]
    }
    return [eco_escape "eco$name"]
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched_nets $net] < 0} {
        lappend ::eco_touched_nets $net
    }
}

# An input port's net after its port buffer, as the flow buffers every port.
proc eco_input_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { eco_fail "no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc eco_output_net {inst_name pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { eco_fail "no instance $inst_name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "$inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[eco_name $inst_name]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The net that a cone reference stands for.
proc eco_net {reference} {
    global eco_nets
    set block [ord::get_db_block]
    if {[dict exists $eco_nets $reference]} {
        return [dict get $eco_nets $reference]
    }
    set kind [string range $reference 0 1]
    set what [string range $reference 2 end]
    switch -- $kind {
        N: {
            set net [odb::dbNet_create $block [eco_name $what]]
        }
        A: -
        R: -
        E: {
            regexp {^(.*)/([^/]*)$} $what -> inst_name pin
            set net [eco_output_net $inst_name $pin]
        }
        P: {
            set net [eco_input_net $what]
        }
        M: {
            regexp {^(.*)/([^/\[]*)\[(\d+)\]$} $what -> inst_name pin bit
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { eco_fail "no partition $inst_name" }
            set iterm [$inst findITerm "$pin\[$bit\]"]
            if {$iterm eq "NULL"} { set iterm [$inst findITerm $pin] }
            if {$iterm eq "NULL"} { eco_fail "no pin $what" }
            set net [$iterm getNet]
        }
        default {
            eco_fail "reference $reference is not handled"
        }
    }
    dict set eco_nets $reference $net
    return $net
}

proc eco_connect {inst term reference} {
    if {$reference in {C0 C1}} {
        set master [expr {$reference eq "C0" ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
        set pin [expr {$reference eq "C0" ? "L" : "H"}]
        set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "[$inst getName]_tie_$term"]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_tie_$term"]
        [$tie findITerm $pin] connect $net
        lappend ::eco_new_insts $tie
    } else {
        set net [eco_net $reference]
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} { eco_fail "[$inst getName] has no pin $term" }
    $iterm connect $net
    eco_touch $net
}

# The scan twin of a synthesized flop, as the scan swap chooses it.
proc eco_scan_master {master} {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        eco_fail "$master has no scan twin"
    }
    set scan [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} { eco_fail "no scan twin for $master" }
    return $scan
}

# ADDED REGISTERS
# Created first, so that the gates can reach their outputs. The clock, scan
# enable and scan input are connected by the scan step.
foreach entry $eco_added_registers {
    lassign $entry name master terms
    if {[$block findInst $name] ne "NULL"} { eco_fail "register $name exists already" }
    set inst [odb::dbInst_create $block [eco_scan_master $master] [eco_escape $name]]
    dict set eco_nets "A:$name/QN" [eco_output_net $name QN]
    lappend ::eco_new_insts $inst
    lappend ::eco_added_flops [list $inst [dict get [concat {*}$terms] CLK]]
}

# GATES
foreach entry $eco_gates {
    lassign $entry name master terms
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { eco_fail "no cell $master" }
    set inst [odb::dbInst_create $block $cell [eco_name $name]]
    if {$inst eq "NULL"} { eco_fail "cannot create [eco_name $name]" }
    lappend ::eco_new_insts $inst
}
foreach entry $eco_gates {
    lassign $entry name master terms
    set inst [$block findInst [eco_name $name]]
    foreach term $terms {
        eco_connect $inst {*}$term
    }
}

# REGISTER INPUTS
set orphans {}
foreach entry $eco_added_registers {
    lassign $entry name master terms
    set inst [$block findInst $name]
    foreach term $terms {
        lassign $term pin reference
        if {$pin ne "CLK"} { eco_connect $inst $pin $reference }
    }
}
foreach entry $eco_changed_registers {
    lassign $entry name terms
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_fail "no register $name" }
    foreach term $terms {
        lassign $term pin reference
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        if {$old ne "NULL"} { lappend orphans $old ; eco_touch $old }
        eco_connect $inst $pin $reference
    }
}

# CHANGED OUTPUTS
# Each output port has its port buffer; the new cone drives the buffer.
foreach entry $eco_changed_outputs {
    lassign $entry port reference
    set bterm [$block findBTerm $port]
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        eco_fail "output $port has no port buffer"
    }
    set input [[$driver getInst] findITerm A]
    lappend orphans [$input getNet]
    eco_touch [$input getNet]
    $input disconnect
    eco_connect [$driver getInst] A $reference
}

# DEAD GATES
# A gate whose output no longer reaches a load or port goes, and so may the
# gates in front of it. Registers, partitions and clock cells stay.
proc eco_dead {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {![eco_dead $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *clk* [$driver getName]]} {
            puts "eco netlist: [$driver getName] ([$master getName]) drives nothing now and stays"
            continue
        }
        if {[lsearch -exact $::eco_new_insts $driver] >= 0} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend orphans $input
                eco_touch $input
            }
        }
        lappend ::eco_removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        set index [lsearch -exact $::eco_touched_nets $net]
        if {$index >= 0} { set ::eco_touched_nets [lreplace $::eco_touched_nets $index $index] }
        odb::dbNet_destroy $net
    }
}

# SUMMARY
puts "eco netlist: $eco_summary"
puts "eco netlist: [llength $::eco_new_insts] cells added, [llength $::eco_removed] removed"
foreach entry $::eco_removed {
    puts "eco netlist: removed [join $entry { }]"
}
