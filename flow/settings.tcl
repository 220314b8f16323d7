# SETUP
set top hebe_hre
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells come from the flow's copy of the kit, which sign-off reads.
# The kit's own technology LEF names its top via rules otherwise, and a DEF
# written with them cannot be read there.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_file $platform/setRC.tcl
set site CoreSite
set build $::env(BUILD_DIR)
set dont_use_file $build/setup/dont_use.txt
set func_sdc constraints/func.sdc

# FLOORPLAN
# The outline of RTL freeze is fixed, so that an RTL change moves the
# utilization and not the die. It came from 56% on the frozen scan netlist.
set die_width 1863.84
set die_height 1349.46
set utilization 0.56
set utilization_tolerance 0.01
set region_density_max 0.60
set core_margin 20.0        ;# room for the supply ring
set halo 10.0
set pair_channel 100.0
set pair_gap 20.0
set south_channel_min 190.0
set centre_column_min 240.0

# Macro columns from the top of the core down
set west_column {hash0 hash1 hash2 hash3}
set east_column {hist0 hist1 hist2 hist3}
set column_orients {R0 MX R0 MX}
set west_fifo rdbk_stage
set east_fifo out_stage
set fifo_orient MX

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# Revision 3's pins, which a level on its outline places in the ports stage
set pin_file flow/pins_rev3.tcl

# ROUTING
set signal_layers Metal2-Metal5
set top_routing_layer Metal5
set layer_adjustment 0.3

# POWER GRID
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# SCAN
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set core_chains {0 1 2 3 4 5 6}
set apb_chains {7}
set sync_first_stage *stage1*
set scan_band 40.0          ;# height of one serpentine band in um

# PLACEMENT
set place_density 0.60
set max_fanout 8

# ECO ON THE ROUTED DESIGN
set eco_setup_margin 0.05
set eco_hold_margin 0.03

# HOLD REPAIR
set hold_buffer_pattern hold*
set hold_buffer_share_max 0.08

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A level may name the cells of the trunk and of the leaves apart, each an
# option of the tree builder: root, trunk and cluster buffers.
set cts_trunk_options {}

# SPARE PLAN
# The extents of the three port areas of the spare plan (block
# specification, Spare cells) in um, and any region whose parts are fixed in
# place of round(size / pitch) on each axis
set spare_boxes {
    apb_control {20 520 242 559}
    north_ports {723 1141 1190 1323}
    south_ports {706 1158 26 242}
}
set spare_parts {}

# STAGE ORDER
# A level may put a stage of its own ahead of scan or stitching.
set scan_from floorplan
set stitch_from place

# REGISTER CLOCK GATES
# A level with register clock gates times their enables with the planned
# insertion below each gate until the tree stands, and buffers the gated nets
# that the tree builder leaves bare.
set register_gates 0

# Setup repair at stitching, ahead of the clock tree stage's
set stitch_setup_repair 0

# HELD ROUTING
set held_route_calls 1

# RESET TREE CUTS
# Where the electrical stage cuts a reset tree net in two, the second buffer
# stands beside the driver (driver) or, below the root, halfway to the
# middle of its loads (midpoint); flow/reset_nets.tcl.
set cut_buffer_at driver

# LEVEL
# A layout level other than release 1.1's sets its own values over these.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
