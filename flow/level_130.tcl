# CLOCK
set func_sdc constraints/func_130.sdc

# STAGE ORDER
# The ports stage places revision 3's pins and bounds the port front logic
# before scan, and the reset stage builds both reset trees after global
# placement.
set scan_from ports
set stitch_from resets

# HELD ROUTING
# In the spare stage the tie nets are routed with every other net held. On
# the low-power layout the router stopped there with 17 markers between the
# ties of one cluster and said that a further call may close the route, so
# a grade's held routing calls it again, from its own wires, up to three
# times while markers remain.
set held_route_calls 4

# SPARE ROOM
# With two rows at each cluster centre, the tie routing of the grade's
# spare stage stopped with 21 markers on revision 4's layout, as it had on
# the low-power layout's first build. The grade keeps four rows, and Metal2
# clear above them, until the spare stage.
set room_rows 4
set room_routing_layer Metal2

# RESET TREE CUTS
# On revision 5's function the grade's first-level net reset_core_L1_2 (six
# loads, one of them 560 um north of the rest) read over the crosstalk
# level. With the second buffer beside the driver every half kept the whole
# way on fewer loads, the cuts went up to the root, and the root's last
# far load and the mux's net took turns over the level until the rounds ran
# out. Halfway placement closed the same layout in three rounds of cuts.
# The other levels closed with the driver placement and keep it; with the
# halfway placement the low-power and compact layouts cut up to the root.
set cut_buffer_at midpoint
