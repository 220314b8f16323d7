# The low-power layout's settings, on an outline of its own
source flow/level_lp.tcl

# OUTLINE
# From 56% starting utilization on the low-power scan netlist at 1.45:1
# (block specification, Compact layout): a core of 1,827.84 x 1,262.52 um
# keeps the centre column's width, and the pair channels, the gap between
# the pairs and the south channel give up the height.
set die_width 1868.16
set die_height 1307.88
set pair_channel 92.0
set pair_gap 10.0

# PINS
# Revision 3's pins in revision 3's order, moved with the new columns and
# channels (flow/pins_compact.py)
set pin_file flow/pins_compact.tcl

# SPARE PLAN
# The port areas follow the new columns and channels. The centre column
# keeps its 2 by 3 clusters, which round(size / pitch) would cut to 2 by 2,
# so the plan's 35 clusters stand.
set spare_boxes {
    apb_control {20 520 242 543}
    north_ports {723 1145 1148 1281}
    south_ports {706 1163 26 242}
}
set spare_parts {centre {2 3}}

# CLOCK ARRIVAL GOALS
# Late arrival at the port registers at the slow corner, in ns
set clock_arrival_goals {clk 2.0 pclk 0.8}

# On revision 5's function clk reached 19 readback port registers 10 to 14
# ps over the goal through three sg13g2_buf_4 leaves of the readback FIFO's
# gated clock; sg13g2_buf_8 there took them 33 ps earlier. The electrical
# stage takes such leaves a size up for clk. Its extraction writes no
# coupling capacitance, and it read that layout's latest clk arrival at
# 1.975 ns, 39 ps under the final layout's, so it acts within 60 ps of the
# goal. pclk's miss is the register gates' floor (signoff/pending) and is
# left alone.
set arrival_repair_clocks {clk}
set arrival_margin 0.06

# CLOCK TRUNK
# The low-power layout's small buffers stay at the leaves and below the
# register gates. The trunk from each clock pin to the coarse gates and the
# cluster roots takes sg13g2_buf_8 and buf_16, each picked by the wire it
# drives, with a buf_16 at each root. On the first placement this took the
# latest clk arrival at the port registers from 3.21 to 1.96 ns for 67
# buf_16 and 238 buf_8, where a trunk of buf_16 alone took 296 of them.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_trunk_options {-root_buf sg13g2_buf_16 -tree_buf {sg13g2_buf_8 sg13g2_buf_16}
    -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4}}

# EARLY SETUP REPAIR
# The gate enables of this outline met at stitching without the low-power
# layout's early setup repair (+0.305 ns), and with it clk reached the port
# registers at 2.106 ns against the goal of 2.0 ns (1.983 ns without), so
# this layout repairs setup at the clock tree alone.
set stitch_setup_repair 0

# UTILIZATION
# The gated function takes more of this core than the specification's 56%,
# and the die bar leaves no room to grow the outline to it. The miss and its
# figure stand in signoff/pending under this key.
set utilization_key utilization_compact
