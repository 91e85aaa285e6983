# DIE
# The block fills a core row of fixed height, so its outline is 4:1, with one
# row of eight banks between a north and a south strip.
set die_aspect 4.0
set bank_count 8
set north_strip 24.0
set south_strip 6.0

# EDGE ROWS
# Both levels stop their rows short of the die's north and south edges, so
# that the outermost rails, their vias and the end cells' wells lie inside
# the outline. One row is enough for that, but at the top its placement left
# an M2 edge a track over the reserved capacity, and with two in the bank
# too the die keeps its 4:1 outline.
set bank_edge_rows 2
set top_edge_rows 2

# CHANNELS
# Banks sit on a pitch of a die width over eight, with half a channel at each
# short edge.
set channel_width 10.0
set channel_limit 12.0

# GRIDS
# Bank sizes and places stay on the 0.432 um step shared by the sites (0.054)
# and the M5 tracks (0.048), and on whole rows.
set x_grid 0.432
