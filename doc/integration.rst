===============================
Tanigawa-RMAP Integration Notes
===============================

**Status.** These notes describe the layout of release 1.1 as main builds it.
Its clock arrival, pin loads, power and IR drop figures are of run 50, taken
from its final database, from sign-off's whole run on it (at commit c784b9e,
which ends ``SIGNOFF PASS rmap_target: 30 passed``) and from the hand-off
views that ``make views`` wrote from it. Release 1.0 (run 28) is given beside
them where the figure changed. Pin positions are frozen with the outline.
Figures marked *(est.)* rest on the SRAMs' typical-only timing view.

1 Block
=======

Tanigawa-RMAP is the RMAP target of the mass-memory controller. It sits
between the SpaceFibre lane controllers, which lie across the die to its west,
and the memory controller, which abuts its east edge. It is one flat hard
block of 3,089.36 x 2,061.76 um (3:2, long edges north and south), with its
outline frozen at RTL freeze. Two revisions are delivered, the base and the
later functional change, with the same outline, pins and views. The ports and
registers are specified in the Tanigawa-RMAP Interface Specification, and the
structure, floorplan and clocking in the Tanigawa-RMAP Specification.

2 Clocks
========

The two clocks have no phase relation. Both enter on met2 pins of the south
edge.

=========  =====================  ===================  =============================  ===============
Clock      Source                 Frequency            Pin centre (section 4)         Pin load
=========  =====================  ===================  =============================  ===============
``clk``    chip clock generator   75 MHz, 25 MHz in    x = 36.11 um, y = 0, 36 um     10 fF
                                  shift                from the southwest corner
``pclk``   APB clock of the chip  25 MHz, also in      x = 41.63 um, y = 0            137 to 152 fF
                                  shift
=========  =====================  ===================  =============================  ===============

The insertion delay of ``clk`` is the arrival of its rising edge at a register
or SRAM clock pin, on sign-off's parasitics of the corner, with the pin driven
by a ``sky130_fd_sc_hd__clkbuf_8`` as the SDC specifies. Each sink counts
midway between its early and late arrival. Sign-off derates every cell and net
of the clock tree by 0.95 on the early path and 1.05 on the late one, so the
midpoint equals the arrival without derates (3.615 ns at the latest sink at ss
either way, run 50). The limits of the block are 3.8 ns of insertion delay and
0.7 ns of skew at every corner, SRAM clock pins included. The figures are read
by ``scripts/clock_stages.tcl`` and agree with the clock check of
``make signoff-base``.

The figures of run 50 are given below. The two derated rows are the arrivals
that sign-off times with, the late one at the latest sink and the early one at
the earliest sink.

=====================================  =======================  ==============  =======================
Arrival (ns), run 50                   ss_100C_1v60             tt_025C_1v80    ff_n40C_1v95
=====================================  =======================  ==============  =======================
``clk`` latest sink                    **3.615**                **1.989**       **1.318**
``clk`` earliest sink                  3.242                    1.812           1.183
``clk`` skew                           0.373                    0.177           0.135
``clk`` mean, 14,070 registers         3.396                    1.896           1.246
``clk`` at 16 SRAM clock pins          3.258 to 3.512 *(est.)*  1.832 to 1.976  1.205 to 1.288 *(est.)*
``clk`` latest sink, late derate       3.796                    2.088           1.384
``clk`` earliest sink, early derate    3.080                    1.722           1.124
``pclk`` mean, 86 registers            1.099                    0.629           0.417
=====================================  =======================  ==============  =======================

Release 1.0 (run 28) gave 3.790 ns at the latest sink and 0.478 ns of skew at
ss. Release 1.1 is 0.175 ns earlier at the latest sink and its skew is
0.105 ns smaller. The latest sink is ``u_window.entry_instruction[53]`` at
ss, behind a clock gate, and ``ra_write_data[92]`` of the south band's tree
at tt and ff. The port budgets of section 4 count from
the register mean, and the neighbours' trees (the memory controller's AXI
flops, the lane controllers' virtual-channel flops, the APB interconnect)
balance against it.

The SDC's driver gives the ``clk`` pin a rising edge of 61 ps (20 to 80%) at
ss, 36 ps at tt and 26 ps at ff, and its delay into the pin's load adds 31 ps,
18 ps and 13 ps ahead of the root buffer. The latest sink is given below for a
set transition at the pin in place of the driver, counted from the pin's own
50% point.

===========================  ============  ============  ============
Transition at ``clk`` (ns)   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========================  ============  ============  ============
0, ideal edge                3.557         1.958         1.298
0.10                         3.602         1.994         1.326
0.15                         3.624         2.011         1.336
0.20                         3.647         2.027         1.343
0.30                         3.690         2.056         1.355
0.50                         3.773         2.094         1.364
1.50                         4.073         2.207         1.354
===========================  ============  ============  ============

At ss the latest sink reaches 3.8 ns at 0.590 ns (run 50), so the chip's clock
generator must deliver a transition of at most 0.59 ns at the ``clk`` pin. At
the SDC's 61 ps edge the block leaves 0.185 ns of the 3.8 ns to an ECO or to
the balance of the neighbours' trees.

The Liberty views carry the arrival as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin, single values that do not change
with the transition at the pin. The views are written without a driving cell
on the clocks, so these values count from an ideal edge at the pin. They are
lower than the figures above by 58 ps at ss, 30 ps at tt and 20 ps at ff at
every ``clk`` sink alike (within a picosecond of rounding), and by 0.46 ns,
0.26 ns and 0.16 ns for ``pclk``. The two are compared at ss below.

========================================  ======  ======  ========  ==============  ===========
Arrival at ss (ns), run 50                Latest  Mean    Earliest  SRAM pins       ``pclk``
========================================  ======  ======  ========  ==============  ===========
SDC's ``clkbuf_8`` on the clock pins      3.615   3.396   3.242     3.258 to 3.512  1.099
Same SDC without the driver               3.557   3.338   3.184     3.200 to 3.454  0.638
Liberty views and their arrival report    3.557   3.338   3.184     3.200 to 3.454  0.638
========================================  ======  ======  ========  ==============  ===========

The driver accounts for the whole difference, as in release 1.0. On ``clk``
the ``clkbuf_8``'s delay into the pin's load and the root buffer's slower
response to the driver's edge make up the 58 ps, and every later stage is
unchanged. The ``pclk`` pin drives a 0.15 pF net, on which the ``clkbuf_8``
is slower still. The views' SPEF of each corner equals sign-off's extraction
but for its header, both read the rising edge at every sink, SRAM clock pins
included, and both take each sink midway between its derated early and late
arrival. A chip that is timed with the views must add its own clock source's
delay and edge at the pin, which for ``clk`` is about 45 ps per 0.1 ns of
transition at ss, 36 ps at tt and 28 ps at ff, as the table of transitions
shows.

The tree is balanced at the tree stage on global routes, where the latest sink
reads 3.819 ns at ss against 3.615 ns on sign-off's parasitics of the routed
layout (run 50). The tree stage's figure is thus 0.204 ns pessimistic, and
only the figures above, from the routed layout, describe the block.

3 Resets
========

Both resets are active low and may be asserted at any time. The block releases
each through its own two-flop synchronizer. Each must be held low for at least
160 ns, and both must be high in scan shift. The pins are ``rst_n`` at
x = 38.87 um, beside ``clk``, and ``presetn`` at x = 44.39 um, both on the
south edge. Only their wire delay to the synchronizers is bounded (13.333 ns,
no hold check), which the models give as a setup arc to ``clk`` and ``pclk``.
``rst_n`` loads its driver with 67 to 74 fF (run 50).

``rst_n`` must be the core reset shared by the memory controller and the lane
controllers' virtual-channel interfaces. A core reset then leaves no partial
packet and no AXI transaction on either side of a port, which the block relies
on and does not check. A separate reset for this block alone would let a reply
cut in mid-packet merge with the next one, or let a command hidden in a cut
write payload execute. ``rst_n`` also resets the configuration registers and
authorization ranges, so the software must write and commit them again after
every core reset, and every command is refused until it has.

``presetn`` resets only the APB bridge and ``irq``. The core, its
configuration and any traffic go on.

4 Ports and pins
================

Every port is registered inside the block. The external delays are the
budgets of the neighbour, counted from the mean clock arrival of section 2.

==================================  ===================================  ======================  ================
Edge                                Ports                                Neighbour               External delay
==================================  ===================================  ======================  ================
West, central region                ``sf0`` to ``sf3`` receive and       lane controllers        7.3 ns
                                    transmit
East, central region                AXI write data, write and read       memory controller       5.3 ns
                                    address
East, beside the south band         AXI write response and read data     memory controller       5.3 ns
South, west end                     ``clk``, ``rst_n``, ``pclk``,        clock generator,        --
                                    ``presetn``                          core reset, APB
South                               ``apb_*``                            APB interconnect        18 ns of 40 ns
South                               ``irq``                              interrupt controller    18 ns of 40 ns
South                               ``scan_*``                           test controller         18 ns of 40 ns
==================================  ===================================  ======================  ================

Inputs are characterized with a ``sky130_fd_sc_hd__buf_4`` driver and
outputs with 20 fF on the SpaceFibre ports and 10 fF on the others. The
Liberty views leave the clock pins undriven. Nothing is on the north edge.

The pins as placed by ``flow/pins.tcl`` are listed below, each bus in bit
order from bit 0.

.. BEGIN generated pin table

Generated by ``scripts/pin_table.tcl`` from ``6_final.odb`` (``make pin-table``); do not
edit. Coordinates are pin centres in um from the die's lower-left corner; the
die is 3,089.36 x 2,061.76 um. West pins lie at x = 0, east pins at
x = 3,089.36 and south pins at y = 0. Side edges run from north to south,
the south edge from west to east.

=====  =====  =========  ====  ==========  ========================
Edge   Layer  Pin (um)   Pins  Pitch (um)  Span along the edge (um)
=====  =====  =========  ====  ==========  ========================
West   met3   1.50x0.30   280  2.72        y 1,496.34 to 737.46
East   met3   1.50x0.30   400  2.72, 1.36  y 1,462.34 to 18.70
South  met2   0.28x1.50   104  2.76        x 36.11 to 320.39
=====  =====  =========  ====  ==========  ========================

=====  ==================================================  ====  ======================
Edge   Ports in placement order                            Pins  First to last pin (um)
=====  ==================================================  ====  ======================
West   ``sf0_rx_data[0:31]``                                 32  y 1,496.34 to 1,412.02
West   ``sf0_rx_eop``, ``sf0_rx_valid``, ``sf0_rx_ready``     3  y 1,409.30 to 1,403.86
West   ``sf0_tx_data[0:31]``                                 32  y 1,401.14 to 1,316.82
West   ``sf0_tx_eop``, ``sf0_tx_valid``, ``sf0_tx_ready``     3  y 1,314.10 to 1,308.66
West   ``sf1_rx_data[0:31]``                                 32  y 1,305.94 to 1,221.62
West   ``sf1_rx_eop``, ``sf1_rx_valid``, ``sf1_rx_ready``     3  y 1,218.90 to 1,213.46
West   ``sf1_tx_data[0:31]``                                 32  y 1,210.74 to 1,126.42
West   ``sf1_tx_eop``, ``sf1_tx_valid``, ``sf1_tx_ready``     3  y 1,123.70 to 1,118.26
West   ``sf2_rx_data[0:31]``                                 32  y 1,115.54 to 1,031.22
West   ``sf2_rx_eop``, ``sf2_rx_valid``, ``sf2_rx_ready``     3  y 1,028.50 to 1,023.06
West   ``sf2_tx_data[0:31]``                                 32  y 1,020.34 to 936.02
West   ``sf2_tx_eop``, ``sf2_tx_valid``, ``sf2_tx_ready``     3  y 933.30 to 927.86
West   ``sf3_rx_data[0:31]``                                 32  y 925.14 to 840.82
West   ``sf3_rx_eop``, ``sf3_rx_valid``, ``sf3_rx_ready``     3  y 838.10 to 832.66
West   ``sf3_tx_data[0:31]``                                 32  y 829.94 to 745.62
West   ``sf3_tx_eop``, ``sf3_tx_valid``, ``sf3_tx_ready``     3  y 742.90 to 737.46
East   ``axi_wdata[0:127]``                                 128  y 1,462.34 to 1,116.90
East   ``axi_wstrb[0:15]``                                   16  y 1,114.18 to 1,073.38
East   ``axi_wlast``, ``axi_wvalid``, ``axi_wready``          3  y 1,070.66 to 1,065.22
East   ``axi_awid[0:3]``                                      4  y 1,062.50 to 1,054.34
East   ``axi_awaddr[0:39]``                                  40  y 1,051.62 to 945.54
East   ``axi_awlen[0:7]``                                     8  y 942.82 to 923.78
East   ``axi_awvalid``, ``axi_awready``                       2  y 921.06 to 918.34
East   ``axi_arid[0:3]``                                      4  y 915.62 to 907.46
East   ``axi_araddr[0:39]``                                  40  y 904.74 to 798.66
East   ``axi_arlen[0:7]``                                     8  y 795.94 to 776.90
East   ``axi_arvalid``, ``axi_arready``                       2  y 774.18 to 771.46
East   ``axi_bid[0:3]``                                       4  y 214.54 to 210.46
East   ``axi_bresp[0:1]``                                     2  y 209.10 to 207.74
East   ``axi_bvalid``, ``axi_bready``                         2  y 206.38 to 205.02
East   ``axi_rid[0:3]``                                       4  y 203.66 to 199.58
East   ``axi_rdata[0:127]``                                 128  y 198.22 to 25.50
East   ``axi_rresp[0:1]``                                     2  y 24.14 to 22.78
East   ``axi_rlast``, ``axi_rvalid``, ``axi_rready``          3  y 21.42 to 18.70
South  ``clk``                                                1  x 36.11
South  ``rst_n``                                              1  x 38.87
South  ``pclk``                                               1  x 41.63
South  ``presetn``                                            1  x 44.39
South  ``apb_sel``, ``apb_enable``, ``apb_write``             3  x 47.15 to 52.67
South  ``apb_addr[0:11]``                                    12  x 55.43 to 85.79
South  ``apb_wdata[0:31]``                                   32  x 88.55 to 174.11
South  ``apb_rdata[0:31]``                                   32  x 176.87 to 262.43
South  ``apb_ready``, ``apb_slverr``                          2  x 265.19 to 267.95
South  ``irq``                                                1  x 270.71
South  ``scan_en``, ``scan_mode``                             2  x 273.47 to 276.23
South  ``scan_in[0:7]``                                       8  x 278.99 to 298.31
South  ``scan_out[0:7]``                                      8  x 301.07 to 320.39
=====  ==================================================  ====  ======================

====  =====  ======  ==========  ==========  ===================  ================
Net   Layer  Straps  Width (um)  Pitch (um)  Centre lines (um)    Extent in x (um)
====  =====  ======  ==========  ==========  ===================  ================
VGND  met5       75  4.80        27.20       y 24.48 to 2,037.28  0.00 to 3,089.36
VPWR  met5       75  4.80        27.20       y 38.08 to 2,050.88  0.00 to 3,089.36
====  =====  ======  ==========  ==========  ===================  ================

.. END generated pin table

The load that each input presents to its driver was measured on run 50's
final database with sign-off's parasitics of that layout, one corner a
session (``make pin-loads``). It is the capacitance of the port's net, the
wire together with the cell input pins on it, as the larger of rise and
fall. The loads are listed below in fF, as the least and most over the ports
of each row, with the cell pins alone at tt. ``apb_addr[1:0]`` are not read
and drive nothing.

==========  =================================  =====  ===========  =============  ============  ============
Interface   Input ports                        Ports  Pins at tt   ss_100C_1v60   tt_025C_1v80  ff_n40C_1v95
==========  =================================  =====  ===========  =============  ============  ============
SpaceFibre  ``sf<n>_rx_data``                    128  2.5 to 3.4   4.9 to 60.5    4.8 to 53.9   4.7 to 49.3
SpaceFibre  ``sf<n>_rx_eop``,                     12  2.5 to 3.4   5.1 to 49.7    5.0 to 45.4   4.9 to 41.8
            ``sf<n>_rx_valid``,
            ``sf<n>_tx_ready``
AXI         ``axi_wready``, ``axi_awready``,       3  2.5          6.0 to 6.9     5.9 to 6.6    5.7 to 6.4
            ``axi_arready``
AXI         ``axi_bid``, ``axi_bresp``,            7  2.5 to 14.3  7.8 to 59.0    7.6 to 57.6   7.0 to 51.5
            ``axi_bvalid``
AXI         ``axi_rdata``                        128  1.7 to 6.2   4.1 to 40.5    4.2 to 38.1   4.1 to 34.2
AXI         ``axi_rid``, ``axi_rresp``,            8  1.7 to 2.6   6.6 to 15.5    6.6 to 15.2   6.3 to 13.9
            ``axi_rlast``, ``axi_rvalid``
APB         ``apb_sel``, ``apb_enable``,          13  4.2 to 9.6   6.9 to 32.0    6.8 to 29.3   6.7 to 27.3
            ``apb_write``, ``apb_addr[11:2]``
APB         ``apb_wdata``                         32  4.2 to 4.9   6.8 to 27.1    6.7 to 25.2   6.6 to 23.7
Clock       ``clk``                                1  7.9          10.0           9.9           9.8
Clock       ``pclk``                               1  8.8          151.7          146.0         136.7
Reset       ``rst_n``                              1  14.3         74.4           71.7          67.4
Reset       ``presetn``                            1  9.6          28.9           27.8          26.5
Scan        ``scan_en``, ``scan_mode``             2  7.9 to 14.3  11.2 to 101.4  11.0 to 96.1  10.8 to 89.9
Scan        ``scan_in``                            8  2.5          3.7 to 4.3     3.6 to 4.1    3.6 to 4.0
==========  =================================  =====  ===========  =============  ============  ============

The largest loads are wire. Of the 101 fF of ``scan_en`` at ss, 87 fF is
its net's wire, and ``rst_n`` and ``sf3_rx_data[28]`` follow at 74 fF and
60 fF. Only the ``pclk`` net is larger (152 fF, 143 fF of it wire).
Sign-off times the port budgets of section 4 with these loads on the SDC's
``buf_4`` driver.

5 Memory controller
===================

The AXI4 manager has no AxSIZE, AxBURST, AxLOCK, AxCACHE or AxPROT ports. The
memory controller ties them at its side. Every burst is INCR (AxBURST = 1) with
16-byte beats (AxSIZE = 4), and every access is a normal, non-exclusive one
(AxLOCK = 0). AxCACHE and AxPROT are set at the memory controller as the chip's
memory map requires. The ID width is clog2 of the window depth (4 bits at the
present 12 entries), and no two commands in flight share an ID.

The block orders overlapping commands itself. It issues an access only after
the older overlapping access has completed, at its write response or at its
last read beat. The memory controller must make a write visible to every read
issued after that write's response, whatever the read's ID. A controller that
responds while the data is still in a posted write buffer must serve later
reads from that buffer. The requirement is decision 4 of the Tanigawa-RMAP
Ordering Model Checks, section 5, whose memory model completes IDs in any
order and interleaves their read beats.

6 Power
=======

The supply pins are the met5 straps of the table in section 4, 4.8 um wide
at a pitch of 27.2 um, which carry nothing but ``VPWR`` and ``VGND`` and run
across the block from the west die edge (x = 0) to the east die edge
(x = 3,089.36 um). The LEF abstract shows each strap as a pin along its
length and at both edges, so the chip's met5 grid joins the straps by
abutment at the edges. Signals use met1 to met4, and the abstract obstructs
every layer from li1 to met5 over the block. The grid is derived in the
Tanigawa-RMAP Floorplan, section 5.

The west ends must be fed. The east edge abuts the memory controller, which
may feed the same straps at x = 3,089.36 um but need not. The feed points of
the block's static drop analysis lie on the strap centre lines 0.8 um inside
the die edges, at x = 0.80 um and x = 3,088.56 um
(signoff/rmap_target.feeds.toml, written by ``make feed-points``).

The drops of run 50 are given below against a limit of 3% per rail, with
each SRAM taken as 8 mW *(est.)*. The both-ends figures are from the whole
sign-off run, the west-only figures from a sign-off run of the drop check
alone with the east feed points removed. The chip's own drop to the edge
adds to these, so the chip budget must leave the block its 3%.

===========================  ===============  ===============  =====================
Fed from                     ``VPWR``         ``VGND``         Release 1.0 (run 28)
===========================  ===============  ===============  =====================
West and east ends           4.45 mV, 0.25%   4.44 mV, 0.25%   0.44% and 0.43%
West ends alone              11.8 mV, 0.65%   12.1 mV, 0.67%   1.36% and 1.33%
===========================  ===============  ===============  =====================

The block meets its limit without any feed on the east edge. No strap or via
is over the kit's current-density limit in either case (``make
check-current``). The highest is a via4 cut at 0.606 of its limit fed at both
ends and 0.834 fed from the west alone, and the highest met4 segment, on an
SRAM ring, is at 0.414 and 0.627 of its limit. The block takes 171.8 mW at tt
on the bench workload, 97.3 mW of it in the SRAMs *(est.)* (run 50).

7 Scan
======

The block has eight scan chains. Chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``, and both clocks run at 25 MHz in shift. ``scan_en`` selects shift and
``scan_mode`` selects test mode. Both are 0 in functional use, where
``scan_out`` is held at 0 by ``scan_mode``, and ``scan_in`` must then be held
low too, because the functional constraints take it as constant. The scan
ports have arcs only in the shift mode's Liberty views (section 8), which
hold their 18 ns budgets at 40 ns clocks. ``rst_n`` and ``presetn`` must be
high while the chains shift.

8 Hand-off views
================

``make views`` writes the views below into ``build/rmap_target/views/`` from
the final database, 15 files in all, and ``make views-eco`` writes the same
set for the functional change revision into its own build folder. Every
Liberty view is read back in a fresh session. Its file and library name must
carry its mode and corner, and the ports that its mode constrains must have
timing arcs. The abstract is read back against the die and the ports of the
plain netlist, and every supply pin of every instance in the supply netlist
must be connected (run 50: 544,864 instances, 1,038,414 connections to each
of ``VPWR`` and ``VGND``). The abstract check also reports how far the met5
shapes of each supply pin stay from each die edge, and ``VIEWS_EDGE_PINS``
names the edges that they must reach (west and east). On run 50, 150 of the
225 met5 pin shapes of each supply reach each of those edges. Each strap's
pin has three shapes, one along the strap and one at each edge. ``make
views-check-faults`` shows each of these checks failing on a damaged input.

The views of one revision are listed below.

====================================  ==========================================  ==============================================
View                                  Content                                     Written by
====================================  ==========================================  ==============================================
``rmap_target.gds``                   final layout                                copy of the GDS that ``flow/stream.py``
                                                                                  streams from the final DEF
``rmap_target.lef``                   abstract with pins, ``VPWR`` (USE POWER)    ``write_abstract_lef -bloat_occupied_layers``,
                                      and ``VGND`` (USE GROUND) on met5, and      read back by ``flow/views_check_lef.tcl``
                                      obstructions on every layer
``rmap_target.v``                     final netlist without supplies, with fill   copy of the netlist of the final stage
                                      and tap instances
``rmap_target_pg.v``                  final netlist with ``VPWR`` and ``VGND``    ``write_verilog -include_pwr_gnd``, checked
                                      ports and the supply pins of every cell     by ``flow/views_check_supply.py``
                                      and SRAM connected, for LVS
``rmap_target_func_<corner>.lib``     timing model of the func mode at            ``write_timing_model``, one session per corner
                                      ss_100C_1v60, tt_025C_1v80 and              with only its libraries and parasitics, from
                                      ff_n40C_1v95, library                       the func SDC without a driving cell on the
                                      ``rmap_target_func_<corner>``               clocks, read back by ``flow/views_check_lib.tcl``
``rmap_target_shift_<corner>.lib``    timing model of the shift mode (40 ns       as the func models, from the shift SDC
                                      clocks, ``scan_en`` and ``scan_mode`` at
                                      1, 18 ns budgets on ``scan_in`` and
                                      ``scan_out``), library
                                      ``rmap_target_shift_<corner>``
``rmap_target_<corner>.spef``         parasitics at each corner                   the kit's OpenRCX rules (max, nom, min) and
                                                                                  via resistances, as sign-off extracts them
``rmap_target_<mode>.sdc``            constraints of func and shift               read on the final layout at all three corners
                                                                                  and written with every name resolved
====================================  ==========================================  ==============================================

The shift views also carry the functional ports' arcs, since their budgets
apply in both modes. ``apb_addr[1:0]``, ``axi_araddr[3:0]`` and
``axi_awaddr[3:0]`` have no arcs in either mode, because the first are not
read and the others are constant.

No port arc of the Liberty views passes through an SRAM. The SRAMs enter
them only as loads of their clock leaves, taken from the typical view at
every corner.
