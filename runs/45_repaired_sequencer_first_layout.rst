=================================================
45 Repaired reply sequencer, stopped at the tree
=================================================

``make gds feed-points`` in a clone at commit 23541eb whose build folder
began empty, eight threads. The flow's synthesis gave 76,848 cells (run 34: 76,336).
Placement read -0.22 ns at ss, much as before, but the tree stage's repair
ended far from its usual figure::

   0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -2.913 | -338.4 | -701.9 | 1205 | bready_hold$_DFF_PN0_/D
final |  4 | 596 | 125 | 1 | 64 | +0.1% | -1.267 |  -78.2 |   -1.4 |    7 | bready_hold$_DFF_PN0_/D
[WARNING RSZ-0062] Unable to repair all setup violations.

Run 31 left -0.37 ns at this stage. The path on the balanced tree, timed at
ss with placement parasitics, starts at a head pointer of the sequencer,
passes its 12-to-1 entry mux, a chain of five wire buffers, the start pick
and four more wire buffers into ``bready_hold`` near the AXI manager::

   3.750 ^ u_reply.head[2][1]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   7.379 ^ _062447_/Y (sky130_fd_sc_hd__nor3_4)
   8.879 ^ wire5616/X (sky130_fd_sc_hd__buf_6)
  13.936 v _062678_/Y (sky130_fd_sc_hd__nand2_4)
  15.295 v _122038_/Y (sky130_fd_sc_hd__nand3b_4)
  16.742 v wire4032/X (sky130_fd_sc_hd__buf_12)
  -1.051   slack (VIOLATED)

The hold term masked each waiting reply with the start pick of the same
cycle, so the pick, which itself follows the heads' readiness, lay on the
path. Commit f840898 registers the hold from the waiting replies alone, so
it lasts one cycle longer after such a reply starts, and the bench passes
with it. The run was stopped in global routing and laid out again from an
empty folder (run 46). Its databases were not kept, so there is no layout
picture.

==============================  ===========  ===========
Figure                          Run 31       Run 45
==============================  ===========  ===========
Setup at placement, ss          not noted    -0.22 ns
Setup at the tree stage, ss     -0.37 ns     -1.27 ns
==============================  ===========  ===========
