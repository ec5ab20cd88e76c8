# ============================================================================
# spares.tcl: spare cell groups for metal-only changes
# ============================================================================

source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { global dbu; expr {$value / double($dbu)} }
proc dbu {value} { global dbu; expr {round($value * $dbu)} }

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Cells in the order they stand in a group, each tie ahead of the cells it
# feeds, so that tie nets stay within a few microns.
set members {}
foreach {kind master count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} { dict set members $kind$n $master }
}
set order {tie0 inv0 inv1 nand0 nand1 nor0 nor1 tie1 aoi0 oai0 xor0 tie2 buf0 flop0}
if {[lsort $order] ne [lsort [dict keys $members]]} { error "spare_kinds does not match the group order $order" }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set widths {}
foreach cell $order {
    set master [$db findMaster [dict get $members $cell]]
    if {$master eq "NULL"} { error "no master [dict get $members $cell]" }
    dict set widths $cell [$master getWidth]
}
set group_width [tcl::mathop::+ {*}[dict values $widths]]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Row pieces by height, less the taps and end caps already placed and the
# hard blockages around the memories. Soft blockages at the channel mouths
# keep only the placer's cells out.
set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set pieces [list [list [$box xMin] [$box xMax]]]
    set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach hard $hard_boxes {
        lassign $hard x0 y0 x1 y1
        if {$y < $y1 && $y + $row_height > $y0} { lappend cuts [list $x0 $x1] }
    }
    foreach cut $cuts {
        lassign $cut cut_low cut_high
        set next {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_high <= $low || $cut_low >= $high} { lappend next $piece; continue }
            if {$cut_low > $low} { lappend next [list $low $cut_low] }
            if {$cut_high < $high} { lappend next [list $cut_high $high] }
        }
        set pieces $next
    }
    if {[dict exists $free $y]} { set pieces [concat [lindex [dict get $free $y] 1] $pieces] }
    dict set free $y [list [$row getOrient] [lsort -integer -index 0 $pieces]]
}
set row_ys [lsort -integer [dict keys $free]]

# ----------------------------------------------------------------------------
# Fitting a group
# ----------------------------------------------------------------------------
# A group takes one row, or up to spare_stack_rows rows that hold it in one
# window of x. The place nearest the target (Manhattan, to the group's
# centre) wins, each extra row counted as a few microns farther, so that
# groups stack only where one row has no room.
set stack_penalty [dbu 4.0]
set stack_span    [dbu 4.0]
proc stack_cells {window_width rows} {
    global order widths
    set lines {}
    set line {}
    set used 0
    foreach cell $order {
        set width [dict get $widths $cell]
        if {$used + $width > $window_width} {
            if {![llength $line] || [llength $lines] + 1 >= $rows} { return {} }
            lappend lines $line
            set line {}
            set used 0
        }
        lappend line $cell
        incr used $width
    }
    lappend lines $line
    return $lines
}

# The window of x that rows from row_index upwards share, with the rows
# taken. The power grid leaves some narrow strips with rows only in pairs,
# so a stack may skip rows that have no room, within stack_span.
proc window_at {row_index rows target_x needed} {
    global free row_ys stack_span
    set low  -1
    set high -1
    set taken_rows {}
    set first_y [lindex $row_ys $row_index]
    for {set index $row_index} {[llength $taken_rows] < $rows && $index < [llength $row_ys]} {incr index} {
        set y [lindex $row_ys $index]
        if {$y - $first_y > $stack_span} break
        set best {}
        foreach piece [lindex [dict get $free $y] 1] {
            lassign $piece piece_low piece_high
            set piece_low  [expr {$low < 0 ? $piece_low : max($low, $piece_low)}]
            set piece_high [expr {$high < 0 ? $piece_high : min($high, $piece_high)}]
            if {$piece_high - $piece_low < $needed} continue
            set x [expr {min(max($target_x - $needed / 2, $piece_low), $piece_high - $needed)}]
            set distance [expr {abs($x + $needed / 2 - $target_x)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $piece_low $piece_high] }
        }
        if {$best eq ""} {
            if {![llength $taken_rows]} { return {} }
            continue
        }
        lassign $best _ low high
        lappend taken_rows $index
    }
    if {[llength $taken_rows] < $rows} { return {} }
    list $low $high $taken_rows
}

proc fit_group {target_x target_y} {
    global row_ys spare_stack_rows group_width site_width row_height core stack_penalty
    set grid_x [$core xMin]
    set best {}
    for {set rows 1} {$rows <= $spare_stack_rows} {incr rows} {
        set penalty [expr {($rows - 1) * $stack_penalty}]
        set needed [expr {$rows == 1 ? $group_width : int(ceil($group_width / double($rows) / $site_width)) * $site_width}]
        for {set index 0} {$index < [llength $row_ys]} {incr index} {
            set centre_y [expr {[lindex $row_ys $index] + $rows * $row_height / 2}]
            set row_distance [expr {abs($centre_y - $target_y) + $penalty}]
            if {$best ne "" && $row_distance >= [lindex $best 0]} continue
            for {set width $needed} {$width <= $group_width + $site_width} {incr width $site_width} {
                set window [window_at $index $rows $target_x $width]
                if {![llength $window]} break
                lassign $window low high taken_rows
                set lines [stack_cells [expr {$high - $low}] $rows]
                if {![llength $lines]} continue
                set line_width [tcl::mathfunc::max {*}[lmap line $lines { line_width $line }]]
                set lowest  [expr {$grid_x + int(ceil(($low - $grid_x) / double($site_width))) * $site_width}]
                set highest [expr {$grid_x + int(floor(($high - $line_width - $grid_x) / double($site_width))) * $site_width}]
                if {$highest < $lowest} continue
                set x [expr {$grid_x + round(($target_x - $line_width / 2 - $grid_x) / double($site_width)) * $site_width}]
                set x [expr {min(max($x, $lowest), $highest)}]
                set distance [expr {$row_distance + abs($x + $line_width / 2 - $target_x)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $taken_rows $x $lines] }
                break
            }
        }
    }
    return $best
}

proc line_width {line} {
    global widths
    tcl::mathop::+ {*}[lmap cell $line { dict get $widths $cell }]
}

# A placed group takes its sites out of the free pieces.
proc take_sites {y low high} {
    global free
    lassign [dict get $free $y] orient pieces
    set next {}
    foreach piece $pieces {
        lassign $piece piece_low piece_high
        if {$high <= $piece_low || $low >= $piece_high} { lappend next $piece; continue }
        if {$low > $piece_low} { lappend next [list $piece_low $low] }
        if {$high < $piece_high} { lappend next [list $high $piece_high] }
    }
    dict set free $y [list $orient $next]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Corridors are the gaps narrower than two pitches between keep-outs that
# stand side by side; each gets a column of groups on its centre line. The
# keep-outs of one macro column are merged first.
set boxes [lsort -integer -index 0 $hard_boxes]
set merged {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
        lassign [lindex $merged $i] m0 n0 m1 n1
        if {$x0 == $m0 && $x1 == $m1 && $y0 <= $n1 && $y1 >= $n0} {
            lset merged $i [list $m0 [expr {min($y0, $n0)}] $m1 [expr {max($y1, $n1)}]]
            set joined 1
        }
    }
    if {!$joined} { lappend merged $box }
}

set pitch [dbu $spare_pitch]
set corridors {}
foreach west $merged {
    lassign $west w0 wy0 w1 wy1
    set nearest {}
    foreach east $merged {
        lassign $east e0 ey0 e1 ey1
        if {$e0 <= $w1 || $e0 - $w1 >= 2 * $pitch} continue
        if {min($wy1, $ey1) - max($wy0, $ey0) < $pitch} continue
        if {$nearest eq "" || $e0 < [lindex $nearest 0]} { set nearest $east }
    }
    if {$nearest eq ""} continue
    lassign $nearest e0 ey0 e1 ey1
    lappend corridors [list $w1 [expr {max($wy0, $ey0)}] $e0 [expr {min($wy1, $ey1)}]]
}

# Corridor columns, their groups spread evenly along the centre line.
set targets {}
foreach corridor $corridors {
    lassign $corridor x0 y0 x1 y1
    set count [expr {max(1, round(($y1 - $y0) / double($pitch)))}]
    set step [expr {($y1 - $y0) / double($count)}]
    for {set k 0} {$k < $count} {incr k} {
        lappend targets [list corridor [expr {($x0 + $x1) / 2}] [expr {round($y0 + ($k + 0.5) * $step)}]]
    }
    puts [format "Spare corridor %.2f to %.2f um wide %.2f, from %.2f to %.2f um: %d groups" \
        [um $x0] [um $x1] [um [expr {$x1 - $x0}]] [um $y0] [um $y1] $count]
}

# The open grid, less points inside a corridor or a keep-out.
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
set grid_x0 [expr {[$core xMin] + $pitch / 2}]
set grid_y0 [expr {[$core yMin] + $pitch / 2}]
for {set x $grid_x0} {$x < [$core xMax]} {incr x $pitch} {
    for {set y $grid_y0} {$y < [$core yMax]} {incr y $pitch} {
        set clear 1
        foreach box [concat $corridors $hard_boxes] { if {[inside $x $y $box]} { set clear 0; break } }
        if {$clear} { lappend targets [list grid $x $y] }
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups {}
proc place_group {target_x target_y} {
    global groups row_ys free widths
    set fit [fit_group $target_x $target_y]
    if {$fit eq ""} { return 0 }
    lassign $fit distance taken_rows x lines
    set places {}
    foreach line $lines index $taken_rows {
        set y [lindex $row_ys $index]
        set orient [lindex [dict get $free $y] 0]
        set at $x
        foreach cell $line {
            dict set places $cell [list $at $y $orient]
            incr at [dict get $widths $cell]
        }
        take_sites $y $x $at
    }
    lappend groups [list $target_x $target_y $places]
    return 1
}

foreach target $targets {
    lassign $target kind x y
    if {![place_group $x $y]} { puts [format "Spare target %.2f %.2f um: no room" [um $x] [um $y]] }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every free site must lie within the reach of a group. A site out of reach
# gets a group of its own, nearest first, until none is left.
proc group_box {places} {
    global widths row_height
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    dict for {cell place} $places {
        lassign $place x y
        set right [expr {$x + [dict get $widths $cell]}]
        set x0 [expr {$x0 eq "" ? $x : min($x0, $x)}]
        set y0 [expr {$y0 eq "" ? $y : min($y0, $y)}]
        set x1 [expr {$x1 eq "" ? $right : max($x1, $right)}]
        set y1 [expr {$y1 eq "" ? $y + $row_height : max($y1, $y + $row_height)}]
    }
    list $x0 $y0 $x1 $y1
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

proc farthest_site {} {
    global groups free row_ys row_height dbu spare_reach
    set boxes [lmap group $groups { group_box [lindex $group 2] }]
    set step [expr {$dbu / 2}]
    set worst {0 0 0}
    foreach y $row_ys {
        set centre_y [expr {$y + $row_height / 2}]
        foreach piece [lindex [dict get $free $y] 1] {
            lassign $piece low high
            for {set x $low} {$x <= $high} {incr x $step} {
                set nearest ""
                foreach box $boxes {
                    set distance [box_distance $x $centre_y $box]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                    if {$nearest <= [lindex $worst 0]} break
                }
                if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $centre_y] }
            }
        }
    }
    return $worst
}

set reach [dbu $spare_reach]
set margin [dbu 2.0]
set last_site {}
while 1 {
    lassign [farthest_site] distance x y
    puts [format "Spare reach: farthest free site %.2f um from a group, at %.2f %.2f um" [um $distance] [um $x] [um $y]]
    if {$distance <= $reach - $margin} break
    if {[list $x $y] eq $last_site} { error [format "a new group did not reach %.2f %.2f um" [um $x] [um $y]] }
    set last_site [list $x $y]
    if {![place_group $x $y]} { error [format "no room for a spare group near %.2f %.2f um" [um $x] [um $y]] }
}

# ----------------------------------------------------------------------------
# Cells, ties and names
# ----------------------------------------------------------------------------
# Columns are numbered by x and rows by the pitch from the core's corner.
set column_index 0
set named {}
foreach x [lsort -integer [lsort -unique [lmap group $groups { lindex $group 0 }]]] {
    set members_here [lmap group $groups { expr {[lindex $group 0] == $x ? $group : [continue]} }]
    foreach group [lsort -integer -index 1 $members_here] {
        set row [expr {round(([lindex $group 1] - [$core yMin] - $pitch / 2) / double($pitch))}]
        set name spare_${column_index}_$row
        while {[dict exists $named $name]} { incr row; set name spare_${column_index}_$row }
        dict set named $name [lindex $group 2]
    }
    incr column_index
}

set tie_of {
    tie0 {inv0 inv1 nand0 nand1 nor0 nor1}
    tie1 {aoi0 oai0 xor0}
    tie2 {buf0 flop0}
}
set spare_insts {}
set spare_area 0.0
dict for {group places} $named {
    foreach cell $order {
        lassign [dict get $places $cell] x y orient
        set master [$db findMaster [dict get $members $cell]]
        set inst [odb::dbInst_create $block $master ${group}_$cell]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict for {tie loads} $tie_of {
        set net [odb::dbNet_create $block ${group}_low[string range $tie 3 end]]
        [[$block findInst ${group}_$tie] findITerm L] connect $net
        set pins 0
        foreach cell $loads {
            foreach iterm [[$block findInst ${group}_$cell] getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
                $iterm connect $net
                incr pins
            }
        }
        if {$pins > $spare_tie_pins} { error "$group $tie drives $pins pins" }
        $net setDoNotTouch 1
    }
}

# Fixed (FIRM is DEF's FIXED) and untouchable, so that no later step moves,
# sizes or removes them.
foreach inst $spare_insts { $inst setDoNotTouch 1 }
connect_supplies

set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "Spare cells: %d groups, %d cells, %.1f um2 (%.2f%% of the core)" \
    [dict size $named] [llength $spare_insts] $spare_area [expr {100 * $spare_area / $core_area}]]

file mkdir [file dirname [stage_file spares tsv]]
set out [open [stage_file spares tsv] w]
puts $out "group\tx\ty\tcells\tx_min\ty_min\tx_max\ty_max"
dict for {group places} $named {
    lassign [group_box $places] x0 y0 x1 y1
    puts $out [format "%s\t%.3f\t%.3f\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $group [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] \
        [dict size $places] [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $out

save_stage spares def
