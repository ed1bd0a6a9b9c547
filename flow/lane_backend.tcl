# port buffers: every input and output of the block has a buffer of its own
set port_buffers 1
set port_buffer sg13g2_buf_2

# clock tree
set cts_max_skew 0.15
set cts_options {}
set hold_margin 0.05
# the lane closed sign-off with design repair once at global route, without margins
set grt_setup_margin 0.0
set grt_load_margin 0
set grt_design_again 0
set flow_budgets ""

# routing: Metal2 carries the cells' pins and is the most crowded layer
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.3}
set antenna_margin 15
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO on the routed lane: hold margin at the fast corner
set eco_hold_margin 0.05
set eco_setup_margin 0.0
set eco_repair_options {}
