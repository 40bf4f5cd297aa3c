# Rybnikon-TRK layout settings, by stage

set design rybnikon_trk
set threads 8

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    # The kit has no -40 C view of the SRAMs, so the fast corner takes the -55 C one.
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}

# Constraints
set func_sdc constraints/rybnikon_trk_func.sdc
set shift_sdc constraints/rybnikon_trk_shift.sdc

# Floorplan
set target_utilization 0.60
# Core width, frozen at RTL freeze (RTL of commit 67ec3a6): die 3977.28 x 2203.74 um
set frozen_core_width 3957.12
set core_margin 10.0
set south_corridor 50.0
set pair_channel 150.0
set table_channel 60.0
set buffer_channel 56.0
set halo_pin 10.0
set halo_other 20.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set clock_pin_offset 25.0

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set top_signal_layer Metal5

# Power grid
set rail_width 0.44
set tm1_width 5.0
# 52 periods of the reserved Metal4 tracks, so every strap sits between the same pair of them
set tm1_pitch 99.84
set m5_macro_width 2.0
set m5_macro_pitch 20.0
set m5_macro_offset 4.0

# Manufacturability rules
set padded_min_pins 5
set padding_sites 1
set reserved_layer Metal4
set reserved_every 4

# Scan
set scan_enable_port scan_en
set core_chains 15
set pixel_chains 1
# First stages of synchronizers, which no chain may end on
set first_stage_patterns {*.meta$* {*.meta\[*}}
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set place_density 0.68
set port_buffer sg13g2_buf_4
set held_inputs {scan_en test_mode}

# Clock tree
set trunk_buffer sg13g2_buf_16
set trunk_step 1000.0
set macro_clock_pin A_CLK
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# The kit's fanout limit of 8 binds the leaves too
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.40
# SRAM clock pins join this many levels above the nearest register leaf, or one less
set macro_clock_lead 2
set hold_margin 0.08
set macro_clock_buffer sg13g2_buf_8
# Distribution from the trunk's end: halves in x, then in y, then quarters three times, to 16 x 16 taps
set distribution_splits {x y xy xy xy}
set distribution_buffer sg13g2_buf_16
# Registers that one row gate copy drives without a tree, through a buffer where there are more than one
set gate_group_size 8
set gate_buffer sg13g2_buf_8
# Trees whose registers start earlier than this before the latest one get buffers ahead of their
# tap, about clock_pad_delay each at the slow corner as routed
set clock_balance_window 0.30
set clock_pad_buffer sg13g2_buf_4
set clock_pad_delay 0.13
set clock_rule clock_double
set clock_rule_layers {Metal4 *2 Metal5 *2}

# Repair margins. Sign-off takes the slow corner's wires at 1.12 times the nominal capacitance that
# the flow extracts, so limits and setup keep that much in hand.
set cap_margin 15
set slew_margin 10
set setup_margin 0.15

# Global routing, capacity kept back on the crowded lower layers
set routing_adjustments {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# Fill, without decap cells, which break the kit's Metal1 spacing rule beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database, rounds of trunk repair at most: three of fixed shifts, then one that
# lines the pins up
set eco_trunk_rounds 4
# Clock sinks more than the window ahead of the latest sink of their clock at the slow corner get
# the least of these delay cells that brings them within it, the earliest so many at most
set eco_clock_window 0.55
set eco_clock_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_clock_max_cells 16
# Sign-off's capacitance factor at the slow corner, for the clock arrivals that the ECO measures
set slow_cap_scale 1.12

# Extraction rules of the kit's flow
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
