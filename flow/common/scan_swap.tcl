# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

proc find_master_or_fail {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "scan swap: no master $name"
    }
    return $master
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Swap to the SDFH of the same size and threshold
# The masters differ in their pins, so each flop is rebuilt under its own
# name and takes over its nets. Both have only QN, and the function holds
# while scan_en is low.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        continue
    }
    set scan_master [find_master_or_fail $db SDFHx${size}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# A plain flop left over would break a chain
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name] && ![regexp {^DFFASRHQN} $name]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
}

# Scan enable on every SE pin, clock gates included
# SI pins stay open until the chains are stitched after global placement,
# so that the placer sees no net of thousands of pins.
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $name]} {
        move_pin $inst SE $scan_enable
    } elseif {[regexp {^ICG} $name]} {
        move_pin $inst SE $scan_enable
        incr gates
    }
}

# Tie cells that lost their last load
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

puts "scan swap: $swapped flops to SDFH, $gates clock gates on scan_en"
