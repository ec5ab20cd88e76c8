# ============================================================================
# stage_instances.tcl: names of the instances of one stage's database
# ============================================================================
# Writes the name of every instance of STAGE_DB whose name matches
# STAGE_PATTERN (a glob) to STAGE_OUT, one a line.
#
#   STAGE_DB=x.odb STAGE_PATTERN='hold*' STAGE_OUT=x.txt

foreach name {STAGE_DB STAGE_PATTERN STAGE_OUT} {
    if {![info exists ::env($name)]} { puts "stage_instances: $name is not set"; exit 1 }
}
if {![file exists $::env(STAGE_DB)]} { puts "stage_instances: $::env(STAGE_DB) is missing"; exit 1 }
read_db $::env(STAGE_DB)
set out [open $::env(STAGE_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $::env(STAGE_PATTERN) $name]} { puts $out $name; incr count }
}
close $out
puts "stage_instances: $count instances of $::env(STAGE_DB) match $::env(STAGE_PATTERN)"
