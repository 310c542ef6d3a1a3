# Scan flops in place of the plain ones

# Every DFFHQNx flop becomes the SDFHx of the same drive and threshold, with its scan enable on scan_en.
# The reset synchronizers (DFFASRHQNx1) and both stages of every two-flop synchronizer stay off the chains,
# so that no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive threshold]} {
        continue
    }
    if {[regexp {(first|second)_stage} [$inst getName]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
    if {$scan_master eq "NULL"} {
        error "no scan twin of $master_name"
    }
    # The scan flop has two more pins, so it replaces the plain one under the same name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops that have no scan twin must not reach the layout
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQx} [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
    }
}
# Clock gates that synthesis added have their test enable tied off; every gate opens in shift
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr gates
        }
    }
}
# Tie cells left without a load
foreach inst [$block getInsts] {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set out [[lindex [$inst getITerms] 0] getNet]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set out [$pin getNet]
            }
        }
        if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept, $gates clock gates joined to scan_en"
