# the place and route tool's own settings for the ECO stage on the routed tile (flow/eco_tile.tcl sources this file
# where ECO_TOOL_SETTINGS names it)
# the tool weighs the area of each repair step against the slack that it gains, and at its default price stopped the
# setup repair of the patch short of the margin kept for the routed wires; on a patch of about two thousand cells,
# area counts for little
set_opt_config -area_per_period 20
