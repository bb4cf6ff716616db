.. ============================================================================
.. model_checks.rst : model checks of the transaction window
.. ============================================================================

====================================
Tanigawa-RMAP Ordering Model Checks
====================================

1 Models
========

The ordering and replay rules of the transaction window are checked by two
Murphi models before the window RTL is written. `rumur` generates a C
verifier from each model, which is compiled with ``gcc -O2 -mcx16`` and
explores every reachable state. ``make model`` runs every configuration in
section 4. It fails if a passing configuration finds an error, a deadlock or
no result within 300 s, or if a configuration that keeps a rule as first
planned no longer finds its fault.

The table lists the two models.

============================  ===============================================
Model                         Contents
============================  ===============================================
``rmap_admission.m``          Admission stages A1 and A2 cycle by cycle, the
                              A1 to A2 register, the entry table, dependency
                              masks, per-port reply queues, read-ahead and
                              staging page counts, the data CRC result with
                              cancel, AXI issue and completion, reply and
                              retirement, authorization commit and its
                              status mask
``rmap_messages.m``           Initiators, receive channels with headers and
                              payloads, admission, the AXI manager, a memory
                              controller that serves IDs in any order and
                              interleaves read beats, and the reply
                              sequencer, as single messages
============================  ===============================================

2 Admission pipeline model
==========================

2.1 Cycle
---------

One firing of the rule ``clock`` is one core clock cycle. Every decision in
it reads the state at the start of the cycle, and every update is written at
its end, so an entry written in cycle t is seen by the command compared in
cycle t+1. In one cycle the model does the following:

- A2 takes the command in the A1 register. It needs a free entry, the
  reservation of section 5, its pages, and the port's read-ahead cap. It
  grants the command, or returns it to its parser, or (rules as first
  planned) holds it.
- The dependency mask records every overlapping entry that is pending, less
  the entry that completes in this cycle and the entry that is cancelled in
  this cycle.
- A1 picks the next port round-robin and checks authorization with the
  configuration in force in that cycle.
- The lowest eligible entry issues its burst.
- At most one environment event occurs. It can be a write response, a read
  beat, the end of a write payload (CRC pass, or cancel), a reply leaving
  its port, or an authorization commit that takes effect at the end of the
  cycle.

2.2 Size
--------

The size is the smallest at which requests collide, and is given below.

=========================  ==================================================
Item                       Size
=========================  ==================================================
Ports                      2, round-robin arbiter
Window entries             3, states free, pending, done, no access
Address space              2 cells, one AXI beat each
Command shapes             cell 0, cell 1, both cells, zero length, and a
                           wrapping range (cell 1 then cell 0) for L1
Authorization ranges       range 0 (cell 0, always enabled), range 1 (both
                           cells, switched by each commit)
Read-ahead pages           4, at most 2 per port
Staging pages              2
Data values                8 names, renamed in order of first use
=========================  ==================================================

2.3 Configurations
------------------

Each configuration restricts the command alphabet so that the run stays
within 300 s. The rules are the same in all of them.

====================  =======================================================
Configuration         Commands and environment
====================  =======================================================
``order``             Reads and acknowledged writes of cell 0, cell 1 and
                      both cells, good data CRC
``cancel``            Reads and acknowledged writes of cell 0 and both
                      cells, data CRC good or bad
``zero``              Reads and writes of cell 0 and of zero length, writes
                      with and without a reply
``commit``            Reads and acknowledged writes of cell 0 and cell 1,
                      commits that switch range 1
``held``              Port 0's transmitter held off for good. Reads of
                      cell 0, both cells and zero length, acknowledged
                      writes of the same shapes
``wrap``              Reads and acknowledged writes of cell 0 and of the
                      wrapping range
====================  =======================================================

3 Message model
===============

Every rule of ``rmap_messages.m`` takes one message or makes one decision.
An initiator on each port sends a header and, for a write, a payload end
with a good or bad data CRC, and keeps at most two commands with replies
outstanding. The target admits a command atomically, with the same
dependency, page and reservation rules as the pipeline model. The AXI
manager issues an eligible entry's burst with the entry index as ID. The
memory controller writes memory and returns the write response, or returns
read beats one at a time, for any ID in any order. The reply sequencer sends
the head of a port's queue, and the initiator checks it on arrival.

A message that its receiver does not expect is an error. These are a write
response or read beat for an entry with no such burst outstanding, a read
beat that its burst does not hold, a payload end with no write receiving on
its port, a reply with no command outstanding or out of order, a reply
before its data or write response, and an AXI ID that is reused while its
burst is outstanding.

The size is 2 ports, 3 entries, 2 cells, 4 read-ahead pages (2 per port),
2 staging pages and 2 outstanding commands per initiator. The ``main``
configuration sends reads and writes of cell 0 and both cells with good and
bad data CRC. The ``spread`` configuration adds cell 1 and leaves out bad
data CRC.

4 Properties and results
========================

4.1 Properties
--------------

The properties below are checked in every reachable state, or at the event
named.

=================  ==========================================================
Class              Property
=================  ==========================================================
Ownership          An entry is allocated only when free. Each entry that
                   owes a reply is in exactly one queue, its own port's.
                   The payload that a parser receives belongs to a pending
                   write of that port. Free read-ahead and staging pages
                   plus pages held equal the total, and a page returned
                   twice is an error. No port holds more than 2 read-ahead
                   pages. An AXI ID belongs to a pending entry.
Data               Every read beat returns the value of the latest write to
                   that cell admitted before the read whose data CRC
                   passes. Memory is an array of two cells, and bursts of
                   different IDs complete in any order.
Order              A burst is issued only when no older overlapping entry is
                   still pending. Replies leave each port in the order of
                   admission, checked by the initiator with per-port tags in
                   the message model. In the pipeline model this order
                   follows from the per-port queue, whose ownership is
                   checked. Dependency bits point only at entries that are
                   not free.
Progress           From any state the traffic can stop, and the window must
                   then empty. With port 0's transmitter held off, port 1's
                   next command must be admitted. A state with no way out
                   is reported as a deadlock.
Commit             Every live entry whose authorization was checked before
                   the last commit is counted by the commit status mask.
=================  ==========================================================

The progress checks use two modes of the model. In Drain no new command is
presented, and in Probe only port 1 presents one. In both modes a command
that A2 cannot admit stays in the A1 register (for port 0 in Probe it still
returns), so a command that can never be admitted leaves the state with no
rule that changes it, and the verifier's deadlock check reports it.

4.2 Results
-----------

The runs below use the rules as adopted, on 15 threads. Every one reports
no error. The whole of ``make model``, the failing runs included, takes
about 10 minutes.

================  ================  ================  ===========
Run               States            Rules fired       Time (s)
================  ================  ================  ===========
admission order   7,100,840         36,396,900        90
admission cancel  4,008,944         20,178,840        47
admission zero    1,673,776         8,783,928         17
admission commit  12,515,984        79,693,952        139
admission held    3,582,674         17,916,186        37
admission wrap    497,264           2,511,120         4
messages main     13,669,948        46,475,558        47
messages spread   22,438,000        75,764,504        77
================  ================  ================  ===========

Each rule as first planned is kept in one further run, which must find its
fault. The table gives the property each run breaks and the case of
section 6 that records it.

========================  =================================  ======  ======
Run                       Property broken                    Case    Steps
========================  =================================  ======  ======
admission plan-cancel     dependency only on live entries    6.1     4
admission plan-commit     commit status mask                 6.2     2
admission plan-stall      deadlock, port 1 never admitted    6.3     5
admission plan-reserve    deadlock, port 1 never admitted    6.4     11
admission first-o2        dependency only on live entries    6.5     5
admission first-o4        deadlock, window never empties     6.6     4
admission first-l1        order of overlapping commands      6.7     4
messages first-o2         dependency only on live entries    6.5     6
messages first-reply      read reply before its data         6.8     5
messages first-retire     queued entry has retired           6.9     4
========================  =================================  ======  ======

5 Decisions for the specification
=================================

The models needed the decisions below. The specification must state each of
them.

1. The dependency mask is computed from the entry states at the start of
   the A2 cycle. It leaves out an entry whose last write response or last
   read beat is taken in that cycle, and an entry whose data CRC fails in
   that cycle. Refused and zero-length entries never count, and an entry
   never depends on a done entry.
2. A dependency bit clears only on the completion or cancel of its entry.
   Retirement does not clear bits, because with rule 1 no bit can still be
   set when its entry retires.
3. A write's value counts for later reads from its admission, provided its
   data CRC passes. A read admitted after a write whose CRC later fails
   returns the data of the write before it.
4. An overlapping read or write issues only after the older access's
   completion (write response, or last read beat). The memory controller
   must make a write visible to every read issued after its write response.
5. Authorization is checked in A1 with the configuration in force in that
   cycle. A commit takes effect at the end of its cycle, and a command in
   the A1 register then returns to its parser and is checked again. The
   commit status mask is the set of entries not free at the end of the
   commit's cycle, including an entry that A2 writes in that cycle.
6. A command that A2 cannot admit returns to its parser, and the
   round-robin pointer has already moved past its port, so the next cycle
   serves another port.
7. A port may take an entry only while the free entries outnumber the other
   ports that hold none. An entry in any state other than free counts as
   held, refused and zero-length entries included.
8. The read-ahead cap counts the pages of the port's read entries until
   each page is freed as its reply is sent. Staging pages return when the
   burst's write data has been read, or at once when the data CRC fails.
9. A command with a reply takes an entry even when it makes no memory
   access (zero length or refused). A command with neither a reply nor a
   memory access takes no entry and is granted at once.
10. A read's reply starts only when all its beats are in read-ahead, and a
    write's acknowledgment only after its write response or its CRC
    failure. An entry retires when its reply's last word has left, or at
    completion or cancel when no reply is requested. Its AXI ID is free for
    reuse only then.
11. Read beats of one burst arrive in address order. Beats of different IDs
    interleave in any order.
12. A zero-length command makes no AXI request at all. A burst with no
    beats would never complete (case 6.6).
13. An end address that carries out of the 40-bit space makes the command
    not authorized. The range compare never sees a wrapped range.

6 Counterexamples
=================

Each case is a trace found by the run named, summarised by cycle. Each case
becomes a directed test.

6.1 Cancel in the same cycle as admission
-----------------------------------------

Run ``admission plan-cancel``. The dependency mask left out only completing
entries.

1. Port 0's write W of both cells, data CRC bad, enters A1.
2. A2 writes W into entry 0 (pending). A1 takes port 1's read R of cell 0.
3. W's payload ends with a CRC failure while A2 compares R. R's mask keeps
   bit 0, and W becomes done.
4. W's error reply leaves and entry 0 retires. R's bit 0 points at a free
   entry and no event will clear it. R waits until a later command in
   entry 0 completes, and forever if that command overlaps R.

Test: a bad-CRC write on one port whose payload ends in the cycle in which
an overlapping read from another port is compared, then a command on each
port that reuses the entry.

6.2 Commit between A1 and A2
----------------------------

Run ``admission plan-commit``. A2 admitted the command in the A1 register
after a commit.

1. A1 checks port 0's command with the old configuration, and a commit takes
   effect at the end of the cycle.
2. A2 admits it into entry 0. The commit status mask was taken before entry
   0 existed, so the status shows every entry admitted before the commit as
   retired while this one is still pending.

Test: a write into range 1 that passes A1 in the cycle in which a commit
disables range 1. The write must be refused, and the status bit must stay
clear until every earlier entry has retired.

6.3 A2 held by a port at its read-ahead cap
-------------------------------------------

Run ``admission plan-stall``, port 0's transmitter held off. A2 held a command
that it could not admit.

1. Port 0's read of cell 0 is admitted (1 page), issues and completes. Its
   reply cannot leave.
2. Port 0's read of both cells enters A1 and reaches A2. It needs 2 more
   pages and would exceed the cap of 2.
3. A2 holds it for good, and port 1's commands are never taken by A1.

Test: with ``sf0_tx_ready`` low, port 0 reads until it holds 16 read-ahead
pages and then issues a fifth 1 KB read. Reads on ports 1 to 3 must
still be admitted.

6.4 One port takes every entry
------------------------------

Run ``admission plan-reserve``, port 0's transmitter held off. A port could
take the last free entry.

1. Port 0's read of both cells takes entry 0 and completes.
2. Port 1's write of cell 0 takes entry 1 and depends on entry 0 until that
   read completes.
3. Port 0's zero-length read takes entry 2 (no access).
4. Port 1's write completes, its acknowledgment leaves and entry 1 retires.
5. Port 0's next zero-length read, returned once, takes entry 1 while port
   1's read of cell 0 is returned for want of an entry. Every entry now
   belongs to port 0, whose replies cannot leave, so port 1 is never
   admitted.

Test: with ``sf0_tx_ready`` low, port 0 sends short reads until it holds
every entry it can. Ports 1 to 3 must each still have a command admitted.

6.5 Dependency on a finished entry (O2)
---------------------------------------

Run ``admission first-o2`` (a mask that also records done entries).

1. Port 0's read R1 of cell 0 is admitted into entry 0, issues and
   completes. Its reply has not left.
2. Port 0's read R2 of cell 0 is admitted into entry 1 and records entry 0,
   which is done. In the same cycle R1's reply leaves and entry 0 retires.
3. R2's bit 0 points at a free entry, and no event will clear it.

Run ``messages first-o2`` reaches the same fault through a cancel. Port
0's acknowledged write of cell 0 with a bad data CRC is admitted and
cancelled (done, reply owed). Port 1's read of cell 0 is then admitted and
records it. The write's error reply leaves, the entry retires, and the read's
bit points at a free entry.

Test: a 1 KB read, an overlapping write from another port while the read's
reply is still leaving, then a re-read. Also the same-cycle variant, with the
read's last beat in the cycle in which the write is compared.

6.6 Zero-length read makes an access (O4)
-----------------------------------------

Run ``admission first-o4`` (zero-length commands treated as accesses).

1. Port 1's zero-length read is admitted as a pending access and issues a
   burst with no beats.
2. No beat can ever arrive. The read never completes and port 1's queue
   never moves, so the window never empties.

Test: zero-length reads and writes, aligned and unaligned, with and without
replies, each followed by a normal command on the same port.

6.7 End address that wraps (L1)
-------------------------------

Run ``admission first-l1`` (a 40-bit end address, so the carry is lost).

1. Port 0's write W from cell 1 across the top of the space to cell 0 passes
   range 0, because its truncated end is cell 0. It waits for its payload.
2. Port 1's read R of cell 0 is compared with W as cells 1 to 0 and is found
   not to overlap.
3. R issues ahead of the older overlapping W.

Test: a write at 0xFF_FFFF_FFF0 of 32 bytes against a range at 0, and the
same write followed by a read of address 0 from another port. The write
must be refused.

6.8 Reply before its data
-------------------------

Run ``messages first-reply`` (a read's reply starts once its burst is out).

1. Port 1's read of cell 0 is admitted into entry 0 and issues its burst.
2. Its reply leaves at once, at the head of port 1's queue, before the beat
   has arrived. The initiator receives a reply whose data is not in
   read-ahead, and a later AXI error could not be reported.

Test: a memory model that delays the last beat of a read at the head of its
port's queue, and an AXI error on the last beat.

6.9 Entry retired at completion
-------------------------------

Run ``messages first-retire`` (an entry retires at completion even when its
reply is still owed).

1. Port 0's acknowledged write of cell 0 with a bad data CRC is admitted
   into entry 0.
2. The payload's CRC fails, the cancel finishes the entry and it retires at
   once.
3. The sequencer finds a retired entry at the head of port 0's queue. Had a
   new command taken entry 0, port 0 would have sent that command's reply
   in place of the error reply.

Test: a read whose reply is held back by ``sf*_tx_ready`` while other
commands reuse entries, and then the reply's contents checked.

7 What the models leave out
===========================

The models leave out the items below. The testbench covers them.

- The sequencer's start rate and priority classes, and the six-cycle
  acknowledgment latency.
- A reply takes one step. The cycles between its start and its last word
  do not change the window.
- At most one environment event occurs per cycle, so two completions, or a
  completion and a cancel, never fall in the same cycle. Rule 1 of section 5
  treats each entry alone, so this hides no case of the rule.
- The AXI manager issues the lowest eligible entry at once, one burst a
  cycle. Bursts split at 4 KB, the ready signals of the address and data
  channels, and ``axi_rresp`` and ``axi_bresp`` errors are not modelled.
- Commands are 1 or 2 beats long. Receive line assemblers, the staging write
  arbiter and the funnels are left out, and the staging of the last line is
  merged into the end of the payload.
- Two of the eight authorization ranges are modelled, with read and write
  enables together.
- The ECO admission rule, the APB crossing and resets are left out.
- Each configuration of section 2.3 uses part of the command alphabet. No
  single run has every command together with commits and a held
  transmitter, because such a run does not finish within 300 s.
- The message model has no authorization, commit, zero-length command or
  held transmitter. Those are in the pipeline model.
