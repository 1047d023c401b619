set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# SWAP
# The top's own flops become scan flops of the same drive and threshold;
# both have only QN, so the function is unchanged. The reset synchronizer's
# two flops have an asynchronous clear and no scan twin, and stay off the
# chains. The lanes keep their own chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match DFFASRHQN* $master]} {
        if {![string match u_reset.u_reset_sync.* [$inst getName]]} {
            error "scan_swap.tcl: [$inst getName] is a $master outside the reset synchronizer"
        }
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            error "scan_swap.tcl: [$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan twin for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
if {[llength $kept] != 2} {
    error "scan_swap.tcl: [llength $kept] reset synchronizer flops found, 2 expected"
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops; kept off the chains: $kept"
