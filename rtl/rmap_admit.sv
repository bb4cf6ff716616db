// =============================================================================
// rmap_admit.sv : admission stage A1, port arbiter and authorization
// =============================================================================

module rmap_admit
  import rmap_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 16,
  localparam int IW           = $clog2(WINDOW_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // descriptors of the four parsers
  input  logic [3:0]          cmd_valid,
  input  logic [3:0]          cmd_write,
  input  logic [3:0]          cmd_reply,
  input  logic [31:0]         cmd_instruction,
  input  logic [31:0]         cmd_status,
  input  logic [31:0]         cmd_target,
  input  logic [31:0]         cmd_initiator,
  input  logic [63:0]         cmd_transaction,
  input  logic [383:0]        cmd_reply_address,
  input  logic [7:0]          cmd_reply_words,
  input  logic [159:0]        cmd_address,
  input  logic [163:0]        cmd_end,
  input  logic [43:0]         cmd_length,
  output logic [3:0]          cmd_grant,
  output logic                cmd_refused,
  output logic [IW-1:0]       cmd_entry,

  // authorization ranges
  input  logic [319:0]        range_base,
  input  logic [319:0]        range_limit,
  input  logic [7:0]          range_read_enable,
  input  logic [7:0]          range_write_enable,
  input  logic                commit,

  // stage A1
  output logic                a1_valid,
  output logic [1:0]          a1_port,
  output logic                a1_write,
  output logic                a1_reply,
  output logic                a1_refused,
  output logic                a1_access,
  output logic [7:0]          a1_status,
  output logic [39:0]         a1_address,
  output logic [39:0]         a1_end,
  output logic [10:0]         a1_length,
  output logic [2:0]          a1_pages,
  output logic [7:0]          a1_instruction,
  output logic [7:0]          a1_target,
  output logic [7:0]          a1_initiator,
  output logic [15:0]         a1_transaction,
  output logic [95:0]         a1_reply_address,
  output logic [1:0]          a1_reply_words,

  // outcome of stage A2
  input  logic                a2_grant,
  input  logic [IW-1:0]       a2_entry,

  output logic                event_refused
);

  // ===========================================================================
  // Active ranges
  // ===========================================================================

  // The active copy is loaded from the shadow registers in the commit cycle
  // through one clock gate. The gate also opens in reset, as in the register
  // block, so that the enables are reset on a clock edge.

  logic         range_clock;
  logic [319:0] active_base;
  logic [319:0] active_limit;
  logic [7:0]   active_read_enable;
  logic [7:0]   active_write_enable;

  rmap_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (range_clock)
  );

  always_ff @(posedge range_clock) begin
    active_base  <= range_base;
    active_limit <= range_limit;
  end

  always_ff @(posedge range_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_read_enable  <= 8'd0;
      active_write_enable <= 8'd0;
    end else begin
      active_read_enable  <= range_read_enable;
      active_write_enable <= range_write_enable;
    end
  end

  // ===========================================================================
  // Port arbiter
  // ===========================================================================

  // The round-robin choice is registered one cycle ahead of A1, so A1 takes
  // most descriptor fields by a one-hot select. A port is skipped while it is
  // selected, in A1, or in the cycle its grant is shown to its parser,
  // because its descriptor is still valid then.

  logic [1:0] pointer;
  logic [3:0] eligible;
  logic [3:0] choice;
  logic [1:0] choice_port;
  logic [3:0] pick;
  logic [1:0] pick_port;
  logic       pick_any;
  logic [3:0] a1_select;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      eligible[port] = cmd_valid[port] && !cmd_grant[port] && !pick[port] && !a1_select[port];
    end
  end

  always_comb begin
    choice      = 4'd0;
    choice_port = 2'd0;
    for (int step = PORTS - 1; step >= 0; step--) begin
      logic [1:0] port;
      port = pointer + 2'(step);
      if (eligible[port]) begin
        choice      = 4'd1 << port;
        choice_port = port;
      end
    end
  end

  // The address and end of the chosen command are copied with the pick, so
  // the range check in A1 starts from flops instead of a mux by the pick. The
  // copy equals the parser's fields in A1, because a port is chosen only
  // while its grant is low and its parser holds the descriptor until it sees
  // the grant.

  logic [39:0] choice_address;
  logic [39:0] choice_end;
  logic [39:0] pick_address;
  logic [39:0] pick_end;

  always_comb begin
    choice_address = 40'd0;
    choice_end     = 40'd0;
    for (int port = 0; port < PORTS; port++) begin
      if (choice[port]) begin
        choice_address = choice_address | cmd_address[40*port +: 40];
        choice_end     = choice_end     | cmd_end[41*port +: 40];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer      <= 2'd0;
      pick         <= 4'd0;
      pick_port    <= 2'd0;
      pick_address <= 40'd0;
      pick_end     <= 40'd0;
    end else begin
      if (choice != 4'd0) begin
        pointer <= choice_port + 2'd1;
      end
      pick         <= choice;
      pick_port    <= choice_port;
      pick_address <= choice_address;
      pick_end     <= choice_end;
    end
  end

  assign pick_any = (pick != 4'd0);

  // ===========================================================================
  // Picked descriptor
  // ===========================================================================

  logic        pick_write;
  logic        pick_reply;
  logic [7:0]  pick_status;
  logic [10:0] pick_length;

  always_comb begin
    pick_write  = 1'b0;
    pick_reply  = 1'b0;
    pick_status = 8'd0;
    pick_length = 11'd0;
    for (int port = 0; port < PORTS; port++) begin
      if (pick[port]) begin
        pick_write  = pick_write  | cmd_write[port];
        pick_reply  = pick_reply  | cmd_reply[port];
        pick_status = pick_status | cmd_status[8*port +: 8];
        pick_length = pick_length | cmd_length[11*port +: 11];
      end
    end
  end

  // ===========================================================================
  // Authorization
  // ===========================================================================

  // Bit 40 of the end is not looked at here, since the parser has already
  // refused a command that passes the top of the address space.

  logic [7:0] in_range;
  logic       authorized;

  always_comb begin
    for (int range = 0; range < RANGES; range++) begin
      logic enabled;
      enabled = pick_write ? active_write_enable[range] : active_read_enable[range];
      in_range[range] = enabled &&
                      (active_base[40*range +: 40] <= pick_address) &&
                      (pick_end <= active_limit[40*range +: 40]);
    end
  end

  assign authorized = (in_range != 8'd0);

  // ===========================================================================
  // Pages needed
  // ===========================================================================

  // A command of L bytes at A ends in line (A mod 16 + L - 1) / 16 of its
  // first page, so it needs that line index over 16, plus one, pages. The
  // count is formed per port ahead of the pick to keep the adder off the
  // arbiter path.

  logic [11:0] port_pages;
  logic [2:0]  pick_pages;
  logic        pick_refused;
  logic [7:0]  pick_final_status;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [2:0] last_page;
      last_page = 3'(({7'd0, cmd_address[40*port +: 4]} + cmd_length[11*port +: 11] - 11'd1) >> 8);
      port_pages[3*port +: 3] = (cmd_length[11*port +: 11] == 11'd0) ? 3'd0 : last_page + 3'd1;
    end
  end

  always_comb begin
    pick_pages = 3'd0;
    for (int port = 0; port < PORTS; port++) begin
      if (pick[port]) begin
        pick_pages = pick_pages | port_pages[3*port +: 3];
      end
    end
  end

  assign pick_refused      = (pick_status != STATUS_OK) || !authorized;
  assign pick_final_status = (pick_status != STATUS_OK) ? pick_status
                           : (authorized ? STATUS_OK : STATUS_NOT_ALLOWED);

  // ===========================================================================
  // A1 register
  // ===========================================================================

  // A commit drops the command that it finds picked, and the one in A1 is
  // not granted by A2 in that cycle, so both are checked again on the new
  // ranges.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid   <= 1'b0;
      a1_select  <= 4'd0;
      a1_port    <= 2'd0;
      a1_write   <= 1'b0;
      a1_reply   <= 1'b0;
      a1_refused <= 1'b0;
      a1_access  <= 1'b0;
      a1_status  <= 8'd0;
      a1_address <= 40'd0;
      a1_end     <= 40'd0;
      a1_length  <= 11'd0;
      a1_pages   <= 3'd0;
    end else begin
      a1_valid   <= pick_any && !commit;
      a1_select  <= commit ? 4'd0 : pick;
      a1_port    <= pick_port;
      a1_write   <= pick_write;
      a1_reply   <= pick_reply;
      a1_refused <= pick_refused;
      a1_access  <= !pick_refused && (pick_pages != 3'd0);
      a1_status  <= pick_final_status;
      a1_address <= pick_address;
      a1_end     <= pick_end;
      a1_length  <= pick_length;
      a1_pages   <= pick_pages;
    end
  end

  // ===========================================================================
  // Descriptor fields for the entry
  // ===========================================================================

  // The parser holds its descriptor until the grant, so these are selected
  // by the A1 port instead of being copied into A1.

  always_comb begin
    a1_instruction   = cmd_instruction[8*a1_port +: 8];
    a1_target        = cmd_target[8*a1_port +: 8];
    a1_initiator     = cmd_initiator[8*a1_port +: 8];
    a1_transaction   = cmd_transaction[16*a1_port +: 16];
    a1_reply_address = cmd_reply_address[96*a1_port +: 96];
    a1_reply_words   = cmd_reply_words[2*a1_port +: 2];
  end

  // ===========================================================================
  // Grant to the parsers
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_grant     <= 4'd0;
      cmd_refused   <= 1'b0;
      cmd_entry     <= '0;
      event_refused <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        cmd_grant[port] <= a2_grant && (a1_port == 2'(port));
      end
      cmd_refused   <= a1_refused;
      cmd_entry     <= a2_entry;
      event_refused <= a2_grant && a1_refused;
    end
  end

endmodule
