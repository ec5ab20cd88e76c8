# ============================================================================
# drop_irq.tcl: DROP interrupt change on release 1.1's layout
# ============================================================================
# Read by flow/eco_patch.tcl. The patch logic is eco/drop_irq_logic.sv after
# synthesis; this file says where each of its ports joins the layout.

set eco_name  drop_irq
set eco_logic drop_irq_logic

# ----------------------------------------------------------------------------
# New scan flops
# ----------------------------------------------------------------------------
# Each takes the master, clock leaf and scan enable of the flop after which it
# joins the chain, in this order.
set eco_flops {
    {u_register_file.irq_status_q[4]$_SDFF_PP0_} {u_register_file.irq_status_q[3]$_SDFF_PP0_}
    {u_register_file.irq_enable_q[4]$_SDFF_PP0_} {u_register_file.irq_status_q[3]$_SDFF_PP0_}
}

# ----------------------------------------------------------------------------
# Patch inputs
# ----------------------------------------------------------------------------
# port: an input port, taken from its buffer tree
# flop: a flop's QN net
# pin:  the net on an instance pin before the change
# output: the net at the input of an output port's buffer
set eco_inputs {
    hresetn                 port   hresetn
    hwdata_bit              port   hwdata[4]
    active_n                flop   {u_register_file.active_q$_SDFFE_PP0P_}
    write_n                 flop   {u_register_file.write_q$_SDFFE_PP0P_}
    request_synchronized_n  flop   {u_return_pair.u_request_sync.stage_second_q$_SDFF_PP0_}
    acknowledge_n           flop   {u_return_pair.acknowledge_q$_SDFFE_PP0P_}
    core_running_n          flop   {u_core_reset_sync.stage_second_q$_SDFF_PP0_}
    tile_running_n          flop   {u_register_file.tile_running_q$_SDFFE_PP0P_}
    read_enable_n           flop   {u_register_file.read_select_q[1]$_SDFFE_PP0P_}
    read_status_n           flop   {u_register_file.read_select_q[2]$_SDFFE_PP0P_}
    drop_enable_n           flop   {u_register_file.irq_enable_q[4]$_SDFF_PP0_}
    drop_status_n           flop   {u_register_file.irq_status_q[4]$_SDFF_PP0_}
    irq_next_base           pin    {u_register_file.irq$_SDFF_PP0_/D}
    hrdata_bit_base         output hrdata[4]
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend eco_inputs "word_n\[$bit\]" flop "u_register_file.word_q\[$bit\]\$_SDFFE_PP0P_"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend eco_inputs "dropped_n\[$bit\]" flop "u_sequencer.return_dropped\[$bit\]\$_DFF_P_"
}

# ----------------------------------------------------------------------------
# Patch outputs
# ----------------------------------------------------------------------------
set eco_outputs {
    drop_enable_next  pin    {u_register_file.irq_enable_q[4]$_SDFF_PP0_/D}
    drop_status_next  pin    {u_register_file.irq_status_q[4]$_SDFF_PP0_/D}
    irq_next          pin    {u_register_file.irq$_SDFF_PP0_/D}
    hrdata_bit        output hrdata[4]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill is lifted this far (um) to each side of a new cell's start point, and
# two rows below to three above, before the new cells are legalized.
set eco_fill_window 3.0

# ----------------------------------------------------------------------------
# Changed points
# ----------------------------------------------------------------------------
# Every output and register whose function the change moves. A comparison of
# the two syntheses must find these and no others.
set eco_points {
    hrdata[4]
    u_register_file.irq
    u_register_file.irq_enable_q[4]
    u_register_file.irq_status_q[4]
}
