set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS BY CLOCK DOMAIN
# Chains 0 to 6 take the core_clk flops and chain 7 the ahb_clk flops (the
# register file and the AHB side of both crossings), as the shift-mode
# constraints expect. Before the clock tree every flop's clock pin is on the
# clock port's own net.
set core_chains {0 1 2 3 4 5 6}
set ahb_chain 7
set core_clock [[$block findBTerm clk] getNet]
set ahb_clock [[$block findBTerm ahb_hclk] getNet]

set core_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $core_clock} {
        lappend core_flops $flop
    } elseif {$clock eq $ahb_clock} {
        lappend ahb_flops $flop
    } else {
        error "scan_stitch.tcl: [$inst getName] is clocked by [$clock getName], neither clk nor ahb_hclk"
    }
}
if {[llength $core_flops] < [llength $core_chains] || ![llength $ahb_flops]} {
    error "scan_stitch.tcl: [llength $core_flops] core and [llength $ahb_flops] AHB scan flops"
}

# The flow buffers every port before global placement. A chain starts after
# its input port's buffer, where there is one.
proc input_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [[$buffer findITerm Y] getNet] ne "NULL"} {
            set net [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# ORDER
# Scan inputs are on the west edge and outputs on the east, so each chain
# runs west to east: through columns 5.4 um wide, up one column and down the
# next, so that consecutive flops stand close together.
proc snake {flops} {
    set column [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# A chain ends on no synchronizer's first stage, whose output would otherwise
# reach a scan output: such a last flop trades places with the one before.
proc chain_end {ordered} {
    set last [lindex $ordered end]
    if {[string match *_sync.stage1* [$last getName]]} {
        set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
    }
    return $ordered
}

proc stitch {chain ordered} {
    set block [ord::get_db_block]
    set previous [input_net scan_in\[$chain\]]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the chain output low, behind the port's buffer. The chain
    # takes the tie's place, and the tie goes once nothing else reads it.
    set out [$block findBTerm scan_out\[$chain\]]
    set load $out
    set net [$out getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[string match TIE* [$master getName]]} break
        if {![string match BUF* [$master getName]]} {
            error "scan_stitch.tcl: scan_out\[$chain\] is driven by [[$driver getInst] getName], not a tie"
        }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
    if {$net ne "NULL"} {
        $load disconnect
        if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    $load connect $previous
    puts "scan_stitch.tcl: chain $chain has [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# CORE CHAINS
# Bands of equal flop count from south to north, each one chain.
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
set bands [llength $core_chains]
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    stitch [lindex $core_chains $band] [chain_end [snake [lrange $core_flops $first $last]]]
}

# AHB CHAIN
stitch $ahb_chain [chain_end [snake $ahb_flops]]

# PORT BUFFERS
# The flow buffers no constant or unloaded port, and the RTL ties the top's
# own chain ports, so each of them gets its buffer here, placed at its port.
proc port_location {bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}

proc port_buffer {name direction} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$direction eq "input"} {
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} return
        }
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} return
    }
    regsub {\[(\d+)\]} $name {_\1} plain
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${plain}_buffer]
    set inner [odb::dbNet_create $block ${plain}_buffered]
    if {$direction eq "input"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation {*}[port_location $bterm]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch.tcl: buffer at $name"
}

foreach chain [concat $core_chains $ahb_chain] {
    port_buffer scan_in\[$chain\] input
    port_buffer scan_out\[$chain\] output
}
