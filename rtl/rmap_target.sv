// =============================================================================
// rmap_target.sv : Tanigawa-RMAP top level
// =============================================================================

module rmap_target
  import rmap_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 12,
  localparam int IW           = $clog2(WINDOW_DEPTH)
) (
  input  logic          clk,
  input  logic          rst_n,

  // SpaceFibre port 0
  input  logic [31:0]   sf0_rx_data,
  input  logic          sf0_rx_eop,
  input  logic          sf0_rx_valid,
  output logic          sf0_rx_ready,
  output logic [31:0]   sf0_tx_data,
  output logic          sf0_tx_eop,
  output logic          sf0_tx_valid,
  input  logic          sf0_tx_ready,

  // SpaceFibre port 1
  input  logic [31:0]   sf1_rx_data,
  input  logic          sf1_rx_eop,
  input  logic          sf1_rx_valid,
  output logic          sf1_rx_ready,
  output logic [31:0]   sf1_tx_data,
  output logic          sf1_tx_eop,
  output logic          sf1_tx_valid,
  input  logic          sf1_tx_ready,

  // SpaceFibre port 2
  input  logic [31:0]   sf2_rx_data,
  input  logic          sf2_rx_eop,
  input  logic          sf2_rx_valid,
  output logic          sf2_rx_ready,
  output logic [31:0]   sf2_tx_data,
  output logic          sf2_tx_eop,
  output logic          sf2_tx_valid,
  input  logic          sf2_tx_ready,

  // SpaceFibre port 3
  input  logic [31:0]   sf3_rx_data,
  input  logic          sf3_rx_eop,
  input  logic          sf3_rx_valid,
  output logic          sf3_rx_ready,
  output logic [31:0]   sf3_tx_data,
  output logic          sf3_tx_eop,
  output logic          sf3_tx_valid,
  input  logic          sf3_tx_ready,

  // AXI4 write address
  output logic [IW-1:0] axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_awvalid,
  input  logic          axi_awready,

  // AXI4 write data
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  output logic          axi_wvalid,
  input  logic          axi_wready,

  // AXI4 write response
  input  logic [IW-1:0] axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,

  // AXI4 read address
  output logic [IW-1:0] axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic          axi_arvalid,
  input  logic          axi_arready,

  // AXI4 read data
  input  logic [IW-1:0] axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rvalid,
  output logic          axi_rready,

  // APB
  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_sel,
  input  logic          apb_enable,
  input  logic          apb_write,
  input  logic [11:0]   apb_addr,
  input  logic [31:0]   apb_wdata,
  output logic [31:0]   apb_rdata,
  output logic          apb_ready,
  output logic          apb_slverr,
  output logic          irq,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  rmap_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_n)
  );

  rmap_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n_out   (apb_rst_n)
  );

  // Scan insertion connects the chains between scan_in and scan_out and
  // gates the outputs with scan_mode, so they are held low here.
  assign scan_out = 8'd0;

  // ===========================================================================
  // Nets
  // ===========================================================================

  // SpaceFibre ports, port p in [32*p +: 32] and bit p
  logic [127:0]  rx_data;
  logic [3:0]    rx_eop;
  logic [3:0]    rx_valid;
  logic [3:0]    rx_ready;
  logic [127:0]  tx_data;
  logic [3:0]    tx_eop;
  logic [3:0]    tx_valid;
  logic [3:0]    tx_ready;

  // configuration and events
  logic [7:0]    cfg_logical_address;
  logic [7:0]    cfg_key;
  logic [319:0]  range_base;
  logic [319:0]  range_limit;
  logic [7:0]    range_read_enable;
  logic [7:0]    range_write_enable;
  logic          commit;
  logic [3:0]    event_header_error;
  logic [3:0]    event_address_error;
  logic [3:0]    event_data_error;
  logic          event_refused;
  logic          event_axi_error;

  // descriptors
  logic [3:0]    cmd_valid;
  logic [3:0]    cmd_write;
  logic [3:0]    cmd_reply;
  logic [31:0]   cmd_instruction;
  logic [31:0]   cmd_status;
  logic [31:0]   cmd_target;
  logic [31:0]   cmd_initiator;
  logic [63:0]   cmd_transaction;
  logic [383:0]  cmd_reply_address;
  logic [7:0]    cmd_reply_words;
  logic [159:0]  cmd_address;
  logic [163:0]  cmd_end;
  logic [43:0]   cmd_length;
  logic [3:0]    cmd_grant;
  logic          cmd_refused;
  logic [IW-1:0] cmd_entry;

  // write payload
  logic [3:0]    data_valid;
  logic [127:0]  data_word;
  logic [11:0]   data_bytes;
  logic [3:0]    data_last;
  logic [3:0]    data_ready;
  logic [3:0]    end_valid;
  logic [4*IW-1:0] end_entry;
  logic [31:0]   end_status;

  // stage A1
  logic          a1_valid;
  logic [1:0]    a1_port;
  logic          a1_write;
  logic          a1_reply;
  logic          a1_refused;
  logic          a1_access;
  logic [7:0]    a1_status;
  logic [39:0]   a1_address;
  logic [39:0]   a1_end;
  logic [10:0]   a1_length;
  logic [2:0]    a1_pages;
  logic [7:0]    a1_instruction;
  logic [7:0]    a1_target;
  logic [7:0]    a1_initiator;
  logic [15:0]   a1_transaction;
  logic [95:0]   a1_reply_address;
  logic [1:0]    a1_reply_words;
  logic          a2_grant;
  logic [IW-1:0] a2_entry;

  // pages
  logic          alloc_valid;
  logic          alloc_write;
  logic [2:0]    alloc_count;
  logic [1:0]    alloc_port;
  logic [3:0]    alloc_offset;
  logic [IW-1:0] alloc_entry;
  logic          pages_valid;
  logic [IW-1:0] pages_entry;
  logic [24:0]   pages_list;
  logic [5:0]    staging_free;
  logic [5:0]    read_ahead_free;
  logic [19:0]   read_ahead_held;
  logic [3:0]    write_busy;
  logic          staged_valid;
  logic [IW-1:0] staged_entry;
  logic [7:0]    staged_status;
  logic          stg_read_valid;
  logic [8:0]    stg_read_line;
  logic [127:0]  stg_read_data;
  logic          stg_free_valid;
  logic [4:0]    stg_free_page;
  logic          ra_write_valid;
  logic [8:0]    ra_write_line;
  logic [127:0]  ra_write_data;
  logic          ra_read_valid;
  logic [8:0]    ra_read_line;
  logic [127:0]  ra_read_data;
  logic          ra_free_valid;
  logic [4:0]    ra_free_page;
  logic [1:0]    ra_free_port;

  // issue and completion
  logic          issue_valid;
  logic          issue_ready;
  logic [IW-1:0] issue_entry;
  logic          issue_write;
  logic [39:0]   issue_address;
  logic [39:0]   issue_end;
  logic [24:0]   issue_pages;
  logic          done_valid;
  logic [IW-1:0] done_entry;
  logic          response_valid;
  logic [IW-1:0] response_id;
  logic          done_write;
  logic          done_error;
  logic          bready_hold;

  // replies
  logic          admit_valid;
  logic [IW-1:0] admit_entry;
  logic [1:0]    admit_port;
  logic [WINDOW_DEPTH-1:0] entry_ready;
  logic [IW-1:0] field_entry;
  logic          field_write;
  logic [7:0]    field_status;
  logic [7:0]    field_instruction;
  logic [7:0]    field_initiator;
  logic [7:0]    field_target;
  logic [15:0]   field_transaction;
  logic [95:0]   field_reply_address;
  logic [1:0]    field_reply_words;
  logic [39:0]   field_address;
  logic [10:0]   field_length;
  logic [24:0]   field_pages;
  logic          retire_valid;
  logic [IW-1:0] retire_entry;

  // status
  logic          commit_retired;
  logic          oldest_reply_valid;
  logic [1:0]    oldest_reply_port;
  logic [4:0]    window_used;

  // register access
  logic          reg_valid;
  logic          reg_write;
  logic [11:2]   reg_address;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          reg_done;
  logic          irq_pending;

  // ===========================================================================
  // SpaceFibre port bundles
  // ===========================================================================

  assign rx_data  = {sf3_rx_data, sf2_rx_data, sf1_rx_data, sf0_rx_data};
  assign rx_eop   = {sf3_rx_eop, sf2_rx_eop, sf1_rx_eop, sf0_rx_eop};
  assign rx_valid = {sf3_rx_valid, sf2_rx_valid, sf1_rx_valid, sf0_rx_valid};
  assign tx_ready = {sf3_tx_ready, sf2_tx_ready, sf1_tx_ready, sf0_tx_ready};

  assign sf0_rx_ready = rx_ready[0];
  assign sf1_rx_ready = rx_ready[1];
  assign sf2_rx_ready = rx_ready[2];
  assign sf3_rx_ready = rx_ready[3];

  assign sf0_tx_data  = tx_data[31:0];
  assign sf1_tx_data  = tx_data[63:32];
  assign sf2_tx_data  = tx_data[95:64];
  assign sf3_tx_data  = tx_data[127:96];
  assign sf0_tx_eop   = tx_eop[0];
  assign sf1_tx_eop   = tx_eop[1];
  assign sf2_tx_eop   = tx_eop[2];
  assign sf3_tx_eop   = tx_eop[3];
  assign sf0_tx_valid = tx_valid[0];
  assign sf1_tx_valid = tx_valid[1];
  assign sf2_tx_valid = tx_valid[2];
  assign sf3_tx_valid = tx_valid[3];

  // ===========================================================================
  // Header parsers
  // ===========================================================================

  for (genvar port = 0; port < PORTS; port++) begin : gen_parser

    rmap_parser #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_parser (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .rx_data             (rx_data[32*port +: 32]),
      .rx_eop              (rx_eop[port]),
      .rx_valid            (rx_valid[port]),
      .rx_ready            (rx_ready[port]),
      .cfg_logical_address (cfg_logical_address),
      .cfg_key             (cfg_key),
      .cmd_valid           (cmd_valid[port]),
      .cmd_write           (cmd_write[port]),
      .cmd_reply           (cmd_reply[port]),
      .cmd_instruction     (cmd_instruction[8*port +: 8]),
      .cmd_status          (cmd_status[8*port +: 8]),
      .cmd_target          (cmd_target[8*port +: 8]),
      .cmd_initiator       (cmd_initiator[8*port +: 8]),
      .cmd_transaction     (cmd_transaction[16*port +: 16]),
      .cmd_reply_address   (cmd_reply_address[96*port +: 96]),
      .cmd_reply_words     (cmd_reply_words[2*port +: 2]),
      .cmd_address         (cmd_address[40*port +: 40]),
      .cmd_end             (cmd_end[41*port +: 41]),
      .cmd_length          (cmd_length[11*port +: 11]),
      .cmd_grant           (cmd_grant[port]),
      .cmd_refused         (cmd_refused),
      .cmd_entry           (cmd_entry),
      .data_valid          (data_valid[port]),
      .data_word           (data_word[32*port +: 32]),
      .data_bytes          (data_bytes[3*port +: 3]),
      .data_last           (data_last[port]),
      .data_ready          (data_ready[port]),
      .end_valid           (end_valid[port]),
      .end_entry           (end_entry[IW*port +: IW]),
      .end_status          (end_status[8*port +: 8]),
      .event_header_error  (event_header_error[port]),
      .event_address_error (event_address_error[port]),
      .event_data_error    (event_data_error[port])
    );

  end

  // ===========================================================================
  // Admission and window
  // ===========================================================================

  rmap_admit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_admit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_reply          (cmd_reply),
    .cmd_instruction    (cmd_instruction),
    .cmd_status         (cmd_status),
    .cmd_target         (cmd_target),
    .cmd_initiator      (cmd_initiator),
    .cmd_transaction    (cmd_transaction),
    .cmd_reply_address  (cmd_reply_address),
    .cmd_reply_words    (cmd_reply_words),
    .cmd_address        (cmd_address),
    .cmd_end            (cmd_end),
    .cmd_length         (cmd_length),
    .cmd_grant          (cmd_grant),
    .cmd_refused        (cmd_refused),
    .cmd_entry          (cmd_entry),
    .range_base         (range_base),
    .range_limit        (range_limit),
    .range_read_enable  (range_read_enable),
    .range_write_enable (range_write_enable),
    .commit             (commit),
    .a1_valid           (a1_valid),
    .a1_port            (a1_port),
    .a1_write           (a1_write),
    .a1_reply           (a1_reply),
    .a1_refused         (a1_refused),
    .a1_access          (a1_access),
    .a1_status          (a1_status),
    .a1_address         (a1_address),
    .a1_end             (a1_end),
    .a1_length          (a1_length),
    .a1_pages           (a1_pages),
    .a1_instruction     (a1_instruction),
    .a1_target          (a1_target),
    .a1_initiator       (a1_initiator),
    .a1_transaction     (a1_transaction),
    .a1_reply_address   (a1_reply_address),
    .a1_reply_words     (a1_reply_words),
    .a2_grant           (a2_grant),
    .a2_entry           (a2_entry),
    .event_refused      (event_refused)
  );

  rmap_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .a1_valid            (a1_valid),
    .a1_port             (a1_port),
    .a1_write            (a1_write),
    .a1_reply            (a1_reply),
    .a1_refused          (a1_refused),
    .a1_access           (a1_access),
    .a1_status           (a1_status),
    .a1_address          (a1_address),
    .a1_end              (a1_end),
    .a1_length           (a1_length),
    .a1_pages            (a1_pages),
    .a1_instruction      (a1_instruction),
    .a1_target           (a1_target),
    .a1_initiator        (a1_initiator),
    .a1_transaction      (a1_transaction),
    .a1_reply_address    (a1_reply_address),
    .a1_reply_words      (a1_reply_words),
    .commit              (commit),
    .a2_grant            (a2_grant),
    .a2_entry            (a2_entry),
    .alloc_valid         (alloc_valid),
    .alloc_write         (alloc_write),
    .alloc_count         (alloc_count),
    .alloc_port          (alloc_port),
    .alloc_offset        (alloc_offset),
    .alloc_entry         (alloc_entry),
    .pages_valid         (pages_valid),
    .pages_entry         (pages_entry),
    .pages_list          (pages_list),
    .staging_free        (staging_free),
    .read_ahead_free     (read_ahead_free),
    .read_ahead_held     (read_ahead_held),
    .write_busy          (write_busy),
    .staged_valid        (staged_valid),
    .staged_entry        (staged_entry),
    .staged_status       (staged_status),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_entry         (issue_entry),
    .issue_write         (issue_write),
    .issue_address       (issue_address),
    .issue_end           (issue_end),
    .issue_pages         (issue_pages),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .done_error          (done_error),
    .admit_valid         (admit_valid),
    .admit_entry         (admit_entry),
    .admit_port          (admit_port),
    .entry_ready         (entry_ready),
    .field_entry         (field_entry),
    .field_write         (field_write),
    .field_status        (field_status),
    .field_instruction   (field_instruction),
    .field_initiator     (field_initiator),
    .field_target        (field_target),
    .field_transaction   (field_transaction),
    .field_reply_address (field_reply_address),
    .field_reply_words   (field_reply_words),
    .field_address       (field_address),
    .field_length        (field_length),
    .field_pages         (field_pages),
    .retire_valid        (retire_valid),
    .retire_entry        (retire_entry),
    .commit_retired      (commit_retired),
    .oldest_reply_valid  (oldest_reply_valid),
    .oldest_reply_port   (oldest_reply_port),
    .window_used         (window_used)
  );

  // ===========================================================================
  // Page manager and SRAM groups
  // ===========================================================================

  rmap_pages #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_pages (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .alloc_valid     (alloc_valid),
    .alloc_write     (alloc_write),
    .alloc_count     (alloc_count),
    .alloc_port      (alloc_port),
    .alloc_offset    (alloc_offset),
    .alloc_entry     (alloc_entry),
    .pages_valid     (pages_valid),
    .pages_entry     (pages_entry),
    .pages_list      (pages_list),
    .staging_free    (staging_free),
    .read_ahead_free (read_ahead_free),
    .read_ahead_held (read_ahead_held),
    .write_busy      (write_busy),
    .data_valid      (data_valid),
    .data_word       (data_word),
    .data_bytes      (data_bytes),
    .data_ready      (data_ready),
    .end_valid       (end_valid),
    .end_entry       (end_entry),
    .end_status      (end_status),
    .staged_valid    (staged_valid),
    .staged_entry    (staged_entry),
    .staged_status   (staged_status),
    .stg_read_valid  (stg_read_valid),
    .stg_read_line   (stg_read_line),
    .stg_read_data   (stg_read_data),
    .stg_free_valid  (stg_free_valid),
    .stg_free_page   (stg_free_page),
    .ra_write_valid  (ra_write_valid),
    .ra_write_line   (ra_write_line),
    .ra_write_data   (ra_write_data),
    .ra_read_valid   (ra_read_valid),
    .ra_read_line    (ra_read_line),
    .ra_read_data    (ra_read_data),
    .ra_free_valid   (ra_free_valid),
    .ra_free_page    (ra_free_page),
    .ra_free_port    (ra_free_port)
  );

  // ===========================================================================
  // AXI4 manager
  // ===========================================================================

  rmap_axi #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_axi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_entry     (issue_entry),
    .issue_write     (issue_write),
    .issue_address   (issue_address),
    .issue_end       (issue_end),
    .issue_pages     (issue_pages),
    .done_valid      (done_valid),
    .done_entry      (done_entry),
    .done_write      (done_write),
    .done_error      (done_error),
    .event_axi_error (event_axi_error),
    .response_valid  (response_valid),
    .response_id     (response_id),
    .stg_read_valid  (stg_read_valid),
    .stg_read_line   (stg_read_line),
    .stg_read_data   (stg_read_data),
    .stg_free_valid  (stg_free_valid),
    .stg_free_page   (stg_free_page),
    .ra_write_valid  (ra_write_valid),
    .ra_write_line   (ra_write_line),
    .ra_write_data   (ra_write_data),
    .bready_hold     (bready_hold),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  // ===========================================================================
  // Reply sequencer
  // ===========================================================================

  rmap_reply #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_reply (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .admit_valid         (admit_valid),
    .admit_entry         (admit_entry),
    .admit_port          (admit_port),
    .entry_ready         (entry_ready),
    .field_entry         (field_entry),
    .field_write         (field_write),
    .field_status        (field_status),
    .field_instruction   (field_instruction),
    .field_initiator     (field_initiator),
    .field_target        (field_target),
    .field_transaction   (field_transaction),
    .field_reply_address (field_reply_address),
    .field_reply_words   (field_reply_words),
    .field_address       (field_address),
    .field_length        (field_length),
    .field_pages         (field_pages),
    .retire_valid        (retire_valid),
    .retire_entry        (retire_entry),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .done_write          (done_write),
    .done_error          (done_error),
    .response_valid      (response_valid),
    .response_id         (response_id),
    .ra_read_valid       (ra_read_valid),
    .ra_read_line        (ra_read_line),
    .ra_read_data        (ra_read_data),
    .ra_free_valid       (ra_free_valid),
    .ra_free_page        (ra_free_page),
    .ra_free_port        (ra_free_port),
    .bready_hold         (bready_hold),
    .tx_data             (tx_data),
    .tx_eop              (tx_eop),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready)
  );

  // ===========================================================================
  // APB bridge and registers
  // ===========================================================================

  rmap_apb u_apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr[11:2]),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .irq         (irq),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_done    (reg_done),
    .irq_pending (irq_pending)
  );

  rmap_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_done            (reg_done),
    .irq_pending         (irq_pending),
    .cfg_logical_address (cfg_logical_address),
    .cfg_key             (cfg_key),
    .range_base          (range_base),
    .range_limit         (range_limit),
    .range_read_enable   (range_read_enable),
    .range_write_enable  (range_write_enable),
    .commit              (commit),
    .commit_retired      (commit_retired),
    .oldest_reply_valid  (oldest_reply_valid),
    .oldest_reply_port   (oldest_reply_port),
    .window_used         (window_used),
    .read_ahead_free     (read_ahead_free),
    .staging_free        (staging_free),
    .event_header_error  (event_header_error),
    .event_address_error (event_address_error),
    .event_data_error    (event_data_error),
    .event_refused       (event_refused),
    .event_axi_error     (event_axi_error)
  );

endmodule
