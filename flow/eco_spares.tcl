# ============================================================================
# eco_spares.tcl: gate patch on spare cells of the routed database
# ============================================================================

source flow/common.tcl

set base_dir $::env(ECO_BASE)
set table    $::env(ECO_TABLE)
set report_dir $build_dir/eco_patch
file mkdir $report_dir

read_libraries
read_db $base_dir/final/$design_top.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
# The database keeps the brackets of flop names escaped.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# New nets (eco_*) are made on first use, every other net must exist.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco_* $name]} { error "eco: no net $name" }
    return [odb::dbNet_create $block $name]
}

proc driver_name {net} {
    if {$net eq "NULL"} { return "-" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return "-"
}

# Spares, their ties and the clock nets are dont_touch, which also bars a
# change of connection, so the mark is lifted for the edit alone.
proc join_net {iterm net} {
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
}

proc leave_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $touch
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "-" }
    return [$net getName]
}

# ----------------------------------------------------------------------------
# Patch rows
# ----------------------------------------------------------------------------
set kinds {INV INVx2 NAND2 NAND2xp5 NOR2 NOR2xp33 AOI22 AOI22xp5 OAI22 OAI22xp5 XOR2 XOR2xp5 BUF BUFx4 SDFH SDFHx1}
set log [open $report_dir/$design_top.eco.tsv w]
puts $log "row\tinstance\tpin\tbefore\tafter"
set rows 0

set channel [open $table]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] row name kind function pins
    incr rows
    switch -- $row {
        spare {
            set inst [find_inst $name]
            set master [[$inst getMaster] getName]
            if {![string match spare_* $name]} { error "eco: $name is not a spare cell" }
            if {![string match "[dict get $kinds $kind]_*" $master]} { error "eco: $name is $master, not $kind" }
            $inst setDoNotTouch 0
            foreach connection $pins {
                lassign [split $connection =] pin target
                set iterm [find_iterm $inst $pin]
                set before [net_name $iterm]
                if {[$iterm getIoType] eq "INPUT" && ![string match spare_*_tie* [driver_name [$iterm getNet]]]} {
                    error "eco: $name/$pin is on $before, not on a tie"
                }
                if {[$iterm isOutputSignal] && $before ne "-"} { error "eco: $name/$pin already drives $before" }
                leave_net $iterm
                join_net $iterm [find_net $target]
                puts $log "spare\t$name\t$pin\t$before\t$target"
            }
            $inst setDoNotTouch 1
        }
        move {
            lassign [split $name /] inst_name pin
            set inst [find_inst $inst_name]
            set iterm [find_iterm $inst $pin]
            lassign $pins before arrow after
            if {[net_name $iterm] ne $before} { error "eco: $name is on [net_name $iterm], not $before" }
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            leave_net $iterm
            if {$after ne "-"} { join_net $iterm [find_net $after] }
            $inst setDoNotTouch $touch
            puts $log "move\t$inst_name\t$pin\t$before\t$after"
        }
        dead {
            set inst [find_inst $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "eco: dead gate $name still drives [net_name $iterm]" }
            }
            puts $log "dead\t$name\t-\t-\t-"
        }
        default { error "eco: unknown row $row" }
    }
}
close $channel
close $log
puts "eco_spares: $rows rows of $table applied"

save_stage eco_patch def verilog
