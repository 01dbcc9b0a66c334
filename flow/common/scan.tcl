source [file dirname [info script]]/setup.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each DFFHQNx<n> becomes SDFHx<n> under the same name, at the same place,
# with the same nets. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        continue
    }
    set scan_master [$db findMaster SDFH$drive$suffix]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [$master getName]"
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

# Clock gates that synthesis inferred have their test enable on a tie cell.
# Each is moved to scan_en, or shift would stop behind a closed gate.
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            error "clock gate [$inst getName] has its test enable on [$net getName]"
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates_joined
}

# tie cells left without loads
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {[$pin isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr ties_removed
    }
}
puts "scan: $gates_joined clock gates joined to scan_en, $ties_removed tie cells removed"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $swapped flops swapped, $left flops without a scan twin"
if {$left} {
    error "flops without a scan twin are left"
}

global_connect
save_stage scan
