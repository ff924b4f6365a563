# Block outline, shared by the tile and top floorplans
#
# Two rows of four tiles flank a horizontal spine. The spine clears the
# 84 um channel macros with 4 um above and below for the row registers and
# the broadcast buffers. West and east of the tile rows, 10 um of rows hold
# the clk trunk and the port buffers.

set block_aspect 1.5
set tile_columns 4
set tile_channel 8.0
set spine_height 92.0
set side_margin 10.0
set edge_margin 1.08
# The tile's core holds the cells of the routed tile at 58% utilization
# (specification, Outline from the routed tile): run 27's tile, the fuse
# multiply-add over two steps, has 3,675.8 um2 of standard cells, taps and
# end caps, fill excluded. The core keeps the shape of the first outline
# (84.55 x 81.77 um, from run 05's tile).
set utilization 0.58
set tile_cell_area 3675.8
set tile_core_aspect [expr {84.55 / 81.77}]
set tile_core_width [expr {sqrt($tile_cell_area / $utilization * $tile_core_aspect)}]
set tile_core_height [expr {$tile_cell_area / $utilization / $tile_core_width}]
