// =============================================================================
// block_pg_cut.v : supply netlist with the VGND pin of flop1 cut
// =============================================================================

module block (VGND,
    VPWR,
    clk,
    d,
    q,
    scan_in,
    scan_out);
 inout VGND;
 inout VPWR;
 input clk;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;

 sky130_fd_sc_hd__conb_1 tie (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR),
    .HI(net1));
 sky130_fd_sc_hd__sdfxtp_1 flop0 (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR),
    .CLK(clk),
    .D(d),
    .SCD(scan_in[0]),
    .SCE(net1),
    .Q(net2));
 sky130_fd_sc_hd__sdfxtp_1 flop1 (.VGND(),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR),
    .CLK(clk),
    .D(net2),
    .SCD(scan_in[1]),
    .SCE(net1),
    .Q(scan_out[1]));
 sky130_fd_sc_hd__buf_2 out0 (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR),
    .A(net2),
    .X(q));
 sky130_fd_sc_hd__buf_2 out1 (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR),
    .A(net2),
    .X(scan_out[0]));
 sky130_sram_2kbyte_1rw1r_32x512_8 sram (.clk0(clk),
    .clk1(clk),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 (.VGND(VGND),
    .VPWR(VPWR));
 sky130_fd_sc_hd__fill_1 FILLER_0 (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
endmodule
