# ============================================================================
# floorplan.tcl: outline, macros, keep-outs and pins
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
read_libraries
read_verilog $build_dir/synth/$design_top.synth.v
link_design $design_top
read_sdc $func_sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twin, which replaces them
# right after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain twin} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set twin_master [$db findMaster [string map [list $plain $twin] $name]]
            set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# A frozen core_size wins, and the size the netlist asks for is still
# printed beside it.
set derived_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
set derived_width  [expr {$derived_height * $core_aspect}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_width  $derived_width
    set core_height $derived_height
}
set core_width  [snap $core_width $x_grid]
set core_height [snap $core_height $y_grid]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, %.0f%% asks for %.3f x %.3f um" \
    $cell_area $macro_area [expr {100 * $core_utilization}] $derived_width $derived_height]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, %.2f%%), die %.3f x %.3f um (%.1f um2)" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc put_macro {inst x y orient {on_grid 1}} {
    global site_width macro_y_grid
    set x [expr {round($x / $site_width) * $site_width}]
    if {$on_grid} { set y [expr {floor($y / $macro_y_grid) * $macro_y_grid}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# The power grid's M9 straps, as it will lay them (centred on the offset),
# must not cross the strip along a memory's pin edge, where their stacks
# would block the pins, and each memory needs a strap of both nets over the
# rest of it. Each memory is moved from its planned place to the nearest
# place that gives both.
proc m9_straps {} {
    global core_left core_right m9_pitch m9_width m9_space m9_offset
    set straps {}
    for {set x [expr {$core_left + $m9_offset}]} {$x < $core_right} {set x [expr {$x + $m9_pitch}]} {
        set second [expr {$x + $m9_width + $m9_space}]
        lappend straps [list VSS [expr {$x - $m9_width / 2}] [expr {$x + $m9_width / 2}]] \
            [list VDD [expr {$second - $m9_width / 2}] [expr {$second + $m9_width / 2}]]
    }
    return $straps
}

# Each memory is given as its pin edge, the direction into it and its width.
proc grid_fits {memories} {
    global pin_edge_clearance
    set margin 0.3
    foreach {edge inward width} $memories {
        set strip_low  [expr {min($edge, $edge + $inward * $pin_edge_clearance) - $margin}]
        set strip_high [expr {max($edge, $edge + $inward * $pin_edge_clearance) + $margin}]
        set body_low   [expr {min($edge + $inward * ($pin_edge_clearance + $margin), $edge + $inward * $width)}]
        set body_high  [expr {max($edge + $inward * ($pin_edge_clearance + $margin), $edge + $inward * $width)}]
        set nets {}
        foreach strap [m9_straps] {
            lassign $strap net low high
            if {$low < $strip_high && $high > $strip_low} { return 0 }
            if {$low >= $body_low && $high <= $body_high} { lappend nets $net }
        }
        if {"VDD" ni $nets || "VSS" ni $nets} { return 0 }
    }
    return 1
}

proc fitting_shift {memories_at directions} {
    global site_width m9_pitch
    for {set step 0} {$step * $site_width <= 2 * $m9_pitch} {incr step} {
        foreach direction $directions {
            set shift [expr {$direction * $step * $site_width}]
            if {[grid_fits [$memories_at $shift]]} { return $shift }
        }
    }
    error "no place gives the memories M9 straps clear of their pins"
}

set tables [macros_of $table_master]
set table_master_obj [$db findMaster $table_master]
set table_height [expr {[$table_master_obj getHeight] / 1000.0}]
set table_width [expr {[$table_master_obj getWidth] / 1000.0}]
set bank_master_obj [$db findMaster $bank_master]
set bank_width  [expr {[$bank_master_obj getWidth] / 1000.0}]
set part_height [expr {[$bank_master_obj getHeight] / 1000.0}]

# Each bank is a list of its macros from south to north.
if {[llength $bank_halves]} {
    set parts {}
    foreach inst [macros_of $bank_master] {
        set name [$inst getName]
        set dot [string last . $name]
        dict lappend parts [string range $name 0 [expr {$dot - 1}]] [string range $name [expr {$dot + 1}] end] $inst
    }
    set banks {}
    dict for {bank halves} $parts {
        lappend banks [lmap half $bank_halves {
            if {![dict exists $halves $half]} { error "bank $bank has no macro $half" }
            dict get $halves $half
        }]
    }
} else {
    set banks [lmap inst [macros_of $bank_master] { list $inst }]
}
set bank_parts  [llength [lindex $banks 0]]
set bank_height [expr {$bank_parts * $part_height + ($bank_parts - 1) * $half_gap}]
set bank_y [expr {$core_top - $bank_height}]

# A column of voxel tables, table 0 on top, pins facing west, from the
# first place at or beside x (in the directions given) where the straps
# clear their pins.
proc table_at {shift} {
    global table_width
    list [expr {$::table_base + $shift}] 1 $table_width
}

proc put_tables {x top directions} {
    global tables table_height macro_halo
    set ::table_base $x
    set left [expr {$x + [fitting_shift table_at $directions]}]
    set y $top
    foreach inst $tables {
        set y [expr {$y - $table_height}]
        put_macro $inst $left $y R0
        set y [expr {$y - 2 * $macro_halo}]
    }
    return $left
}

# Sum banks: two mirrored pairs, as far east as the grid allows. The pins
# of each pair face their shared channel, and the pairs stand back to back.
# The east pair goes first, flush with the east edge or as close as the
# grid allows, and the west pair then back to back with it. A pair's two
# pin strips must both miss the straps, so its channel may grow by up to
# a micron beyond bank_channel.
proc pair_at {left channel} {
    global bank_width
    list [expr {$left + $bank_width}] -1 $bank_width [expr {$left + $bank_width + $channel}] 1 $bank_width
}

proc fit_pair {right} {
    global bank_width bank_channel site_width
    for {set widening 0} {$widening * $site_width <= 1.0} {incr widening} {
        set ::pair_channel [expr {$bank_channel + $widening * $site_width}]
        set ::pair_right $right
        proc pair_here {shift} {
            global bank_width
            pair_at [expr {$::pair_right - 2 * $bank_width - $::pair_channel + $shift}] $::pair_channel
        }
        if {![catch {fitting_shift pair_here -1} shift]} {
            return [list [expr {$right - 2 * $bank_width - $::pair_channel + $shift}] $::pair_channel]
        }
    }
    error "no channel width gives the sum banks M9 straps clear of their pins"
}

# The south macro of a bank goes on the grid, and each further one exactly
# half_gap above the one below, which must keep its pins on the M4 tracks.
proc put_banks {} {
    global banks bank_width bank_y core_right macro_halo half_gap half_mirror
    lassign [fit_pair $core_right] east_left east_channel
    lassign [fit_pair [expr {$east_left - 2 * $macro_halo}]] west_left west_channel
    set lefts [list $west_left [expr {$west_left + $bank_width + $west_channel}] \
        $east_left [expr {$east_left + $bank_width + $east_channel}]]
    foreach parts $banks left $lefts orient {MY R0 MY R0} {
        put_macro [lindex $parts 0] $left $bank_y $orient
        set upper_orient [expr {$half_mirror ? [dict get {R0 MX MY R180} $orient] : $orient}]
        foreach below [lrange $parts 0 end-1] inst [lrange $parts 1 end] {
            put_macro $inst $left [expr {[[$below getBBox] yMax] / 1000.0 + $half_gap}] $upper_orient 0
        }
    }
    return $west_left
}

# Arrangements. row: the tables' column at table_x, the banks east of it,
# all at the north edge (the wide macro). north: the banks at the north
# edge, the tables' column back to back with bank 0. stack: the banks at
# the north edge, the tables' column below the back half of bank 0, clear
# of the channel mouths.
switch $macro_arrangement {
    row {
        put_tables [expr {$core_left + $table_x}] $core_top {1 -1}
        put_banks
    }
    north {
        set bank_left [put_banks]
        put_tables [expr {$bank_left - 2 * $macro_halo - $table_width}] $core_top -1
    }
    stack {
        set bank_left [put_banks]
        put_tables $bank_left [expr {$bank_y - 2 * $macro_halo}] 1
    }
    default { error "unknown macro arrangement $macro_arrangement" }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
foreach inst [concat $tables {*}$banks] {
    set box [$inst getBBox]
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    create_blockage -region [list \
        [expr {max($core_left,   [$box xMin] / 1000.0 - $macro_halo)}] \
        [expr {max($core_bottom, [$box yMin] / 1000.0 - $macro_halo)}] \
        [expr {min($core_right,  [$box xMax] / 1000.0 + $macro_halo)}] \
        [expr {min($core_top,    [$box yMax] / 1000.0 + $macro_halo)}]]
}

# Soft blockages at the south mouths of the two bank channels keep the
# placer from filling them, so that the channels' wires can leave.
foreach {west east} [lmap parts $banks { lindex $parts 0 }] {
    set x_low  [expr {[[$west getBBox] xMax] / 1000.0 + $macro_halo}]
    set x_high [expr {[[$east getBBox] xMin] / 1000.0 - $macro_halo}]
    set mouth  [expr {[[$west getBBox] yMin] / 1000.0}]
    create_blockage -soft -region [list $x_low [expr {$mouth - $mouth_depth}] $x_high [expr {$mouth + $mouth_depth}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc expand_ports {word} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set i $first} {$i != $last + $step} {incr i $step} { lappend names "$base\[$i\]" }
        return $names
    }
    return [list $word]
}

set placed_ports {}
set pin_file [open $pin_order_file]
foreach line [split [read $pin_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set ports [concat {*}[lmap word [lrange $line 3 end] { expand_ports $word }]]
    lassign $line side from to
    set layer [dict get $pin_layer_sides $side]
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set share [expr {$count > 1 ? $from + ($to - $from) * $index / ($count - 1.0) : ($from + $to) / 2.0}]
        switch $side {
            south { set location [list [expr {$share * $die_width}] 0] }
            north { set location [list [expr {$share * $die_width}] $die_height] }
            west  { set location [list 0 [expr {$share * $die_height}]] }
            east  { set location [list $die_width [expr {$share * $die_height}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $port
        incr index
    }
}
close $pin_file

# Every port must have a line in the pin order file.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_ports} { error "port [$bterm getName] is not in $pin_order_file" }
}

save_stage floorplan
