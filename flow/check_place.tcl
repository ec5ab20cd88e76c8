# ============================================================================
# check_place.tcl: constraints, macros and supplies of the placement
# ============================================================================
# Prints one 'check:' line per item and exits 1 if any fails.

source flow/common.tcl

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "check: %-26s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr failures }
}

read_libraries
read_db [stage_file global_place odb]
set_wire_values
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints, each mode
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning of the timer, so the
# warnings of read_sdc are counted from its captured output.
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    with_output_to_variable sdc_text { read_sdc -echo $sdc }
    set unmatched [regexp -all -line {STA-(0349|0350|0363|0366|0471|0472)} $sdc_text]
    verdict "sdc_matches_$mode" [expr {$unmatched == 0}] "$unmatched constraints that match nothing"
    if {$unmatched} { puts $sdc_text }

    # The pins under each warning of the timer. Spare flops are unclocked
    # by design, their clock and data tied low, so their pins are left out.
    with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
    set listed 0
    set warned 0
    set spare_pins 0
    set kind ""
    set found(unclocked) {}
    set found(unconstrained) {}
    foreach line [split $setup_text "\n"] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (unclocked|unconstrained)} $line -> count kind]} {
            incr warned $count
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> pin]} { set kind ""; continue }
        if {$kind eq ""} continue
        incr listed
        if {[string match spare_* $pin]} { incr spare_pins; continue }
        lappend found($kind) $pin
    }

    # An endpoint timed only by a path delay from an unclocked input (the
    # reset synchronizer's first stage) counts as unconstrained to the
    # timer's check, yet it has a setup slack.
    set bounded {}
    set unconstrained {}
    foreach pin $found(unconstrained) {
        set slack [get_property [get_pins $pin] slack_max]
        if {[string is double -strict $slack] && $slack < 1e29} { lappend bounded $pin } else { lappend unconstrained $pin }
    }
    set unclocked $found(unclocked)
    verdict "constrained_$mode" [expr {$listed == $warned && ![llength $unconstrained] && ![llength $unclocked]}] \
        "[llength $unconstrained] unconstrained endpoints, [llength $unclocked] unclocked registers,\
        $spare_pins pins of spare cells left out, [llength $bounded] bounded by a path delay only"
    foreach pin [lrange [concat $unconstrained $unclocked] 0 19] { puts "  $pin" }
    if {$listed != $warned} { puts $setup_text }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict "macro_placed" [expr {$inside && $fixed}] "$name [$inst getOrient] at [$box xMin] [$box yMin] status [$inst getPlacementStatus]"
    foreach {other other_box} $boxes {
        set apart [expr {[$box xMax] <= [lindex $other_box 0] || [$box xMin] >= [lindex $other_box 2] \
            || [$box yMax] <= [lindex $other_box 1] || [$box yMin] >= [lindex $other_box 3]}]
        if {!$apart} { verdict "macro_overlap" 0 "$name overlaps $other" }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Two voxel tables and four banks, each bank of one macro or of its halves
set expected [expr {2 + 4 * max(1, [llength $bank_halves])}]
verdict "macro_count" [expr {[llength $boxes] == 2 * $expected}] "[expr {[llength $boxes] / 2}] memories placed, $expected expected"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "  open supply [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
verdict "supplies_connected" [expr {$open_supplies == 0}] "$open_supplies supply pins without a supply net"
# Cells are not yet on their rows, so the grid is checked by itself.
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict "grid_$net" $ok [expr {$ok ? "connected" : $message}]
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
