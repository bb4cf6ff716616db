// =============================================================================
// rmap_read_reserve.sv : new logic of the read-ahead reserve ECO
// =============================================================================

// The logic that eco/rtl.patch adds, cut at points of the base netlist: the
// outputs of registers, the next state of registers whose function the patch
// widens, and the clear term of the read-ahead claim in the A2 grant.

module rmap_read_reserve
  import rmap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:2] reg_address,
  input  logic        reg_wdata_enable,
  input  logic        rdata_enable_next,
  output logic        rdata_enable_eco,

  // read-ahead free count
  input  logic [5:0]  read_ahead_free_next,

  // stage A2
  input  logic [2:0]  a1_pages,
  input  logic [1:0]  a1_port,
  input  logic        oldest_reply_valid,
  input  logic [1:0]  oldest_reply_port,
  input  logic        claim_clear,
  output logic        claim_clear_eco
);

  localparam logic [5:0] WORD_CONFIG = 6'h01;

  logic cfg_read_reserve;
  logic ra_reserve;
  logic config_select;
  logic reserve_blocks;

  // CONFIG bit 16
  assign config_select = reg_valid && (reg_address[11:8] == 4'd0) && (reg_address[7:2] == WORD_CONFIG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_read_reserve <= 1'b1;
    end else if (config_select && reg_write) begin
      cfg_read_reserve <= reg_wdata_enable;
    end
  end

  // A read of CONFIG loads 0 into reg_rdata[16] in the base, so the bit is
  // ORed into that register's next state.
  assign rdata_enable_eco = rdata_enable_next || (config_select && cfg_read_reserve);

  // reserve flag of the page allocator
  logic reserve_clear;
  logic reserve_next;

  if (RESERVE_PAGES != 4) begin : g_reserve_pages
    $error("rmap_read_reserve: the flag's last gate is cut for RESERVE_PAGES = 4");
  end

  // Bit 0 of the free count's next state settles last in the base (the
  // count's increment), so it enters the flag's last gate, a kit cell kept by
  // name. The flag is set when the count is at most 4: bits 5 to 3 clear, and
  // bit 2 only with bits 1 and 0 clear.
  assign reserve_clear = !cfg_read_reserve ||
                         (read_ahead_free_next[5:3] != 3'd0) ||
                         (read_ahead_free_next[2] && read_ahead_free_next[1]);

  sky130_fd_sc_hd__a21oi_1 u_reserve_last (
    .A1 (read_ahead_free_next[2]),
    .A2 (read_ahead_free_next[0]),
    .B1 (reserve_clear),
    .Y  (reserve_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_reserve <= 1'b0;
    end else begin
      ra_reserve <= reserve_next;
    end
  end

  // admission term
  assign reserve_blocks  = ra_reserve && (a1_pages != 3'd0) &&
                           !(oldest_reply_valid && (oldest_reply_port == a1_port));
  assign claim_clear_eco = claim_clear && !reserve_blocks;

endmodule
