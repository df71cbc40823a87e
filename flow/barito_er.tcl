# FLOORPLAN
set utilization 0.53
set aspect 1.5                                  ;# width over height
set die_margin 20.0
set channel 20.16                               ;# 20 um on the Metal3 track pitch
set east_band 20.0                              ;# rows for the link port buffers
set routing_sram RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_halo 30.0
# Turned a quarter, each SRAM is 191.34 um wide instead of 236.80, which leaves 187 um beside it for
# the north-south wires instead of 142. Its pins then face east, towards the input unit and the spine.
set sram_orientation R90
set pin_layers {Metal3 Metal2}                  ;# horizontal, vertical
set partition_halo 0.96                         ;# two sites between the rows and each partition
set partition_keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set partition_keepout_inset 1.0                 ;# leaves the partition's pin shapes reachable

# POWER GRID
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 50.4
set tm1_offset 12.6
set tm1_west_straps 5                           ;# up to the VDD strap just east of the SRAMs' halo
set tm1_east_offset 340.2                       ;# from the VDD strap 34 um west of the partitions
set tm2_width 2.2
set tm2_pitch 50.4
set tm2_offset 12.6

# PLACEMENT AND ROUTING
set signal_layers Metal2-Metal5
# The holds' muxes left in release 2.2, so the 53% outline gives a west strip of 357 to 361 um against
# 376 um before, while the spine's wires across it stay. Metal2 keeps more of its tracks for them: at
# 0.55 and 0.50 OpenROAD's route still ended over the adjusted capacity, at 0.45 it ended within it.
set layer_adjustments {Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_density 0.62
set answer_chain_nets {link_rdata_from* route_rdata_from* link_ack_from*}   ;# links of the configuration answer chains, held from repair
set asynchronous_inputs {rst_n}                 ;# no late arrival in the flow's constraints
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
set spare_edge_groups {RM_IHPSG13_* 1 barito_link 2} ;# macro master, groups along its pin edge
set spare_spread_groups 4                       ;# one for each equal share of the placed cells

# SCAN
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_edge south
set scan_bands 2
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
# The partitions' clock pins are brought to the top registers' mean after routing (change list stage).
set partition_clock_buffer sg13g2_buf_2
set partition_clock_tolerance 0.03
set partition_clock_stages 6
set partition_clock_rounds 4
set partition_clock_step_guess 0.15

# ROUTING
# The layout tool's global router ends its rounds once every gcell edge is within its unadjusted
# tracks, which left the top's strip over the adjusted capacity (run r23). OpenROAD's global router
# routes the same placement within it, so it gives the top's guides for detailed routing.
set global_router open
set antenna_cell sg13g2_antennanp
set antenna_margin 10                           ;# percent below the rule's ratio
set route_iterations 64
# Repair on routed wires sees the extraction's nominal capacitance, which sign-off spreads by 1.12 at the
# slow corner. With the guides of OpenROAD's route, u_time_base.next[3] into u_link3 read +0.11 ns in the
# repair's view and -0.11 ns under the spread, and u_link0/bist_fail[1] drove 0.31 pF against its 0.30
# (run r23), so the top's repair keeps these margins.
set routed_setup_margin 0.3
set routed_cap_margin 15                        ;# percent of each capacitance limit
set routed_hold_margin 0.07

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
