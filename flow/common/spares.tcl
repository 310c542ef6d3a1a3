# Spare cell islands after global placement

# A run with SPARE_ISLANDS = 0 builds the level without spares, to measure what they cost
if {$::env(SPARE_ISLANDS) == 0} {
    puts "spares: none set"
    return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Island mix
set mix {}
set island_area 0
set channel [open $::env(SPARE_MIX)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line kind cell count
    set master [spare_master $cell]
    lappend mix [list $kind $master $count]
    set island_area [expr {$island_area + $count * [$master getWidth] * [$master getHeight]}]
}
close $channel
set tie_master [spare_master TIELOx1_ASAP7_75t_R]
set island_area [expr {$island_area + 2 * [$tie_master getWidth] * [$tie_master getHeight]}]

# Placed cell area, against which the share is reported
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set island_count $::env(SPARE_ISLANDS)

# Rows by height, and what is fixed in them
set site_width 0
set row_height 0
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend segments $y [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $segments]]

set obstacles {}
proc block_rows {xlo ylo xhi yhi} {
    upvar obstacles obstacles row_ys row_ys row_height row_height
    foreach y $row_ys {
        if {$y < $yhi && $y + $row_height > $ylo} {
            dict lappend obstacles $y [list $xlo $xhi]
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of a row: its segments less the fixed cells in it
proc free_spans {y} {
    upvar segments segments obstacles obstacles
    set spans {}
    set blocked [expr {[dict exists $obstacles $y] ? [lsort -integer -index 0 [dict get $obstacles $y]] : {}}]
    foreach segment [dict get $segments $y] {
        lassign $segment lo hi
        foreach cut $blocked {
            lassign $cut cut_lo cut_hi
            if {$cut_hi <= $lo || $cut_lo >= $hi} {
                continue
            }
            if {$cut_lo > $lo} {
                lappend spans [list $lo $cut_lo]
            }
            set lo [expr {max($lo, $cut_hi)}]
        }
        if {$hi > $lo} {
            lappend spans [list $lo $hi]
        }
    }
    return $spans
}

proc overlap_spans {first second} {
    set both {}
    foreach a $first {
        foreach b $second {
            set lo [expr {max([lindex $a 0], [lindex $b 0])}]
            set hi [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$hi > $lo} {
                lappend both [list $lo $hi]
            }
        }
    }
    return $both
}

# Cells of one island in two rows of about equal width, each row with its tie cell first
set cells {}
foreach entry $mix {
    lassign $entry kind master count
    for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $kind $k $master [$master getWidth]]
    }
}
set tie_width [$tie_master getWidth]
set row_cells [list [list [list tie 0 $tie_master $tie_width]] [list [list tie 1 $tie_master $tie_width]]]
set row_widths [list $tie_width $tie_width]
foreach cell [lsort -integer -decreasing -index 3 $cells] {
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# Nearest place for an island: two neighbouring rows with a common free span
proc find_place {x y} {
    upvar row_ys row_ys row_height row_height search search site_width site_width island_width island_width \
        segments segments obstacles obstacles
    set best {}
    set best_distance {}
    foreach lower $row_ys {
        set upper [expr {$lower + $row_height}]
        if {abs($lower + $row_height - $y) > $search || ![dict exists $segments $upper]} {
            continue
        }
        foreach span [overlap_spans [free_spans $lower] [free_spans $upper]] {
            lassign $span lo hi
            if {$hi - $lo < $island_width} {
                continue
            }
            set want [expr {$x - $island_width / 2}]
            set start [expr {min(max($want, $lo), $hi - $island_width)}]
            set start [expr {$lo + (($start - $lo) / $site_width) * $site_width}]
            set distance [expr {abs($start - $want) + abs($lower + $row_height - $y)}]
            if {$distance > 2 * $search} {
                continue
            }
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $start $lower]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Grid over the core: as many columns and rows as the pitch needs, spread evenly, so that no edge is further than
# half a step from its nearest point
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set half_x [expr {[$core dx] / (2 * $columns)}]
set half_y [expr {[$core dy] / (2 * $rows)}]

# Logic cells in bins of half a step, so that a point counts the cells within half a step of it
set bins {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr bins [list [expr {($x - [$core xMin]) / $half_x}] [expr {($y - [$core yMin]) / $half_y}]]
}
proc cells_near {column row} {
    upvar bins bins
    set count 0
    foreach key [list [list $column $row] [list [expr {$column + 1}] $row] [list $column [expr {$row + 1}]] \
        [list [expr {$column + 1}] [expr {$row + 1}]]] {
        if {[dict exists $bins $key]} {
            incr count [dict get $bins $key]
        }
    }
    return $count
}

# Grid points with logic around them
# Any logic cell in a grid cell gives it an island, so that every logic cell lies within half the grid cell's
# diagonal of one, port buffers at the die's edge too.
set points {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        if {[cells_near [expr {2 * $i}] [expr {2 * $j}]] > 0} {
            lappend points [list [expr {[$core xMin] + (2 * $i + 1) * $half_x}] [expr {[$core yMin] + (2 * $j + 1) * $half_y}] \
                grid [expr {2 * $i + 1}] [expr {2 * $j + 1}]]
        }
    }
}

# The rest go where change is likeliest, shared in turn among the named units: each takes the half-step point
# with the most of its own flops around it that no island has yet
set unit_flops {}
foreach pattern $::env(SPARE_HOT) {
    dict set unit_flops $pattern {}
}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pattern $::env(SPARE_HOT) {
        if {[string match $pattern [$inst getName]]} {
            dict lappend unit_flops $pattern [$inst getLocation]
            break
        }
    }
}
set unit_ranked {}
foreach pattern $::env(SPARE_HOT) {
    set ranked {}
    for {set j 1} {$j < 2 * $rows} {incr j} {
        for {set i 1} {$i < 2 * $columns} {incr i} {
            set x [expr {[$core xMin] + $i * $half_x}]
            set y [expr {[$core yMin] + $j * $half_y}]
            set score 0
            foreach flop [dict get $unit_flops $pattern] {
                if {abs([lindex $flop 0] - $x) < $half_x && abs([lindex $flop 1] - $y) < $half_y} {
                    incr score
                }
            }
            if {$score > 0 && [cells_near [expr {$i - 1}] [expr {$j - 1}]] > 0} {
                lappend ranked [list $x $y hot $i $j $pattern $score]
            }
        }
    }
    dict set unit_ranked $pattern [lsort -integer -decreasing -index 6 [lsort -integer -index 3 [lsort -integer -index 4 $ranked]]]
}
set hot_points {}
for {set turn 0} {$turn < $island_count} {incr turn} {
    foreach pattern $::env(SPARE_HOT) {
        set ranked [dict get $unit_ranked $pattern]
        if {$turn < [llength $ranked]} {
            lappend hot_points [lindex $ranked $turn]
        }
    }
}

# Free row points, 1 um apart along every second row
# Repair and port buffers come after this stage, also into grid cells that hold no logic yet, and an island moved
# off its grid point leaves corners of its cell further away. So after the grid, islands are added at the free row
# point furthest from any island until every one lies within SPARE_REACH of an island centre.
set reach [expr {double($::env(SPARE_REACH))}]
set row_points {}
set point_gaps {}
set row_number 0
foreach y $row_ys {
    if {[incr row_number] % 2 == 0} {
        continue
    }
    set centre_y [expr {double($y + $row_height / 2) / $dbu}]
    foreach span [free_spans $y] {
        lassign $span lo hi
        for {set x [expr {$lo + $dbu / 2}]} {$x < $hi} {incr x $dbu} {
            lappend row_points [expr {double($x) / $dbu}] $centre_y
            lappend point_gaps 1e9
        }
    }
}

proc add_centre {x y} {
    upvar row_points row_points point_gaps point_gaps
    set gaps {}
    foreach {px py} $row_points gap $point_gaps {
        set distance [expr {hypot($px - $x, $py - $y)}]
        lappend gaps [expr {$distance < $gap ? $distance : $gap}]
    }
    set point_gaps $gaps
}

# The free row point furthest from every island, as a candidate, or none when all lie within reach. A point is
# offered once, so that one with no room near it can't stall the loop.
set offered_points {}
proc uncovered_point {number} {
    upvar row_points row_points point_gaps point_gaps reach reach dbu dbu offered_points offered_points
    set worst -1
    set worst_gap $reach
    set position 0
    foreach gap $point_gaps {
        if {$gap > $worst_gap && ![dict exists $offered_points $position]} {
            set worst $position
            set worst_gap $gap
        }
        incr position
    }
    if {$worst < 0} {
        return {}
    }
    dict set offered_points $worst 1
    set x [lindex $row_points [expr {2 * $worst}]]
    set y [lindex $row_points [expr {2 * $worst + 1}]]
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] cover c$number 0]
}

# Clock of the spare flops: the gate above the nearest gated flop, of the island's own unit for one placed for a
# unit, so that its flops serve that unit's registers
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {[string match $::env(SPARE_CLOCK_GATE) [$cell getName]]} {
            return $cell
        }
        if {![regexp {^ICG} [[$cell getMaster] getName]]} {
            return NULL
        }
        set net [[$cell findITerm CLK] getNet]
    }
    return NULL
}
set gated_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set gate [gate_above $inst]
    if {$gate ne "NULL"} {
        lappend gated_flops [concat [$inst getLocation] [list $gate [$inst getName]]]
    }
}
if {![llength $gated_flops]} {
    error "spares: no flop below a gate that matches $::env(SPARE_CLOCK_GATE)"
}
proc nearest_gate {x y pattern} {
    upvar gated_flops gated_flops
    set best NULL
    set best_distance {}
    foreach flop $gated_flops {
        lassign $flop fx fy gate name
        if {![string match $pattern $name]} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    return $best
}

# Islands
# Every input is tied low through the island's two tie cells, one in each row, and every output stays open. The
# spare flops take the clock of the gate nearest them, off the scan chains, so that using one needs metal alone.
set lines {}
set index 0
set placed 0
set taken {}
set kinds {grid 0 cover 0 hot 0}
set queue $points
set stage grid
set offered 0
while {1} {
    if {![llength $queue] && $stage ne "hot"} {
        set point [uncovered_point $offered]
        incr offered
        if {[llength $point]} {
            set stage cover
            set queue [list $point]
        } else {
            set stage hot
            set queue $hot_points
        }
    }
    if {![llength $queue]} {
        break
    }
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $point x y kind i j unit
    if {$unit eq ""} {
        set unit *
    }
    if {$index >= $island_count} {
        if {$kind ne "hot"} {
            error "spares: the $kind points need more than the $island_count islands set"
        }
        break
    }
    if {[lsearch -exact $taken [list $i $j]] >= 0} {
        continue
    }
    set place [find_place $x $y]
    if {$place eq ""} {
        set search [expr {2 * $search}]
        set place [find_place $x $y]
        set search [expr {$search / 2}]
        if {$place eq ""} {
            puts [format "spares: no room within %.1f um of (%.2f, %.2f), point left out" \
                [expr {2.0 * $search / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        puts [format "spares: island %d placed beyond %.1f um of (%.2f, %.2f)" $index [expr {double($search) / $dbu}] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend taken [list $i $j]
    dict incr kinds $kind
    lassign $place start lower
    set name [format "spare_%03d" $index]
    set gate [nearest_gate $x $y $unit]
    if {$gate eq "NULL"} {
        set gate [nearest_gate $x $y *]
    }
    set clock_net [[$gate findITerm GCLK] getNet]
    for {set row 0} {$row < 2} {incr row} {
        set row_y [expr {$lower + $row * $row_height}]
        set orient R0
        foreach segment [dict get $segments $row_y] {
            if {[lindex $segment 0] <= $start && $start < [lindex $segment 1]} {
                set orient [lindex $segment 2]
            }
        }
        set cell_x $start
        set tie_net [odb::dbNet_create $block "${name}_low_$row"]
        $tie_net setSigType SIGNAL
        foreach cell [lindex $row_cells $row] {
            lassign $cell cell_kind number master width
            set inst [odb::dbInst_create $block $master "${name}_${cell_kind}_$number"]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + $width}]
            if {$cell_kind eq "tie"} {
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$cell_kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            if {$cell_kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend lines [format "%s %s %s %.3f %.3f %s" $name [$inst getName] [$master getName] \
                [expr {double($cell_x - $width) / $dbu}] [expr {double($row_y) / $dbu}] \
                [expr {$cell_kind eq "flop" ? [$gate getName] : "-"}]]
            incr placed
        }
        $tie_net setDoNotTouch 1
    }
    block_rows $start $lower [expr {$start + $island_width}] [expr {$lower + 2 * $row_height}]
    add_centre [expr {($start + $island_width / 2.0) / $dbu}] [expr {double($lower + $row_height) / $dbu}]
    incr index
}
set furthest [tcl::mathfunc::max 0.0 {*}$point_gaps]
puts [format "spares: islands added to cover the rows: %d, of %d free row points the furthest is %.2f um from an island" \
    [dict get $kinds cover] [expr {[llength $row_points] / 2}] $furthest]
if {$index < $island_count} {
    error "spares: room for $index of the $island_count islands set"
}
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "# %d islands (%d on a %d by %d grid of %.1f by %.1f um, %d to cover the rows, %d where change is likeliest), %.3f um2 each" \
    $index [dict get $kinds grid] $columns $rows [expr {2.0 * $half_x / $dbu}] [expr {2.0 * $half_y / $dbu}] \
    [dict get $kinds cover] [dict get $kinds hot] [expr {double($island_area) / $dbu / $dbu}]]
puts $report [join $lines "\n"]
close $report
global_connect
puts [format "spares: %d islands (%d grid, %d cover, %d likeliest), %d spare cells, %.1f um2, %.2f%% of %.0f um2 of placed cells" \
    $index [dict get $kinds grid] [dict get $kinds cover] [dict get $kinds hot] $placed [expr {double($island_area) * $index / $dbu / $dbu}] \
    [expr {100.0 * $island_area * $index / $cell_area}] [expr {double($cell_area) / $dbu / $dbu}]]
