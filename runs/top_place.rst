Top placement run
=================

top_place_1
-----------

The top was synthesized with the tile as a block (6,157 cells of its own,
besides the twelve tiles), and placed on a die of 645.12 by 154.17 um with
the tiles in one row at the 53.76 um pitch, 4 um channels under placement
blockages, a south strip of 8 rows and a north strip of 16 rows. The strips'
rows are 31.2% full, so neither needs to grow. The floorplan check passes
on it: pins on their planned edges and layers, west and east partners at
equal offsets and in line with the tiles' own halo pins, tiles in R0 on the
pitch, channels free of cells, routing up to M7.

The worst slack, -429.8 ps, ends on the halo inputs of tiles 0 and 11::

    worst slack max -413.9
         -413.9  gen_tile[11].u_tile/east_in_sat[4]
         -386.9  gen_tile[0].u_tile/west_in_sat[5]

The tile views used here were written from the placed tile with ideal
clocks, where the clock net still has about 4,000 unbuffered sinks. The
Liberty then carries a -285 ps clock-tree term and a 481 ps setup arc on
these pins, so the figure says nothing about the routed design. The top must
be timed again on views of the routed tile. The run was made before the tile
grew to 150.39 um.
