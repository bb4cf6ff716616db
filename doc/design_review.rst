===========================
Tanigawa-RMAP Design Review
===========================

1 Method
========

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. They worked concrete cases
through it (area and tracks against the floorplan, budgets across boundaries
and corners, clock, power and the design's own hazards) and reported only
faults that they could show with a failing case. The plan was then fixed.
The later changes to admission, ordering and reset were reviewed the same way,
and their cases are R1 to R6. The starvation cases of the read-reserve rule
of the ECO revision (L5) were worked through on its RTL and bench, and are E1
to E3.

2 Findings
==========

A finding is serious when its case breaks a requirement or loses data, and
minor when it misstates a budget or a figure. The findings, their fixes and
what covers them are listed below. Bench runs are runs of the top-level
testbench (``+test=<name>``). A model run is a run of ``make model``
(Tanigawa-RMAP Ordering Model Checks, section 4.2) that keeps a rule as first
planned and must still find its fault, and its counterexample is a directed
case of the bench run named with it. The results of every run named here are
recorded in the runs table, and a run marked planned has not been made yet.

====  ==============================================  ==========  ==============================================  ================================
ID    Failing case                                    Severity    Fix, or reason for none                         Covered by
====  ==============================================  ==========  ==============================================  ================================
O1    Four ports send acknowledged 4-byte writes      serious     ``axi_bready`` takes at most one response       ``ack_latency``, ``workload``
      whose responses arrive in four consecutive                  every two cycles, acknowledgments go ahead of
      cycles. With a four-stage path and one reply                read replies, and the bound applies to every
      start every two cycles, the last leaves seven               acknowledgment at the head of its queue.
      cycles after its response.

O2    A read's beats are done but its reply still     serious     A command depends only on pending entries,      ``ordering``, with the
      holds the entry. An overlapping write                       not on one completing in the same cycle, and    counterexample of model runs
      admitted then waits for a completion that                   never on zero-length or refused entries.        ``admission:first-o2`` and
      never comes, and after entry reuse two                                                                      ``messages:first-o2`` as a
      commands wait for each other.                                                                               directed case

O3    Four ports end short writes in lockstep, and    serious     A write issues only after its last staging      ``ordering``, ``random``
      the AXI write data reads the last port's line               line is in the macro. A read reply starts only
      before the staging arbiter has written it. A                when all its data is in read-ahead.
      read reply that starts early overtakes
      interleaved read data.

O4    A zero-length aligned read needs no line,       serious     A zero-length command makes no access, takes    ``commands``, and ``ordering``
      gets no burst or a 256-beat one, never                      no pages or dependencies, and gets its normal   with the counterexample of
      completes and blocks its port's replies.                    reply.                                          model run ``admission:first-o4``
                                                                                                                  as a directed case

O5    Throughput summed over the ports passes with    minor       The goal is the lowest port's rate, 950 words   ``workload``
      one port at 850 words per 1,000 cycles.                     per 1,000 cycles each way.

L1    A 32-byte write at 0xFF_FFFF_FFF0 ends at       serious     The end address is a 41-bit sum, and a carry    ``authorization``, and
      0x00_0000_000F in 40 bits, passes a range                   refuses the command with status 10.             ``ordering`` with the
      based at 0 and misses its dependency on an                                                                  counterexample of model run
      older write to 0x0.                                                                                         ``admission:first-l1`` as a
                                                                                                                  directed case

L2    A core reset just before the ``pclk`` edge      serious     The held address, data, direction and read      ``core_reset``, ``apb_reset``,
      that ends a read returns zero data without                  data have no reset and load only while their    ``reset_random``
      an error. An APB reset just before the                      request or acknowledge is low. The windows
      ``clk`` edge that performs a write changes                  around ``rst_n`` are specified.
      the held address and data.

L3    A core reset in mid-reply leaves the lane       serious     ``rst_n`` is the core reset shared with the     ``core_reset``
      controller with an open packet that the next                memory controller and the lane controllers'
      reply extends. A reset in mid-write lets a                  virtual-channel interfaces, as the
      command hidden in the payload execute.                      integration notes require.

L4    An AXI read error on a late beat arrives        serious     A read reply starts only when all its data is   ``axi_errors``, ``workload``
      after the reply header has left with status                 in read-ahead, and its status reports the
      0, so bad data carries a good data CRC.                     error. The throughput goal is kept with it.

L5    Under the later read-reserve rule, three        serious,    None to the rule, which is the customer's.      E1 and E2, runs of the ECO
      ports streaming 1 KB reads keep four or fewer   later                                                       revision's bench
      pages free and a one-page read of a port        revision    The 16-page port cap bounds the second case,
      with no outstanding reply waits for as long                 and the first is a stated outcome of the
      as they run. A port held off on transmit                    rule.
      becomes the oldest and takes the last pages.

L6    Cycles with the port's transmitter not ready    minor       Only cycles with ``sf<n>_tx_ready`` high are    ``ack_latency``,
      count against the six-cycle bound.                          counted.                                        ``backpressure``

L7    An APB access in the first ``pclk`` cycle       minor       The window after ``rst_n`` rises is             ``core_reset``
      after ``rst_n`` rises fails, because the                    specified.
      synchronized reset state is still set.

L8    A 40-bit limit takes two APB writes, and        minor       Shadow ranges take effect together on one       ``authorization``
      between them a range covers far more than                   commit, and COMMIT_RETIRED shows when older
      either setting.                                             commands have retired.

L9    Shift constraints with related 40 ns clocks     minor       The shift constraints keep every crossing       timing in shift mode (sign-off
      time the crossings at the scan flops' data                  exception of func.                              timing check)
      pins as synchronous and show false hold
      violations.

B1    With the parsers in the north band, about       serious     The SpaceFibre logic and parsers move to the    global route on the first placed
      876 descriptor and 96 other signals cross                   west end of the central region. Only the        database, overflow at the macro
      the staging row, which offers about 723                     staging write bus and read addresses cross      rows, and the crossing count of
      vertical tracks.                                            the staging row, and only the APB handshake     the Tanigawa-RMAP Floorplan,
                                                                  and read-ahead signals the other.               section 4.2 (count made, run 05:
                                                                                                                  97 of 184 tracks at most; global
                                                                                                                  route runs 09 and 12: no overflow)

B2    ``addr1[2:8]`` of the macro lie on its east     minor       The specification says so, and the wires are    the floorplan check against the
      side and ``din0`` edge, not on the read side                counted in the gaps.                            macro LEF (``make
      that faces the central region.                                                                              check-floorplan``, run 02 and
                                                                                                                  every CI run)

B3    A scan flop's clock to Q and setup at ss take   minor       The A2 budget is about 11.0 ns.                 placed timing at ss_100C_1v60
      1.2 to 1.35 ns, not 1.0 ns, which overstates                                                                in func (run 05: -0.31 ns, A2
                                                                                                                  loop about +0.02 ns; routed
      the A2 budget.                                                                                              in run 12: -0.70 ns at A1,
                                                                                                                  ``a1_access``)

R1    A write is cancelled by a data error in the     serious     Entries cancelled in the admission cycle are    ``ordering``, with the
      cycle an overlapping command is admitted. The               excluded like completing ones.                  counterexample of model run
      new command records it after the cancel, and                                                                ``admission:plan-cancel`` as a
      its bit never clears.                                                                                       directed case

R2    A command checked in A1 against the old         serious     A command in A1 when a commit takes effect      ``authorization``, with the
      ranges is admitted after a commit, so                       goes back to its parser and is checked again.   counterexample of model run
      COMMIT_RETIRED can rise before its write                                                                    ``admission:plan-commit`` as a
      reaches memory.                                                                                             directed case

R3    One port with its transmitter held off takes    serious     Each port keeps one entry within reach, and a   ``backpressure``, with the
      every window entry, or its command waiting                  command that cannot be admitted goes back to    counterexamples of model runs
      for pages stalls A2 for every port.                         its parser.                                     ``admission:plan-stall`` and
                                                                                                                  ``admission:plan-reserve`` as
                                                                                                                  directed cases

R4    An acknowledgment released from behind a        serious     Acknowledgments whose response arrived at the   ``ack_latency``
      read reply takes the sequencer's slot and                   head go first, and ``axi_bready`` stays low
      pushes another port's newly arrived                         while an older ready acknowledgment waits.
      acknowledgment past six cycles.

R5    No reset was stated for the configuration       serious     ``rst_n`` resets them and the ranges,           ``core_reset``, ``apb_reset``
      registers and ranges, so a core reset left                  ``presetn`` does not, and software reloads
      them at old or unknown values.                              them after a core reset.

R6    The later read-reserve rule needs the port of   serious,    This revision registers that port with a        ``commands`` (reads STATUS), the 
      the oldest outstanding reply, but the plan      later       valid bit and shows both in STATUS.             rule belongs to the later
      kept the oldest entry, which may owe no         revision                                                    revision
      reply.

E1    Under the read-reserve rule of the ECO          serious,    None to the rule, which is the customer's,      ``reserve_streams`` (rule on)
      revision, ports 0 to 2 stream 1 KB reads and    ECO         and a stated outcome (Tanigawa-RMAP             and ``reserve_off`` (rule off)
      keep four or fewer pages free, and the claim    revision    Specification, section 10.1). The claims
      of a read short of pages passes among them.                 pass among the streaming ports, so the read
      A one-page read of port 3, which holds no                   of port 3 goes in only after their last
      reply, waits until their last read is                       read: 2,195 cycles in the run, against 225
      admitted.                                                   with the rule off.

E2    Port 0, held off on transmit, holds the         serious,    The 16-page port cap stops port 0 at the        ``reserve_held_off``
      oldest reply and takes the last four pages.     ECO         last pages, and the other ports' reads go in
      The other ports' reads wait while four or       revision    once the other replies have freed more than
      fewer are free, and without a cap port 0                    four pages (after 335 words of port 1 in the
      would take each page as it is freed.                        run).

E3    A read of port 2, short of pages, claims the    minor,      None: the claim keeps a port from losing        ``reserve_rule``
      next ones. While four or fewer are free the     ECO         every release (run 10) and goes first, and
      rule holds it and its claim holds the           revision    the holder waits only until more than four
      holder's read, so no read takes pages until                 pages are free. Stated as outcome 3 in the
      more than four are free.                                    specification, section 10.1.
====  ==============================================  ==========  ==============================================  ================================
