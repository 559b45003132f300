===================================
005 Top: lanes against their tables
===================================

The tables stand in lane order along the spine, with every pin edge facing the centre. Left to the
placer, all four lanes' registers gathered in the middle of the spine, beside the contributions'
channel, 20 to 60 um from the pin edges of tables 0 and 3. Each of these tables then sends its read
data across the inner table on M6.

We fenced each lane's 193 registers (found by their ``g_lane[N]`` names) against its own table's pin
edge. Fences the full width between the tables (23 um) left too little room for the other cells,
and detailed placement stopped::

    [ERROR DPL-0036] Detailed placement failed, 48024 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

With strips of 8 um the placement completed. Both rows below use the same netlist (16,994 cells) and
slice views:

.. list-table::
   :header-rows: 1

   * - lanes
     - WNS (ps)
     - first-route overflow (tracks)
     - die above 100%
     - wire length (um)
     - M6 use across tables 0 to 3
   * - placed freely
     - +142.6
     - 6,038
     - 3.1%
     - 485,218
     - 36, 49, 41, 57%
   * - fenced, 8 um strips
     - +69.0
     - 12,615
     - 4.1%
     - 531,224
     - 33, 59, 47, 56%

With the fences the outer lanes' contributions from the channel and their requests to the steering
logic cross the inner tables instead of the read data, and there are more of them: M6 over table 1
rose from 49 to 59%, the wire grew by 9% and the first routes' overflow doubled. We removed the
fences. The lanes stay where the placer puts them, so the outer tables' read data crosses the inner
tables. The design review's aim that only the bus crosses a table (finding R13) is therefore not
met in this floorplan. M6 over the tables stays below the 62% that the review allowed for.

Not checked: other fence shapes, such as fencing only the lookup registers, and any detailed route.
