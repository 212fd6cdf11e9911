.. ===========================================================================
.. 004-bank-outline.rst : bank outline from the measured cell area
.. ===========================================================================

=================================================
Run 004: bank outline from the measured cell area
=================================================

1. Outline
==========

The bank is drawn with its ports on the south edge. The eight data macros
stand in the 84 um data band along the north edge as four facing pairs. The
tag macro and the four check-bit macros hang under the data band in the port
band, a few rows below it, and the port registers take the rows under them.

Utilization is the cell area, taps included, over the core less the macros.
The macros cover 14,196 um2 by their LEF outlines. For 54% the core is

   core = 14,196 + A / 0.54

where A is the cell area. The core height is at least 84 + 46.8 um plus the
gap and the port rows. The top then fixes the width, because with its two
rows of four banks, five gaps across and three gaps down (all at most 12 um),
a 2.5:1 die needs

   w = (2.5 (2 h + Y) - X) / 4

for a bank die w x h, where X is the sum of the gaps across and Y the sum of
the gaps down.

2. First outline
================

The first outline was cut for the netlist of 06:58 (18,671 cells). A gap of
32 rows and the port rows gave a core 147.96 um high (die 152.28 um), and
with every gap at 10.8 um (10.368 um at the north and south edges) the die
came to 196.56 um wide, with data channels of 15.16 um. At that cell area
(3,452 um2 at the floorplan) no outline that fits the macros and the top's
aspect ratio reached 54%: the smallest, about 170 um wide, gave 37%.

3. Outline for the present netlist
==================================

The netlist of 07:49 has 22,597 cells and 6,581 flops, and the placed bank
holds 5,014 um2 of cells, so 54% needs a core of about 23,500 um2. The gap
under the data band was cut to 16 rows and the port rows to about eight,
which gives a core 137.43 um high (die 141.75 um). A core 172.80 um wide
(die 174.96 um) leaves data channels of 9.76 um. With all five gaps across
at 12 um, the top's die is 759.84 um wide and 303.936 um high, which leaves
10.8 um for the spine and 4.818 um for each edge gap.

The following table compares the two outlines on the netlist of 07:49, each
placed with the same settings and setup repair.

==================  ==============  ============  ========  ======  ===========
Outline (die, um)   Utilization     WNS ps        TNS ps    Taps    Crowding
==================  ==============  ============  ========  ======  ===========
196.56 x 152.28     34.4%           +3.4          0         pass    1.56 / 1.20
174.96 x 141.75     52.9%           +3.6          0         pass    1.67 / 1.33
==================  ==============  ============  ========  ======  ===========

Crowding is the placer's estimate for the most crowded 5% of the bank,
horizontal and vertical, as a share of the routing target. Taps were judged
by the early sign-off run on the placed DEF. The channels of 9.76 um leave
row pieces of 8.7 um beside the macros, and each ends in a tap cell, so the
tap rule holds there. The denser outline is kept. It meets the 54% target
within the check's 3 points and keeps the placed timing, at the price of
more crowding, which the routing stage must confirm.

4. What was not checked
=======================

Hold, the clock tree and routing were not run, so the crowding is the
placer's estimate and no overflow is given. The outline depends on the cell
area and must be cut again when the RTL is frozen.
