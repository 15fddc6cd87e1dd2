// ==============================================================================
// orc_cache.sv : read-response context cache, top level
// ==============================================================================

module orc_cache #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [95:0]  hdr_data,

  output logic         desc_valid,
  output logic [127:0] desc_data,

  input  logic         post_valid,
  input  logic [159:0] post_data,
  output logic         post_ready,

  output logic         ctx_out_valid,
  input  logic         ctx_out_ready,
  output logic [127:0] ctx_out_data,
  input  logic         ctx_in_valid,
  output logic         ctx_in_ready,
  input  logic [127:0] ctx_in_data,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic apb_reset;
  logic core_reset_apb;
  logic apb_reset_core;
  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_apb_n;
  logic apb_reset_core_n;

  orc_sync u_core_reset_sync (
    .clock    (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  orc_sync u_apb_reset_sync (
    .clock    (apb_clk),
    .reset    (1'b0),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_n)
  );

  orc_sync u_core_reset_apb_sync (
    .clock    (apb_clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_reset_apb_n)
  );

  orc_sync u_apb_reset_core_sync (
    .clock    (clk),
    .reset    (1'b0),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_core_n)
  );

  assign core_reset     = ~core_reset_n;
  assign apb_reset      = ~apb_reset_n;
  assign core_reset_apb = ~core_reset_apb_n;
  assign apb_reset_core = ~apb_reset_core_n;

  // ---------------------------------------------------------------------------
  // Unit interfaces
  // ---------------------------------------------------------------------------

  // tag read
  logic                 tag_claim;
  logic [5:0]           tag_set;
  logic [3:0]           way_valid;

  // line read
  logic                 line_claim;
  logic [7:0]           line_index;
  logic [SLOTS-1:0]     live_mask;
  logic [SLOTS-1:0]     held_mask;

  // landing and count read
  logic                 landing_claim;
  logic [7:0]           landing_line;
  logic                 count_read_enable;
  logic [6:0]           count_read_address;

  // count update
  logic                 count_claim;
  logic [SLOTS-1:0]     count_write;
  logic [7:0]           count_line;
  logic [31:0]          count_value;
  logic                 retire_valid;
  logic [7:0]           retire_line;
  logic [2:0]           retire_slot;

  // events and control
  logic [6:0]           datapath_events;
  logic                 stale_event;
  logic [7:0]           events;
  logic                 post_enable;

  assign events = {stale_event, datapath_events};

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------

  // read data
  logic [4*28-1:0]      tag_read_data;
  logic [511:0]         line_read_data;
  logic [SLOTS*128-1:0] landing_read_data;
  logic [SLOTS*64-1:0]  count_read_data;

  // line manager outputs
  logic [3:0]           tag_chip_enable;
  logic [3:0]           tag_write_enable;
  logic [5:0]           tag_address;
  logic [27:0]          tag_write_data;
  logic [3:0]           line_chip_enable;
  logic [3:0]           line_write_enable;
  logic [7:0]           line_address;
  logic [511:0]         line_write_data;
  logic [SLOTS-1:0]     landing_chip_enable;
  logic [SLOTS-1:0]     landing_write_enable;
  logic [7:0]           landing_address;
  logic [127:0]         landing_write_data;
  logic [SLOTS-1:0]     count_write_enable;
  logic [6:0]           count_write_address;
  logic [63:0]          count_write_data;
  logic [63:0]          count_write_mask;

  // ---------------------------------------------------------------------------
  // Datapath section: orc_lookup, orc_address and their own wires
  // ---------------------------------------------------------------------------

  logic                 match_valid;
  logic                 match_hit;
  logic                 match_duplicate;
  logic                 match_error;
  logic [2:0]           match_slot;
  logic [7:0]           match_line;
  logic [23:0]          match_offset;
  logic [2:0]           match_mtu;
  logic [12:0]          match_bytes;
  logic [7:0]           match_opcode;
  logic [127:0]         match_landing;
  logic [31:0]          match_count;

  orc_lookup #(
    .SLOTS (SLOTS)
  ) u_lookup (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data),
    .tag_claim          (tag_claim),
    .tag_set            (tag_set),
    .tag_read_data      (tag_read_data),
    .way_valid          (way_valid),
    .line_claim         (line_claim),
    .line_index         (line_index),
    .line_read_data     (line_read_data),
    .live_mask          (live_mask),
    .held_mask          (held_mask),
    .landing_claim      (landing_claim),
    .landing_line       (landing_line),
    .landing_read_data  (landing_read_data),
    .count_read_enable  (count_read_enable),
    .count_read_address (count_read_address),
    .count_read_data    (count_read_data),
    .match_valid        (match_valid),
    .match_hit          (match_hit),
    .match_duplicate    (match_duplicate),
    .match_error        (match_error),
    .match_slot         (match_slot),
    .match_line         (match_line),
    .match_offset       (match_offset),
    .match_mtu          (match_mtu),
    .match_bytes        (match_bytes),
    .match_opcode       (match_opcode),
    .match_landing      (match_landing),
    .match_count        (match_count),
    .header_dropped     (datapath_events[6])
  );

  orc_address #(
    .SLOTS (SLOTS)
  ) u_address (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .match_valid       (match_valid),
    .match_hit         (match_hit),
    .match_duplicate   (match_duplicate),
    .match_error       (match_error),
    .match_slot        (match_slot),
    .match_line        (match_line),
    .match_offset      (match_offset),
    .match_mtu         (match_mtu),
    .match_bytes       (match_bytes),
    .match_opcode      (match_opcode),
    .match_landing     (match_landing),
    .match_count       (match_count),
    .count_claim       (count_claim),
    .count_write       (count_write),
    .count_line        (count_line),
    .count_value       (count_value),
    .retire_valid      (retire_valid),
    .retire_line       (retire_line),
    .retire_slot       (retire_slot),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .descriptor_events (datapath_events[5:0])
  );

  // ---------------------------------------------------------------------------
  // Control section: orc_allocator, orc_line_manager, orc_apb_regs
  // ---------------------------------------------------------------------------

  logic [23:0]          allocator_qpn;
  logic [1:0]           allocator_way;
  logic [2:0]           allocator_slot;
  logic [511:0]         allocator_line_data;
  logic [127:0]         allocator_landing_data;
  logic                 tag_request;
  logic                 tag_grant;
  logic                 tag_compare;
  logic                 miss_request;
  logic                 refill_done;
  logic                 line_request;
  logic                 line_grant;
  logic                 line_write_request;
  logic                 line_write_grant;
  logic                 landing_write_request;
  logic                 landing_write_grant;
  logic                 count_write_request;
  logic                 count_write_grant;
  logic                 commit;
  logic                 fetch_outstanding;
  logic                 release_start;
  logic [23:0]          release_qpn;
  logic                 release_busy;
  logic                 release_found;
  logic [3:0]           release_count;

  orc_allocator #(
    .SLOTS (SLOTS)
  ) u_allocator (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .post_valid             (post_valid),
    .post_data              (post_data),
    .post_ready             (post_ready),
    .post_enable            (post_enable),
    .tag_request            (tag_request),
    .tag_grant              (tag_grant),
    .tag_read_data          (tag_read_data),
    .tag_compare            (tag_compare),
    .way_valid              (way_valid),
    .miss_request           (miss_request),
    .refill_done            (refill_done),
    .line_request           (line_request),
    .line_grant             (line_grant),
    .live_mask              (live_mask),
    .held_mask              (held_mask),
    .line_read_data         (line_read_data),
    .line_write_request     (line_write_request),
    .line_write_grant       (line_write_grant),
    .landing_write_request  (landing_write_request),
    .landing_write_grant    (landing_write_grant),
    .count_write_request    (count_write_request),
    .count_write_grant      (count_write_grant),
    .allocator_line_data    (allocator_line_data),
    .allocator_landing_data (allocator_landing_data),
    .allocator_qpn          (allocator_qpn),
    .allocator_way          (allocator_way),
    .allocator_slot         (allocator_slot),
    .commit                 (commit)
  );

  orc_line_manager #(
    .SLOTS (SLOTS)
  ) u_line_manager (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .tag_claim              (tag_claim),
    .tag_set                (tag_set),
    .way_valid              (way_valid),
    .line_claim             (line_claim),
    .line_index             (line_index),
    .live_mask              (live_mask),
    .held_mask              (held_mask),
    .landing_claim          (landing_claim),
    .landing_line           (landing_line),
    .count_claim            (count_claim),
    .count_write            (count_write),
    .count_line             (count_line),
    .count_value            (count_value),
    .retire_valid           (retire_valid),
    .retire_line            (retire_line),
    .retire_slot            (retire_slot),
    .allocator_qpn          (allocator_qpn),
    .allocator_way          (allocator_way),
    .allocator_slot         (allocator_slot),
    .tag_request            (tag_request),
    .tag_grant              (tag_grant),
    .tag_compare            (tag_compare),
    .miss_request           (miss_request),
    .refill_done            (refill_done),
    .line_request           (line_request),
    .line_grant             (line_grant),
    .line_write_request     (line_write_request),
    .line_write_grant       (line_write_grant),
    .landing_write_request  (landing_write_request),
    .landing_write_grant    (landing_write_grant),
    .count_write_request    (count_write_request),
    .count_write_grant      (count_write_grant),
    .allocator_line_data    (allocator_line_data),
    .allocator_landing_data (allocator_landing_data),
    .commit                 (commit),
    .release_start          (release_start),
    .release_qpn            (release_qpn),
    .release_busy           (release_busy),
    .release_found          (release_found),
    .release_count          (release_count),
    .tag_read_data          (tag_read_data),
    .line_read_data         (line_read_data),
    .ctx_out_valid          (ctx_out_valid),
    .ctx_out_ready          (ctx_out_ready),
    .ctx_out_data           (ctx_out_data),
    .ctx_in_valid           (ctx_in_valid),
    .ctx_in_ready           (ctx_in_ready),
    .ctx_in_data            (ctx_in_data),
    .fetch_outstanding      (fetch_outstanding),
    .stale_event            (stale_event),
    .tag_chip_enable        (tag_chip_enable),
    .tag_write_enable       (tag_write_enable),
    .tag_address            (tag_address),
    .tag_write_data         (tag_write_data),
    .line_chip_enable       (line_chip_enable),
    .line_write_enable      (line_write_enable),
    .line_address           (line_address),
    .line_write_data        (line_write_data),
    .landing_chip_enable    (landing_chip_enable),
    .landing_write_enable   (landing_write_enable),
    .landing_address        (landing_address),
    .landing_write_data     (landing_write_data),
    .count_write_enable     (count_write_enable),
    .count_write_address    (count_write_address),
    .count_write_data       (count_write_data),
    .count_write_mask       (count_write_mask)
  );

  orc_apb_regs #(
    .SLOTS (SLOTS)
  ) u_apb_regs (
    .clk               (clk),
    .core_reset        (core_reset),
    .apb_reset_core    (apb_reset_core),
    .scan_en           (scan_en),
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .core_reset_apb    (core_reset_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .events            (events),
    .fetch_outstanding (fetch_outstanding),
    .post_waiting      (post_valid),
    .post_enable       (post_enable),
    .release_start     (release_start),
    .release_qpn       (release_qpn),
    .release_busy      (release_busy),
    .release_found     (release_found),
    .release_count     (release_count)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // tag banks, one per way
  for (genvar way = 0; way < 4; way++) begin : u_tag_ram
    orc_tag_ram u_ram (
      .clk          (clk),
      .chip_enable  (tag_chip_enable[way]),
      .write_enable (tag_write_enable[way]),
      .address      (tag_address),
      .write_data   (tag_write_data),
      .read_data    (tag_read_data[28*way +: 28])
    );
  end

  // line words 0 to 3
  for (genvar word = 0; word < 4; word++) begin : u_line_ram
    orc_line_ram u_ram (
      .clk          (clk),
      .chip_enable  (line_chip_enable[word]),
      .write_enable (line_write_enable[word]),
      .address      (line_address),
      .write_data   (line_write_data[128*word +: 128]),
      .read_data    (line_read_data[128*word +: 128])
    );
  end

  // landing entries, one bank per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : u_landing_ram
    orc_line_ram u_ram (
      .clk          (clk),
      .chip_enable  (landing_chip_enable[slot]),
      .write_enable (landing_write_enable[slot]),
      .address      (landing_address),
      .write_data   (landing_write_data),
      .read_data    (landing_read_data[128*slot +: 128])
    );
  end

  // byte counts, one bank per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : u_count_ram
    orc_count_ram u_ram (
      .clk           (clk),
      .read_enable   (count_read_enable),
      .read_address  (count_read_address),
      .read_data     (count_read_data[64*slot +: 64]),
      .write_enable  (count_write_enable[slot]),
      .write_address (count_write_address),
      .write_data    (count_write_data),
      .write_mask    (count_write_mask)
    );
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The flow stitches the chains from scan_in to scan_out after synthesis.
  assign scan_out = '0;

endmodule
