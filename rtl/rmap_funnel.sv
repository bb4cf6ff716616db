// =============================================================================
// rmap_funnel.sv : transmit funnel of one SpaceFibre port
// =============================================================================

module rmap_funnel
  import rmap_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Next reply, its header written into the idle ring from the ring bus
  input  logic          header_write,
  input  logic [4:0]    header_length,
  input  logic          header_read,
  input  logic [10:0]   header_data_length,
  input  logic [3:0]    header_first_byte,
  input  logic [24:0]   header_pages,
  input  logic [2:0]    header_free_pages,
  input  logic          start,
  input  logic          start_patch,
  output logic          idle,
  output logic          ending,
  output logic          freeing,

  // Read-ahead requests
  output logic          line_request,
  output logic          line_free_only,
  output logic [6:0]    line_index,
  output logic [4:0]    line_page,
  output logic          line_page_end,
  output logic [15:0]   line_bytes,
  output logic [4:0]    line_count,
  output logic [4:0]    line_base,
  input  logic          line_grant,

  // Read-ahead arrival, data already rotated to ring order on the ring bus
  input  logic          arrive_valid,
  input  logic [6:0]    arrive_index,
  input  logic [4:0]    arrive_count,
  input  logic          arrive_page_end,
  input  logic [4:0]    arrive_page,

  // Read-ahead pages whose last byte has been transferred
  output logic          page_sent,
  output logic [4:0]    page_sent_page,
  input  logic          page_sent_grant,

  // Ring bus, ring byte r in [8r +: 8]
  input  logic [255:0]  bus_data,
  input  logic [31:0]   bus_mask,

  // Transmit
  output logic [31:0]   tx_data,
  output logic          tx_eop,
  output logic          tx_valid,
  input  logic          tx_ready,
  output logic          reply_end
);

  // Header CRC change of a write reply whose status turns from 0 to 1
  function automatic logic [7:0] status_crc_delta();
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < 7; i++) begin
      crc = crc8_byte(crc, (i == 3) ? 8'h01 : 8'h00);
    end
    return crc;
  endfunction

  localparam logic [7:0] STATUS_CRC_DELTA = status_crc_delta();

  // A line may be requested while the bytes held or on their way stay within these
  // limits. The first assumes three more words leave before the line arrives; a line
  // that still does not fit is dropped and requested again in the cautious mode.
  localparam logic signed [6:0] PENDING_LIMIT          = 7'sd28;
  localparam logic signed [6:0] PENDING_LIMIT_CAUTIOUS = 7'sd16;
  localparam int                SENT_DEPTH             = 4;

  // ===========================================================================
  // Reply registers
  // ===========================================================================

  logic                busy;
  logic                read;
  logic [3:0]          first_byte;
  logic [3:0]          last_byte;
  logic [6:0]          line_total;
  logic [24:0]         pages;
  logic [4:0]          base;
  logic                patch;
  logic [2:0]          patch_word;
  logic [1:0]          patch_lane;

  logic [2:0]          word;
  logic signed [11:0]  ring_left;
  logic signed [5:0]   header_left;
  logic signed [6:0]   avail;
  logic signed [6:0]   pending;
  logic [6:0]          request_line;
  logic [6:0]          expect_line;
  logic                cautious;
  logic [7:0]          crc;
  logic                crc_hold;
  logic [2:0]          free_left;
  logic [2:0]          free_index;
  logic [24:0]         free_list;

  logic [7:0]          ring [32];

  assign idle    = !busy;
  assign ending  = busy && ring_left <= (read ? 12'sd11 : 12'sd12);
  assign freeing = free_left != 3'd0;

  // ===========================================================================
  // Line requests
  // ===========================================================================

  logic        line_first;
  logic        line_last;
  logic [3:0]  line_low;
  logic [3:0]  line_high;
  logic        line_wanted;

  assign line_first  = request_line == 7'd0;
  assign line_last   = request_line == line_total - 7'd1;
  assign line_low    = line_first ? first_byte : 4'd0;
  assign line_high   = line_last ? last_byte : 4'hF;
  assign line_wanted = busy && request_line != line_total
                    && pending <= (cautious ? PENDING_LIMIT_CAUTIOUS : PENDING_LIMIT);

  assign line_request   = line_free_only || line_wanted;
  assign line_free_only = freeing;
  assign line_index     = request_line;
  assign line_page      = line_free_only ? free_list[5 * free_index +: 5] : pages[5 * request_line[6:4] +: 5];
  assign line_page_end  = request_line[3:0] == 4'hF || line_last;
  assign line_count     = 5'(line_high) - 5'(line_low) + 5'd1;
  assign line_base      = base + {request_line[0], 4'h0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      line_bytes[k] = k >= line_low && k <= line_high;
    end
  end

  // ===========================================================================
  // Arrival
  // ===========================================================================

  logic line_hit;
  logic line_fits;
  logic arrive_accept;
  logic line_dropped;
  logic sent_room;

  assign line_hit      = arrive_valid && arrive_index == expect_line;
  assign line_fits     = avail + signed'(7'(arrive_count)) <= 7'sd32 && (sent_room || !arrive_page_end);
  assign arrive_accept = line_hit && line_fits;
  assign line_dropped  = line_hit && !line_fits;

  // ===========================================================================
  // Word extraction
  // ===========================================================================

  logic [31:0] ring_word;
  logic [2:0]  ring_bytes;
  logic        data_present;
  logic        crc_in_word;
  logic        crc_first;
  logic        extract;
  logic        push;
  logic        last_word;
  logic [31:0] crc_input;
  logic [7:0]  crc_next;
  logic [31:0] out_word;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_eop;

  assign ring_word = {ring[{word, 2'd0}], ring[{word, 2'd1}], ring[{word, 2'd2}], ring[{word, 2'd3}]};

  always_comb begin
    if (ring_left >= 12'sd4) begin
      ring_bytes = 3'd4;
    end else if (ring_left <= 12'sd0) begin
      ring_bytes = 3'd0;
    end else begin
      ring_bytes = ring_left[2:0];
    end
  end

  assign data_present = avail >= signed'(7'(ring_bytes));
  assign crc_in_word  = read && ring_left >= 12'sd0 && ring_left < 12'sd4;
  assign crc_first    = crc_in_word && ring_left != 12'sd0 && !crc_hold;
  // The stream holds the ring bytes, then the data CRC of a read reply
  assign last_word    = ring_left <= (read ? 12'sd3 : 12'sd4);
  assign extract      = busy && ring_left > (read ? -12'sd1 : 12'sd0) && !skid_valid && data_present;
  assign push         = extract && !crc_first;

  // Header bytes ahead of the data are zeroed, which leaves the initial CRC of 0 unchanged
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      crc_input[31 - 8 * k -: 8] = (header_left > signed'(6'(k))) ? 8'h00 : ring_word[31 - 8 * k -: 8];
    end
  end

  assign crc_next = crc8_word(crc, crc_input, ring_bytes);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (ring_left > signed'(12'(k))) begin
        out_word[31 - 8 * k -: 8] = ring_word[31 - 8 * k -: 8];
      end else if (read && ring_left == signed'(12'(k))) begin
        out_word[31 - 8 * k -: 8] = crc;
      end else begin
        out_word[31 - 8 * k -: 8] = 8'h00;
      end

      // Status patch, lane by lane so that every select stays constant
      if (patch && patch_lane == 2'(k) && word == patch_word) begin
        out_word[31 - 8 * k -: 8] = out_word[31 - 8 * k -: 8] ^ STATUS_GENERAL;
      end
      if (patch && patch_lane == 2'(k) && word == patch_word + 3'd1) begin
        out_word[31 - 8 * k -: 8] = out_word[31 - 8 * k -: 8] ^ STATUS_CRC_DELTA;
      end
    end
  end

  // ===========================================================================
  // Reply state
  // ===========================================================================

  logic signed [6:0]  avail_next;
  logic [2:0]         free_left_next;

  always_comb begin
    avail_next = avail;
    if (arrive_accept) begin
      avail_next = avail_next + signed'(7'(arrive_count));
    end
    if (push) begin
      avail_next = avail_next - 7'sd4;
    end
  end

  assign free_left_next   = (line_grant && line_free_only) ? free_left - 3'd1 : free_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (!busy) begin
      busy <= start;
    end else begin
      busy <= !(push && last_word) && (ring_left > (read ? -12'sd1 : 12'sd0));
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      read         <= header_read;
      first_byte   <= header_first_byte;
      last_byte    <= header_first_byte + header_data_length[3:0] - 4'd1;
      line_total   <= (header_data_length == 11'd0) ? 7'd0
                    : 7'((12'(header_first_byte) + 12'(header_data_length) + 12'd15) >> 4);
      pages        <= header_pages;
      base         <= header_length - 5'(header_first_byte);
      patch_word   <= 3'((header_length - 5'd5) >> 2);
      patch_lane   <= header_length[1:0] - 2'd1;
      word         <= 3'd0;
      ring_left    <= 12'(header_length) + 12'(header_data_length);
      header_left  <= 6'(header_length);
      avail        <= 7'(header_length);
      pending      <= 7'(header_length);
      request_line <= 7'd0;
      expect_line  <= 7'd0;
      cautious     <= 1'b0;
      crc          <= 8'h00;
      crc_hold     <= 1'b0;
    end else if (busy) begin
      avail <= avail_next;
      if (push) begin
        word      <= word + 3'd1;
        ring_left <= ring_left - 12'sd4;
        if (header_left >= 6'sd0) begin
          header_left <= header_left - 6'sd4;
        end
      end
      if (extract && read && !crc_hold) begin
        crc <= crc_next;
      end
      if (extract && crc_first) begin
        crc_hold <= 1'b1;
      end else if (push) begin
        crc_hold <= 1'b0;
      end

      // Requests and arrivals
      if (line_dropped) begin
        request_line <= expect_line;
        pending      <= avail_next;
        cautious     <= 1'b1;
      end else begin
        if (line_grant && !line_free_only) begin
          request_line <= request_line + 7'd1;
        end
        pending <= pending + ((line_grant && !line_free_only) ? signed'(7'(line_count)) : 7'sd0) - (push ? 7'sd4 : 7'sd0);
        if (arrive_accept) begin
          cautious <= 1'b0;
        end
      end
      if (arrive_accept) begin
        expect_line <= expect_line + 7'd1;
      end
    end
  end

  // Unread pages of a failed read, freed one per line grant. The funnel is idle
  // once its last word is pushed, so the next reply can start while they are
  // freed. The sequencer places no header with pages to free meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_left <= 3'd0;
    end else if (header_write && header_free_pages != 3'd0) begin
      free_left <= header_free_pages;
    end else begin
      free_left <= free_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write && header_free_pages != 3'd0) begin
      free_list  <= header_pages;
      free_index <= 3'd0;
    end else if (line_grant && line_free_only) begin
      free_index <= free_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      patch <= start_patch;
    end
  end

  // ===========================================================================
  // Ring
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if ((header_write || arrive_accept) && bus_mask[r]) begin
        ring[r] <= bus_data[8 * r +: 8];
      end
    end
  end

  // ===========================================================================
  // Transmit register and skid
  // ===========================================================================

  // The end flag is reset and set only with a word, because the ring state of an
  // idle port is not reset and would otherwise reach the output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      tx_eop     <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      tx_valid   <= skid_valid || push;
      tx_eop     <= skid_valid ? skid_eop : push && last_word;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tx_valid || tx_ready) begin
      tx_data <= skid_valid ? skid_data : out_word;
    end else if (push) begin
      skid_data <= out_word;
      skid_eop  <= last_word;
    end
  end

  assign reply_end = tx_valid && tx_ready && tx_eop;

  // ===========================================================================
  // Sent pages
  // ===========================================================================

  // A page stays held until the word with its last byte has been transferred. The
  // page is queued when its last line enters the ring, marked with the count of
  // transferred words at which it is sent. Words are counted modulo 64, far more
  // than the ring and the transmit register hold.
  logic [5:0]  pushed_words;
  logic [5:0]  sent_words;
  logic [6:0]  sent_bytes;
  logic [5:0]  sent_mark;
  logic [4:0]  sent_page_queue [SENT_DEPTH];
  logic [5:0]  sent_mark_queue [SENT_DEPTH];
  logic [1:0]  sent_head;
  logic [1:0]  sent_tail;
  logic [2:0]  sent_count;
  logic        sent_push;
  logic [5:0]  sent_distance;

  assign sent_room     = sent_count < 3'(SENT_DEPTH);
  assign sent_push     = arrive_accept && arrive_page_end;
  assign sent_bytes    = 7'(avail) + 7'(arrive_count) + 7'd3;
  assign sent_mark     = pushed_words + 6'(sent_bytes >> 2);
  assign sent_distance = sent_words - sent_mark_queue[sent_head];

  assign page_sent      = sent_count != 3'd0 && signed'(sent_distance) >= 6'sd0;
  assign page_sent_page = sent_page_queue[sent_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_words <= 6'd0;
      sent_words   <= 6'd0;
      sent_head    <= 2'd0;
      sent_tail    <= 2'd0;
      sent_count   <= 3'd0;
    end else begin
      if (push) begin
        pushed_words <= pushed_words + 6'd1;
      end
      if (tx_valid && tx_ready) begin
        sent_words <= sent_words + 6'd1;
      end
      if (sent_push) begin
        sent_tail <= sent_tail + 2'd1;
      end
      if (page_sent_grant) begin
        sent_head <= sent_head + 2'd1;
      end
      sent_count <= sent_count + 3'(sent_push) - 3'(page_sent_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (sent_push) begin
      sent_page_queue[sent_tail] <= arrive_page;
      sent_mark_queue[sent_tail] <= sent_mark;
    end
  end

endmodule
