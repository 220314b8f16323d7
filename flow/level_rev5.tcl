# CLOCK
set func_sdc constraints/func.sdc

# STAGE ORDER
# The ports stage places revision 3's pins and bounds the port front logic
# before scan, and the reset stage builds both reset trees after global
# placement.
set scan_from ports
set stitch_from resets

# HELD ROUTING
set held_route_calls 4

# SPARE ROOM
# With the grade's two rows at each cluster centre, the tie routing of the
# spare stage stopped with 4 markers, as it had on the low-power layout's
# first build. This layout keeps four rows, and Metal2 clear above them,
# until the spare stage.
set room_rows 4
set room_routing_layer Metal2
