# ==============================================================================
# clock_settings.tcl : clock tree settings and limits
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set tree_buffer      sky130_fd_sc_hd__clkbuf_16
set spine_reach      1300
set tree_reach       2000
set central_fanouts  {4 4 4}
set south_fanouts    {2 2}
set leaf_fanout      16
set leaf_span        200
set leaf_node_limit  12
set gate_leaf_limit  48
set gate_fanout      4
set gate_reach       150
set gate_group_size  8
set gate_cell        sky130_fd_sc_hd__sdlclkp_4
set macro_weight     12
set tree_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Balancing levels: tree depth of the units (leaf for leaf buffers), delay
# cell, step taken in ns, margin in ns, rounds
set balance_levels {
    2    sky130_fd_sc_hd__clkbuf_4 0.25 0.12 2
    3    sky130_fd_sc_hd__clkbuf_4 0.25 0.12 2
    leaf sky130_fd_sc_hd__clkbuf_1 0.18 0.10 3
}

# Balancing reads the sinks behind each of these trunk nets that much
# earlier at ss. The estimate gives the south trunk twice its routed
# capacitance and the spine 1.5 times, so the routes put the south tree
# 0.59 ns under the estimate and the central tree 0.17 ns (run 48), and
# the south tree became the 442 earliest sinks.
set trunk_allowance {clk_south_head_net 0.40}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set insertion_limit  3.8
set skew_limit       0.7
set sink_slew_limit  0.150
