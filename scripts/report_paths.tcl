# ============================================================================
# report_paths.tcl: worst path of each path group, one corner
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set layout $build_dir/final/$design_top.odb
set spef   $build_dir/final/$design_top.spef
foreach name {PATHS_CORNER PATHS_MODE PATHS_OUT} {
    if {![info exists ::env($name)]} { puts "report_paths: $name is not set"; exit 1 }
}
set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
set output $::env(PATHS_OUT)
foreach path [list $layout $spef] {
    if {![file exists $path]} { puts "report_paths: $path is missing"; exit 1 }
}

# Setup is read at the slow corner and hold at the fast one.
set checks {SS max FF min}
if {![dict exists $checks $corner]} { puts "report_paths: corner $corner is neither SS nor FF"; exit 1 }
set delay [dict get $checks $corner]
set sdc_of [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $sdc_of $mode]} { puts "report_paths: mode $mode is neither func nor shift"; exit 1 }

# ----------------------------------------------------------------------------
# One corner and its parasitics
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty -corner $corner $lib }
read_db $layout
set ::clock_tree_built 1
read_sdc [dict get $sdc_of $mode]
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Endpoints of the groups
# ----------------------------------------------------------------------------
# The timer's is_macro is 0 for the memories, so they are found by master.
# Clock gates are no registers to the timer and are found by master too.
proc split_registers {clock} {
    global memory_masters
    set flops {}
    set macros {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        if {[get_property $cell ref_name] in $memory_masters} { lappend macros $cell } else { lappend flops $cell }
    }
    list $flops $macros
}

lassign [split_registers clk_core] core_flops macros
set host_flops [lindex [split_registers hclk] 0]
set flops [concat $core_flops $host_flops]
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $core_flops] || ![llength $host_flops] || ![llength $macros] || ![llength $gates]} {
    puts "report_paths: registers, memories or clock gates not found"; exit 1
}

# Scan links have a group of their own, so the other register groups end
# at data pins.
proc data_pins {cells} { get_pins -of_objects $cells -filter "name == D" }
set core_data [data_pins $core_flops]
set data      [data_pins $flops]
set host_data [data_pins $host_flops]
set read_data [get_cells u_sum_memory.read_data*]
set sum_data  [data_pins [get_cells u_accumulate.sum_q*]]
set scan_pins [get_pins -of_objects $flops -filter "name == SI"]
foreach {name members} [list core_data $core_data host_data $host_data read_data $read_data sum_data $sum_data scan_pins $scan_pins] {
    if {![llength $members]} { puts "report_paths: no $name"; exit 1 }
}

set point_in    [get_ports {pt_tvalid pt_tdata[*] pt_tlast}]
set point_out   [get_ports pt_tready]
set feature_in  [get_ports ft_tready]
set feature_out [get_ports {ft_tvalid ft_tdata[*] ft_tuser[*] ft_tlast}]

# Group name, checks it applies to, and the path filter.
set groups [list \
    all              {max min} {} \
    core_registers   {max min} [list -from $core_flops -to $core_data] \
    clock_gates      {max min} [list -to $gates] \
    memory_read      {max min} [list -from $macros -to $data] \
    memory_write     {max min} [list -from $flops -to $macros] \
    memory_to_memory {max min} [list -from $macros -to $macros] \
    point_in         {max min} [list -from $point_in] \
    point_out        {max min} [list -to $point_out] \
    feature_in       {max min} [list -from $feature_in] \
    feature_out      {max min} [list -to $feature_out] \
    sum_add          {max min} [list -from $read_data -to $sum_data] \
    hclk             {max min} [list -from [get_clocks hclk] -to [concat $host_data [get_ports {hreadyout hresp hrdata[*] irq}]]] \
    core_to_hclk     {max}     [list -from [get_clocks clk_core] -to [get_clocks hclk]] \
    hclk_to_core     {max}     [list -from [get_clocks hclk] -to [get_clocks clk_core]] \
    core_reset       {max}     [list -from [get_ports rst_core_n]] \
    scan_links       {max min} [list -to $scan_pins]]

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------
# Names lose the generic cell suffix of synthesis ($_DFFE_PP_ and the like).
proc short_name {pin} {
    regsub -all {\$_[A-Z0-9_]+_} [get_full_name $pin] {} name
    return $name
}

# Cells between the launching and the capturing pin, buffers apart.
proc path_cells {end} {
    set start [$end startpoint]
    set capture [[$end endpoint] instance]
    set launch [$start instance]
    set cells {}
    foreach pin [[$end path] pins] {
        if {$pin eq $start} break
        set cell [$pin instance]
        if {$cell eq "NULL" || $cell eq $capture || $cell eq $launch} continue
        dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
    set logic 0
    set buffers 0
    dict for {name master} $cells {
        if {[string match BUF* $master]} { incr buffers } else { incr logic }
    }
    list $logic $buffers
}

set out [open $output w]
puts $out [join {mode corner check group slack_ps start end logic buffers path_group margin_ps} \t]
set empty {}
foreach {group applies filter} $groups {
    if {$delay ni $applies} continue
    if {$mode eq "shift" && $group ni {all core_registers hclk scan_links clock_gates}} continue
    set worst ""
    foreach end [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -sort_by_slack] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { lappend empty $group; continue }
    lassign [path_cells $worst] logic buffers
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[$worst is_path_delay]} { set check max_delay }
    puts $out [join [list $mode $corner $check $group [format %.1f [expr {[$worst slack] * 1e12}]] \
        [short_name [$worst startpoint]] [short_name [$worst endpoint]] $logic $buffers [$worst path_group_name] \
        [format %.1f [expr {[$worst margin] * 1e12}]]] \t]
}
close $out

# Every group has paths in the functional mode, so an empty one points to
# a name that the netlist no longer carries.
puts "report_paths: $mode $corner, groups without a path: [expr {[llength $empty] ? $empty : "none"}]"
if {$mode eq "func" && [llength $empty]} { exit 1 }
if {"all" in $empty} { exit 1 }
puts "report_paths: wrote $output"
