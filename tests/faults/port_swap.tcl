# ============================================================================
# port_swap.tcl: plant hrdata[0] and hrdata[1] swapped at their buffers
# ============================================================================

source flow/config.tcl

set layout $build_dir/final/$design_top.odb
read_db $layout
set block [ord::get_db_block]

# The input pin of the cell that drives a port
proc port_driver_input {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { puts "port_swap: no net on $port"; exit 1 }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inputs [lmap pin [[$iterm getInst] getITerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
            set pin
        }]
        if {[llength $inputs] != 1} { puts "port_swap: the driver of $port has [llength $inputs] inputs"; exit 1 }
        return [lindex $inputs 0]
    }
    puts "port_swap: nothing drives $port"
    exit 1
}

set first  [port_driver_input $block {hrdata[0]}]
set second [port_driver_input $block {hrdata[1]}]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "port_swap: [[$first getInst] getName] now takes [$second_net getName], [[$second getInst] getName] [$first_net getName]"

write_db $layout
