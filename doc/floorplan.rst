Floorplan
=========

The device is placed by nextpnr-ecp5 with the static placer. The floorplan is
applied before placement by ``flow/floorplan.py``, and three scripts run
between placement and routing: ``flow/rx_clock_buffers.py``,
``flow/synchronizers.py`` and ``flow/placement_report.py``. Coordinates are
nextpnr tile coordinates of the LFE5U-85F, ``x`` from 0 at the left edge to 126
at the right and ``y`` from 0 at the top to 95 at the bottom.

Speed grade
-----------

The flow builds one speed grade at a time, set by the make variable ``SPEED``
in ``mk/flow.mk``, 7 unless given (``make SPEED=8 release`` builds grade 8).
Every nextpnr-ecp5 command of the project takes it through ``DEVICE_FLAGS``:
the full-size routes, the pack, the placement runs, the units placed alone and
the route probes. ``make flowcheck`` fails on any other ``--speed`` in
``mk/``. The core_clk target of each grade is set once beside ``SPEED``, and
the units on core_clk are placed alone a third above it, rounded up to 0.1
MHz. The other clocks of the units keep their targets on both grades: 167 MHz
for the receive and transmit clocks, 134 MHz for sdram_clk and 67 MHz for
qspi_sck.

=====  ===============  ===========================
Grade  core_clk target  core_clk units placed alone
=====  ===============  ===========================
7      80 MHz           106.7 MHz
8      90 MHz           120 MHz
=====  ===============  ===========================

The release folder records the grade, and ``scripts/release_summary.py``
judges a release with the bars of the grade given to it. It misses a route
whose nextpnr command names another grade, and takes the release setting of
core_clk from the core PLL in ``rtl/ipf_clocks.v``, printing it as a bar of
its own only where it differs from the target. A build folder keeps the grade
of its last run in the file ``speed``, so that a change of grade routes again
and places the units alone again.

Die and block RAM sites
-----------------------

The 208 block RAM sites lie on four rows, ``y`` = 22, 46, 70 and 82, each of 13
groups of four sites. Within a group the sites are two columns apart, and the
groups start at ``x`` = 4, 13, 22, 31, 40, 49 and 58 on the left and 69, 78, 87,
96, 105 and 114 on the right, with the clock spine between the two halves. The
script reads the sites from the device and stops if it finds another layout.

The port pins sit on the left edge for ports 0 to 3 and on the right edge for
ports 4 to 7. Their transmit pins lie between rows 6 and 30 and their receive
pins between rows 17 and 59. The SDRAM data pins are on the lower half of the right edge,
and the host pins on the top edge. The Pin plan chapter lists every ball.

Regions
-------

Logic is held in rectangular regions. A cell outside every list below is left
to the placer.

================  ====================  ==============================================
Region            Tiles                 Holds
================  ====================  ==============================================
``left_lane``     (0, 0) to (70, 95)    lane 0, capture copy 0, capture FIFO 0, the
                                        verdict queues and forwarders of ports 0 to 3,
                                        and the block RAMs of these not locked below
``right_lane``    (55, 0) to (126, 95)  the same for lane 1 and ports 4 to 7
``left_edge``     (0, 0) to (34, 95)    receive and transmit MAC and RGMII logic of
                                        ports 0 to 3
``right_edge``    (92, 0) to (126, 95)  the same for ports 4 to 7
``sdram_pads_y``  each row ``y`` of DQ  the write data and enable flip-flops of the
                  pads, 18 columns to   four DQ pins on that row
                  their left and four
                  rows above and below
``qspi_pads``     (48, 0) to (64, 6)    the LUTs and flip-flops fed by a ``qspi_io``
                                        pad, within six tiles of the four pads
``lane0_group0``  (8, 60) to (19, 71)   the key select group of field slots 0 to 5
                                        of lane 0, with its picks
``lane0_group1``  (32, 60) to (43, 71)  the same for field slots 6 to 11
``lane0_group2``  (8, 80) to (19, 91)   the same for field slots 12 to 17
``lane0_group3``  (32, 80) to (43, 91)  the same for field slots 18 to 23
``lane1_group0``  (64, 60) to (75, 71)  field slots 0 to 5 of lane 1
``lane1_group1``  (88, 60) to (99, 71)  field slots 6 to 11 of lane 1
``lane1_group2``  (64, 80) to (75, 91)  field slots 12 to 17 of lane 1
``lane1_group3``  (88, 80) to (99, 91)  field slots 18 to 23 of lane 1
================  ====================  ==============================================

The lane regions keep each lane in the half of its ports, so that no lane's
data crosses the middle of the die, and their 16 shared columns let the placer
balance the two halves. The right lane starts on block RAM column 55. The
placer's annealing refinement after the static placement moves a cell that
lies outside its region to a random site near the region's edge, within one
column of it at its last temperature, and draws again until the site lies in
the region. From column 56 no block RAM site of the right lane lay within one
column of its edge (the nearest are columns 55 and 58), and a block RAM of the
right lane that the static placer had left at column 55 or less was drawn for
ever (seed 3 of the netlist of 1aaa931 in runs 62 and 64 and in the release
run of 1aaa931).
``flow/region_rules.py`` holds every region with block RAMs to a block RAM
site within one tile of each edge beyond which sites lie, ``flow/floorplan.py``
stops when a region breaks it, and ``make flowcheck`` shows it rejecting the
right lane from column 56. The edge regions keep the 125 MHz paths of the MACs
short. The routes from the DQ flip-flops to their pads must stay inside the
3.1 ns setup margin of the SDRAM chapter's pin stage, so each pad row has a
region of its own. A single region over all the pad rows let a write data
flip-flop sit 25 rows from its pad, 3.26 ns away, and a region of 8 columns
did not legalise (runs 23 and 35b of the Full-size place and route record).

Each ``qspi_io`` bit passes at most one LUT on its way to a flip-flop and must
arrive within the 3.7 ns of setup that the host leaves at the pins (Host
interface chapter, Pads). These paths carry no clock constraint, so the placer
keeps them short only by chance. Placed alone on its balls with the static
placer, ``qspi_slave`` needed 2.59 to 2.93 ns of setup at the pins without the
``qspi_pads`` region and 1.78 to 1.98 ns with it (QSPI pad probe record). The
region holds 28 cells, the four ``shift_in`` flip-flops and twelve LUT and
flip-flop pairs. In a placement of the whole design they sat about 40 rows
below their pads without it, beside the rest of ``qspi_slave``, and within six
rows of them with it.

Every forwarder writes its frames into the transmit FIFO of its partner on the
far edge, 64 bits per core cycle, so eight 64-bit words cross the die. The
placer puts each ``tx_data`` register between the two FIFOs of its path on
block RAM row 22, and the 512 crossing nets run flat along rows 13 to 25,
where they are the heaviest load of the placement's hottest tiles. The
floorplan does not hold these registers, because bands of six rows of their
own lowered the placement's peak demand by about a third without helping
router2 (runs 33 and 34).

Each lane's key select reads all 768 bits of its field vector, and the placer
alone packs the select, the field vector and most of the extractor's byte
select into about two blocks of 8 by 8 tiles, whose local wires then carry
most of the router's last overuse (run 34). The select is therefore built as
four slot groups (Microarchitecture chapter, Classifier), and each group is
held in a square of 12 by 12 tiles, 12 tiles from the next. The field vector
and byte select of each group's slots follow it, over about ten blocks at 240
to 450 of their cells each (run 35).

The transition units have no region of their own and are held together by
their locked block RAMs below. A region around each unit's stretch of 27
columns, with five or seven logic rows above and below its RAM row (270 and
378 tiles, about the unit's area when it is placed alone), did not legalise in
the static placer in 13 to 20 minutes on any seed tried (run 50 record).

The counter, FIFO, host and capture logic outside these lists is not held,
because holding whole port MACs left the static placer unable to legalise.

Locked block RAMs
-----------------

Each port's two transmit and two receive FIFO RAMs are locked to the sites of
row 22 nearest its pins, and ports 2 and 3 take their receive FIFOs on row 46,
nearer their receive pins. Left free while the parser units' RAMs were locked,
several port FIFOs went to the middle of the die, up to 50 columns from their
transmit pins, and tx_clk lost up to 28 MHz in the placement estimate (run
25).

======  =====================  =====================
Port    Transmit FIFO sites    Receive FIFO sites
======  =====================  =====================
0       8, 10 on row 22        26, 28 on row 22
1       4, 6 on row 22         22, 24 on row 22
2       13, 15 on row 22       4, 6 on row 46
3       17, 19 on row 22       8, 10 on row 46
4       114, 116 on row 22     118, 120 on row 22
5       96, 98 on row 22       100, 102 on row 22
6       105, 107 on row 22     109, 111 on row 22
7       87, 89 on row 22       91, 93 on row 22
======  =====================  =====================

Each transition unit's 7 node RAMs and 4 window RAMs take the 12 sites of
three adjacent column groups of one RAM row. The port FIFOs leave 24 sites on
row 22 (columns 31 to 84) and 48 on row 46, room for exactly six such
stretches, so every unit lies above the extractor and classifier rows.

====  ====  =======  ===========
Lane  Unit  Row      Columns
====  ====  =======  ===========
0     0     22       31 to 55
0     1     46       13 to 37
0     2     46       40 to 64
1     0     22       58 to 84
1     1     46       69 to 93
1     2     46       96 to 120
====  ====  =======  ===========

From the left, the sites of a stretch take node RAMs 1, 2 and 3, key window
RAMs 0 and 1, node RAM 0, length window RAMs 0 and 1, and node RAMs 4, 5 and
6, and the last site is left to the placer. Node RAM 0 holds the key mask that
the key word registers take with the key window rows. Lane 1's row 22 stretch
crosses the clock spine, because the FIFOs of ports 4 to 7 take the groups to
its right. In placements at grade 7 the stretches raised nextpnr's estimate of
core_clk by 0.8 to 5.6 MHz on seeds 2, 1, 3 and 5, held each unit's logic on
about 220 to 310 tiles against 280 to 340, and left no unit path as the worst
of the die, while the rows below row 55 kept their load (run 50 record).

Each classifier entry table's four block RAMs take one column group of row
70, below its lane's slot groups: lane 0's tables 0 to 3 the groups at
columns 13, 22, 31 and 40, lane 1's those at columns 69, 78, 87 and 96. Left
free, a table's RAMs spread along rows 70 and 82 up to 52 columns apart, each
entry check gathered its words across the lane beside the key select, and the
routes that turned upward held their last overuse there. With the locks six
of eight routes finished where one of four had (runs 56 to 61 record).

The other 32 block RAMs are placed by the placer, within their lane's half
for the parser's descriptor copies, window rings and capture FIFOs, and
anywhere for the rule statistics.

Before routing
--------------

``flow/rx_clock_buffers.py`` gives the receive clocks of ports 6 and 7 the
edge clock buffers behind their own pins and locks the short path from each
pad, because the packer otherwise takes the first free buffer whatever entry
feeds it. The receive clock routes are checked after routing against the
window of the Specification chapter's RGMII receive section.

``flow/synchronizers.py`` moves every synchronizer chain onto free flip-flop
sites in one tile, around the centre of its flip-flops, and routes and locks
each hop on its fastest free path, so that each hop stays within the 1.0 ns of
the Clock crossings section. Each hop is held to the slowest direct path
between two flip-flop sites of one tile, which the script finds on the unrouted
device (0.369 ns of pips at grade 7, or 0.83 ns routed with the 0.46 ns clock to
output time of the first flop). Because each local wire of a tile serves two
flip-flop outputs and half of the data inputs, a hop over that budget has its
flip-flops tried on the other sites of its tile and then on the neighbouring
tiles, and the hops of that tile are then locked again with it first. When
neither the centre tile of a chain nor a tile next to it has room, flip-flops of
the placer that are fed on M are moved out of it to the nearest legal free site,
at most two tiles from their placed site, and the chain takes their sites,
because a chain spread over the crowded tiles around it has hops of up to
1.11 ns. A stage that must go next to the one before it and finds no free
legal site within 8 tiles has room made the same way in the nearest tile, and
else takes the nearest free legal site within 16 tiles with a warning, so that
the crossing check judges its hop; seed 3 of the grade 8 routes of 1aaa931
stopped there before (run 66 of the full-size record). A register that only
feeds another domain is moved next to the cells it feeds.

``flow/placement_report.py`` writes the placement's estimated paths of
core_clk, a congestion map and the cell locations from which
``scripts/placement_png.py`` draws the placement picture.

Placement
---------

.. image:: ../runs/pnr-full/placement-run42.png

The picture shows the routed placement of the committed seed 2 of release
1.0, the route that the release of 726a391 packs, in the floorplan of that
release, before the transition units' block RAMs were locked. It is drawn by
``scripts/placement_png.py`` with one square per tile in the colour of the
unit with most cells there: dark and light red the parsers of lanes 0 and 1,
dark and light blue their extractors, dark and light green their
classifiers, purple the rest of the lanes, orange the port MACs, teal the host
and grey the rest.
