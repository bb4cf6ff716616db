===========================
Tanigawa-RMAP Specification
===========================

1 Design
========

Tanigawa-RMAP is the RMAP target of a spacecraft mass-memory controller. It
takes RMAP read and write commands from four SpaceFibre virtual-channel ports,
checks and authorizes them, moves their data to and from the memory controller
through one AXI4 manager, and returns the replies in order on each port.
Control and status are on a 32-bit APB slave with its own clock.

The block is one flat level in sky130 (sky130_fd_sc_hd) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The top module and its sign-off
configuration are both named ``rmap_target``. The later functional change of
section 10 is signed off as ``rmap_target_eco`` with the same locked limits.

The main figures are listed below. Cell counts and the outline are estimates
until the trial synthesis.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Core clock ``clk``             75 MHz (13.333 ns)
APB clock ``pclk``             25 MHz, asynchronous to ``clk``
Command ports                  4 SpaceFibre virtual channels, one 32-bit word a
                               cycle each way
Memory side                    AXI4 manager, 128-bit data, 40-bit address
Commands                       reads and writes, incrementing, 0 to 1,024 bytes
Transaction window             WINDOW_DEPTH entries, 12 chosen (12 to 20 allowed)
Buffers                        2 groups of 4 macros, each 32 pages of 256 bytes
Standard cells                 76,000 planned (38,000 first estimate)
Core                           about 2,954 um x 1,970 um at the planned cell area
=============================  ==================================================

2 Interfaces
============

The block's ports fall into the groups below. Names, widths, handshakes, packet
formats, registers and the outcome of every command are specified in the
Tanigawa-RMAP Interface Specification, which this document does not repeat.

=====================  ========  ===========  ==========================================
Interface              Clock     Edge         Contents
=====================  ========  ===========  ==========================================
SpaceFibre ports 0-3   ``clk``   west         receive and transmit words, valid/ready
AXI4 manager           ``clk``   east         five channels, ID = window entry index
APB3 slave             ``pclk``  south, west  registers, 12-bit byte address
                                 half
Interrupt ``irq``      ``pclk``  south        level, from a ``pclk`` flop
Core clock and reset   ``clk``   south        ``clk`` within 50 um of the southwest
                                              corner
Scan                   both      south        8 chains, ``scan_en``, ``scan_mode``
=====================  ========  ===========  ==========================================

Every input and output is registered inside the block, with a skid buffer
behind each ready. The only path from an input to an output passes the
``scan_mode`` gate on ``scan_out``, which is constant in each mode.

3 Units and pipeline
====================

3.1 Units
---------

The RTL is one module per file. The units, their main state and the first cell
estimates at 16 window entries are listed below.

=============================  ==========================  ===============================================  =========
Unit                           Module                      Main state                                       Cells
=============================  ==========================  ===============================================  =========
Header parser, 4 copies        ``rmap_parser``             header shift register, CRC-8 over 4 bytes a      4 x 1,700
                                                           cycle, data CRC, descriptor
Admission stages A0, A1, G     ``rmap_admit``              round-robin arbiter and pick register, 8         3,000
                                                           active ranges, A1 register, grant register
Transaction window and A2      ``rmap_window``             entries, dependency masks, age matrix, issue     13,000
Page manager                   ``rmap_pages``              2 free-page vectors, 4 receive line assemblers,  4,500
                                                           staging write arbiter
SRAM wrapper, 8 copies         ``rmap_sram``               one macro and its read capture flops             8 x 60
AXI4 manager                   ``rmap_axi``                register slices on 5 channels, 4 KB splitter     2,500
Reply sequencer                ``rmap_reply``              per-port reply queues, header builder, 4         5,500
                                                           transmit funnels with data CRC
APB bridge and registers       ``rmap_apb``,               handshake, configuration, shadow ranges,         2,200
                               ``rmap_regs``               counters, interrupt
Synchronizers and clock gates  ``rmap_sync``,              two-flop wrappers and                            300
                               ``rmap_reset_sync``,        ``sky130_fd_sc_hd__sdlclkp`` wrapper
                               ``rmap_clock_gate``
=============================  ==========================  ===============================================  =========

The total of the first estimate is about 38,300 cells, at about 800 cells
for each window entry. WINDOW_DEPTH is set after the trial synthesis to the
value from 12 to 20 whose cell count comes nearest the estimate.

The planned size is corrected from the first synthesis in the flow's mapping
(runs table, run 01), which is the size that the sign-off limits hold. The
table below gives the figures behind the correction.

=======================================  =============  ==========================
Quantity                                 Estimate       First synthesis
=======================================  =============  ==========================
Cells at 12 window entries               about 35,100   76,266
Cells at 16 window entries               about 38,300   82,633
Cells for each window entry              about 800      about 1,590
Flops (all with a scan twin)             not counted    13,939
Planned size                             38,000         76,000 at 12 entries
=======================================  =============  ==========================

Three mapping choices set the count. Flops are limited to those with a scan
twin of the same drive, and the enable flops are left out because their scan
twin costs 0.4 ns at ss, so every register with an enable takes its hold
mux as two or three small gates. Synthesis
maps for delay at the slow corner, which gives mainly two-input gates of the
smallest drive (nand2_1, o21ai_0 and nor2_1 make up 45% of the cells). Half
adders, full adders and inverting muxes are left out of the mapping. The
estimate counted neither the enable logic of each flop nor the mapping, so
each window entry, whose state is mostly registers with enables, came out
twice as large. No depth in the allowed range comes near 38,000, so
WINDOW_DEPTH is 12, the smallest. The entry index width I is clog2
(WINDOW_DEPTH), which is 4 for 12 to 16 entries and 5 for 17 to 20, and sets
the width of the AXI IDs.

3.2 Command pipeline
--------------------

A command passes the stages below. Each parser takes one word a cycle and holds
its finished descriptor until admission grants it, with ``sf<n>_rx_ready`` low
meanwhile, so one command per port is in admission at a time.

=========  ================  =============================================================
Stage      Unit              Work
=========  ================  =============================================================
P1         ``rmap_parser``   receive register with skid buffer
P2         ``rmap_parser``   header shift register, header CRC-8 four bytes a cycle
P3         ``rmap_parser``   logical address, key, instruction and length checks, 41-bit
                             end address E = A + L - 1
P4         ``rmap_parser``   descriptor register, held until granted
A0         ``rmap_admit``    round-robin pick of one port, pick register with the
                             command's A and E
A1         ``rmap_admit``    check against the 8 active ranges, A1 register
A2         ``rmap_window``   range compare with pending entries, entry and page
                             allocation, entry write, grant decision
G          ``rmap_admit``    grant register (``cmd_grant``, ``cmd_refused``,
                             ``cmd_entry``), seen by the parser
=========  ================  =============================================================

The header CRC is checked when the last header word arrives, four to seven
words into the packet. The end address is formed in P3, so no adder lies in
any admission stage. The arbiter picks round-robin among the ports whose
descriptor is valid, and skips a port while it is in the pick register or the
A1 register and in the cycle in which its grant is shown. A1 skips the range
check for a command that the parser has already refused.

The pick register also holds the start address A and end address E of the
picked command, taken from its parser by the arbiter's choice. The range
compares of A1 therefore start from flops, and no mux by the pick lies ahead
of them. The parser holds its descriptor until it sees its grant, and a port
is picked only while its grant is low, so the copies always equal the
descriptor in A1. The other fields (write, reply, status, length and page
count) are taken in A1 by the one-hot pick, because they pass no compare.
This keeps the A1 path to ``a1_access`` and ``a1_status`` at the 40-bit
compares, their OR and the status choice.

A2 is the one-cycle admission loop. In one cycle it compares the command's
range [A, E] with the stored ranges of every pending entry, encodes the lowest
free entry, checks the entry reservation and the pages, writes the entry with
its state and dependency mask, and loads the grant, the refused flag and the
entry index into the grant register. A parser therefore sees its grant one
cycle after A2 has decided, and its descriptor stays valid in that cycle.
``cmd_refused`` and ``cmd_entry`` are shared by the four parsers and are valid
only with a grant. The 40-bit compares against stored end addresses and the
priority encode run in parallel. An entry written in cycle t is seen by the
command compared in cycle t+1, so back-to-back commands see each other. After
the grant a write's data words go from its parser to its receive line
assembler, and the parser reports the end of the data with status 0, 4,
5 or 6.

3.3 Window entries
------------------

Each entry holds the command's range, length, reply fields (initiator,
target, transaction identifier, instruction, reply address, status), its port,
its state, its dependency mask, its row of the age matrix and up to five page
numbers. The entry states are given below.

==========  ========================================  ================================================
State       Meaning                                   Left when
==========  ========================================  ================================================
free        not in use                                a command is admitted into it
pending     memory access not finished                the access completes or the write is cancelled
done        access finished or cancelled, reply       the reply's last word has left
            not yet sent
no-access   zero-length, or refused with a reply      the reply's last word has left
==========  ========================================  ================================================

An entry whose command requests no reply is freed at completion. A refused
command without a reply takes no entry but is still granted, so its parser
moves on. The window issues one eligible entry at a time to the AXI manager
(section 5.2).

3.4 AXI manager, reply sequencer and APB bridge
-----------------------------------------------

The AXI manager has a register slice on each of its five channels at the east
edge, with outputs from flops, a skid buffer behind each ready and registered
inputs. It splits a command at a 4 KB boundary into two bursts with the same
ID, issued in address order. Write beats are read from staging in the order of
the write addresses, one a cycle, through a small buffer that covers the
two-cycle SRAM latency when ``axi_wready`` falls. Read beats are written into
read-ahead by ``axi_rid`` with a beat counter per entry. The manager reports a
completion to the window and the sequencer at the last write response or the
last read beat, with an error flag for any response other than OKAY.

The reply sequencer keeps one queue of entry indices per port, pushed at
admission for every command that requests a reply. It starts at most one reply
every two cycles, first-class acknowledgments excepted (section 5.4). Its header builder removes the leading zero
bytes of the reply address and computes the header CRC. Each port's transmit
funnel holds two lines and extracts four bytes a cycle at any byte offset,
which also absorbs the variable header length, and computes the data CRC. The
four funnels share read-ahead read port 1 round-robin at one line a cycle,
which equals four ports at one word a cycle.

A funnel fetches the next reply's header while it is idle, or while at most
three words of its reply are left to pass to its transmit register, provided
its transmitter was not stalled (``sf<n>_tx_valid`` high and
``sf<n>_tx_ready`` low) in the cycle before. A header fetch takes the
read-ahead reader's slot of its cycle, because the header reaches the funnel
over the bus that carries the lines. After a cycle in which a fetch has kept
the reader from a line request, the next cycle goes to the line requests, so
a port whose transmitter is held off cannot keep the shared read path from
another port's reply. One fetch goes ahead of both rules: that of a head whose
write response the AXI manager took at the edge before. It needs the port's
funnel to be idle or ending as above, and since the block takes at most one
write response every two cycles, it delays a line request by at most one
cycle in two.

The unread pages of a read that failed on AXI are freed through the same
read path, one for each line grant, from a list that the funnel holds apart
from its reply. The funnel is idle once the failed reply's last word has
passed to its transmit register, so the next reply can start while the pages
are still being freed, and a page to free goes ahead of the next reply's
lines. A header with pages of its own to free is placed only after the
earlier pages are freed.

The APB bridge ``rmap_apb`` has a ``pclk`` side (APB3 slave, request flop,
held address, data and direction, core-reset state, ``irq`` flop) and a
``clk`` side (request synchronizer, held read data, acknowledge flop). The
registers of ``rmap_regs`` are on ``clk``. The handshake is given in section
6.3.

4 Memories and pages
====================

4.1 Groups
----------

Each group is four macros side by side, so a line is 128 bits (16 bytes) and
byte k of a line is in bits 8k+7 to 8k. The macro ports are used as follows.

===============  ============================================  ===========================================
Group            Port 0 (write)                                Port 1 (read)
===============  ============================================  ===========================================
Write staging    receive line assemblers, one line a cycle     AXI write data, one beat a cycle
                 through the staging write arbiter
Read-ahead       AXI read data, one beat a cycle               transmit funnels, one line a cycle shared
                                                               by the four ports
===============  ============================================  ===========================================

``dout0`` is unused in both groups. Each group has 512 lines in 32 pages of 16
lines (256 bytes), and a line address is the page number followed by the line
within the page.

4.2 Lines and pages of a command
--------------------------------

Lines keep memory alignment, so byte k of a line belongs to an address whose
low four bits are k. A command of L bytes at address A takes

   lines = ceil((A mod 16 + L) / 16)

lines and ceil(lines / 16) pages of its group. Line i of the command, counted
from the line that holds A, is line i mod 16 of the command's page i / 16. The
largest cases are given below.

==========================  =======  =======
Command                     Lines    Pages
==========================  =======  =======
1,024 bytes, A mod 16 = 0   64       4
1,024 bytes, A mod 16 = 15  65       5
0 bytes                     0        0
==========================  =======  =======

One port holds at most 16 read-ahead pages, half the group, so a port whose
transmitter is held off cannot take every page. Staging pages have no per-port
cap, because the data CRC check and the AXI write drain them without help from
the port.

4.3 Staging and page release
----------------------------

Each port's receive line assembler rotates the incoming bytes to memory
alignment and writes a line with its byte mask when the line is full or the
data ends. The staging write arbiter writes one line a cycle, which is what
four ports at one word a cycle deliver. The page manager reports a write as
staged once its last line is in the macro, or at once with status 4, 5 or 6,
in which case the write is cancelled and its pages are freed.

A staging page returns to its free vector as soon as the AXI manager has read
its last line. A read-ahead page returns only once its funnel has transferred
the word that holds the page's last byte at the port, so a line that a funnel
has read still holds its page. A read whose reply carries no data (any status
other than 0) frees its pages without reading them. Each source frees at most
one page of a group per cycle, and the failed writes are a second source of
staging pages. The timing seen in STATUS is given in the Tanigawa-RMAP
Interface Specification, section 4.5.

4.4 SRAM read timing
--------------------

Every SRAM read has a latency of two cycles. The events of a read requested in
cycle t are listed below.

=====================================  ====================================================
Time                                   Event
=====================================  ====================================================
rising edge at the end of cycle t      macro registers ``csb1`` and ``addr1``
falling edge in cycle t+1              ``dout1`` valid about 0.53 ns later (typical view)
rising edge at the end of cycle t+1    ``rmap_sram`` capture flops take ``dout1``
cycle t+2                              data valid at the unit
=====================================  ====================================================

A line written in cycle t is in the array by the falling edge in cycle t+1,
and a read requested in cycle t+1 or later returns it. A read moves a line
only and releases no page. The funnels read a reply's lines ahead of the
port, and its pages stay held as section 4.3 gives. The capture flops have
no logic in front of them and stand within 100 um of the ``dout1`` pins, on the
central-region side of each row (section 8.2). Their budget is in section 7.

5 Ordering and hazards
======================

The rules of this section were checked on Murphi models of admission and of
the command messages. The Tanigawa-RMAP Ordering Model Checks, section 5,
gives the decisions that the models needed, and section 6 gives the failing
case of each rule as first planned.

5.1 Dependencies
----------------

Two commands overlap when their inclusive ranges [A, E] share a byte.
Zero-length and refused commands overlap nothing and make no memory access. A
zero-length command makes no AXI request either, because a burst with no beats
would never complete (Tanigawa-RMAP Ordering Model Checks, section 6.6). A
command whose end address carries past the 40-bit space is refused in P3, so
neither the range check nor the range compare ever sees a wrapped range. Every
overlapping pair is ordered, two reads included, and commands that overlap
nothing issue in any order.

In A2 a command sets bit j of its dependency mask when entry j overlaps it and
is pending. The mask is formed from the entry states at the start of the A2
cycle. An entry that completes or is cancelled in the same cycle is
excluded, because the event that would clear its bit happens in that cycle and
never comes again. Entries that are done, without access or free are never
recorded. Bit j clears when entry j completes (the last write response of a
write, the last read beat of a read written into read-ahead) or is cancelled.
Retirement clears no bit, because by these rules no bit can still be set when
its entry retires.

5.2 Issue
---------

A read becomes eligible when its dependency mask is clear. A write becomes
eligible when its data CRC has passed, its last staging line is in the macro
and its dependency mask is clear, so the AXI write data never reads a line
before it is written. A write whose data fails (status 4, 5 or 6) is
cancelled without a memory access. Its pages are freed, its dependents' bits
clear and its reply becomes ready.

A write's data counts for later reads from its admission, provided its data
CRC passes. A read admitted after a write whose data later fails returns the
data of the latest write before it whose data passed. An overlapping command
issues only after the older access has completed, so the memory controller
must make a write visible to every read issued after its write response
(Tanigawa-RMAP Integration Notes, section 5). The read beats of one burst
arrive in address order, and beats of different IDs may interleave in any
order.

5.3 Reply order and start
-------------------------

Replies leave each port in the admission order of its commands. An entry is
ready to reply when it is done (for a read, all its data is in read-ahead, so
the status reports a failed AXI read), cancelled, or without access. A write's
acknowledgment is therefore ready only after its last write response or its
cancel. A reply can start when its entry is ready, it is at the head of its
port's queue and the port's funnel is idle. The funnel becomes idle only after
it has passed the last word of the reply before to the transmit register, so
at most two words of earlier replies, in the transmit register and its skid
buffer, are then still to be transferred.

An entry's index is free for reuse as an AXI ID only once the entry retires,
when its reply's last word has left or, without a reply, at completion or
cancel. A zero-length write holds its entry until its parser's end pulse,
with or without a reply, and its reply becomes ready at that pulse with the
status of its data CRC byte. The models take a zero-length write as ready at
admission, and without an entry when it requests no reply, so this hold is
not covered by the model checks.

5.4 Sequencer and acknowledgment path
-------------------------------------

The sequencer starts at most one reply every two cycles, but a first-class
acknowledgment can also start in the cycle after another start. Among the
ports whose head can start (section 5.3) and has its header in the funnel, or
placed in it in the same cycle, it chooses in three classes of priority:

1. first-class acknowledgments, the one with the earlier write response first,
2. other write replies, round-robin,
3. read replies, round-robin.

An acknowledgment is first class when its last write response arrives while
it is at the head of its port's queue and the port is empty. The completion
reaches the sequencer one cycle after the response handshake, and the port
counts as empty when, in the cycle after the handshake, its funnel is idle and
no word of the port waits at ``sf<n>_tx`` (in the transmit register or its
skid buffer). That state is taken from a register, so the decision adds no
cycle to the path. Other write replies include an acknowledgment released
from behind a read reply and one whose port was still sending.

A first-class acknowledgment leaves within six cycles of its last write
response (Tanigawa-RMAP Interface Specification, section 5.3). The planned
path takes four, counted from the response handshake.

=====  ===================================================
Cycle  Stage
=====  ===================================================
1      response register in the AXI manager
2      entry marked done, head ready
3      sequencer starts the reply
4      first word in the transmit register
=====  ===================================================

The table holds when the header is already in the funnel at the response.
When the port's previous reply ends close to the response, the header may
still have to be fetched. That fetch is granted in cycle 1 from the response
register, ahead of every other port, and the header is placed three cycles
later, where the reply starts at once. The path then takes six cycles, the
bound itself.

``axi_bready`` is low in the cycle after every write response handshake, so
first-class acknowledgments arrive at most one every two cycles. With its
header in place, a first-class acknowledgment can wait one cycle for a start
in the cycle before and one for an earlier first-class acknowledgment, which
keeps it within the bound. When its header has to be fetched, neither of them
delays it, and no fetch of another port does. The AXI manager also holds ``axi_bready`` low while any of the replies below waits,
so that responses arriving at the heads of other ports cannot starve it:

* a ready second-class acknowledgment,
* a second-class acknowledgment whose response has arrived, standing at an
  idle port's head and waiting for its header,
* a read reply passed over for three cycles.

The hold is registered from the waiting replies alone, without the start
pick of the same cycle, so it also lasts for the cycle after such a reply
starts.

5.5 Admission resources
-----------------------

A2 grants a command only when it can take an entry under the reservation rule
of the Tanigawa-RMAP Interface Specification, section 4.4, which keeps one
entry within reach of each port, and the pages it needs within the 16-page cap
of a read. Every entry that is not free counts as held by its port, refused
and zero-length entries included. A command with a reply takes an entry even
when it makes no memory access.

The 16-page cap counts a read's pages from admission until they are freed as
its reply is sent, at the latest when the reply's last word has left. A port's
next write is not admitted until its receive line assembler has sent the
staged pulse of the port's previous write.

A command that cannot be admitted is not granted and returns to its parser,
which offers it again. The round-robin pointer has already moved past its
port, so the next pick serves another port. A2 never waits on it, so a port
whose transmitter is held off cannot stall admission for the others.

A read that finds too few free read-ahead pages within its port's cap claims
them, and until it is admitted, reads of other ports that need pages wait too.
Pages are freed one at a time, so without the claim a read could lose every
release to reads of ports whose turn in A1 falls on it. The claim is held in
``claim_valid`` and ``claim_port`` of ``rmap_window`` and clears when A2
grants the claiming port's command. Only one claim stands at a time.

A commit copies the eight shadow ranges into the active ranges at the end of
its ``clk`` cycle, and A1 checks a command against the ranges active in its
own cycle. A2 grants no command in the commit cycle. The command in the A1
register was checked against the old ranges and the one in the pick register
is being checked against them, so both return to their parsers and no command
authorized by old ranges is admitted after the commit. COMMIT_RETIRED clears
at the commit and is set again when every entry in use at the end of the
commit's cycle has been freed.

5.6 Commit status and event counts
----------------------------------

COMMIT_RETIRED is low for at least one cycle after every commit, so every
commit raises COMMIT_DONE, also one made on an empty window. A write that
clears a counter does not lose the events of its own cycle, and the counter
is loaded with their number. An IRQ_STATUS bit whose event falls in the cycle of its clearing write
stays set.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two clock domains, ``clk`` and ``pclk``, with no phase relation.
Every clock has 0.4 ns of setup and 0.05 ns of hold uncertainty in every mode.
The two sign-off modes are given below.

=========  ===============================================  ===========  ===========
Mode       Case analysis                                    ``clk``      ``pclk``
=========  ===============================================  ===========  ===========
func       ``scan_en`` = 0, ``scan_mode`` = 0               13.333 ns    40 ns
shift      ``scan_en`` = 1, ``scan_mode`` = 1,              40 ns        40 ns
           ``rst_n`` = 1, ``presetn`` = 1
=========  ===============================================  ===========  ===========

The two clocks stay asynchronous in shift. The scan flops' data pins are still
timed in shift, so the shift constraints keep every crossing exception of
func. Each crossing path is bounded to one ``clk`` period of wire and cell
delay, and has no hold check.

6.2 Resets
----------

Each reset is active low, asserts asynchronously and is released through a
two-flop synchronizer in its own domain. In ``scan_mode`` the synchronizers
are bypassed and the reset pins drive the flops directly. The effect of each
reset alone is given below.

===========  ==========================================  ==========================================
Reset alone  Clears                                      Left running
===========  ==========================================  ==========================================
``rst_n``    parsers, window, pages, reply sequencer,    APB bridge ``pclk`` side, which ends every
             AXI manager, bridge ``clk`` side, CONFIG,   access during the reset with an error
             IRQ registers, counters, shadow and active
             ranges
``presetn``  bridge ``pclk`` side and its reset          core, traffic, configuration and ranges
             synchronizer, ``irq`` flop
===========  ==========================================  ==========================================

The port levels during each reset are given in the Tanigawa-RMAP Interface
Specification, section 6.1. Software writes the configuration and the ranges
again, and commits them, after a core reset. Until then every command is
refused. ``rst_n`` must be the core reset shared with the memory controller
and the lane controllers' virtual-channel interfaces, so that no partial
packet or AXI transaction survives it on either side of a port.

Both resets must be held low for at least 160 ns. The length is set by the
bridge. The core-reset state needs two ``pclk`` periods to pass its two-flop
synchronizer into ``pclk``, and the bridge then needs one round of its
handshake, two more ``pclk`` periods, to end an open access with an error and
drop its request while the core is still held. Four ``pclk`` periods make 160
ns, which is twelve ``clk`` periods and covers the two stages of each reset
synchronizer several times over. An APB reset of the same length lets the
core see the dropped request and lower its acknowledge before the bridge
leaves reset.

6.3 APB handshake
-----------------

APB accesses cross to ``clk`` by a four-phase request and acknowledge
handshake. The address, write data and direction are loaded into ``pclk``
flops only while the request is low and held while it is high. The read data
is loaded into ``clk`` flops only while the acknowledge is low. These holding
flops have no reset, so a reset of either side drops only its own request or
acknowledge, and the other side performs exactly the requested access or none.
A new request starts only after the synchronized acknowledge has been seen
low.

The core-reset state is synchronized into ``pclk``, and an access that starts
while it is set completes with ``apb_slverr`` = 1 and no effect. The windows
around ``rst_n`` in which an access completes normally or with an error are
given in the Tanigawa-RMAP Interface Specification, section 6.2. The ``clk``
side interrupt request reaches the ``irq`` flop through a synchronizer.

7 Timing budgets
================

The budgets below hold at ss_100C_1v60 with 5% OCV, and hold is also checked
at ff_n40C_1v95. Port delays count from the mean clock arrival at the port
registers, and a scan flop's clock to Q and setup at ss take about 1.3 ns
together.

==============================  ========  ================================================  ==============================
Path                            External  Internal budget                                   Plan
==============================  ========  ================================================  ==============================
SpaceFibre input or output      7.3 ns    (13.333 - 7.3 - 0.4) x 0.95 = 5.3 ns              one flop near the pin
AXI4 input or output            5.3 ns    (13.333 - 5.3 - 0.4) x 0.95 = 7.25 ns             register slices at the east
                                                                                            edge
APB input or output             18 ns     (40 - 18 - 0.4) x 0.95 = 20.5 ns                  registered bridge
SRAM ``dout1`` to capture flop  --        6.667 - 0.58 - 0.4 - 0.45 = 5.2 ns                flop within 100 um of the pin
Admission loop A2               --        (13.333 - 0.4 - 1.3) x 0.95 = 11.0 ns             compares of stored end
                                                                                            addresses, encode in parallel
Core clock insertion delay      --        at most 3.8 ns                                    trunk from the southwest
                                                                                            corner
Core clock skew                 --        at most 0.7 ns over every sink, SRAM clock pins   designed trunk, tree leaves
                                          included, at every corner
==============================  ========  ================================================  ==============================

The SRAM path starts at the falling edge, half a period before the capture
edge. Its 0.58 ns is the macro's 0.53 ns typical ``dout1`` delay plus 10%, and
0.45 ns is the capture flop's setup at ss. The insertion delay and skew
targets let the chip balance this block with the memory controller.

The macros have a typical Liberty view only. They are timed with a 10% derate
(0.90 early, 1.10 late) at every corner, and every figure that rests on them
is an estimate. The flow uses a run-time copy of the macro view without its
0.04 ns pin slew limit and sets a maximum transition in the constraints
instead, and the sign-off configuration lists those pins as macro pins. No
multicycle paths are planned.

8 Floorplan, clock and power
============================

8.1 Outline
-----------

The outline is a rectangle at 3:2 with its long edges north and south, at 46%
starting utilization counted over cells and macros together:

   core area = (cell area + 8 x 683.1 um x 416.54 um) / 0.46

The derivation at the planned cell area is given below. The outline is
computed from the synthesized netlist and locked at RTL freeze, and the
Tanigawa-RMAP Floorplan gives the figures of the present netlist.

============================  ===================
Quantity                      Value
============================  ===================
Standard-cell area            about 0.40 mm2
SRAM area, 8 macros           2.276 mm2
Core area at 46%              about 5.82 mm2
Core width, sqrt(1.5 x area)  about 2,954 um
Core height, width / 1.5      about 1,970 um
============================  ===================

8.2 Macro rows
--------------

The macros stand in two rows of four, the staging row in the northern half and
the read-ahead row in the southern half, with the central region between them.
A row takes 4 x 683.1 = 2,732 um of the core width. At the planned outline
that leaves about 222 um for the three gaps and two row ends of each row,
which is about 480 vertical met2 tracks at 0.46 um and 240 met4 tracks at
0.92 um, 720 in all. A larger netlist widens the core and the openings with
it.

Each macro's ``dout1`` edge faces the central region, and neighbours are
mirrored about the y axis so that facing sides carry the control pins of the
same macro port. The orientations, from west to east, are given below.

===========  ==================  ===================
Row          Orientations        ``dout1`` edge
===========  ==================  ===================
Staging      MX, R180, MX, R180  south
Read-ahead   R0, MY, R0, MY      north
===========  ==================  ===================

Seven of the nine read-address pins are not on the ``dout1`` edge.
``addr1[2:6]`` lie on the east side near the ``din0`` edge and ``addr1[7:8]``
on the ``din0`` edge, so their wires run down the gaps to the outer side of
the row and are counted with the crossings.

8.3 Regions and crossings
-------------------------

The data flows from west to east, and only narrow buses cross a macro row. The
regions hold the logic listed below.

===========================  ==============================================================
Region                       Contents
===========================  ==============================================================
Central, west end            SpaceFibre registers, parsers, receive line assemblers,
                             staging write arbiter, reply sequencer and transmit funnels
Central, middle              A1 and A2, active ranges, configuration registers, window,
                             page allocators
Central, along both rows     read capture flops
Central, east end            AXI write address, write data and read address slices
North band                   hold buffers only
South band, east and middle  AXI read data and write response slices, read-ahead write
                             registers
South band, west end         APB bridge and reset synchronizers
===========================  ==============================================================

All SpaceFibre pins lie on the west edge within the height of the central
region.

The signals that cross each row are listed below. The Tanigawa-RMAP
Floorplan, section 4.2, counts them for each gap and row end against its
tracks.

===========  ==========================================================================
Row          Crossing signals
===========  ==========================================================================
Staging      arbitrated staging write bus (128 data, 16 mask, 9 address and 2 control
             bits) and the staging read addresses
Read-ahead   APB handshake bus (about 80 signals), read-ahead write control, write
             responses and the read-ahead read addresses
===========  ==========================================================================

The read-ahead page allocator and the admit grant stand next to each other in
the middle of the central region, with free sites left beside them for the
change of section 10.

8.4 Clock
---------

``clk`` enters at the southwest corner, beside the chip's clock generator and
far from the SRAMs and the AXI flops. A buffered trunk on met3 and met4, at
double width and spacing, carries it to the centre of the sinks, and the tree
builder completes the leaves from the trunk's tap nets. The farthest sinks are
about 4.6 mm from the pin, which puts the 3.8 ns insertion delay at risk at ss,
so a trial tree is built on the first placed database. ``pclk`` drives only the
bridge's ``pclk`` side in the southwest, whose flops form chain 7, and gets an
ordinary tree.

8.5 Power
---------

The grid has met1 rails, met4 straps and met5 straps. Met5 carries only power,
and the met5 straps over each SRAM reach its met4 ring. Signals use met1 to
met4. The static drop is at most 3% of the supply on each rail, with each SRAM
taken as 8 mW and the standard cells at the workload's activity. The analysis
feeds each rail only where the chip's grid joins the block's met5 pins, at the
feed points stated in the Tanigawa-RMAP Floorplan, section 5.

9 Test
======

Every flop is a scan flop. Chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``, and each chain is stitched in placement order. No chain ends on a
synchronizer's first stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with
``scan_en`` on the test enable, so every gated flop shifts. ``scan_out`` is
gated with ``scan_mode`` and stays 0 in functional use, and the reset
synchronizers are bypassed in ``scan_mode``. Shift runs at 25 MHz on both
clocks. A shift simulation of the netlist flushes a pattern through every
chain.

10 A later functional change
============================

One functional change follows netlist freeze as an ECO. When four or fewer
read-ahead pages are free, a read takes pages only if its port holds the
window's oldest outstanding reply, and other reads wait at admission. The rule
is enabled by CONFIG.READ_RESERVE_ENABLE, which is reserved in this revision
(it reads as 0 and writes are ignored) and resets to 1 in the later one.

The rule has two outcomes that the later revision states and its testbench
shows:

1. a port with no outstanding reply can wait at admission for as long as other
   ports keep the free count at four or below,
2. a read of five pages is never admitted while four or fewer are free, with
   or without the rule.

The 16-page cap of section 4.2 bounds the case in which a port whose
transmitter is held off becomes the oldest reply and takes the last pages.

This revision prepares the change. It keeps the age order, the port of the
oldest outstanding reply with its valid bit, and the read-ahead free-page
count in registers beside the admit grant. The port and valid bit are visible
as STATUS.OLDEST_REPLY_PORT and STATUS.OLDEST_REPLY_VALID. The change is then
about 80 gates and two flops in the page allocator and the admit grant. The
clock tree and all other placement stay frozen, at most 250 cells are added or
moved, and new flops join existing clock leaves and scan chains. The frozen
RTL and scripts stay as they are. The change is a patch applied to a copy and
a script on the frozen database, with its own sign-off configuration holding
the same limits, a frozen table and its own tests.

10.1 The ECO revision
---------------------

The ECO revision, ``rmap_target_eco``, is the base RTL with ``eco/rtl.patch``
applied, and its bench is the base bench with ``eco/tb.patch`` applied. ``make
eco-sources`` applies both to copies under ``build/eco/src`` and writes the
revision's design file, ``make eco-bench`` runs its bench, and
``signoff/rmap_target_eco.toml`` holds its sign-off configuration. The base
revision has none of what follows: its RTL, scripts, bench and sign-off
configuration are unchanged.

CONFIG.READ_RESERVE_ENABLE is bit 16 of CONFIG, read and write, reset to 1 by
``rst_n`` (Tanigawa-RMAP Interface Specification, section 8). The rule is
made in stage A2 as a further condition on a read's pages:

=====================  ===========================================================
Term                   Meaning
=====================  ===========================================================
read-ahead reserve     READ_RESERVE_ENABLE is set and four or fewer read-ahead
                       pages are free, as the free count stands at the start of
                       the A2 cycle
holder                 the port in STATUS.OLDEST_REPLY_PORT while
                       STATUS.OLDEST_REPLY_VALID is set
held read              a read that needs pages (not refused, length above 0),
                       made while the reserve is set, by a port that is not the
                       holder
=====================  ===========================================================

A held read is not granted and returns to its parser like any command that
cannot take its pages (section 5.5), and is offered again. Writes, refused
commands and zero-length reads are never held, and a read of the holder is
admitted under the other conditions of section 5.5 alone. The holder register
is the one that STATUS shows: it is loaded from the entries as they stood in
the cycle before, so a port keeps or gains the holder's place one cycle after
its oldest reply has left.

The rule sits beside the read-ahead claim of section 5.5. A read that finds
too few pages still claims the next ones, and while the claim stands the
holder's reads wait too, so with the reserve set nobody takes pages until more
than four are free, when the claiming read goes in. The rule therefore has
three outcomes, which the revision's runs show:

1. a port with no outstanding reply can wait at admission for as long as other
   ports keep the free count at four or below; with three ports streaming 1 KB
   reads, the claims pass among the streaming ports, and a one-page read of
   the fourth goes in only after their last read,
2. a read of five pages is never admitted while four or fewer are free, with
   or without the rule,
3. a read of the holder waits behind another port's claim until more than
   four pages are free.

A port whose transmitter is held off and that holds the oldest reply takes
the last pages only up to its 16-page cap (section 4.2), and the other ports'
reads go in once the other replies have freed more than four pages.

The change, against the base RTL, is listed below.

=========================  ====================================================
Module                     Change
=========================  ====================================================
``rmap_regs``              READ_RESERVE_ENABLE, one flop set by ``rst_n``,
                           written and read with CONFIG
``rmap_pages``             the read-ahead reserve, formed from the
                           registered read-ahead free count and
                           ``reserve_armed``, a flop that holds the enable of
                           the cycle before
``rmap_window``            in A2, a read's pages are refused while the reserve
                           is set and its port is not the holder
``rmap_target``            two nets: the enable to the page manager and the
                           reserve to the window
``rmap_pkg``               the reserve threshold of four pages
=========================  ====================================================

Both flops are ordinary flops with an asynchronous reset on ``clk``, mapped
as the others (``cfg_read_reserve`` to ``dfstp_1`` with its load mux,
``reserve_armed``, the enable's copy, to ``dfrtp_1``), so the ECO joins them
to existing clock leaves and scan chains like any flop. The reserve is the
AND of ``reserve_armed`` and a compare of the registered read-ahead free count
with four. Its path therefore starts at flops early in the cycle, and nothing
from that cycle's release or allocation enters it.

The flow's synthesis script on the patched RTL gives 76,800 cells and 14,158
flops, against 77,521 and 14,156 on the base RTL (``make eco-synth`` at
commit 702f21f with three threads, and run 50's synthesis with eight). The
flops differ by the two new ones, while the cells come out 721 fewer, because
the flat mapping changes cell choices across the design. The added logic
alone, cut at the base nets that it joins and mapped by the same script, is
42 gates and the two flops. A resynthesized netlist is therefore not the ECO netlist. The
ECO copies the new logic into the frozen database at the nets where it joins,
and the budget of 250 added or moved cells counts that patch. Only registers
keep their names in the netlist, and the read-ahead claim's flops
(``u_window.claim_valid`` and ``claim_port``) feed a few gates of the read
condition that the new term joins, which locates it.

The revision's bench runs the twelve base runs with the rule at its reset
value, so that every base check holds with the rule on, and four runs of its
own:

====================  ===================================================================
Run                   Checks
====================  ===================================================================
``reserve_rule``      with four pages free and port 0 holding the oldest reply, one-page
                      reads of a port with no reply and of a port with later replies
                      wait, a write and a zero-length read go in, the holder's read goes
                      in, and the held reads go in once port 0's replies have freed two
                      pages; a read of five pages waits for a fifth page; a claiming read
                      of five pages keeps the holder's read out
``reserve_streams``   outcome 1: three ports stream 1 KB reads, and a one-page read of
                      port 3 goes in only after every stream read
``reserve_held_off``  port 0, held off on transmit and holding the oldest reply, takes
                      the last four pages and stops at its 16-page cap; port 2's read goes
                      in after port 1's replies have freed five pages
``reserve_off``       READ_RESERVE_ENABLE written to 0: the reads of ``reserve_rule`` go
                      in at once as in the base revision, the read of ``reserve_streams``
                      goes in while the streams still have reads to admit, and the
                      workload runs again
====================  ===================================================================

A bench has at most twelve runs in sign-off, so the design's bench of the
revision holds the base runs and the four runs above stand as an extra bench
of the same top in ``signoff/rmap_target_eco.toml``. They count for coverage
and mutants but are not run by the bench check, and extra benches do not
count at a release.

11 Verification and sign-off
============================

11.1 Testbench runs
-------------------

The self-checking top-level testbench is written from this specification and
the Tanigawa-RMAP Interface Specification against a reference model, by an
author other than the RTL's. Each run below is selected by
``+test=<name>``. Their results are recorded in the runs table.

==================  ===================================================================
Run                 Checks
==================  ===================================================================
``commands``        every command kind and reply address length, zero-length commands
                    aligned and unaligned, 4 KB splits, register reads including STATUS
``errors``          header, address, refusal and data errors, staging pages of a
                    cancelled write freed while another write drains, counters and
                    IRQ_STATUS, HEADER_ERRORS up to and held at 0xFFFF with four
                    events a cycle
``ordering``        overlapping commands across ports, lockstep short writes read back,
                    four ports' last lines waiting for the staging arbiter as their
                    data ends, completion and cancel in the admission cycle,
                    overwrite while a read reply leaves
``authorization``   ranges and commits under traffic, a command in A1 at a commit,
                    end address past the 40-bit space
``axi_errors``      read errors on the first, a middle and the last beat and on the
                    second burst of a split, write errors
``ack_latency``     back-to-back write responses for four ports, acknowledgments
                    behind read replies, a read reply passed over while three
                    acknowledgments start, with ``FIGURE ack_latency_cycles``
``core_reset``      ``rst_n`` alone across commands and replies, APB accesses around
                    it, accesses in the first cycle after it, configuration reload
``apb_reset``       ``presetn`` alone in each ``clk`` cycle of an access, read back
``reset_random``    both resets at 160 ns, alone and together, from a random state and
                    in each cycle of a crossing
``backpressure``    transmitters held off, entry reservation, page caps, one-line
                    reads held at the port, two staging pages freed in one cycle
                    and then all 32 held at once while the memory takes no write
                    data, commands returned to their parsers
``workload``        1 KB writes on every port, then 1 KB reads, with the lowest
                    port's rates as ``FIGURE rx_port_words_per_kcycle`` and
                    ``FIGURE tx_port_words_per_kcycle``, and the activity for power
``random``          random traffic against a memory model that inserts gaps and
                    interleaves read data of different IDs
==================  ===================================================================

The counterexamples of the Tanigawa-RMAP Ordering Model Checks, sections 6.1
to 6.7, are directed cases of ``ordering`` (6.1, 6.5, 6.6 and 6.7),
``authorization`` (6.2) and ``backpressure`` (6.3 and 6.4).

11.2 Locked limits and goals
----------------------------

The specification's limits are locked for sign-off and included by both
configurations. They are summarized below.

====================================  ===============================================
Limit or goal                         Value
====================================  ===============================================
Corners                               ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
Clocks in func                        ``clk`` 13.333 ns, ``pclk`` 40 ns
Clocks in shift                       ``clk`` and ``pclk`` 40 ns
Uncertainty                           0.05 ns hold, 0.4 ns setup
Port delays                           SpaceFibre 7.3 ns, AXI4 5.3 ns, APB and scan
                                      18 ns, from the mean clock arrival
Routing layers                        signals to met4, supply on met5
Static IR drop                        3% per rail, SRAM at 8 mW
``bench_rx_port_words_per_kcycle``    at least 950
``bench_tx_port_words_per_kcycle``    at least 950
``bench_max_ack_latency_cycles``      at most 6
====================================  ===============================================

11.3 Project checks
-------------------

The sign-off command covers the testbench, equivalence, crossings, timing in
both modes, layout, power grid and physical verification. The project's own
scripts measure the rest and fail when they cannot run:

* utilization and the floorplan targets (pin sides, keep-outs, macro
  orientations, routing layers, chains) on the placed design,
* clock skew and insertion delay of ``clk`` against sections 7 and 8.4,
* slew at every pin of the clock tree at each corner and mode, against the
  clock-path limit of the constraints,
* a scan shift simulation through every chain,
* a short four-state reset simulation in which no control output is unknown
  after reset.

A target that is not met stands in the pending list with its figure until it
is.

11.4 Mutants outside the testbench's reach
------------------------------------------

Three mutants of sign-off's default draw survive the testbench on the present
RTL (numbers 25, 28 and 29). The mutant of parser 3's entry register
survived earlier draws and is set aside and redrawn by sign-off in the
present one, under its rule for changes of a RAM's idle pins, unused reads,
word order or scan mode. Two of the four change no output under any input,
and two change only what the Tanigawa-RMAP Interface Specification leaves
free. They are listed below.

============================  =====================================  ==================================================
Place                         Change                                 Reason no test catches it
============================  =====================================  ==================================================
``rmap_reply``,               the pointer stays on the port that     It changes only which of the replies that end
``retire_pointer``            has just retired                       together releases its entry first, and so which
                                                                     entry and AXI ID a later command takes. The
                                                                     interface specification leaves both free
                                                                     (section 4.2).
``rmap_pkg``,                 the first byte enters the CRC of a     Only the push of a read reply's last word, when
``crc8_word`` in funnel 2     word that holds no byte                the data CRC stands alone in it, takes such a
                                                                     word. That push sends the CRC from before the
                                                                     update, and the next header reloads the register
                                                                     before it is read again.
``rmap_apb``,                 ``apb_ready`` is kept while            It differs only while ``apb_ready`` is high
``apb_ready``                 ``apb_sel`` is low and dropped while   outside an access phase, which an APB3 master
                              ``apb_sel`` is high in a setup phase   never leaves it in (interface specification,
                                                                     section 7.1).
``rmap_parser``, ``entry``    the entry index is loaded at a grant   A port's grant answers only the descriptor that
of parser 3                   in any state                           its parser presents in the grant state, and the
                                                                     parser leaves that state only on the grant or a
                                                                     core reset, so the load falls on the same edges.
============================  =====================================  ==================================================

The staging free list takes two pages in one cycle when the AXI manager frees
a page in the cycle in which a failed write frees one. The ``errors`` and
``backpressure`` runs reach this by sweeping a failed 1 KB write across the
drain of another. ``backpressure`` then holds all 32 staging pages at once, so
a page listed twice or lost shows as wrong write data or a wrong STATUS.
