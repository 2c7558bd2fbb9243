set top_module ope_top
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set pin_edge_keepout 4.0
set macro_halo {1.08 0.54}
set tap_distance 25
set place_density 0.60
set max_fanout 24
# Placement repair aims 5 ps past zero. Aiming at zero it stalled 0.7 ps
# short at the staging clock gate's enable.
set setup_repair_margin 5.0
set repin_after_placement 0

# The FIFO slices are kept through timing-driven placement, which otherwise
# pulls the storage back to the decoder and the drain.
set region_release timing

set scan_enable_port scan_en
set scan_in_bus scan_in
set scan_out_bus scan_out
set scan_chains {clk_core {32 33 34 35 36 37} clk_fab {38 39}}
set scan_exclude {}
set scan_first_stage {*stage1_q*}
set scan_restitch 1

# No placement shortens the restitched chains, so each clock group is taken
# in rows of 16 placement rows. Ordered by height, the chains overflowed the
# band under the partitions and the result buses were routed around it.
set scan_row_band 4.32

# ROUTING
# The partitions take every layer up to M6 over their area and the staging
# SRAMs take M1 to M4, so east-west wires of the top have only the bands
# above and below the SRAMs and M6 over them. The upper layers keep more of
# their tracks than in the partition.
set route_adjustments {M2 0.35 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# REPAIR MARGINS
# No hold margin at the top: with 5% derates on a tree of over 300 ps, a
# margin of 10 ps asked for a hold buffer at over 11,000 endpoints.
set setup_margin 0.0
set hold_margin 0.0

# Hold waits for the repair on the extracted routed layout. On global routes
# the fast corner's hold read up to 61 ps short and took 11,277 buffers, and
# after extraction the stream inputs kept up to 98 ps of hold slack that
# their setup lacked.
set groute_hold_repair 0

# Hold repair pads only the ends that miss its margin. Padding the ends that
# met hold narrowly took 3,175 buffers in one routed round for a single end
# that missed. The routed top's last round aims 10 ps of setup and 3 ps of
# hold past the flow's extraction: at the staging SRAMs' address inputs the
# flow read at least +1.0 ps of hold where flat timing on sign-off's
# parasitics read -0.5 ps (run T30), and on the stream inputs the flow reads
# 2 to 3 ps more setup slack than sign-off.
set hold_missed_only 1
set eco_setup_margin 10.0
set eco_hold_margin 3.0
