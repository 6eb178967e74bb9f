Floorplan
=========

nextpnr places the design without region constraints, so the floorplan is
what its static placer makes of the pin plan, the block RAM and multiplier
rows and the connectivity. We keep it that way while every unit still
moves: a region constraint would have to be redrawn at each area round, and
the placer has so far put each unit next to its pins and its hard blocks on
its own. The picture in runs/pnr-85c6b07 (``placement-seed4.png``) shows the
placement of the whole design at commit 85c6b07, seed 4, each tile in the
colour of the unit with most cells in it (``flow/placement_units.py``).

The die is 128 tiles wide and 96 high in nextpnr's grid. Block RAM and
multipliers sit in horizontal rows that cross the whole width, which the
picture shows as white lines. The design uses 92% of the block RAMs and 78%
of the multipliers, so every row is busy and the engines, which hold most
of both, spread over the die.

Where the units land
--------------------

Tile coordinates of seed 4 at commit 85c6b07, x from the left edge and y
from the top, weighted by the cells of each unit:

=============================  ======  ======  ======  ===============
Unit                           Cells   x mean  y mean  x range
=============================  ======  ======  ======  ===============
Lane receivers                 10,110  11      68      2 to 67
Matchers                       15,546  31      66      2 to 69
Engines                        78,412  76      46      2 to 124
Trigger unit                   4,750   89      24      39 to 124
Ethernet, registers, SDRAM     5,033   49      18      9 to 124
Spy                            3,035   49      36      6 to 85
Monitors                       4,113   27      47      2 to 84
=============================  ======  ======  ======  ===============

Cells here are placed cells of every kind (logic, flip-flops, distributed
RAM write ports, block RAMs and multipliers), so they add up to more than
the logic-cell count of the pack report.

* The 24 chamber lanes sit against the left edge next to banks 6 and 7, in
  three bands from top to bottom, one per chamber, with the matchers in a
  strip beside them. Their rings are the block RAMs of the left end of each
  row.
* The Ethernet, register file and SDRAM controller take the upper middle,
  under banks 0 and 1 where their pins are. The spy and the monitors sit
  between them and the lanes, because they read both.
* The trigger unit sits at the upper right, near the bunch clock and the
  pretrigger and segment lanes of banks 2 and 3.
* The engines fill the rest. An engine's cells are not kept together, so
  its multiplier and table paths can cross several tiles.

Known pressure points
---------------------

The strip of lanes and matchers on the left is the most crowded part of the
die. In the place and route with five engines (runs/pnr-7741d70-five-engines)
router2's overuse gathered there, at three heights that match the three
chambers, and the critical path of ``clk_lane_left`` started at a chamber's
reset copy and spent 2.8 ns in routing to the far lanes. Each chamber's
receiver and matcher now have their own reset copies. The engines' paths
run between the multiplier and block RAM rows, and the placement estimate of
``clk_proc`` is the lowest of all clocks on every seed of the whole design.
On the routed seed 4 of commit 85c6b07 the two tightest clocks show both
places: ``clk_lane_left`` (3.6% margin) inside a chamber's matcher in the
left strip, and ``clk_proc`` (2.6%) on ``rgn_open``, which crosses the die
from the trigger unit to the engines of the lower right.
