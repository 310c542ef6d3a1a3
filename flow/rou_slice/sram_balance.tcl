# Each SRAM's clock at the registers' latency, set at the slow corner from measured arrivals
#
# post_cts.tcl hangs each SRAM on a buffer of its own, fed from the net above the nearest leaf buffer of the tree.
# That feed follows the tree's depth where the SRAM stands, not the registers' latency: in release 1.1 the link
# SRAM's clock came 57.6 ps ahead of the mean register at SS, and the merge-word SRAMs' 32.7 ps after it. Here each
# SRAM's clock is moved to the mean register arrival in up to five rounds: a late SRAM's buffer is fed one level
# higher in the tree while it has no delay stages, and an early one gets stages (BUFx12f, which scale between the
# corners like the tree) between its feed and its buffer. Stages go in and come out at the feed's end of the chain,
# and are placed beside the SRAM's buffer.

source /opt/signoff/sdc.tcl

set ::sram_stage_master BUFx12f_ASAP7_75t_R

# Rising arrival at a pin, midway between early and late, at one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "sram: no core_clk arrival at $pin ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# Delay stages ahead of an SRAM's buffer, from the feed down
proc sram_stages {buffer} {
    set stages {}
    set net [[$buffer findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sram_clock_delay_* [[$driver getInst] getName]]} {
            return $stages
        }
        set stages [linsert $stages 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The net that feeds the first stage, or the buffer itself
proc sram_feed {buffer} {
    set stages [sram_stages $buffer]
    set head [expr {[llength $stages] ? [lindex $stages 0] : $buffer}]
    [$head findITerm A] getNet
}

proc balance_sram {buffer pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_stage_master]
    set name [$buffer getName]
    regexp {([0-9]+)$} $name -> number
    set stage_delay 22.0
    for {set round 0} {$round < 5} {incr round} {
        set stages [sram_stages $buffer]
        if {[llength $stages]} {
            set stage_delay [expr {([pin_arrival [[lindex $stages end] getName]/Y slow] -
                [pin_arrival [[lindex $stages 0] getName]/A slow]) / [llength $stages]}]
        }
        set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { pin_arrival $pin slow }]] / [llength $pins]}]
        set offset [expr {[mean_clock_arrival core_clk slow] - $arrival}]
        set change [expr {int(round($offset / $stage_delay))}]
        set feed [sram_feed $buffer]
        set head [expr {[llength $stages] ? [lindex $stages 0] : $buffer}]
        puts [format "sram: %s round %d, fed from %s, %d stages of %.1f ps, %+.1f ps from the mean register, %+d stages" \
            $name $round [$feed getName] [llength $stages] $stage_delay $offset $change]
        if {$change == 0} {
            break
        }
        if {$change > 0} {
            lassign [[$head findITerm A] getAvgXY] found x y
            for {set index 0} {$index < $change} {incr index} {
                set stage [odb::dbInst_create $block $master sram_clock_delay_${number}_${round}_$index]
                $stage setLocation [expr {round($x)}] [expr {round($y)}]
                $stage setPlacementStatus PLACED
                set net [odb::dbNet_create $block [$stage getName]_out]
                $net setSigType CLOCK
                set input [$head findITerm A]
                $input disconnect
                $input connect $net
                [$stage findITerm A] connect $feed
                [$stage findITerm Y] connect $net
                set head $stage
            }
        } elseif {[llength $stages]} {
            foreach stage [lrange $stages 0 [expr {min(-$change, [llength $stages]) - 1}]] {
                set output [[$stage findITerm Y] getNet]
                set input_net [[$stage findITerm A] getNet]
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        $load disconnect
                        $load connect $input_net
                    }
                }
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $output
            }
        } else {
            # Late with no stage: one level up the tree, where a buffer drives the feed
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                puts "sram: $name has no level above [$feed getName]"
                break
            }
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [[[$driver getInst] findITerm A] getNet]
        }
        detailed_placement
        estimate_parasitics -placement
    }
    foreach stage [sram_stages $buffer] {
        $stage setDoNotTouch 1
    }
    $buffer setDoNotTouch 1
}
