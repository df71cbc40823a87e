# FLOORPLAN
set utilization 0.53
set margin_x 7.68                               ;# core to die, 16 sites
set margin_y 7.56                               ;# core to die, 2 rows
set translation_sram RM_IHPSG13_1P_512x32_c2_bm_bist
# The receive buffers and the arbiter keep a strip at the west edge, ahead of the translation SRAMs.
set sram_west_offset 160.0
set sram_gap 40.0
set sram_halo 30.0
set sram_orientation R0                         ;# pins on the south edge, facing the capture registers
set east_pins {link_valid link_data* link_ready}
set pin_layers {Metal3 Metal2}                  ;# horizontal, vertical
set pin_margin 7.56                             ;# no pins beside the corner rows

# POWER GRID
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 50.4
set tm1_offset 12.6
set m5_width 2.0
set m5_pitch 98.28                              ;# 26 rows, so each strap of a pair sits between two rails
set m5_offset 13.23                             ;# centre of the first strap, midway between rails 3 and 4
set sram_strap_width 2.0
set sram_strap_pitch 20.16
set sram_strap_offset 6.0

# PLACEMENT AND ROUTING
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_density 0.62
set answer_chain_nets {}
set asynchronous_inputs {}
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# SPARES
# Each group holds the kinds below with their inputs tied low and their outputs open, for metal-only
# changes. No flip-flops, because a spare flop held from repair stops the clock tree builder.
set spare_kinds {
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 1
    inv sg13g2_inv_2 2
    buf sg13g2_buf_2 1
    mux sg13g2_mux2_1 1
    andor sg13g2_a21o_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8                          ;# the library's fanout limit
set spare_group_width 12.0
set spare_edge_groups {RM_IHPSG13_* 1}          ;# macro master, groups along its pin edge
set spare_spread_groups 18                      ;# one for each equal share of the placed cells

# SCAN
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_edge west
set scan_bands 4
# No chain may end on the first flop of a reset synchronizer (barito_reset_sync), nor on any flop that
# loads a constant.
set sync_first_stages {*.first_stage*}

# CLOCK TREE
set clock_cluster_size 8                        ;# the library's fanout limit
set clock_max_skew 0.15                         ;# bound on the tree's skew, where the tree builder takes one
set setup_margin 0.1
set hold_margin 0.1                             ;# the SRAMs' inputs need this much at the fast corner
# The SRAM clock pins are hung on the tree this far ahead of the registers' mean arrival at the slow
# corner, which gives the read data the time that the address, data and enable paths do not need.
set macro_clock_lead 0.6
set macro_clock_tolerance 0.05
set macro_clock_buffer sg13g2_buf_8             ;# drives the wire from the tree net to the pin
set macro_clock_guess 0.15                      ;# first guess of the delay from tree net to pin
set macro_clock_distance_price 0.0005           ;# ns per um between tree net and pin
set macro_clock_tries 6
set macro_clock_step_buffer sg13g2_buf_2        ;# adds the rest in front of the pin
set macro_clock_step_guess 0.08
set macro_clock_stages 6                        ;# buffers at most between tree net and pin
set clock_insertion_slews {0.0 0.05 0.10 0.15 0.20 0.30}   ;# clock pin slews at which the views give the insertion

# ROUTING
# The layout tool's global router ends its rounds once every gcell edge is within its unadjusted
# tracks, which left five edges over the adjusted capacity at the queue (run r33), as at the top's strip
# before. OpenROAD's global router then gives the guides for detailed routing, as at the top.
set global_router open
set antenna_cell sg13g2_antennanp
set antenna_margin 10                           ;# percent below the rule's ratio
set route_iterations 64
set routed_setup_margin 0.05
set routed_cap_margin 0                         ;# percent of each capacitance limit
set routed_hold_margin 0.07

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
