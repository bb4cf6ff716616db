// =============================================================================
// rmap_axi.sv : AXI4 manager for staging and read-ahead
// =============================================================================

module rmap_axi
  import rmap_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 16,
  localparam int IW           = $clog2(WINDOW_DEPTH)
) (
  input  logic            clk,
  input  logic            rst_n,

  // Issue from the window
  input  logic            issue_valid,
  output logic            issue_ready,
  input  logic [IW-1:0]   issue_entry,
  input  logic            issue_write,
  input  logic [39:0]     issue_address,
  input  logic [39:0]     issue_end,
  input  logic [24:0]     issue_pages,

  // Completion
  output logic            done_valid,
  output logic [IW-1:0]   done_entry,
  output logic            done_write,
  output logic            done_error,
  output logic            event_axi_error,

  // Write response taken in the cycle before its completion
  output logic            response_valid,
  output logic [IW-1:0]   response_id,

  // Staging read port
  output logic            stg_read_valid,
  output logic [8:0]      stg_read_line,
  input  logic [127:0]    stg_read_data,
  output logic            stg_free_valid,
  output logic [4:0]      stg_free_page,

  // Read-ahead write port
  output logic            ra_write_valid,
  output logic [8:0]      ra_write_line,
  output logic [127:0]    ra_write_data,

  // Write response pacing from the reply sequencer
  input  logic            bready_hold,

  // AXI4 write address
  output logic [IW-1:0]   axi_awid,
  output logic [39:0]     axi_awaddr,
  output logic [7:0]      axi_awlen,
  output logic            axi_awvalid,
  input  logic            axi_awready,

  // AXI4 write data
  output logic [127:0]    axi_wdata,
  output logic [15:0]     axi_wstrb,
  output logic            axi_wlast,
  output logic            axi_wvalid,
  input  logic            axi_wready,

  // AXI4 write response
  input  logic [IW-1:0]   axi_bid,
  input  logic [1:0]      axi_bresp,
  input  logic            axi_bvalid,
  output logic            axi_bready,

  // AXI4 read address
  output logic [IW-1:0]   axi_arid,
  output logic [39:0]     axi_araddr,
  output logic [7:0]      axi_arlen,
  output logic            axi_arvalid,
  input  logic            axi_arready,

  // AXI4 read data
  input  logic [IW-1:0]   axi_rid,
  input  logic [127:0]    axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,
  input  logic            axi_rvalid,
  output logic            axi_rready
);

  localparam int ADDRESS_SLICE_BITS = IW + 36 + 8;
  localparam int W_FIFO_DEPTH       = 4;
  localparam int W_BEAT_BITS        = 128 + 16 + 1;

  // ===========================================================================
  // Command register and burst split
  // ===========================================================================

  logic            command_valid;
  logic            command_second;
  logic [IW-1:0]   command_entry;
  logic            command_write;
  logic [39:0]     command_address;
  logic [39:0]     command_end;
  logic [24:0]     command_pages;

  logic            command_split;
  logic [7:0]      first_length;
  logic [7:0]      burst_length;
  logic [35:0]     burst_line;
  logic            burst_push;
  logic            command_finish;
  logic            slice_ready [2];
  logic            descriptor_room;

  // A burst never crosses 4 KB and a command spans at most 1 KB, so bit 12 tells the split
  assign command_split = command_address[12] ^ command_end[12];
  assign first_length  = command_split ? ~command_address[11:4] : command_end[11:4] - command_address[11:4];
  assign burst_length  = command_second ? command_end[11:4] : first_length;
  assign burst_line    = command_second ? {command_end[39:12], 8'h00} : command_address[39:4];

  assign burst_push     = command_valid
                        && slice_ready[command_write ? 0 : 1]
                        && (!command_write || command_second || descriptor_room);
  assign command_finish = burst_push && (command_second || !command_split);
  assign issue_ready    = !command_valid || command_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid  <= 1'b0;
      command_second <= 1'b0;
    end else begin
      if (issue_valid && issue_ready) begin
        command_valid  <= 1'b1;
        command_second <= 1'b0;
      end else if (command_finish) begin
        command_valid  <= 1'b0;
        command_second <= 1'b0;
      end else if (burst_push) begin
        command_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_ready) begin
      command_entry   <= issue_entry;
      command_write   <= issue_write;
      command_address <= issue_address;
      command_end     <= issue_end;
      command_pages   <= issue_pages;
    end
  end

  // ===========================================================================
  // Address slices, AW (0) and AR (1)
  // ===========================================================================

  logic [ADDRESS_SLICE_BITS-1:0] slice_in;
  logic [ADDRESS_SLICE_BITS-1:0] slice_out   [2];
  logic [ADDRESS_SLICE_BITS-1:0] slice_skid  [2];
  logic                          slice_valid [2];
  logic                          slice_full  [2];
  logic                          slice_taken [2];
  logic                          slice_push  [2];

  assign slice_in       = {command_entry, burst_line, burst_length};
  assign slice_taken[0] = axi_awready;
  assign slice_taken[1] = axi_arready;
  assign slice_push[0]  = burst_push && command_write;
  assign slice_push[1]  = burst_push && !command_write;

  for (genvar c = 0; c < 2; c++) begin : g_address_slice
    assign slice_ready[c] = !slice_full[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_valid[c] <= 1'b0;
        slice_full[c]  <= 1'b0;
      end else if (slice_valid[c] && !slice_taken[c]) begin
        if (slice_push[c]) begin
          slice_full[c] <= 1'b1;
        end
      end else begin
        slice_valid[c] <= slice_full[c] || slice_push[c];
        slice_full[c]  <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slice_valid[c] && !slice_taken[c]) begin
        if (slice_push[c]) begin
          slice_skid[c] <= slice_in;
        end
      end else if (slice_full[c]) begin
        slice_out[c] <= slice_skid[c];
      end else if (slice_push[c]) begin
        slice_out[c] <= slice_in;
      end
    end
  end

  assign axi_awvalid = slice_valid[0];
  assign axi_awid    = slice_out[0][ADDRESS_SLICE_BITS-1 -: IW];
  assign axi_awaddr  = {slice_out[0][43:8], 4'h0};
  assign axi_awlen   = slice_out[0][7:0];
  assign axi_arvalid = slice_valid[1];
  assign axi_arid    = slice_out[1][ADDRESS_SLICE_BITS-1 -: IW];
  assign axi_araddr  = {slice_out[1][43:8], 4'h0};
  assign axi_arlen   = slice_out[1][7:0];

  // ===========================================================================
  // Write data descriptors, one per write command in AW order
  // ===========================================================================

  localparam int DESCRIPTOR_BITS = 25 + 4 + 4 + 7 + 7 + 1;

  logic [DESCRIPTOR_BITS-1:0] descriptor      [2];
  logic [1:0]                 descriptor_count;
  logic                       descriptor_head;
  logic                       descriptor_tail;
  logic                       descriptor_push;
  logic                       descriptor_pop;
  logic [DESCRIPTOR_BITS-1:0] descriptor_in;
  logic [6:0]                 command_last_beat;

  assign command_last_beat = command_end[10:4] - command_address[10:4];
  assign descriptor_room   = descriptor_count != 2'd2;
  assign descriptor_push   = burst_push && command_write && !command_second;
  assign descriptor_in     = {command_pages, command_address[3:0], command_end[3:0],
                              command_last_beat, first_length[6:0], command_split};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_count <= 2'd0;
      descriptor_head  <= 1'b0;
      descriptor_tail  <= 1'b0;
    end else begin
      descriptor_count <= descriptor_count + 2'(descriptor_push) - 2'(descriptor_pop);
      if (descriptor_push) begin
        descriptor_tail <= !descriptor_tail;
      end
      if (descriptor_pop) begin
        descriptor_head <= !descriptor_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor[descriptor_tail] <= descriptor_in;
    end
  end

  // ===========================================================================
  // Staging reads, one beat a cycle within the credit of the beat FIFO
  // ===========================================================================

  logic [24:0]   write_pages;
  logic [3:0]    write_first_byte;
  logic [3:0]    write_last_byte;
  logic [6:0]    write_last_beat;
  logic [6:0]    write_split_beat;
  logic          write_split;
  logic [6:0]    write_beat;
  logic          write_go;
  logic          write_beat_last;
  logic [15:0]   write_strobe;
  logic [4:0]    write_page;
  logic [2:0]    beats_in_flight;
  logic [2:0]    fifo_count;

  assign {write_pages, write_first_byte, write_last_byte, write_last_beat, write_split_beat, write_split} =
         descriptor[descriptor_head];

  assign write_go        = descriptor_count != 2'd0
                         && (3'(beats_in_flight) + fifo_count) < 3'(W_FIFO_DEPTH);
  assign write_beat_last = write_beat == write_last_beat;
  assign descriptor_pop  = write_go && write_beat_last;
  assign write_page      = write_pages[5 * write_beat[6:4] +: 5];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      write_strobe[k] = (write_beat != 7'd0 || k >= write_first_byte)
                     && (!write_beat_last || k <= write_last_byte);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= 7'd0;
    end else if (write_go) begin
      write_beat <= write_beat_last ? 7'd0 : write_beat + 7'd1;
    end
  end

  // Read pipeline: request (1), macro (2), captured data (3)
  logic        beat_valid [1:3];
  logic [15:0] beat_strobe [1:3];
  logic        beat_last [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid[1]  <= 1'b0;
      beat_valid[2]  <= 1'b0;
      beat_valid[3]  <= 1'b0;
      stg_free_valid <= 1'b0;
    end else begin
      beat_valid[1]  <= write_go;
      beat_valid[2]  <= beat_valid[1];
      beat_valid[3]  <= beat_valid[2];
      stg_free_valid <= write_go && (write_beat[3:0] == 4'hF || write_beat_last);
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      stg_read_line  <= {write_page, write_beat[3:0]};
      stg_free_page  <= write_page;
      beat_strobe[1] <= write_strobe;
      beat_last[1]   <= (write_split && write_beat == write_split_beat) || write_beat_last;
    end
    beat_strobe[2] <= beat_strobe[1];
    beat_last[2]   <= beat_last[1];
    beat_strobe[3] <= beat_strobe[2];
    beat_last[3]   <= beat_last[2];
  end

  assign stg_read_valid  = beat_valid[1];
  assign beats_in_flight = 3'(beat_valid[1]) + 3'(beat_valid[2]) + 3'(beat_valid[3]);

  // ===========================================================================
  // Beat FIFO and W register
  // ===========================================================================

  logic [W_BEAT_BITS-1:0] fifo_beat [W_FIFO_DEPTH];
  logic [1:0]             fifo_read;
  logic [1:0]             fifo_write;
  logic                   w_free;
  logic                   w_bypass;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic [W_BEAT_BITS-1:0] captured_beat;

  assign captured_beat = {stg_read_data, beat_strobe[3], beat_last[3]};
  assign w_free        = !axi_wvalid || axi_wready;
  assign w_bypass      = w_free && fifo_count == 3'd0;
  assign fifo_pop      = w_free && fifo_count != 3'd0;
  assign fifo_push     = beat_valid[3] && !w_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      axi_wvalid <= 1'b0;
      axi_wlast  <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (w_free) begin
        axi_wvalid <= fifo_count != 3'd0 || beat_valid[3];
      end
      if (fifo_pop) begin
        axi_wlast <= fifo_beat[fifo_read][0];
      end else if (w_bypass && beat_valid[3]) begin
        axi_wlast <= beat_last[3];
      end
    end
  end

  // W data and strobes matter only with WVALID, so they are not reset
  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_beat[fifo_write] <= captured_beat;
    end
    if (fifo_pop) begin
      {axi_wdata, axi_wstrb} <= fifo_beat[fifo_read][W_BEAT_BITS-1:1];
    end else if (w_bypass && beat_valid[3]) begin
      {axi_wdata, axi_wstrb} <= captured_beat[W_BEAT_BITS-1:1];
    end
  end

  // ===========================================================================
  // Per-entry burst state
  // ===========================================================================

  logic [24:0]             entry_pages   [WINDOW_DEPTH];
  logic [6:0]              entry_beat    [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] entry_split;
  logic [WINDOW_DEPTH-1:0] entry_error;
  logic [WINDOW_DEPTH-1:0] read_finished;
  logic [IW-1:0]           read_pick;
  logic                    entry_open;

  assign entry_open = burst_push && !command_second;

  // ===========================================================================
  // Write responses
  // ===========================================================================

  logic [1:0]      response_code;
  logic            response_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready     <= !(axi_bvalid && axi_bready) && !bready_hold;
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      response_id   <= axi_bid;
      response_code <= axi_bresp;
    end
  end

  assign response_last = response_valid && !entry_split[response_id];

  // ===========================================================================
  // Read data into read-ahead
  // ===========================================================================

  logic            beat_in_valid;
  logic [IW-1:0]   beat_in_id;
  logic [1:0]      beat_in_code;
  logic            beat_in_last;
  logic [127:0]    beat_in_data;
  logic [6:0]      beat_in_count;
  logic [24:0]     beat_in_pages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready     <= 1'b0;
      beat_in_valid  <= 1'b0;
      ra_write_valid <= 1'b0;
    end else begin
      axi_rready     <= 1'b1;
      beat_in_valid  <= axi_rvalid && axi_rready;
      ra_write_valid <= beat_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      beat_in_id    <= axi_rid;
      beat_in_code  <= axi_rresp;
      beat_in_last  <= axi_rlast;
      beat_in_data  <= axi_rdata;
    end
  end

  assign beat_in_count = entry_beat[beat_in_id];
  assign beat_in_pages = entry_pages[beat_in_id];

  always_ff @(posedge clk) begin
    if (beat_in_valid) begin
      ra_write_line <= {beat_in_pages[5 * beat_in_count[6:4] +: 5], beat_in_count[3:0]};
      ra_write_data <= beat_in_data;
    end
  end

  // ===========================================================================
  // Entry state updates
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_split   <= '0;
      entry_error   <= '0;
      read_finished <= '0;
    end else begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        if (entry_open && command_entry == IW'(e)) begin
          entry_split[e] <= command_split;
          entry_error[e] <= 1'b0;
        end else begin
          if (response_valid && response_id == IW'(e)) begin
            entry_split[e] <= 1'b0;
            entry_error[e] <= entry_error[e] || response_code != 2'b00;
          end
          if (beat_in_valid && beat_in_id == IW'(e)) begin
            if (beat_in_last) begin
              entry_split[e] <= 1'b0;
            end
            entry_error[e] <= entry_error[e] || beat_in_code != 2'b00;
          end
        end
        if (beat_in_valid && beat_in_last && !entry_split[e] && beat_in_id == IW'(e)) begin
          read_finished[e] <= 1'b1;
        end else if (!response_last && read_pick == IW'(e) && |read_finished) begin
          read_finished[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      if (entry_open && command_entry == IW'(e)) begin
        entry_pages[e] <= command_pages;
        entry_beat[e]  <= 7'd0;
      end else if (beat_in_valid && beat_in_id == IW'(e)) begin
        entry_beat[e] <= entry_beat[e] + 7'd1;
      end
    end
  end

  // ===========================================================================
  // Completion
  // ===========================================================================

  // A read completes one cycle after its last beat is presented to the macro, so the
  // sequencer's first read of that line comes after the write. Write responses go first.
  always_comb begin
    read_pick = '0;
    for (int e = WINDOW_DEPTH - 1; e >= 0; e--) begin
      if (read_finished[e]) begin
        read_pick = IW'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid      <= 1'b0;
      event_axi_error <= 1'b0;
    end else begin
      done_valid      <= response_last || |read_finished;
      event_axi_error <= response_last ? (entry_error[response_id] || response_code != 2'b00)
                                       : (|read_finished && entry_error[read_pick]);
    end
  end

  always_ff @(posedge clk) begin
    if (response_last) begin
      done_entry <= response_id;
      done_write <= 1'b1;
      done_error <= entry_error[response_id] || response_code != 2'b00;
    end else begin
      done_entry <= read_pick;
      done_write <= 1'b0;
      done_error <= entry_error[read_pick];
    end
  end

endmodule
