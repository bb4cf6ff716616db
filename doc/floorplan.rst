=======================
Tanigawa-RMAP Floorplan
=======================

1 Outline
=========

The block is one flat rectangle at an aspect ratio of 3:2, with its long edges
north and south. The core holds the standard cells of the synthesized netlist
and the eight SRAMs at a starting utilization of 46%:

   core area = (cell area + 8 x 683.1 um x 416.54 um) / 0.46

   core width = sqrt(1.5 x core area), core height = core width / 1.5

The flow computes the outline from the synthesized netlist in every run, and
the width and height are rounded up to the site width (0.46 um) and the row
height (2.72 um). The die adds 16.56 um on the east and west sides and 10.88
um on the north and south sides, which keeps the die at 3:2. The figures of
the present RTL are given below. The outline is fixed at RTL freeze.

===============================  ========================
Quantity                         Value
===============================  ========================
Standard-cell area, synthesized  634,719 um2
SRAM area, 8 macros              2,276,308 um2
Core area at 46%                 6,328,319 um2
Core, width x height, rounded    3,081.08 x 2,056.32 um
Die, width x height              3,114.20 x 2,078.08 um
Die aspect ratio                 1.4986
===============================  ========================

The flops are replaced by scan flops after the outline is set, and taps,
port buffers and repair follow, so the placed cells and SRAMs cover 49.7% of
the core. The database records the synthesized cell area, and the floorplan
check holds the core to the formula above within 1%.

2 Macro rows
============

2.1 Placement
-------------

The SRAMs stand in two rows of four. The flow finds them by their master
name and tells the groups apart by connectivity: the read-ahead group is the
one whose ``din0`` pins are reached from ``axi_rdata``. Within a row the
macros are placed in the order of their instance names, from west to east.
The positions and orientations are listed below (lower-left corners, in um).

==========  ==========================  ===========  =========  ========  ================
Row         Instance                    Orientation  x          y         ``dout1`` edge
==========  ==========================  ===========  =========  ========  ================
Staging     ``u_staging_sram_0``        MX           100.74     1,605.96  south
Staging     ``u_staging_sram_1``        R180         844.10     1,605.96  south
Staging     ``u_staging_sram_2``        MX           1,587.46   1,605.96  south
Staging     ``u_staging_sram_3``        R180         2,330.82   1,605.96  south
Read-ahead  ``u_read_ahead_sram_0``     R0           100.74     225.96    north
Read-ahead  ``u_read_ahead_sram_1``     MY           844.10     225.96    north
Read-ahead  ``u_read_ahead_sram_2``     R0           1,587.46   225.96    north
Read-ahead  ``u_read_ahead_sram_3``     MY           2,330.82   225.96    north
==========  ==========================  ===========  =========  ========  ================

The staging row is mirrored about the x axis so that ``dout1`` faces the
central region, and neighbours are mirrored about the y axis so that facing
sides carry the control pins of the same macro port. Port 0 (write) faces the
west row end, the middle gap and the east row end, and port 1 (read) faces
the two outer gaps.

2.2 Rows, gaps and bands
------------------------

The macros of a row stand 60.26 um apart (60 um rounded up to the site grid),
and the rest of the core width is shared by the two row ends. Where a row end
would leave less than 14 um outside the macro halo, rows under it would get no
tap cells, so the flow then places the rows flush with the core edges and
widens the gaps instead. The top edge of each macro lies 0.8 um above a
multiple of 6.9 um, which routed clean at the macro pins where other offsets
overflowed. The regions of the present outline are listed below.

===================  =========================  ===============================
Region               Extent                     Use
===================  =========================  ===============================
North band           2,022.50 to 2,067.20 um    staging write bus, hold buffers
Staging row          1,605.96 to 2,022.50 um    macros, 3 gaps, 2 row ends
Central region       642.50 to 1,605.96 um      nearly all logic
Read-ahead row       225.96 to 642.50 um        macros, 3 gaps, 2 row ends
South band           10.88 to 225.96 um         AXI read and response slices,
                                                read-ahead write registers,
                                                APB bridge
Row ends             84.18 um west, 83.72 east  crossings, taps
Gaps                 60.26 um each              crossings
===================  =========================  ===============================

2.3 Keep-outs
-------------

Every macro has a hard placement keep-out of 5 um on each side, and the power
grid keeps 2 um. Soft blockages cover the three gaps and two row ends of both
rows and the whole north band, so global placement leaves them to the wires
that cross the rows, while repair and hold buffers may still use them.

3 Pins
======

Every pin is placed by script on a routing track, each bus in bit order. The
side edges use met3 pins of 1.5 x 0.3 um and the south edge met2 pins of
0.28 x 1.5 um. The order along each edge is given below, side edges from
north to south and the south edge from west to east.

=====  ======================================================  ========  ========================
Edge   Order                                                   Pitch     Span
=====  ======================================================  ========  ========================
West   for n = 0 to 3: ``sf<n>_rx_data[0:31]``,                2.72 um   y 744.26 to 1,503.14 um
       ``sf<n>_rx_eop``, ``sf<n>_rx_valid``,
       ``sf<n>_rx_ready``, ``sf<n>_tx_data[0:31]``,
       ``sf<n>_tx_eop``, ``sf<n>_tx_valid``,
       ``sf<n>_tx_ready``
East   ``axi_wdata[0:127]``, ``axi_wstrb[0:15]``,              2.72 um   y 778.26 to 1,469.14 um
       ``axi_wlast``, ``axi_wvalid``, ``axi_wready``,
       ``axi_awid``, ``axi_awaddr[0:39]``,
       ``axi_awlen[0:7]``, ``axi_awvalid``,
       ``axi_awready``, ``axi_arid``, ``axi_araddr[0:39]``,
       ``axi_arlen[0:7]``, ``axi_arvalid``, ``axi_arready``
East   ``axi_bid``, ``axi_bresp``, ``axi_bvalid``,             1.36 um   y 18.70 to 214.54 um
       ``axi_bready``, ``axi_rid``, ``axi_rdata[0:127]``,
       ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``,
       ``axi_rready``
South  ``clk``, ``rst_n``, ``pclk``, ``presetn``,              2.76 um   x 36.11 to 320.39 um
       ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_addr[0:11]``, ``apb_wdata[0:31]``,
       ``apb_rdata[0:31]``, ``apb_ready``, ``apb_slverr``,
       ``irq``, ``scan_en``, ``scan_mode``,
       ``scan_in[0:7]``, ``scan_out[0:7]``
North  none
=====  ======================================================  ========  ========================

All SpaceFibre pins lie within the height of the central region, the AXI read
data and write response pins within the south band, and every APB pin in the
west half. ``clk`` is 36 um from the southwest corner.

4 Row crossings
===============

4.1 SRAM pins on the outer side
-------------------------------

The macro LEF puts these pins on the ``din0`` edge, which faces outwards in
both rows: ``din0[31:0]``, ``wmask0[3:0]``, ``addr0[1:0]`` and
``addr1[8:7]``. The other read-address pins ``addr1[6:2]`` lie on the port 1
side between 68 and 97 um from the ``din0`` edge, so they also lie in the
outer half of the row. Only ``dout1``, ``addr1[1:0]``, ``clk1`` and ``csb1``
are on or near the inner edge. The write-port side pins ``addr0[8:2]``,
``csb0``, ``web0`` and ``clk0`` lie in the middle of the port 0 side. The
floorplan check reads the placed pins of every macro and fails if ``dout1``
does not face the central region or ``addr1[8]`` is not on the outer edge.

4.2 Tracks and signals per opening
----------------------------------

Every row opening is crossed on met2 at a pitch of 0.46 um and on met4 at
0.92 um, and each met4 power strap in the opening takes about three met4
tracks. A net crosses a row when it has pins on both sides of the row's inner
edge, and it is counted in the opening nearest the mean x of its pins on the
outer side. The counts of the placed design are listed below, from west to
east.

=========================  =========  =====  =====  ======  =========  ========  ==========
Opening                    Width      met2   met4   Straps  Free       Staging   Read-ahead
=========================  =========  =====  =====  ======  =========  ========  ==========
West row end               84.18 um   183    91     6       256        1         1
Gap, macros 0 and 1        60.26 um   131    65     4       184        36        97
Gap, macros 1 and 2        60.26 um   131    65     4       184        83        4
Gap, macros 2 and 3        60.26 um   131    65     4       184        15        27
East row end               83.72 um   182    91     5       258        29        14
All openings               348.68 um  758    377    23      1,066      164       143
=========================  =========  =====  =====  ======  =========  ========  ==========

The staging row carries the arbitrated write bus and the read addresses (161
nets by the RTL, 164 with repair buffers). The read-ahead row carries the APB
handshake, the write responses, the read-ahead write control and read
addresses. The busiest opening uses 97 of its 184 free tracks, so no opening
is above 53% before global routing. Each row offers 1,066 free tracks, where
the plan counted 720 at 222 um of openings.

4.3 Read capture flops
----------------------

``dout1`` settles half a period after the clock edge, so each ``dout1`` pin
drives its capture flop directly. The flow moves the 256 capture flops to
their pins, just inside the central region, after global placement, and the
floorplan check holds each within 100 um of its pin (24.4 um at most in the
placed design).

5 Power grid
============

The grid is built by ``pdngen`` from the straps listed below. Every cell's
``VPWR`` and ``VPB`` pin and every SRAM's ``vccd1`` pin joins ``VPWR``, and
``VGND``, ``VNB`` and ``vssd1`` join ``VGND``.

=======  ==========================  ========  ========  ========================
Layer    Use                         Width     Pitch     Offset from core origin
=======  ==========================  ========  ========  ========================
met1     rails on every row          0.48 um   2.72 um   on the rows
met4     vertical straps             1.60 um   27.14 um  13.57 um
met5     horizontal straps, pins     1.60 um   27.20 um  13.60 um
=======  ==========================  ========  ========  ========================

The met4 straps stop at the SRAM keep-outs. The met5 straps run across the
SRAMs, and a macro grid drops vias from them onto each SRAM's met4 ring
(``vccd1`` and ``vssd1`` at 4.76 um and 676.6 um from its west edge). Met5
carries nothing but the two supplies, and the met5 straps are the block's
supply pins (75 for ``VPWR`` and 76 for ``VGND`` at the present height).

The met5 straps run from the west to the east core edge. The chip's grid joins
the block at both ends of every met5 strap, and the feed points of the static
drop analysis lie on the strap centre lines 0.8 um inside those ends (x =
17.36 um and x = 3,096.84 um at the present width). No other point of the grid
is fed. Each strap then carries its share of the current over at most half the
core width, about 1,540 um of 1.6 um met5.

6 Clock
=======

6.1 Structure
-------------

``clk`` enters on the south edge at x = 36.11 um, beside the chip's clock
generator. The sinks are the flops of the central region and both bands and
the 16 SRAM clock pins. The whole ``clk`` distribution is built by the flow's
own script from the sink positions, and the tree builder builds only the
``pclk`` tree, which drives the APB bridge in the southwest.

The distribution is one spine and a balanced tree. A root ``clkbuf_16``
beside the pin drives the spine, which runs north through the west row end
of the read-ahead row, which is 84 um wide and holds no logic, and then east
to the weighted centre of the central sinks. The spine nets are routed on
met3 and met4 at double width and spacing. At the centre the tree splits the
sinks by weight into four parts at each of three levels, cutting the longer
side each time, so that every register lies the same number of cells below
the root. The flops of the south band form a tree of their own with the same
number of levels, fed from a buffer beside the root. The levels are listed
below.

==========  =====  ==============================================  ==============================
Level       Depth  Placed at                                       Drives
==========  =====  ==============================================  ==============================
Root        1      the ``clk`` pin                                 the spine and the south head
Spine       2      along the spine, at most 1,300 um apart         the tree's centre
Level 1     3      the tree's centre                               a quarter, or large gates
Level 2     4      centre of a quarter                             a sixteenth, or small gates
Level 3     5      centre of a sixteenth                           its leaves
Leaf        6      centre of at most 16 pins                       flops or one SRAM clock pin
==========  =====  ==============================================  ==============================

Each node has one buffer for each child, so that a buffer drives a single
wire. Every clock gate is an ``sdlclkp_4`` placed at the centre of its flops.
A gate with at most 48 flops drives their leaves and hangs from a level 2
buffer, and a larger gate drives four groups and hangs from a level 1
buffer, so that a gated flop has as many cells above it as any other. Gates within
150 um of each other share one feed buffer. Each SRAM clock pin is a leaf of
its own, so the SRAMs are balanced with the flops from the start.

The branches are balanced on parasitics from global routes, because
placement estimates read 0.8 ns less insertion delay than the routed layout
of run 13. Balancing adds ``clkbuf_4`` stages ahead of the level 1 and
level 2 buffers and ``clkbuf_1`` steps ahead of each leaf buffer, until the
latest sink of each unit is near the latest of the tree. Added delay never
moves the latest sink.

6.2 Insertion delay budget
--------------------------

A clkbuf_16 at ss takes about 0.2 ns with no load and about 1 ns more for
each picofarad that it drives, and its input slew adds to that. The wire
that a stage drives therefore sets its delay, and the path from the pin to
the farthest flops, in the northeast of the central region, is about
4,500 um long. The stages of that path at ss, on global routes with the
slow corner's wire spread (run 14), are listed below.

===========================  ========  ===========================
Stage                        Delay     Drives
===========================  ========  ===========================
Port to root                 0.04 ns   the root's input
Root                         0.45 ns   1,240 um of spine
Spine repeater               0.67 ns   1,240 um of spine
Level 1                      0.62 ns   about 750 um
Level 2                      0.70 ns   about 400 um and a node
Level 3                      0.53 ns   a leaf region
Leaf                         0.31 ns   at most 16 flops
Sum                          3.32 ns
===========================  ========  ===========================

A gate takes the place of a buffer and is 0.1 to 0.3 ns slower. Balancing
brings every sink up to the latest, so the insertion delay is the latest
branch, not the sum above. The limit of 3.8 ns leaves about 0.5 ns for the
slowest branch, the gates and the detours of the detailed routes. The south
tree, whose head and repeater drive 750 um each, is the slowest branch of
run 14 at 4.0 ns.

6.3 Latency and skew
--------------------

The figures of the balanced tree of run 14 at the tree stage, on global
routes with the corner's wire spread, are given below, beside those of the
trunk tree of run 13 once routed. Each sink counts at the midpoint of its
early and late arrival.

==========================  =========  =========  =========  ========
Figure, run 14 tree stage   ss         tt         ff         Limit
==========================  =========  =========  =========  ========
Insertion delay, least      3.36 ns    1.89 ns    1.27 ns
Insertion delay, most       4.09 ns    2.24 ns    1.47 ns    3.8 ns
Skew                        0.73 ns    0.35 ns    0.20 ns    0.7 ns
==========================  =========  =========  =========  ========

The trunk tree of run 13 read 4.43 ns and 1.55 ns at ss on sign-off's
parasitics of the routed layout, against 3.94 ns and 1.07 ns on global
routes without the corner's wire spread and 4.16 ns and 1.12 ns with it.
The figures of run 14 once routed are in its run record.

6.4 Changes on the routed layout
--------------------------------

The tree stage balances on global routes; the routed layout then makes some
branches later than their estimate, and the padded branches the latest.
Two passes therefore change the tree on the routed database, each on the
flow's own extraction, whose clock figures equal sign-off's on these
layouts (run 24).

- The repair round's trim (flow/clock_trim.tcl) removes each balance delay
  whose branch is later than 3.65 ns at ss, from the root down, while the
  branch's earliest sink stays at or above 3.15 ns, and gives a late clock
  gate a clkbuf_16 of its own beside its driver, on the driver's input
  net. It reads each sink by the rising edge (from run 24).
- The hold round's second pass (flow/clock_feed.tcl) trims again above
  3.7 ns on the repair round's extraction, and splits a driver whose late
  leaves stand at least 600 um from it: the far leaves move to a clkbuf_16
  beside the driver, one such feed on each net. A late clock gate whose
  output edge at ss is slower than 0.45 ns gets a clkbuf_16 beside it that
  takes all its loads, and a gate whose clock pin already hangs alone on a
  feed keeps it (from run 28).

Runs 24 and 25 showed the limit of these edits on a routed layout. Taking
out the clkbuf_1 in front of an SRAM leaf left that leaf at the end of a
600 um wire with a 0.56 ns input edge, so the leaf itself grew slower
(0.41 ns for one pin): run 24's SRAM clock pins read 3.855 ns. Splitting
their driver brought them to 3.592 ns in run 25, but a net that gains a pin
is routed again into a full layout and comes back longer (the net above
the split SRAM driver 0.250 to 0.261 pF, the split driver's own net
0.290 to 0.304 pF with two fewer leaves), so the driver's other leaves came
later (3.80 to 3.846 ns). Where a branch needs more than a trim, the change
belongs in the tree stage, where the routes are made once.

Run 26 showed the same cost at each kind of edit. The round lays again
every net of a cell whose pins changed, so a trimmed delay's input net, a
split driver's input net and a re-fed gate's output net all come back with
a slower edge for their other loads: 23 ps at the loads of a 20-load net
that gained a feed for leaves 345 to 539 um away (which gained 7 ps), and
0.1 ns behind a gate whose output net lost a balance delay. Run 28 keeps
the edits whose gain outweighs that cost: feeds only for leaves 600 um or
more away (the SRAM leaves, 0.26 ns gained), and a clkbuf_16 behind the one
gate with a slow output edge (its sinks 3.765 to 3.628 ns on the hold
round's extraction). Its latest sink reads 3.790 ns at ss on sign-off's
parasitics, 10 ps under the limit; that margin rests on routes that are
only known once they are made.

7 Scan chains
=============

Global placement ends by stitching eight chains in placement order. The 86
flops on ``pclk`` form chain 7. The 13,853 flops on ``clk``, gated or not,
are cut into seven stripes of equal count from west to east. Within its
stripe each chain takes the south band, the central region and the north
band in turn, and in each of them runs up and down columns of about 60 um.
A chain therefore crosses each SRAM row once, where a serpentine over the
whole height crossed both rows in every column and left unbuffered hops of
about 400 um that broke the slew limit (run 13). No chain ends on the first
stage of a synchronizer. Each scan input has a ``buf_4`` beside its pin, and
each scan output is the AND of the last flop and ``scan_mode``, so it is low
in functional mode.

The chains of the present netlist are listed below.

=====  =====  ======
Chain  Clock  Flops
=====  =====  ======
0      clk    1,979
1      clk    1,979
2      clk    1,979
3      clk    1,979
4      clk    1,979
5      clk    1,979
6      clk    1,979
7      pclk   86
=====  =====  ======

8 Routing
=========

Signals are routed on met1 to met4 and clocks on met3 and met4, so met5
carries only the power straps. The global router holds back 20% of the
tracks of every layer, the platform's value. The trunk nets carry a
non-default rule of twice the width and spacing (0.28 um on met1 and met2,
0.60 um on met3 and met4). Antennas are repaired with ``diode_2`` after
global routing, and the run-time copy of the SRAM LEF gives every macro
input an antenna gate area of 0.06 um2, so that nets into the macros are
repaired too. Filler cells are placed after detailed routing. No metal fill
is drawn, so the GDS holds no fill layers.

The GDS is streamed by KLayout from the final DEF with the platform's layer
file. That file finds its LEFs relative to the DEF, and a DEF read from
another folder loses its vias with a warning only, so the streaming script
names every LEF by absolute path and fails when the result holds no via.
