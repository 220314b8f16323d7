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
