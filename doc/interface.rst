=====================================
Tanigawa-RMAP Interface Specification
=====================================

1 Scope
=======

Tanigawa-RMAP is the RMAP target of a spacecraft mass-memory controller. It
takes RMAP commands from four SpaceFibre virtual-channel ports, executes them
against the memory controller through one AXI4 manager, and returns the
replies in order on each port. This document gives everything that is seen at
the ports and registers, to the detail needed to verify the block from its
pins. The block's structure, floorplan and clocking are in the Tanigawa-RMAP
Specification.

The RMAP fields, instruction codes, CRC and status codes follow ECSS-E-ST-50-52C
(SpaceWire, Remote memory access protocol). Where this document and the
standard differ, this document describes the block.

2 Ports
=======

2.1 Port list
-------------

Every port is listed below. ``I`` is the width of a window entry index,
clog2(WINDOW_DEPTH), which is 4 at the depth of 12 entries of this release.

=================================  ======  ======  ====================================
Port                               Dir     Clock   Function
=================================  ======  ======  ====================================
``clk``                            in      --      core clock, 75 MHz
``rst_n``                          in      async   core reset, active low
``sf<n>_rx_data[31:0]``            in      clk     receive word of port n (n = 0 to 3)
``sf<n>_rx_eop``                   in      clk     receive word ends the packet
``sf<n>_rx_valid``                 in      clk     receive word valid
``sf<n>_rx_ready``                 out     clk     receive word accepted
``sf<n>_tx_data[31:0]``            out     clk     transmit word of port n
``sf<n>_tx_eop``                   out     clk     transmit word ends the packet
``sf<n>_tx_valid``                 out     clk     transmit word valid
``sf<n>_tx_ready``                 in      clk     transmit word accepted
``axi_awid[I-1:0]``                out     clk     write address ID
``axi_awaddr[39:0]``               out     clk     write address
``axi_awlen[7:0]``                 out     clk     write burst length minus one
``axi_awvalid`` / ``axi_awready``  out/in  clk     write address handshake
``axi_wdata[127:0]``               out     clk     write data
``axi_wstrb[15:0]``                out     clk     write byte strobes
``axi_wlast``                      out     clk     last beat of a write burst
``axi_wvalid`` / ``axi_wready``    out/in  clk     write data handshake
``axi_bid[I-1:0]``                 in      clk     write response ID
``axi_bresp[1:0]``                 in      clk     write response
``axi_bvalid`` / ``axi_bready``    in/out  clk     write response handshake
``axi_arid[I-1:0]``                out     clk     read address ID
``axi_araddr[39:0]``               out     clk     read address
``axi_arlen[7:0]``                 out     clk     read burst length minus one
``axi_arvalid`` / ``axi_arready``  out/in  clk     read address handshake
``axi_rid[I-1:0]``                 in      clk     read data ID
``axi_rdata[127:0]``               in      clk     read data
``axi_rresp[1:0]``                 in      clk     read response
``axi_rlast``                      in      clk     last beat of a read burst
``axi_rvalid`` / ``axi_rready``    in/out  clk     read data handshake
``pclk``                           in      --      APB clock, 25 MHz
``presetn``                        in      async   APB reset, active low
``apb_sel``                        in      pclk    APB select
``apb_enable``                     in      pclk    APB access phase
``apb_write``                      in      pclk    APB write
``apb_addr[11:0]``                 in      pclk    APB byte address
``apb_wdata[31:0]``                in      pclk    APB write data
``apb_rdata[31:0]``                out     pclk    APB read data
``apb_ready``                      out     pclk    APB transfer done
``apb_slverr``                     out     pclk    APB transfer error
``irq``                            out     pclk    interrupt, level, active high
``scan_en``                        in      static  scan shift enable
``scan_mode``                      in      static  scan test mode
``scan_in[7:0]``                   in      clk     scan chain inputs (chain 7 on pclk)
``scan_out[7:0]``                  out     clk     scan chain outputs (chain 7 on pclk)
=================================  ======  ======  ====================================

``scan_en`` and ``scan_mode`` are 0 in functional use. ``scan_out`` is 0 while
``scan_mode`` is 0. Every output other than ``scan_out`` is driven from a
flip-flop, and no path runs combinationally from an input to an output except
through the ``scan_mode`` gate on ``scan_out``, which is constant in each mode.

2.2 Stream handshakes
---------------------

The SpaceFibre ports use a valid and ready handshake. A word is transferred
on a rising edge of ``clk`` at which both valid and ready are high. Once
``sf<n>_tx_valid`` is asserted it stays asserted, with its data and ``eop``
unchanged, until the word is transferred or a core reset drops it. ``sf<n>_rx_ready`` and
``axi_bready`` and ``axi_rready`` can fall at any time, and the outside must
hold its valid words until they are taken. The AXI4 channels follow the AXI4
protocol.

2.3 Packet words
----------------

A packet is a sequence of bytes carried four to a word. Its first byte is in
bits 31:24 of its first word, the next in bits 23:16, and so on. The word that
holds the last byte has ``eop`` set, and its unused low bytes are zero. A
receiver finds the last valid byte from the RMAP data length, never from the
padding.

3 RMAP commands
===============

3.1 Command header
------------------

A command packet starts with the header below. ``n`` is the number of reply
address words, instruction bits 1:0. The header is 16 + 4n bytes long, so it
always fills whole words.

==============  ==============================  =========================================
Byte            Field                           Use
==============  ==============================  =========================================
0               target logical address          must equal CONFIG.LOGICAL_ADDRESS
1               protocol identifier             must be 0x01
2               instruction                     see section 3.2
3               key                             must equal CONFIG.KEY
4 to 3+4n       reply address                   returned at the head of the reply
4+4n            initiator logical address       returned in the reply
5+4n, 6+4n      transaction identifier          returned in the reply, MSB first
7+4n            extended address                address bits 39:32
8+4n to 11+4n   address                         address bits 31:0, MSB first
12+4n to 14+4n  data length                     byte count L, MSB first
15+4n           header CRC                      CRC of bytes 0 to 14+4n
==============  ==============================  =========================================

A write command continues with L data bytes and one data CRC byte, and the
packet ends in the word that holds the data CRC. A read command ends with the
header. The byte address of the command is A, bits 39:32 from the extended
address and bits 31:0 from the address.

3.2 Instruction
---------------

The instruction byte is decoded as follows.

=====  ===============  =====================================================
Bits   Field            Values
=====  ===============  =====================================================
7:6    packet type      01 for a command; anything else is a header error
5      write            1 write, 0 read
4      verify           accepted and ignored, since every write is staged
3      reply            1 when a reply is requested
2      increment        1 for incrementing addresses
1:0    reply address    number of reply address words (0 to 3)
=====  ===============  =====================================================

Bits 5:2 form the command code. Codes 1000 to 1111 with the increment bit set
are writes, and code 0011 is a read. The verify bit changes nothing, because
every write is held in staging until its data CRC has passed.

3.3 CRC
-------

Both CRCs are the RMAP CRC-8 (ECSS-E-ST-50-52C, clause "Cyclic redundancy
code"): polynomial x^8 + x^2 + x + 1, initial value 0, bits taken least
significant first, no final inversion. In reflected form, each byte ``b`` is
processed as ``crc = crc ^ b`` followed by eight steps of
``crc = crc[0] ? (crc >> 1) ^ 0xE0 : crc >> 1``. Check values: the CRC of the
single byte 0x01 is 0x91, and the CRC of the ASCII string "123456789" is 0x20.
The CRC of a field followed by its own CRC byte is 0.

3.4 Checks and outcomes
-----------------------

The checks below are made in the order listed, and the first that fails
decides the outcome. A discarded packet is read and dropped up to its ``eop``
and gets no reply. A refused command gets a reply with the given status when
its reply bit is set, and nothing otherwise. In both cases memory is not
accessed.

====  ==================================================  ==========  =========  ===============
Step  Condition                                           Outcome     Status     Counter
====  ==================================================  ==========  =========  ===============
1     ``eop`` before the last header word                 discarded   --         HEADER_ERROR
2     header CRC wrong                                    discarded   --         HEADER_ERROR
3     packet type not 01                                  discarded   --         HEADER_ERROR
4     logical address or protocol identifier wrong        discarded   --         ADDRESS_ERROR
5     command code 0000, 0001, 0100, 0101 or 0110         refused     2          REFUSED
6     key wrong                                           refused     3          REFUSED
7     command code 0010, 0111 or a write without          refused     10         REFUSED
      increment
8     data length over 1,024                              refused     10         REFUSED
9     end address past the 40-bit space (section 4.1)     refused     10         REFUSED
10    not inside an enabled authorization range           refused     10         REFUSED
====  ==================================================  ==========  =========  ===============

A read command whose packet holds words after the header has those words
dropped up to its ``eop`` and executes normally. The data of a refused write is
dropped.

A write that passes every check is accepted at the end of its header, and its
data then arrives. Its outcome depends on the data as given below. The first
row that applies gives the outcome, and only status 0 writes memory.

========================================================  =========  ============
Data                                                      Status     Counter
========================================================  =========  ============
L bytes and a correct data CRC, ``eop`` on its word       0          --
``eop`` before the data CRC byte                           5          DATA_ERROR
data CRC wrong                                            4          DATA_ERROR
words after the word holding the data CRC                 6          DATA_ERROR
========================================================  =========  ============

For status 6 the words are dropped up to the ``eop``. A command whose memory
access ends with an AXI error response gets status 1 (general error) and is
counted as AXI_ERROR.

3.5 Zero-length commands
------------------------

A command of zero data bytes is checked like any other, with its address alone
taken as its range, so step 9 never refuses it. It makes no memory access,
takes no pages, orders against nothing, and gets its normal reply. A
zero-length write packet still holds the data CRC byte, which must be 0x00, so
such a packet is exactly one word after the header.

4 Memory access
===============

4.1 Address range
-----------------

A command of L bytes at address A covers the bytes A to E, with the inclusive
end E = A + L - 1 computed in 41 bits. When bit 40 of E is set, the command
passes the top of the 40-bit space and is refused with status 10. A
zero-length command takes E = A (section 3.5), so it never passes the top of
the space, even at address 0. Two commands overlap when their ranges share at
least one byte. Zero-length and refused commands overlap nothing.

4.2 AXI4 bursts
---------------

Every burst is INCR with 16-byte beats (AxSIZE = 4, tied at the memory
controller). A command's first burst starts at A rounded down to a multiple of
16. A burst never crosses a 4 KB boundary, so a command that crosses one is
split into exactly two bursts, the second starting at the boundary. AxLEN is
the number of beats minus one. A command of L bytes at A takes
ceil((A mod 16 + L) / 16) beats in total, at most 65.

AxID is the index of the window entry that holds the command. The two bursts
of a split command have the same ID and are issued in address order. No two
commands in flight share an ID. Which free entry a command takes is not
specified, and neither is the order in which the entries of replies that end
together are released, so a testbench must not expect a given ID.

On a write, ``axi_wstrb`` bit k of a beat is set exactly when the byte in lane
k has an address within A to E. Write data beats follow the order of the
write addresses. ``axi_bready`` is low in the cycle after every write response
handshake, so the block takes at most one write response every two cycles. On
a read, bytes outside A to E are ignored. Read data of different IDs may
interleave.

A write burst with a response other than OKAY, or a read beat with a response
other than OKAY, makes the command's status 1. The other bytes of such a write
may still have been written.

4.3 Ordering
------------

Commands are admitted one at a time in a single order, the admission order.
The table below gives what is guaranteed.

================================================  ========================================
Requests                                          Outcome
================================================  ========================================
two overlapping commands                          memory is accessed in admission order
a read after overlapping writes                   returns the bytes of the latest write
                                                  admitted before it, and of none after
two commands that overlap nothing                 order of memory access is free
commands of one port                              admitted in their arrival order
commands of different ports                       admission order is free
a command that arrives after another port's       admitted after that command
reply has left
replies of one port                               leave in admission order
================================================  ========================================

A write whose data fails (status 4, 5 or 6) makes no memory access, and
commands that waited for it go ahead at once.

4.4 Capacity
------------

The window holds WINDOW_DEPTH commands (12 in this release). Every accepted
command holds an entry from admission until its reply's last word has left, or
until its memory access completes when no reply is requested. A refused
command that requests a reply holds an entry until its reply has left, and one
that does not takes no entry. Each port is guaranteed one entry: a port takes
an entry only while the free entries outnumber the other ports that hold none.

Payloads and read data are held in two groups of 32 pages of 256 bytes. A
command of L bytes at A needs ceil(ceil((A mod 16 + L) / 16) / 16) pages of its
group, at most five. A write's staging pages are held until its data has gone
to the AXI manager, and a read's read-ahead pages until its reply has sent
them (section 4.5). One port holds at most 16 read-ahead pages.

A command that cannot take its entry or pages waits at admission, and commands
of other ports are admitted past it, apart from the reads that a claim holds.
A read that finds too few free read-ahead pages within its port's cap claims
them, and until it is admitted, reads of other ports that need pages wait too.
No command waits at admission longer than it takes other commands to release
what it needs and a claiming read to be admitted.

4.5 Page release
----------------

A page is in use from the admission of its command, which comes before the
command's first AXI address, until the event in the table below. Refused and
zero-length commands take no page. Edge 0 is the
rising edge of ``clk`` at which the event takes place. READ_AHEAD_FREE or
STAGING_FREE counts the page as free from the edge given, and a STATUS read
that the core samples at a later edge shows it.

=================================  ===============================================  =====================
Command                            Event that frees the page                        Counted free from
=================================  ===============================================  =====================
read, reply status 0               handshake on ``sf<n>_tx`` of the reply word      edge 2
                                   that holds the page's last data byte
read with an AXI error, status 1   start of its reply                               --
write, data CRC passed             the AXI manager's read of the page's last        --
                                   line from staging
write, status 4, 5 or 6            handshake on ``sf<n>_rx`` of the packet's last   edge 4 at the
                                   word                                             earliest, then one
                                                                                    page a cycle
=================================  ===============================================  =====================

The read-ahead group frees at most one page a cycle. The staging group frees
at most one a cycle from the AXI manager and one from a failed write, so it
can free two pages in one cycle. The edges in the table hold when no other
page of the group is freed in the same cycles, and a page that waits for its
turn stays in use.

The block reads a reply's lines from read-ahead ahead of the port, and the
SRAM read of a line never frees its page. A port whose ``sf<n>_tx_ready`` stays
low therefore keeps every page of the reply at its head in use, even a
one-line read whose only line has already been read. The pages of a read
whose reply carries no data are freed at the start of its reply, whether or
not the port takes its words. A reply starts once it is ready (section 5.2)
and every earlier reply of its port has started, with at most two of their
words, in all, still to be transferred.

The AXI manager reads a write beat from staging while at most four earlier
beats stand read but not transferred on the W channel. A staging page is
therefore free before the beat that carries its last line is transferred, and
with ``axi_wready`` low the manager has read at most the first five beats that
are still to be transferred. The pages of a failed write are freed one a cycle,
those of the lower port first when two ports fail together.

When no word has been transferred on any port and no AXI handshake has taken
place for 32 cycles, READ_AHEAD_FREE and STAGING_FREE are 32 less the pages in
use under these rules.

5 Replies
=========

5.1 Reply formats
-----------------

A reply starts with the command's reply address with its leading zero bytes
removed, so with 0 to 12 bytes. The reply header follows. Its header CRC
covers the reply header from the initiator logical address up to the byte
before the CRC, never the reply address bytes.

============  ==============================  =====================================
Byte          Write reply                     Read reply
============  ==============================  =====================================
0             initiator logical address       initiator logical address
1             protocol identifier 0x01        protocol identifier 0x01
2             instruction, bits 7:6 = 00      instruction, bits 7:6 = 00
3             status                          status
4             target logical address          target logical address
5, 6          transaction identifier          transaction identifier
7             header CRC                      reserved, 0x00
8 to 10       --                              data length, MSB first
11            --                              header CRC
12 onwards    --                              data, then the data CRC
============  ==============================  =====================================

The byte offsets count from the initiator logical address. The instruction is
the command's with bits 7:6 cleared, and the target logical address is the
command's. A read reply with status 0 carries the command's data length and its
L data bytes in address order. A read reply with any other status has a data
length of 0 and no data bytes, and its data CRC is 0x00. A reply goes to every
command that is not discarded and has its reply bit set. It is a write reply
when the command's write bit is set, and a read reply otherwise.

5.2 Reply order and start
-------------------------

Each port's replies leave in the admission order of its commands. A read reply
starts only when all the command's read data is held inside the block, so its
status includes every read response. A write reply starts only when the last
write response of the command has arrived, or without waiting for memory when
the write was refused or its data failed.

5.3 Acknowledgment latency
--------------------------

The acknowledgment of a write is bounded when every earlier reply of its port
has sent its last word at the latest in the cycle of the write's last response
handshake. Let that handshake be at the rising edge of cycle t. Counting the
cycles after t in which ``sf<n>_tx_ready`` is high, the first word of the
reply is transferred within 6 of them. The bound holds for every such acknowledgment,
whatever the traffic on other ports.

5.4 Throughput
--------------

With the memory controller answering at full rate, each port receives 950 or
more words while every port streams 1 KB writes, and sends 950 or more words
while every port streams aligned 1 KB reads. Both figures hold in every 1,000
consecutive cycles after the streams' first 3,000.

6 Resets
========

6.1 Reset behaviour
-------------------

Both resets are active low, assert asynchronously and are released through a
two-flop synchronizer in their own clock domain. Each must be held low for at
least 160 ns.

=============  =================================================================
Reset          Effect
=============  =================================================================
``rst_n``      clears the parsers, window, pages, reply sequencer, AXI manager,
               configuration registers, authorization ranges, counters and
               interrupt status to their reset values, and drops any packet in
               progress. ``sf<n>_rx_ready``, ``sf<n>_tx_valid``, every AXI valid,
               ``axi_bready`` and ``axi_rready`` are low from the fall of
               ``rst_n`` until the synchronizer has released the core.
``presetn``    clears the APB bridge and ``irq``. ``apb_ready`` and
               ``apb_slverr`` are low. The core, its configuration and any
               traffic go on. An access that starts just after ``presetn``
               rises waits for the bridge (section 6.2).
=============  =================================================================

A core reset never leaves a half-sent or half-received packet behind on the
block's side, since the lane controllers and the memory controller share
``rst_n``. After ``rst_n`` rises the first word received on each port is taken
as the first word of a packet. Software must write the configuration and the
authorization ranges again after a core reset.

6.2 APB accesses around a core reset
------------------------------------

The core-reset state is synchronized into ``pclk`` by two flip-flops. An access
whose setup phase is sampled while that state is set completes in its first
access cycle with ``apb_slverr`` = 1, no effect and ``apb_rdata`` = 0. The table
gives the resulting windows in ``pclk`` rising edges.

=====================================================  ==============================
Access                                                 Outcome
=====================================================  ==============================
setup phase at the 3rd edge or later after ``rst_n``   error
falls, until ``rst_n`` rises
in progress when ``rst_n`` falls, or setup phase at    normal, or error
the 1st or 2nd edge after it falls
setup phase at the 1st edge after ``rst_n`` rises      error
setup phase at the 2nd to 5th edge after it rises      normal, or error
setup phase at the 6th edge or later after it rises    normal
=====================================================  ==============================

An access that ends with an error during a core reset has no effect that
outlasts the reset. An APB reset in the middle of an access ends it, and the
core then performs that access exactly once or not at all, never with another
address or data. An access that starts just after ``presetn`` rises is held
with ``apb_ready`` low until the bridge is out of reset and sees the core
idle, and then completes normally.

7 Registers
===========

7.1 Access
----------

The APB master follows the APB3 protocol. Once ``apb_sel`` is high, it stays
high with ``apb_addr``, ``apb_write`` and ``apb_wdata`` unchanged until the
access phase in which ``apb_ready`` is high. An access that the master ends
before ``apb_ready`` is outside this specification: ``apb_ready``,
``apb_slverr`` and ``apb_rdata`` are then not specified until the next access
has completed, and neither is the effect of either access. An APB reset ends
an access at any time (section 6.2).

Registers are 32 bits wide at word-aligned byte addresses, and ``apb_addr[1:0]``
is ignored. Every access takes several ``pclk`` cycles, because it crosses to
``clk`` and back by a request and acknowledge handshake. Reads of unmapped
addresses return 0, and writes to them are ignored, without an error.
``apb_slverr`` is set only around a core reset (section 6.2). Fields not listed
read as 0. All registers are on ``clk`` and take their reset values from
``rst_n``.

7.2 Register map
----------------

The registers are listed below.

=================  ===============  ======  ============  ==========================================
Address            Name             Access  Reset         Contents
=================  ===============  ======  ============  ==========================================
0x000              ID               RO      0x524D4150    block identifier
0x004              CONFIG           RW      0x000000FE    LOGICAL_ADDRESS [7:0], KEY [15:8],
                                                          READ_RESERVE_ENABLE [16]
0x008              STATUS           RO      see below     window and page state
0x00C              COMMIT           WO      --            bit 0 = 1 commits the ranges, reads as 0
0x010              IRQ_STATUS       RW1C    0             event bits, see below
0x014              IRQ_ENABLE       RW      0             one enable per IRQ_STATUS bit
0x020              HEADER_ERRORS    WC      0             count of HEADER_ERROR events
0x024              ADDRESS_ERRORS   WC      0             count of ADDRESS_ERROR events
0x028              REFUSED          WC      0             count of REFUSED events
0x02C              DATA_ERRORS      WC      0             count of DATA_ERROR events
0x030              AXI_ERRORS       WC      0             count of AXI_ERROR events
0x100 + 0x20 r     RANGE_BASE_LO    RW      0             range r base, bits 31:0 (r = 0 to 7)
0x104 + 0x20 r     RANGE_BASE_HI    RW      0             range r base, bits 39:32 in [7:0]
0x108 + 0x20 r     RANGE_LIMIT_LO   RW      0             range r limit, bits 31:0
0x10C + 0x20 r     RANGE_LIMIT_HI   RW      0             range r limit, bits 39:32 in [7:0]
0x110 + 0x20 r     RANGE_CONTROL    RW      0             READ_ENABLE [0], WRITE_ENABLE [1]
=================  ===============  ======  ============  ==========================================

READ_RESERVE_ENABLE is reserved in the base revision: it reads as 0 and writes
to it are ignored. In the ECO revision it resets to 1 and enables the rule of
section 8. The counters are 16 bits wide in [15:0] and stop at 0xFFFF. A
write of any value clears a counter (WC), and a read does not clear it. A
counter and its IRQ_STATUS bit count each event once, in the cycle that it is
decided. A port whose command waits at admission takes at most two words of
its next packet, so a packet behind a command held at admission is checked,
and its event counted, only after that command's grant.

The STATUS register holds the fields below.

=======  ====================  =======  =================================================
Bits     Field                 Reset    Meaning
=======  ====================  =======  =================================================
0        COMMIT_RETIRED        1        every command admitted before the last commit
                                        has retired
1        OLDEST_REPLY_VALID    0        some admitted command still owes a reply
3:2      OLDEST_REPLY_PORT     0        port of the oldest command that owes a reply,
                                        0 while OLDEST_REPLY_VALID is 0
8:4      WINDOW_USED           0        entries in use
14:9     READ_AHEAD_FREE       32       free read-ahead pages
20:15    STAGING_FREE          32       free staging pages
=======  ====================  =======  =================================================

IRQ_STATUS bits are HEADER_ERROR [0], ADDRESS_ERROR [1], REFUSED [2],
DATA_ERROR [3], AXI_ERROR [4] and COMMIT_DONE [5]. COMMIT_DONE is set when
COMMIT_RETIRED rises. Writing 1 to a bit clears it. ``irq`` is high while any
IRQ_STATUS bit and its enable are both set. It follows a change of IRQ_STATUS
or IRQ_ENABLE one ``clk`` cycle and then two or three ``pclk`` rising edges
later.

7.3 Authorization ranges
------------------------

The RANGE registers are shadow registers. A write to COMMIT with bit 0 set
copies all eight ranges into the active ranges in one ``clk`` cycle, and clears
COMMIT_RETIRED until every command admitted before it has retired. A command
that was checked against the old ranges but not yet admitted is checked again
against the new ones. Range r allows a command when the enable bit of the
command's access is set and BASE <= A and E <= LIMIT, both inclusive. A range
whose base is above its limit allows nothing. The active ranges reset to
disabled, so every command is refused until software has written and committed
a range.

8 ECO revision
==============

8.1 Scope
---------

The ECO revision (``rmap_target_eco``) differs from the base revision only by
the register bit and the admission rule of this section. Its ports, packets,
replies, other registers and resets are those of sections 2 to 7. The base
revision has none of this section: READ_RESERVE_ENABLE reads as 0 there, a
write to it is ignored, and no read waits for the rule.

8.2 Register
------------

=================  ===============  ======  ============  ==========================================
Address            Name             Access  Reset         Contents
=================  ===============  ======  ============  ==========================================
0x004              CONFIG           RW      0x000100FE    LOGICAL_ADDRESS [7:0], KEY [15:8],
                                                          READ_RESERVE_ENABLE [16]
=================  ===============  ======  ============  ==========================================

READ_RESERVE_ENABLE, bit 16 of CONFIG, is read and write and is set by a core
reset like the other fields of CONFIG, so the rule is on until software
clears it. A write to CONFIG writes all three fields: software that sets the
logical address or the key writes bit 16 with the value it wants. Bits 31:17
still read as 0. A change of the bit applies to admissions one ``clk`` cycle
after CONFIG has taken it.

8.3 Admission rule
------------------

While READ_RESERVE_ENABLE is set and four or fewer read-ahead pages are free
(STATUS.READ_AHEAD_FREE at 4 or below), a read that needs pages, one of
length 1 or more that passes the checks of section 3.4, is admitted only if
its port holds the oldest outstanding reply, that is the port in
STATUS.OLDEST_REPLY_PORT while STATUS.OLDEST_REPLY_VALID is 1. Other such
reads wait at admission, and commands of other ports are admitted past them.
Writes, refused commands and zero-length reads are never held by the rule. A
read of the holder is still subject to section 4.4: it needs its pages within
its port's cap, and it waits like any other read while a read of another
port, short of pages, waits for them.

The rule changes the last sentence of section 4.4: a read can wait at
admission for as long as other ports keep four or fewer read-ahead pages
free, and that time is not bounded by the release of what it needs. Three
ports that stream 1 KB reads can hold a one-page read of the fourth port for
as long as they stream. A port that holds the oldest reply while its
transmitter is held off takes pages only up to its cap of 16, and the others'
reads go in once the other ports' replies have freed more than four pages. A
read of five pages is never admitted while four or fewer are free, with or
without the rule.

8.4 What is seen at the ports
-----------------------------

A read that the rule holds is received in full and then stays in its port's
parser. Its port takes at most two words of the next packet, into the
receive register and its skid buffer, and then holds ``sf<n>_rx_ready`` low.
The read makes no AXI request and no reply, takes no entry (STATUS.WINDOW_USED
does not count it) and no page, and counts no event and no interrupt. Meanwhile
STATUS shows READ_AHEAD_FREE at 4 or below and OLDEST_REPLY_PORT naming
another port, or OLDEST_REPLY_VALID at 0. Once the read is admitted, its
port takes the rest of the next packet and the read completes as in section 4,
with its reply in the admission order of its port.
