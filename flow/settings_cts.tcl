# ============================================================================
# settings_cts.tcl    Clock tree settings
# ============================================================================

set clock_ports         {clk_a clk_b clk_otn pclk scan_clk}
set core_root_name      u_core_clock.u_root_or.u_or
set clock_wire_layer    M5

set clock_port_buffer   BUFx6f_ASAP7_75t_SL
set scan_port_buffer    BUFx2_ASAP7_75t_R
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_tree_buffers  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_free_buffer   BUFx16f_ASAP7_75t_SL
set sram_clock_buffer   BUFx16f_ASAP7_75t_SL

# A clock sink farther than clock_sink_reach um (Manhattan) from its driver
# after tree synthesis gets a driver of its own beside the old one.
set clock_sink_buffer   BUFx12_ASAP7_75t_SL
set clock_sink_reach    50.0

# Sink clustering of the tree builder. Its own search chose clusters of 10
# to 20 (r11), and its dummy loads drew 1.4 mW there, where the balance
# below sets the arrivals anyway. Clusters of 30 within 60 um left leaf
# wires whose routed delay added 570 hold cells on the ingress inputs at
# global route.
set cts_cluster_options {-sink_clustering_size 20 -sink_clustering_max_diameter 40 -dont_use_dummy_load}

# Insertion delay target at SS in ps, and the balance toward it. A delay
# buffer adds about clock_delay_step ps.
set clock_insertion_target   350.0
set clock_balance_tolerance    8.0
set clock_delay_buffer       BUFx2_ASAP7_75t_L
set clock_delay_step          20.0
set clock_leaf_window         50.0

# Repair after the tree, in ps. Hold keeps a small margin, because at 15 ps
# about 6,000 buffers went onto the scan inputs (r05), and the ECO stage
# mends what sign-off still finds.
set cts_setup_margin  10.0
set cts_hold_margin    5.0
