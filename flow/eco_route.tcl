# ============================================================================
# eco_route.tcl: new branches of a metal-only ECO
# ============================================================================
# On the patched database the router moves neighbouring wires and clock
# trunks, FIXED or not, but it never touches special nets. The branches are
# therefore routed in a scratch design read from DEF, in which every other
# wire is special, and spliced into the patched DEF.

source flow/common.tcl
source tools/route_checks.tcl

set base_def    $::env(ECO_BASE_DEF)
set patched_def $::env(ECO_PATCHED_DEF)
set report_dir  $build_dir/eco_route
set scratch_dir $report_dir/scratch
file mkdir $scratch_dir

set python python3
if {[info exists ::env(PYTHON)]} { set python $::env(PYTHON) }
set lefs [concat [list $tech_lef] $cell_lefs $memory_lefs]

proc def_script {args} {
    global python lefs
    exec $python scripts/eco_route_def.py {*}$args --lef {*}$lefs >@ stdout 2>@ stderr
}

# One design is loaded at a time.
proc drop_design {} {
    odb::dbChip_destroy [[ord::get_db] getChip]
}

proc properties {object} {
    lmap property [odb::dbProperty_getProperties $object] {
        list [$property getName] [$property getType] [$property getValue]
    }
}

proc give_properties {object values} {
    foreach value $values {
        lassign $value name type data
        set kind [dict get {0 String 1 Bool 2 Int 3 Double} $type]
        odb::db${kind}Property_create $object $name $data
    }
}

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------
# A DEF holds neither dont_touch nor properties, so they are taken from the
# patched database and given back to the result.
read_db [stage_file eco_patch odb]
write_def $scratch_dir/patched.def
if {[catch {exec cmp -s $scratch_dir/patched.def $patched_def}]} {
    error "eco_route: $patched_def is not the patched database"
}

set block [ord::get_db_block]
set touch_insts [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; $inst getName }]
set touch_nets  [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; $net getName }]
set block_properties [properties $block]
set net_properties {}
foreach net [$block getNets] {
    set values [properties $net]
    if {$values ne ""} { dict set net_properties [$net getName] $values }
}
puts "eco_route: [llength $touch_insts] dont_touch cells, [llength $touch_nets] dont_touch nets"
drop_design

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------
# The branch of a grown net ends on a pin drawn over its kept wiring.
def_script prepare --base $base_def --patched $patched_def --dir $scratch_dir
read_def $scratch_dir/scratch.def

set branch_layers M2-M4
set_routing_layers -signal $branch_layers
global_route -congestion_report_file $scratch_dir/congestion.rpt
detailed_route -output_drc $scratch_dir/drc.rpt -verbose 1
write_def $scratch_dir/routed.def
drop_design

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
def_script splice --patched $patched_def --dir $scratch_dir --routed $scratch_dir/routed.def \
    --drc $scratch_dir/drc.rpt --out $scratch_dir/result.def
read_def $scratch_dir/result.def

set block [ord::get_db_block]
foreach name $touch_insts { [$block findInst $name] setDoNotTouch 1 }
foreach name $touch_nets { [$block findNet $name] setDoNotTouch 1 }
give_properties $block $block_properties
dict for {name values} $net_properties { give_properties [$block findNet $name] $values }
write_def $report_dir/$design_top.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failed {}

set faults [wiring_faults]
puts "eco_route: check wiring trace: [expr {$faults ? "FAIL" : "pass"}], $faults opens, dead ends, rings or bad joints"
if {$faults} { lappend failed "wiring trace" }

drt::check_drc -output_file $report_dir/drc.rpt
set channel [open $report_dir/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_route: check design rules: [expr {$markers ? "FAIL" : "pass"}], $markers markers"
if {$markers} { lappend failed "design rules" }

if {[catch {def_script check --base $base_def --result $report_dir/$design_top.def --dir $scratch_dir \
                --report $report_dir/nets.tsv}]} {
    lappend failed "wiring against the base"
}
if {$failed ne ""} { error "eco_route: failed checks: [join $failed {, }]" }

save_stage fill
