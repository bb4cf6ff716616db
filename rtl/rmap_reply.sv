// =============================================================================
// rmap_reply.sv : reply sequencer, header builder and read-ahead reader
// =============================================================================

module rmap_reply
  import rmap_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 16,
  localparam int IW           = $clog2(WINDOW_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Admission of commands that owe a reply
  input  logic                     admit_valid,
  input  logic [IW-1:0]            admit_entry,
  input  logic [1:0]               admit_port,
  input  logic [WINDOW_DEPTH-1:0]  entry_ready,

  // Entry fields
  output logic [IW-1:0]            field_entry,
  input  logic                     field_write,
  input  logic [7:0]               field_status,
  input  logic [7:0]               field_instruction,
  input  logic [7:0]               field_initiator,
  input  logic [7:0]               field_target,
  input  logic [15:0]              field_transaction,
  input  logic [95:0]              field_reply_address,
  input  logic [1:0]               field_reply_words,
  input  logic [39:0]              field_address,
  input  logic [10:0]              field_length,
  input  logic [24:0]              field_pages,
  output logic                     retire_valid,
  output logic [IW-1:0]            retire_entry,

  // Completion from the AXI manager
  input  logic                     done_valid,
  input  logic [IW-1:0]            done_entry,
  input  logic                     done_write,
  input  logic                     done_error,
  input  logic                     response_valid,
  input  logic [IW-1:0]            response_id,

  // Read-ahead read port
  output logic                     ra_read_valid,
  output logic [8:0]               ra_read_line,
  input  logic [127:0]             ra_read_data,
  output logic                     ra_free_valid,
  output logic [4:0]               ra_free_page,
  output logic [1:0]               ra_free_port,

  output logic                     bready_hold,

  // SpaceFibre transmit, port p in [p*32 +: 32] and bit p
  output logic [4*32-1:0]          tx_data,
  output logic [3:0]               tx_eop,
  output logic [3:0]               tx_valid,
  input  logic [3:0]               tx_ready
);

  localparam int CW = IW + 1;

  // Reply header bytes 0 to 11. A write reply has seven bytes and its CRC, a read
  // reply eleven bytes and its CRC.
  function automatic logic [95:0] reply_header(input logic write, input logic [7:0] initiator,
                                               input logic [7:0] instruction, input logic [7:0] status,
                                               input logic [7:0] target, input logic [15:0] transaction,
                                               input logic [10:0] length, input logic [7:0] crc);
    if (write) begin
      return {initiator, PROTOCOL_ID, instruction & 8'h3F, status, target, transaction, crc, 32'h0};
    end
    return {initiator, PROTOCOL_ID, instruction & 8'h3F, status, target, transaction, 8'h00, 13'h0, length, crc};
  endfunction

  // Rotating priority pick over four requests
  function automatic logic [3:0] pick_from(input logic [3:0] request, input logic [1:0] first);
    logic [3:0] grant;
    grant = 4'b0000;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(first + 2'(i))]) begin
        grant = 4'b0000;
        grant[2'(first + 2'(i))] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (onehot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Completion per entry
  // ===========================================================================

  logic [WINDOW_DEPTH-1:0] completed;
  logic [WINDOW_DEPTH-1:0] failed;
  logic [WINDOW_DEPTH-1:0] responded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= '0;
      failed    <= '0;
      responded <= '0;
    end else begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        if (admit_valid && admit_entry == IW'(e)) begin
          completed[e] <= 1'b0;
          failed[e]    <= 1'b0;
          responded[e] <= 1'b0;
        end else if (done_valid && done_entry == IW'(e)) begin
          completed[e] <= 1'b1;
          failed[e]    <= done_error;
          responded[e] <= done_write;
        end
      end
    end
  end

  // ===========================================================================
  // Reply order queues
  // ===========================================================================

  // Each port's replies are a list linked through the entries. The head is the next
  // reply to start, the oldest the next to retire. The head moves one cycle after its
  // start, which keeps the start decision out of the counters; the port is busy then.
  logic [IW-1:0]  next_entry [WINDOW_DEPTH];
  logic [IW-1:0]  head       [4];
  logic [IW-1:0]  tail       [4];
  logic [IW-1:0]  oldest     [4];
  logic [CW-1:0]  waiting    [4];
  logic [CW-1:0]  total      [4];
  logic [3:0]     push;
  logic [3:0]     start;
  logic [3:0]     started;
  logic [3:0]     retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 4'b0000;
    end else begin
      started <= start;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign push[p] = admit_valid && admit_port == 2'(p);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[p] <= '0;
        total[p]   <= '0;
      end else begin
        waiting[p] <= waiting[p] + CW'(push[p]) - CW'(started[p]);
        total[p]   <= total[p] + CW'(push[p]) - CW'(retire[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (push[p]) begin
        tail[p] <= admit_entry;
      end
      if (push[p] && (waiting[p] == '0 || (waiting[p] == CW'(1) && started[p]))) begin
        head[p] <= admit_entry;
      end else if (started[p]) begin
        head[p] <= next_entry[head[p]];
      end
      if (push[p] && (total[p] == '0 || (total[p] == CW'(1) && retire[p]))) begin
        oldest[p] <= admit_entry;
      end else if (retire[p]) begin
        oldest[p] <= next_entry[oldest[p]];
      end
    end
  end

  // A list that is empty may have a tail that another port now uses, so it is not linked
  always_ff @(posedge clk) begin
    if (admit_valid && total[admit_port] != '0) begin
      next_entry[tail[admit_port]] <= admit_entry;
    end
  end

  // ===========================================================================
  // Head state
  // ===========================================================================

  logic [3:0] head_valid;
  logic [3:0] head_done_now;
  logic [3:0] head_completed;
  logic [3:0] head_failed;
  logic [3:0] head_ready;
  logic [3:0] head_responded;

  for (genvar p = 0; p < 4; p++) begin : g_head
    assign head_valid[p]     = waiting[p] != '0;
    assign head_done_now[p]  = done_valid && done_entry == head[p];
    assign head_completed[p] = completed[head[p]] || head_done_now[p];
    assign head_failed[p]    = failed[head[p]] || (head_done_now[p] && done_error);
    assign head_ready[p]     = entry_ready[head[p]] || head_completed[p];
    assign head_responded[p] = completed[head[p]] && responded[head[p]];
  end

  // ===========================================================================
  // Header fetch: pick (0), field read (1), build (2), place (3)
  // ===========================================================================

  // The header goes straight into the funnel's ring, so a fetch may start while the
  // funnel sends its last three words.
  logic [3:0]     header_loaded;
  logic [3:0]     header_fetching;
  logic [3:0]     funnel_idle;
  logic [3:0]     funnel_ending;
  logic [3:0]     funnel_freeing;
  logic [3:0]     fetch_need;
  logic [3:0]     fetch_grant;
  logic [1:0]     fetch_pointer;

  logic           fetch1_valid;
  logic [1:0]     fetch1_port;
  logic [IW-1:0]  fetch1_entry;
  logic           fetch1_done_now;

  logic           fetch2_valid;
  logic [1:0]     fetch2_port;
  logic           raw_write;
  logic [7:0]     raw_status;
  logic [7:0]     raw_instruction;
  logic [7:0]     raw_initiator;
  logic [7:0]     raw_target;
  logic [15:0]    raw_transaction;
  logic [95:0]    raw_reply_address;
  logic [1:0]     raw_reply_words;
  logic [3:0]     raw_first_byte;
  logic [10:0]    raw_length;
  logic [24:0]    raw_pages;
  logic           raw_ready;
  logic           raw_failed;

  logic           fetch3_valid;
  logic [1:0]     fetch3_port;
  logic [3:0]     fetch3_zeros;

  // Port state one cycle after each edge, for the acknowledgment class. A port is
  // empty when its funnel is idle and no word waits at its transmitter.
  logic [3:0] port_empty;
  logic [3:0] tx_stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_empty <= 4'b1111;
      tx_stalled <= 4'b0000;
    end else begin
      port_empty <= funnel_idle & ~tx_valid;
      tx_stalled <= tx_valid & ~tx_ready;
    end
  end

  // A funnel whose transmitter was held fetches only once it is idle, because its
  // header would be dropped at placement and the fetch slot taken from other ports.
  // After a fetch has kept the read-ahead reader from a line request, the line goes
  // first, so that fetches cannot hold that shared path.
  logic [3:0]     line_request;
  logic           line_turn;
  logic [3:0]     fetch_first;

  assign fetch_need  = head_valid & ~header_loaded & ~header_fetching & ~started
                     & (funnel_idle | (funnel_ending & ~tx_stalled));

  // A head whose write response was taken at the last edge fetches ahead of every
  // other port and of the line turn. Its header is then placed in time for a
  // first-class start, and responses come at most one every two cycles.
  for (genvar p = 0; p < 4; p++) begin : g_fetch_first
    assign fetch_first[p] = fetch_need[p] && response_valid && response_id == head[p];
  end

  assign fetch_grant = (fetch_first != 4'b0000) ? fetch_first
                     : (line_turn && line_request != 4'b0000) ? 4'b0000
                     : pick_from(fetch_need, fetch_pointer);
  assign field_entry = fetch1_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= 2'd0;
      line_turn     <= 1'b0;
      fetch1_valid  <= 1'b0;
      fetch2_valid  <= 1'b0;
      fetch3_valid  <= 1'b0;
    end else begin
      if (fetch_grant != 4'b0000) begin
        fetch_pointer <= index_of(fetch_grant) + 2'd1;
      end
      line_turn    <= fetch_grant != 4'b0000 && line_request != 4'b0000;
      fetch1_valid <= fetch_grant != 4'b0000;
      fetch2_valid <= fetch1_valid;
      fetch3_valid <= fetch2_valid;
    end
  end

  logic [IW-1:0] fetch_head;

  always_comb begin
    fetch_head = head[0];
    for (int p = 1; p < 4; p++) begin
      if (fetch_grant[p]) begin
        fetch_head = head[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch1_port  <= index_of(fetch_grant);
    fetch1_entry <= fetch_head;
    fetch2_port  <= fetch1_port;
    fetch3_port  <= fetch2_port;
  end

  // Field read. A completion in this same cycle is not yet in the window's fields.
  assign fetch1_done_now = done_valid && done_entry == fetch1_entry;

  always_ff @(posedge clk) begin
    if (fetch1_valid) begin
      raw_write         <= field_write;
      raw_status        <= (failed[fetch1_entry] || (fetch1_done_now && done_error)) ? STATUS_GENERAL : field_status;
      raw_instruction   <= field_instruction;
      raw_initiator     <= field_initiator;
      raw_target        <= field_target;
      raw_transaction   <= field_transaction;
      raw_reply_address <= field_reply_address;
      raw_reply_words   <= field_reply_words;
      raw_first_byte    <= field_address[3:0];
      raw_length        <= field_length;
      raw_pages         <= field_pages;
      raw_ready         <= entry_ready[fetch1_entry] || completed[fetch1_entry] || fetch1_done_now;
      raw_failed        <= failed[fetch1_entry] || (fetch1_done_now && done_error);
    end
  end

  // Build: reply address moved to the end of its 12 bytes, its leading zero bytes
  // counted, and the header CRC
  logic [95:0]  reply_address_right;
  logic [10:0]  data_length;
  logic [95:0]  header_unchecked;
  logic [3:0]   reply_zeros;
  logic [7:0]   header_crc;

  always_comb begin
    case (raw_reply_words)
      2'd0:    reply_address_right = 96'h0;
      2'd1:    reply_address_right = {64'h0, raw_reply_address[95:64]};
      2'd2:    reply_address_right = {32'h0, raw_reply_address[95:32]};
      default: reply_address_right = raw_reply_address;
    endcase
  end

  always_comb begin
    reply_zeros = 4'd12;
    for (int b = 11; b >= 0; b--) begin
      if (reply_address_right[95 - 8 * b -: 8] != 8'h00) begin
        reply_zeros = 4'(b);
      end
    end
  end

  assign data_length      = (!raw_write && raw_status == STATUS_OK) ? raw_length : 11'd0;
  assign header_unchecked = reply_header(raw_write, raw_initiator, raw_instruction, raw_status,
                                         raw_target, raw_transaction, data_length, 8'h00);

  // Both lengths are computed in full so that each stays a plain XOR tree
  always_comb begin
    logic [7:0] crc_write;
    logic [7:0] crc_read;
    crc_write = 8'h00;
    crc_read  = 8'h00;
    for (int b = 0; b < 7; b++) begin
      crc_write = crc8_byte(crc_write, header_unchecked[95 - 8 * b -: 8]);
    end
    for (int b = 0; b < 11; b++) begin
      crc_read = crc8_byte(crc_read, header_unchecked[95 - 8 * b -: 8]);
    end
    header_crc = raw_write ? crc_write : crc_read;
  end

  // Stage 3 copy, so that a fetch can start every cycle
  logic [95:0]  place_reply_address;
  logic [95:0]  place_header;
  logic         place_write;
  logic [7:0]   place_status;
  logic [10:0]  place_length;
  logic [10:0]  place_data_length;
  logic [3:0]   place_first_byte;
  logic [24:0]  place_pages;
  logic         place_ready;
  logic         place_failed;

  always_ff @(posedge clk) begin
    fetch3_zeros        <= reply_zeros;
    place_reply_address <= reply_address_right;
    place_header        <= header_unchecked | (raw_write ? {56'h0, header_crc, 32'h0} : {88'h0, header_crc});
    place_write         <= raw_write;
    place_status        <= raw_status;
    place_length        <= raw_length;
    place_data_length   <= data_length;
    place_first_byte    <= raw_first_byte;
    place_pages         <= raw_pages;
    place_ready         <= raw_ready;
    place_failed        <= raw_failed;
  end

  // Place: the stripped reply address and the header, left aligned in 24 bytes
  logic [191:0] header_words;
  logic [191:0] header_placed;
  logic [4:0]   header_length;
  logic [6:0]   read_lines;
  logic [2:0]   free_pages;

  always_comb begin
    case (fetch3_zeros[3:2])
      2'd0:    header_words = {place_reply_address, place_header};
      2'd1:    header_words = {place_reply_address[63:0], place_header, 32'h0};
      2'd2:    header_words = {place_reply_address[31:0], place_header, 64'h0};
      default: header_words = {place_header, 96'h0};
    endcase
    case (fetch3_zeros[1:0])
      2'd0:    header_placed = header_words;
      2'd1:    header_placed = {header_words[183:0], 8'h00};
      2'd2:    header_placed = {header_words[175:0], 16'h0};
      default: header_placed = {header_words[167:0], 24'h0};
    endcase
  end

  assign header_length = 5'd12 - 5'(fetch3_zeros) + (place_write ? 5'd8 : 5'd12);
  assign read_lines    = 7'((12'(place_first_byte) + 12'(place_length) + 12'd15) >> 4);

  // A read that failed on AXI returns its read-ahead pages unread
  logic place_frees;

  assign place_frees = !place_write && place_status == STATUS_GENERAL && place_length != 11'd0;
  assign free_pages  = place_frees ? 3'((read_lines + 7'd15) >> 4) : 3'd0;

  // ===========================================================================
  // Next reply of each port
  // ===========================================================================

  logic [3:0]    header_write;
  logic [3:0]    header_read;
  logic [3:0]    built_ready;
  logic [3:0]    built_failed;
  logic [3:0]    next_valid;
  logic [3:0]    next_read;
  logic [3:0]    next_ready;
  logic [3:0]    next_failed;
  logic [3:0]    startable;
  logic [3:0]    refetch;
  logic [3:0]    patch;

  for (genvar p = 0; p < 4; p++) begin : g_next
    // A header is dropped when its funnel is still busy, or still frees pages and
    // the header has pages to free too, and fetched again
    assign header_write[p] = fetch3_valid && fetch3_port == 2'(p) && funnel_idle[p]
                          && !(funnel_freeing[p] && place_frees);

    // A header in the ring, or one written at this edge
    assign next_valid[p]  = header_loaded[p] || header_write[p];
    assign next_read[p]   = header_write[p] ? !place_write : header_read[p];
    assign next_ready[p]  = header_write[p] ? place_ready : built_ready[p];
    assign next_failed[p] = header_write[p] ? place_failed : built_failed[p];

    // A header built before its command finished holds only if the finish came from
    // AXI and, for a read, without error. A write's late error is patched in the funnel.
    assign startable[p] = next_ready[p]
                       || (next_read[p] ? head_completed[p] && !head_failed[p] : head_completed[p]);
    assign refetch[p]   = header_loaded[p] && !startable[p] && head_ready[p];
    assign patch[p]     = !next_read[p] && head_failed[p] && !next_failed[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_loaded[p]   <= 1'b0;
        header_fetching[p] <= 1'b0;
      end else begin
        if (start[p] || refetch[p]) begin
          header_loaded[p] <= 1'b0;
        end else if (header_write[p]) begin
          header_loaded[p] <= 1'b1;
        end
        if (fetch_grant[p]) begin
          header_fetching[p] <= 1'b1;
        end else if (fetch3_valid && fetch3_port == 2'(p)) begin
          header_fetching[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (header_write[p]) begin
        header_read[p]  <= !place_write;
        built_ready[p]  <= place_ready;
        built_failed[p] <= place_failed;
      end
    end
  end

  // ===========================================================================
  // Reply start
  // ===========================================================================

  // Acknowledgments whose response came while their port was empty and they stood
  // at its head go first, the earlier response first, then other write replies, then
  // read replies. The port's state is taken in the cycle after the response
  // handshake, since the completion arrives a cycle later.
  logic [3:0] candidate;
  logic [3:0] urgent;
  logic [3:0] urgent_now;
  logic [3:0] urgent_any;
  logic [3:0] urgent_older [4];
  logic [3:0] urgent_first;
  logic [3:0] class_urgent;
  logic [3:0] class_urgent_old;
  logic [3:0] class_ack;
  logic [3:0] class_read;
  logic [3:0] start_pool;
  logic [1:0] start_pointer;
  logic       started_last;
  logic [1:0] read_wait [4];
  logic [3:0] read_waited;
  logic [3:0] ack_fetching;

  assign candidate    = funnel_idle & next_valid & startable;
  assign urgent_now   = {4{done_valid && done_write}} & head_done_now & head_valid & funnel_idle & port_empty;
  assign urgent_any   = urgent | urgent_now;
  assign class_urgent_old = candidate & ~next_read & urgent;
  assign class_urgent = candidate & ~next_read & urgent_any;
  assign class_ack    = candidate & ~next_read;
  assign class_read   = candidate & next_read;
  assign start_pool   = (class_urgent != 4'b0000) ? class_urgent
                      : (class_ack != 4'b0000) ? class_ack : class_read;

  // Oldest of the waiting first-class acknowledgments. A new one is younger than
  // every other, and at most one arrives in a cycle.
  for (genvar p = 0; p < 4; p++) begin : g_first
    assign urgent_first[p] = class_urgent_old[p] && (class_urgent_old & urgent_older[p]) == 4'b0000;
  end

  // Only first-class acknowledgments may start in the cycle after another start
  assign start = (class_urgent_old != 4'b0000) ? urgent_first
               : started_last ? 4'b0000
               : pick_from(start_pool, start_pointer);

  for (genvar p = 0; p < 4; p++) begin : g_wait
    assign read_waited[p]  = read_wait[p] == 2'd3;
    assign ack_fetching[p] = funnel_idle[p] && head_valid[p] && !started[p] && !next_valid[p]
                          && head_responded[p] && !urgent[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        urgent[p]       <= 1'b0;
        urgent_older[p] <= 4'b0000;
        read_wait[p]    <= 2'd0;
      end else begin
        if (start[p]) begin
          urgent[p] <= 1'b0;
        end else if (urgent_now[p]) begin
          urgent[p] <= 1'b1;
        end

        // Ports whose first-class acknowledgment is older than this one's
        if (urgent_now[p]) begin
          urgent_older[p] <= urgent & ~start;
        end else begin
          urgent_older[p] <= urgent_older[p] & ~start;
        end
        if (class_read[p] && !start[p]) begin
          read_wait[p] <= read_waited[p] ? 2'd3 : read_wait[p] + 2'd1;
        end else begin
          read_wait[p] <= 2'd0;
        end
      end
    end
  end

  // Write responses pause while a second-class acknowledgment waits, ready or with
  // its header on the way, or a read reply passed over for three cycles, so that
  // responses arriving at a head cannot starve it. The pause also covers the cycle
  // after such a reply starts, which keeps the start pick off the path to the flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_last  <= 1'b0;
      start_pointer <= 2'd0;
      bready_hold   <= 1'b0;
    end else begin
      started_last <= start != 4'b0000;
      if (start != 4'b0000) begin
        start_pointer <= index_of(start) + 2'd1;
      end
      bready_hold <= (class_ack & ~urgent_any) != 4'b0000
                  || ack_fetching != 4'b0000
                  || (class_read & read_waited) != 4'b0000;
    end
  end

  // ===========================================================================
  // Transmit funnels
  // ===========================================================================

  logic [3:0]    line_free_only;
  logic [6:0]    line_index     [4];
  logic [4:0]    line_page      [4];
  logic [3:0]    line_page_end;
  logic [15:0]   line_bytes     [4];
  logic [4:0]    line_count     [4];
  logic [4:0]    line_base      [4];
  logic [3:0]    line_grant;
  logic [3:0]    arrive_valid;
  logic [3:0]    page_sent;
  logic [4:0]    page_sent_page [4];
  logic [3:0]    page_sent_grant;
  logic [3:0]    reply_end;

  logic          arrive_stage_valid;
  logic [1:0]    arrive_stage_port;
  logic          arrive_stage_free_only;
  logic [6:0]    arrive_stage_index;
  logic [4:0]    arrive_stage_page;
  logic          arrive_stage_page_end;
  logic [4:0]    arrive_stage_count;
  logic [3:0]    arrive_stage_base;
  logic [31:0]   arrive_stage_mask;
  logic [127:0]  arrive_data;
  logic [255:0]  bus_data;
  logic [31:0]   bus_mask;

  for (genvar p = 0; p < 4; p++) begin : g_funnel
    assign arrive_valid[p] = arrive_stage_valid && !arrive_stage_free_only && arrive_stage_port == 2'(p);

    rmap_funnel u_funnel (
      .clk                (clk),
      .rst_n              (rst_n),
      .header_write       (header_write[p]),
      .header_length      (header_length),
      .header_read        (!place_write),
      .header_data_length (place_data_length),
      .header_first_byte  (place_first_byte),
      .header_pages       (place_pages),
      .header_free_pages  (free_pages),
      .start              (start[p]),
      .start_patch        (patch[p]),
      .idle               (funnel_idle[p]),
      .ending             (funnel_ending[p]),
      .freeing            (funnel_freeing[p]),
      .line_request       (line_request[p]),
      .line_free_only     (line_free_only[p]),
      .line_index         (line_index[p]),
      .line_page          (line_page[p]),
      .line_page_end      (line_page_end[p]),
      .line_bytes         (line_bytes[p]),
      .line_count         (line_count[p]),
      .line_base          (line_base[p]),
      .line_grant         (line_grant[p]),
      .arrive_valid       (arrive_valid[p]),
      .arrive_index       (arrive_stage_index),
      .arrive_count       (arrive_stage_count),
      .arrive_page_end    (arrive_stage_page_end),
      .arrive_page        (arrive_stage_page),
      .page_sent          (page_sent[p]),
      .page_sent_page     (page_sent_page[p]),
      .page_sent_grant    (page_sent_grant[p]),
      .bus_data           (bus_data),
      .bus_mask           (bus_mask),
      .tx_data            (tx_data[32 * p +: 32]),
      .tx_eop             (tx_eop[p]),
      .tx_valid           (tx_valid[p]),
      .tx_ready           (tx_ready[p]),
      .reply_end          (reply_end[p])
    );
  end

  // ===========================================================================
  // Read-ahead reader: request (1), macro (2), data (3)
  // ===========================================================================

  logic [1:0]   line_pointer;
  logic [1:0]   line_pick;

  logic         request_valid;
  logic [1:0]   request_port;
  logic         request_free_only;
  logic [6:0]   request_index;
  logic [4:0]   request_page;
  logic         request_page_end;
  logic [15:0]  request_bytes;
  logic [4:0]   request_count;
  logic [4:0]   request_base;

  logic         macro_valid;
  logic [1:0]   macro_port;
  logic         macro_free_only;
  logic [6:0]   macro_index;
  logic [4:0]   macro_page;
  logic         macro_page_end;
  logic [4:0]   macro_count;
  logic [3:0]   macro_base;
  logic [31:0]  macro_mask;

  // The arrival stage is kept free for a header placed three cycles after its fetch starts
  assign line_grant = (fetch_grant != 4'b0000) ? 4'b0000 : pick_from(line_request, line_pointer);
  assign line_pick  = index_of(line_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pointer       <= 2'd0;
      request_valid      <= 1'b0;
      macro_valid        <= 1'b0;
      arrive_stage_valid <= 1'b0;
    end else begin
      if (line_grant != 4'b0000) begin
        line_pointer <= line_pick + 2'd1;
      end
      request_valid      <= line_grant != 4'b0000;
      macro_valid        <= request_valid;
      arrive_stage_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_port      <= line_pick;
    request_free_only <= line_free_only[line_pick];
    request_index     <= line_index[line_pick];
    request_page      <= line_page[line_pick];
    request_page_end  <= line_page_end[line_pick];
    request_bytes     <= line_bytes[line_pick];
    request_count     <= line_count[line_pick];
    request_base      <= line_base[line_pick];

    macro_port        <= request_port;
    macro_free_only   <= request_free_only;
    macro_index       <= request_index;
    macro_page        <= request_page;
    macro_page_end    <= request_page_end;
    macro_count       <= request_count;
    macro_base        <= request_base[3:0];
    for (int r = 0; r < 32; r++) begin
      macro_mask[r] <= (5'(r) - request_base) < 5'd16 && request_bytes[4'(5'(r) - request_base)];
    end

    arrive_stage_port      <= macro_port;
    arrive_stage_free_only <= macro_free_only;
    arrive_stage_index     <= macro_index;
    arrive_stage_page      <= macro_page;
    arrive_stage_page_end  <= macro_page_end;
    arrive_stage_count     <= macro_count;
    arrive_stage_base      <= macro_base;
    arrive_stage_mask      <= macro_mask;
  end

  assign ra_read_valid = request_valid && !request_free_only;
  assign ra_read_line  = {request_page, request_index[3:0]};

  // Line byte b goes to ring byte base + b
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      arrive_data[8 * j +: 8] = ra_read_data[8 * 4'(4'(j) - arrive_stage_base) +: 8];
    end
  end

  // Ring bus: a placed header in ring bytes 0 to 23, or a read-ahead line
  always_comb begin
    if (fetch3_valid) begin
      for (int r = 0; r < 32; r++) begin
        bus_data[8 * r +: 8] = (r < 24) ? header_placed[191 - 8 * r -: 8] : 8'h00;
      end
      bus_mask = 32'h00FF_FFFF;
    end else begin
      bus_data = {arrive_data, arrive_data};
      bus_mask = arrive_stage_mask;
    end
  end

  // A page is released once a funnel has transferred its last byte, or unread for a
  // failed read. The unread release holds the arrival stage, so it goes first.
  logic       release_unread;
  logic [1:0] sent_pointer;
  logic [1:0] sent_pick;

  assign release_unread  = arrive_stage_valid && arrive_stage_free_only;
  assign page_sent_grant = release_unread ? 4'b0000 : pick_from(page_sent, sent_pointer);
  assign sent_pick       = index_of(page_sent_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_pointer  <= 2'd0;
      ra_free_valid <= 1'b0;
    end else begin
      if (page_sent_grant != 4'b0000) begin
        sent_pointer <= sent_pick + 2'd1;
      end
      ra_free_valid <= release_unread || page_sent_grant != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    ra_free_page <= release_unread ? arrive_stage_page : page_sent_page[sent_pick];
    ra_free_port <= release_unread ? arrive_stage_port : sent_pick;
  end

  // ===========================================================================
  // Retire
  // ===========================================================================

  logic [1:0] retire_count [4];
  logic [3:0] retire_want;
  logic [1:0] retire_pointer;

  for (genvar p = 0; p < 4; p++) begin : g_retire
    assign retire_want[p] = retire_count[p] != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        retire_count[p] <= 2'd0;
      end else begin
        retire_count[p] <= retire_count[p] + 2'(reply_end[p]) - 2'(retire[p]);
      end
    end
  end

  assign retire = pick_from(retire_want, retire_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pointer <= 2'd0;
      retire_valid   <= 1'b0;
    end else begin
      if (retire != 4'b0000) begin
        retire_pointer <= index_of(retire) + 2'd1;
      end
      retire_valid <= retire != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    retire_entry <= oldest[index_of(retire)];
  end

endmodule
