# CLOCK
set func_sdc constraints/func.sdc

# STAGE ORDER
set scan_from ports
set stitch_from resets

# REGISTER CLOCK GATES
set register_gates 1
source flow/clock_gates.tcl

# The gate check reads each gate's enable against its planned insertion
# from stitching on. On revision 4's function the enables of the
# scoreboard's two entry gates missed there by 0.166 ns before any setup
# repair, so this layout repairs setup at stitching too (+0.785 ns).
set stitch_setup_repair 1

# The tree of the first gated layout spent 1.95 mW in 226 sg13g2_buf_8 at
# 1.2 sinks each and 46 sg13g2_buf_16 at 2, and its leaves drove 3.1 sinks
# on average. This layout's tree is built of sg13g2_buf_2 and sg13g2_buf_4
# alone, with clusters up to 100 um across, which took it from 8.03 to
# 7.18 mW. The SRAM branch keeps its own buffers.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_cluster_diameter 100

# SPARE ROOM
# With two rows kept at each cluster centre, one cluster in the south
# channel spread over 28 um of rows and one of its tie nets found no way on
# Metal2 among the held wires. This layout keeps four rows, and Metal2 clear
# above them, until the spare stage.
set room_rows 4
set room_routing_layer Metal2

# HELD ROUTING
set held_route_calls 4
