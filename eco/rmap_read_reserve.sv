// =============================================================================
// rmap_read_reserve.sv : new logic of the read-ahead reserve ECO
// =============================================================================

// The logic that eco/rtl.patch adds, cut at points of the base netlist: the
// outputs of registers, the next state of the register whose function the
// patch widens, and the clear term of the read-ahead claim in the A2 grant.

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

  // read-ahead free count (register outputs)
  input  logic [5:0]  read_ahead_free,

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
  logic reserve_armed;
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

  // reserve flag of the page allocator: the enable of the cycle before and
  // the registered count, as the patched page manager forms it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_armed <= 1'b0;
    end else begin
      reserve_armed <= cfg_read_reserve;
    end
  end

  assign ra_reserve = reserve_armed && (read_ahead_free <= 6'(RESERVE_PAGES));

  // admission term
  assign reserve_blocks  = ra_reserve && (a1_pages != 3'd0) &&
                           !(oldest_reply_valid && (oldest_reply_port == a1_port));
  assign claim_clear_eco = claim_clear && !reserve_blocks;

endmodule
