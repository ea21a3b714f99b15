# DESIGN
# FLOW_VARIANT deep builds the deep-FIFO derivative, whose output FIFO
# holds 512 words in two 2P 512x32 macros.
set design clenc
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set ct_entries 20
set threads 4
set corner slow_1p08V_125C
set macro_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
if {$variant eq "deep"} {
  lappend macro_masters RM_IHPSG13_2P_512x32_c2_bm_bist
}

# KIT VIEWS
# Cells and macro abstracts come from the kit as the sign-off platform
# carries it, so that sign-off reads the layout with the same technology LEF
# and via rules. The SRAM Liberty comes from the kit itself: the platform's
# copies give the read data a max_capacitance of 6.4e-14 in a library counted
# in pF, which sign-off mends to the kit's 0.064 before timing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
set macro_lefs {}
foreach macro $macro_masters {
  set lef $platform/lef/$macro.lef
  lappend macro_lefs [expr {[file exists $lef] ? $lef : "$kit/sg13g2_sram/lef/$macro.lef"}]
}
set macro_libs [lmap macro $macro_masters { string cat $kit/sg13g2_sram/lib/${macro}_$corner.lib }]

# Repair and timing from the clock tree on see the slow and the fast corner
# at once, each as cells and macros. The SRAMs' fast views are at -55 C.
set timing_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# SYNTHESIS
# Flops map to sg13g2_dfrbpq_1 alone, the one flop whose scan twin keeps its
# pins. Latches and clock gates come only from the RTL wrappers.
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_*
}

# FLOORPLAN
# Cells with scan from synthesis, in um2 (Floorplan, section Outline).
set outline_cell_area 1003000
set core_utilization 0.52
set core_aspect 3.0
set site CoreSite
set core_margin_x 10.08                 ;# 21 sites
set core_margin_y 11.34                 ;# 3 rows
set macro_halo 6.0
set channel_low 48.0                    ;# line buffers, pixels 0 to 7
set channel_high 48.0                   ;# line buffers, pixels 8 to 15
set channel_code 42.0                   ;# count and code macros
set channel_fifo 42.0                   ;# FIFO macros
set channel_escape 72.0                 ;# between the code and FIFO pairs
set escape_overhang 30.0                ;# escape channel reach above fifo_hi
set channel_density 50                  ;# percent of the channel open to cells
set escape_density 25
set labeler_cells u_labeler.*
set labeler_width 240.0
set labeler_density 45
set north_strip 60.0                    ;# kept free of macros under the wide ports

# The derivative keeps the base's core width and takes its height from
# the outline rule. Its FIFO pair stands in the north-east corner, and the
# count and code pair keeps the base's place, so the south pins do too.
if {$variant eq "deep"} {
  set outline_cell_area 1003300
  set core_sites 6300
  set fifo_corner north-east
  set channel_fifo 12.0                 ;# back to back, the two halos
  set fifo_read_pins 1                  ;# skid registers moved to the read data pins
  set spare_free_pair {*u_fifo_lo* *u_fifo_hi*}
  set code_east_gap 774.83              ;# the base's 2P 256x32 width and escape channel
}

# PINS
set pin_layer_vertical Metal2
set pin_pitch 4.8
set north_pin_order [file join [file dirname [info script]] pins_north.txt]
set north_west_start 40.0               ;# first seg_* pin from the west core edge
set north_east_end 40.0                 ;# last pk_* pin from the east core edge
set south_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_mode scan_en scan_clk clk rst_n frame_strobe
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}

# EXTRACTION
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ROUTING LAYERS
set signal_layer_min Metal2
set signal_layer_max Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 60.0
set strap_offset 20.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 12.0
set macro_strap_offset 4.0
# The chip's TopMetal2 straps are taken to cross the block every 200 um for
# each net (Integration, section Supply), and sign-off feeds the grid there.
set chip_strap_pitch 200.0
set chip_vdd_offset 50.0
set chip_vss_offset 150.0

# SCAN
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1
set scan_flops sg13g2_sdfrbpq_*         ;# any drive that repair may choose
set scan_chains 8
set scan_band 100.0                     ;# serpentine band height for stitching, um
# First stages of the reset registers, which must never close a chain.
set scan_chain_tail_bar {u_reset.sample_q*}
set scan_short_chain {u_labeler.*}      ;# flops whose chain is kept short

# PLACEMENT
set place_density 0.62
set place_seed 1
set keep_column_nets u_labeler.next_tag_present*  ;# left alone by the timing-driven placer
set port_buffer sg13g2_buf_4
set case_ports {scan_mode scan_en}

# SPARES
# One mix in every group, with its count of each cell. Every input goes to a
# tie of the group, at most spare_tie_loads on one tie.
set spare_mix {
  sg13g2_buf_1 3  sg13g2_buf_2 1  sg13g2_inv_1 2  sg13g2_or2_1 2  sg13g2_and2_2 2
  sg13g2_nand2b_2 2  sg13g2_nor2b_2 1  sg13g2_or2_2 1  sg13g2_nor4_1 1  sg13g2_and4_1 1
  sg13g2_mux2_2 1  sg13g2_nand2_1 1  sg13g2_nor2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1  sg13g2_dlygate4sd3_1 1  sg13g2_antennanp 1  sg13g2_sdfrbpq_1 1
}
set spare_tie_loads 8
set spare_step_group_size 4             ;# step registers a group serves
set spare_labeler_grid {4 4}            ;# columns and rows over the rest of the labeler region
set spare_core_grid {6 3}               ;# over the rest of the core
set spare_block_width 40.0              ;# um, a group's starting block
set spare_block_rows 6

# CLOCK TREE
set tree_max_skew 0.15                  ;# ns
set macro_lead 0.5                      ;# ns, SRAM clocks ahead of the mean register arrival
set macro_feed_reach 1000.0             ;# um from a macro pair's clock pins to its feeding tree node
set macro_last_wire 100.0               ;# um from a macro pair's own clock buffer to its farther pin
set hold_margin 0.1                     ;# ns, hold into the SRAMs needs more than the tables give

# ROUTING REPAIR
set repair_max_slew 0.5                 ;# ns, slow corner, for the metal fill's capacitance

# CHECKS
set placed_utilization_max 60           ;# percent, cells after repair and macros

# CLOCK TREE CHECK
set leaf_sinks 8                        ;# Liberty fanout limit on the clock tree too
set spare_leaf_reach 100.0              ;# um from a line buffer to the spare sink's leaf driver
set clock_gate_cell sg13g2_slgcp_1
set labeler_macros {u_labeler.u_lb_*}
