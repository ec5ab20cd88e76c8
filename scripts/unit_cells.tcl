# ============================================================================
# unit_cells.tcl: design unit and place of every standard cell
# ============================================================================

source flow/config.tcl

set layout $build_dir/final/$design_top.odb
if {[info exists ::env(UNIT_CELLS_DB)]} { set layout $::env(UNIT_CELLS_DB) }
if {![file exists $layout]} { puts "unit_cells: $layout is missing"; exit 1 }
if {![info exists ::env(UNIT_CELLS_OUT)]} { puts "unit_cells: UNIT_CELLS_OUT is not set"; exit 1 }
read_db $layout
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------
set units {
    ingress        {u_ingress.}
    matrix         {u_matrix. u_shadow.}
    voxel_table    {u_voxel_table. u_scatter_max.}
    exponent       {u_exponent.}
    accumulate     {u_accumulate. u_sum_memory.}
    normalizer     {u_normalizer.}
    register_file  {u_register_file. u_load_pair. u_return_pair. u_busy_sync. u_core_reset_sync.
                    u_host_reset_sync. u_reset_sync.}
    sequencer      {u_sequencer.}
}

proc named_unit {name} {
    global units
    foreach {unit prefixes} $units {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { return $unit }
        }
    }
    return ""
}

proc is_physical {master} {
    expr {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}
}

# Spare cells are a unit of their own, by name, so that neither a spare flop
# nor a used spare joins the unit of the logic around it.
proc is_spare {name} {
    string match spare_* $name
}

set unit_of {}
set rule_of {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master in $memory_masters} { lappend memories $inst; continue }
    if {[is_physical $master]} continue
    if {[is_spare $name]} {
        dict set unit_of $name spare
        dict set rule_of $name spare
        continue
    }
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set unit [named_unit $name]
    if {$unit eq ""} { puts "unit_cells: register $name belongs to no unit"; exit 1 }
    dict set unit_of $name $unit
    dict set rule_of $name name
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffers and inverters above a clock pin of a flop, gate or memory.
set clock_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_physical $master]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni [concat CLK $memory_clock_pins]} continue
        set net [$term getNet]
        while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
            dict set clock_nets [$net getName] 1
            set driver ""
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            set driver_master [[$driver getMaster] getName]
            if {![string match BUF* $driver_master] && ![string match INV* $driver_master]} break
            if {[is_spare [$driver getName]]} break
            dict set unit_of [$driver getName] clock_tree
            dict set rule_of [$driver getName] clock
            set net [[$driver findITerm A] getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# Other cells by their nearest registers
# ----------------------------------------------------------------------------
# A walk over signal nets outward from the registers. At each step every
# cell not yet placed in a unit takes the unit that most of its neighbours
# from the step before hold; a tie goes to the unit listed first.
set unit_order [dict keys $units]
set frontier {}
dict for {name unit} $unit_of {
    if {$unit ni {clock_tree spare}} { lappend frontier $name }
}
set step 0
while {[llength $frontier]} {
    incr step
    set tally {}
    foreach name $frontier {
        set unit [dict get $unit_of $name]
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[dict exists $unit_of $neighbour]} continue
                set master [[[$other getInst] getMaster] getName]
                if {[is_physical $master] || $master in $memory_masters} continue
                set count 1
                if {[dict exists $tally $neighbour $unit]} { set count [expr {[dict get $tally $neighbour $unit] + 1}] }
                dict set tally $neighbour $unit $count
            }
        }
    }
    set frontier {}
    dict for {neighbour counts} $tally {
        set best ""
        set most 0
        foreach unit $unit_order {
            if {[dict exists $counts $unit] && [dict get $counts $unit] > $most} {
                set best $unit
                set most [dict get $counts $unit]
            }
        }
        dict set unit_of $neighbour $best
        dict set rule_of $neighbour walk
        lappend frontier $neighbour
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
proc box_of {inst} {
    global micron
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $micron}] }
}

set out [open $::env(UNIT_CELLS_OUT) w]
set die [$block getDieArea]
puts $out "die\t-\t-\t[join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [expr {double($value) / $micron}] }] \t]"
foreach inst $memories { puts $out "memory\t[$inst getName]\t-\t[join [box_of $inst] \t]" }
set left 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name]} {
        puts $out "cell\t$name\t[dict get $unit_of $name]\t[join [box_of $inst] \t]"
    } elseif {![is_physical [[$inst getMaster] getName]] && [[$inst getMaster] getName] ni $memory_masters} {
        puts $out "cell\t$name\tnone\t[join [box_of $inst] \t]"
        incr left
    }
}
close $out

set counts {}
dict for {name rule} $rule_of { dict incr counts $rule }
puts "unit_cells: [dict size $unit_of] cells in units ([join [lmap {rule count} $counts { string cat $rule " " $count }] {, }]) after $step steps, $left in none"
