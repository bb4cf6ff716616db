===============================
Tanigawa-RMAP Integration Notes
===============================

**Status.** These notes describe release 1.0. Its clock arrival, pin
loads, power and IR drop figures are of run 28 (commit be684c9), taken from
its final database, from sign-off's run on it and from the hand-off views
that ``make views`` wrote from it. The base revision of run 28 is signed
off: sign-off passes (``SIGNOFF PASS rmap_target``) and so does every own
check, the clock check included (section 2). Pin positions are frozen with
the outline. The supply straps of release 1.1 differ (section 6).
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
``pclk``   APB clock of the chip  25 MHz, also in      x = 41.63 um, y = 0            181 to 189 fF
                                  shift
=========  =====================  ===================  =============================  ===============

The insertion delay of ``clk`` is the arrival of its rising edge at a register
or SRAM clock pin, on sign-off's parasitics of the corner, with the pin driven
by a ``sky130_fd_sc_hd__clkbuf_8`` as the SDC specifies. Each sink counts
midway between its early and late arrival. Sign-off derates every cell and net
of the clock tree by 0.95 on the early path and 1.05 on the late one, so the
midpoint equals the arrival without derates (3.790 ns at the latest sink at ss
either way, run 28). The limits of the block are 3.8 ns of insertion delay and
0.7 ns of skew at every corner, SRAM clock pins included.

The figures of run 28 are given below. The two derated rows are the arrivals
that sign-off times with, the late one at the latest sink and the early one at
the earliest sink.

=====================================  =======================  ==============  =======================
Arrival (ns), run 28                   ss_100C_1v60             tt_025C_1v80    ff_n40C_1v95
=====================================  =======================  ==============  =======================
``clk`` latest sink                    **3.790**                **2.125**       **1.393**
``clk`` earliest sink                  3.312                    1.838           1.212
``clk`` skew                           0.478                    0.287           0.181
``clk`` mean, 13,933 registers         3.582                    1.996           1.310
``clk`` at 16 SRAM clock pins          3.374 to 3.608 *(est.)*  1.893 to 2.032  1.240 to 1.342 *(est.)*
``clk`` latest sink, late derate       3.980                    2.232           1.462
``clk`` earliest sink, early derate    3.147                    1.747           1.151
``pclk`` mean, 86 registers            1.235                    0.713           0.477
=====================================  =======================  ==============  =======================

The latest sink is ``u_window.entry_pages[98]`` at ss, behind a clock gate,
and ``u_reply.place_reply_address[56]`` at tt and ff. The port budgets of
section 4 count from the register mean, and the neighbours' trees (the memory
controller's AXI flops, the lane controllers' virtual-channel flops, the APB
interconnect) balance against it.

The SDC's driver gives the ``clk`` pin a rising edge of 61 ps (20 to 80%) at
ss, 36 ps at tt and 26 ps at ff, and its delay into the pin's load adds 32 ps,
18 ps and 13 ps ahead of the root buffer. The latest sink is given below for a
set transition at the pin in place of the driver, counted from the pin's own
50% point.

===========================  ============  ============  ============
Transition at ``clk`` (ns)   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========================  ============  ============  ============
0, ideal edge                3.732         2.095         1.373
0.10                         3.777         2.131         1.400
0.15                         3.800         2.147         1.410
0.20                         3.823         2.163         1.417
0.30                         3.865         2.192         1.430
0.50                         3.949         2.230         1.438
1.50                         4.248         2.343         1.428
===========================  ============  ============  ============

At ss the latest sink reaches 3.8 ns at 0.151 ns (run 28), so the chip's clock
generator must deliver a transition of at most 0.15 ns at the ``clk`` pin.

The Liberty views carry the arrival as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin, single values that do not change
with the transition at the pin. The views are written without a driving cell
on the clocks, so these values count from an ideal edge at the pin. They are
lower than the figures above by 58 ps at ss, 30 ps at tt and 20 ps at ff at
every ``clk`` sink alike, and by 0.56 ns, 0.32 ns and 0.21 ns for ``pclk``.
The two are compared at ss below.

========================================  ======  ======  ========  ==============  ===========
Arrival at ss (ns), run 28                Latest  Mean    Earliest  SRAM pins       ``pclk``
========================================  ======  ======  ========  ==============  ===========
SDC's ``clkbuf_8`` on the clock pins      3.790   3.582   3.312     3.374 to 3.608  1.235
Same SDC without the driver               3.732   3.524   3.254     3.316 to 3.550  0.675
Liberty views and their arrival report    3.732   3.524   3.254     3.316 to 3.550  0.675
========================================  ======  ======  ========  ==============  ===========

The driver accounts for the whole difference. Of the 58 ps on ``clk``, 32 ps
is the ``clkbuf_8``'s delay into the pin's load and 26 ps is the root buffer's
slower response to the driver's 61 ps edge. The root's output edge is
0.314 ns either way, so every later stage is unchanged. The ``pclk`` pin
drives a 0.19 pF net, on which the ``clkbuf_8`` gives a 0.50 ns edge and
takes 0.36 ns to the first buffer. Nothing else differs. The views' SPEF of
each corner equals sign-off's extraction but for its header, both read the
rising edge at every sink, SRAM clock pins included, and both take each sink
midway between its derated early and late arrival. A chip that is timed with
the views must add its own clock source's delay and edge at the pin, which
for ``clk`` is about 45 ps per 0.1 ns of transition at ss, 36 ps at tt and
27 ps at ff, as the table of transitions shows.

3 Resets
========

Both resets are active low and may be asserted at any time. The block releases
each through its own two-flop synchronizer. Each must be held low for at least
160 ns, and both must be high in scan shift. The pins are ``rst_n`` at
x = 38.87 um, beside ``clk``, and ``presetn`` at x = 44.39 um, both on the
south edge. Only their wire delay to the synchronizers is bounded (13.333 ns,
no hold check), which the models give as a setup arc to ``clk`` and ``pclk``.
``rst_n`` loads its driver with 78 to 87 fF (run 28).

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

====  =====  ======  ==========  ==========  ===================  =================
Net   Layer  Straps  Width (um)  Pitch (um)  Centre lines (um)    Extent in x (um)
====  =====  ======  ==========  ==========  ===================  =================
VGND  met5       75  1.60        27.20       y 24.48 to 2,037.28  16.56 to 3,072.80
VPWR  met5       75  1.60        27.20       y 38.08 to 2,050.88  16.56 to 3,072.80
====  =====  ======  ==========  ==========  ===================  =================

.. END generated pin table

The load that each input presents to its driver was measured on run 28's
final database with sign-off's parasitics of that layout, one corner a
session (``make pin-loads``). It is the capacitance of the port's net, the
wire together with the cell input pins on it, as the larger of rise and
fall. The loads are listed below in fF, as the least and most over the ports
of each row, with the cell pins alone at tt. ``apb_addr[1:0]`` are not read
and drive nothing.

==========  =================================  =====  ===========  ============  ============  ============
Interface   Input ports                        Ports  Pins at tt   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  =================================  =====  ===========  ============  ============  ============
SpaceFibre  ``sf<n>_rx_data``                    128  2.5          4.9 to 44.0   4.8 to 40.0   4.7 to 37.1
SpaceFibre  ``sf<n>_rx_eop``,                     12  2.5 to 3.4   5.0 to 37.1   4.9 to 35.3   4.8 to 32.2
            ``sf<n>_rx_valid``,
            ``sf<n>_tx_ready``
AXI         ``axi_wready``, ``axi_awready``,       3  2.5          6.6 to 7.8    6.5 to 7.6    6.2 to 7.2
            ``axi_arready``
AXI         ``axi_bid``, ``axi_bresp``,            7  1.7 to 2.6   4.9 to 9.9    5.1 to 9.8    4.8 to 9.2
            ``axi_bvalid``
AXI         ``axi_rdata``                        128  1.7 to 5.3   4.1 to 87.1   4.2 to 83.1   4.0 to 73.3
AXI         ``axi_rid``, ``axi_rresp``,            8  2.5 to 8.8   7.0 to 71.1   7.0 to 68.8   6.6 to 62.8
            ``axi_rlast``, ``axi_rvalid``
APB         ``apb_sel``, ``apb_enable``,          13  4.2 to 9.6   6.8 to 55.0   6.7 to 52.8   6.7 to 48.8
            ``apb_write``, ``apb_addr[11:2]``
APB         ``apb_wdata``                         32  2.5 to 4.9   7.3 to 30.7   7.2 to 28.1   7.1 to 26.1
Clock       ``clk``                                1  7.9          10.1          10.0          9.9
Clock       ``pclk``                               1  7.9          188.7         189.1         181.1
Reset       ``rst_n``                              1  14.3         86.9          85.2          77.5
Reset       ``presetn``                            1  9.6          50.2          48.2          45.7
Scan        ``scan_en``, ``scan_mode``             2  7.9 to 14.3  10.8 to 38.6  10.6 to 36.6  10.4 to 34.8
Scan        ``scan_in``                            8  2.5          3.7 to 4.8    3.6 to 4.5    3.6 to 4.4
==========  =================================  =====  ===========  ============  ============  ============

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

The supply pins are the met5 straps of the table in section 4, which carry
nothing but ``VPWR`` and ``VGND`` and run from the west to the east core edge.
Signals use met1 to met4, and the LEF abstract obstructs every layer from
li1 to met5 over the block, up to its top strap. The chip's grid joins the block at both ends of every
met5 strap and nowhere else. The feed points of the block's static drop
analysis lie on the strap centre lines 0.8 um inside those ends, at
x = 17.36 um and x = 3,072.00 um (signoff/rmap_target.feeds.toml, written by
``make feed-points``).

From those points the block drops 0.44% on ``VPWR`` and 0.43% on ``VGND``
(run 28) against a limit of 3% per rail, with each SRAM taken as 8 mW
*(est.)*. The chip's own drop to the feed points adds to it, so the chip
budget must leave the block its 3%. The block takes 171.3 mW at tt on the
bench workload, 97.3 mW of it in the SRAMs *(est.)* (run 28). Fed from the
west ends alone, run 28 drops 1.36% on ``VPWR`` and 1.33% on ``VGND``, so the
block meets its limit without any feed on the east edge.

From release 1.1 the met5 straps are 4.8 um wide at the same 27.2 um pitch
and run to the west and east die edges (x = 0 and x = 3,089.36 um), where
the LEF abstract shows them as pins, so the chip's grid joins them by
abutment (Tanigawa-RMAP Floorplan, section 5). The west ends must be fed.
The east edge abuts the memory controller, which may feed the same straps
at x = 3,089.36 um but need not. On run 31's layout with this grid the
block drops 0.25% fed at both ends and 0.67% fed from the west ends alone,
and no strap or via is over the kit's current-density limit in either case
(Tanigawa-RMAP Floorplan, section 5.5).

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
must be connected (run 28: 545,659 instances, 1,040,004 connections to each
of ``VPWR`` and ``VGND``). The abstract check also reports how far the met5
shapes of each supply pin stay from each die edge, and ``VIEWS_EDGE_PINS``
names the edges that they must reach. On run 28 the straps end 16.56 um
inside the west and east edges, so none reaches an edge. ``make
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
