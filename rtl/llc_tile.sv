// LLC tile top

module llc_tile
  import llc_pkg::*;
(
  // Clock, reset and position
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,

  // North link
  input  logic [FLIT_WIDTH-1:0] north_in_flit,
  input  logic north_in_valid,
  input  logic north_in_vc,
  input  logic north_in_head,
  input  logic north_in_tail,
  input  logic north_in_parity,
  input  logic [1:0] north_in_credit,
  input  logic north_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] north_out_flit,
  output logic north_out_valid,
  output logic north_out_vc,
  output logic north_out_head,
  output logic north_out_tail,
  output logic north_out_parity,
  output logic [1:0] north_out_credit,
  output logic north_out_credit_parity,

  // South link
  input  logic [FLIT_WIDTH-1:0] south_in_flit,
  input  logic south_in_valid,
  input  logic south_in_vc,
  input  logic south_in_head,
  input  logic south_in_tail,
  input  logic south_in_parity,
  input  logic [1:0] south_in_credit,
  input  logic south_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] south_out_flit,
  output logic south_out_valid,
  output logic south_out_vc,
  output logic south_out_head,
  output logic south_out_tail,
  output logic south_out_parity,
  output logic [1:0] south_out_credit,
  output logic south_out_credit_parity,

  // East link
  input  logic [FLIT_WIDTH-1:0] east_in_flit,
  input  logic east_in_valid,
  input  logic east_in_vc,
  input  logic east_in_head,
  input  logic east_in_tail,
  input  logic east_in_parity,
  input  logic [1:0] east_in_credit,
  input  logic east_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] east_out_flit,
  output logic east_out_valid,
  output logic east_out_vc,
  output logic east_out_head,
  output logic east_out_tail,
  output logic east_out_parity,
  output logic [1:0] east_out_credit,
  output logic east_out_credit_parity,

  // West link
  input  logic [FLIT_WIDTH-1:0] west_in_flit,
  input  logic west_in_valid,
  input  logic west_in_vc,
  input  logic west_in_head,
  input  logic west_in_tail,
  input  logic west_in_parity,
  input  logic [1:0] west_in_credit,
  input  logic west_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] west_out_flit,
  output logic west_out_valid,
  output logic west_out_vc,
  output logic west_out_head,
  output logic west_out_tail,
  output logic west_out_parity,
  output logic [1:0] west_out_credit,
  output logic west_out_credit_parity,

  // Register port
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Main reset
  logic reset_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(reset_n)
  );

  // Register the position straps
  // The straps are static and are taken in every cycle without a reset, so
  // they hold the tile's position from the first cycle out of reset. This
  // takes the pins off the route computation of every input.
  logic [3:0] position_x;
  logic [3:0] position_y;

  always_ff @(posedge clk) begin
    position_x <= node_x;
    position_y <= node_y;
  end

  // Link bundles
  logic [LINKS-1:0][FLIT_WIDTH-1:0] link_in_flit;
  logic [LINKS-1:0] link_in_valid;
  logic [LINKS-1:0] link_in_vc;
  logic [LINKS-1:0] link_in_head;
  logic [LINKS-1:0] link_in_tail;
  logic [LINKS-1:0] link_in_parity;
  logic [LINKS-1:0][1:0] link_in_credit;
  logic [LINKS-1:0] link_in_credit_parity;
  logic [LINKS-1:0][FLIT_WIDTH-1:0] link_out_flit;
  logic [LINKS-1:0] link_out_valid;
  logic [LINKS-1:0] link_out_vc;
  logic [LINKS-1:0] link_out_head;
  logic [LINKS-1:0] link_out_tail;
  logic [LINKS-1:0] link_out_parity;
  logic [LINKS-1:0][1:0] link_out_credit;
  logic [LINKS-1:0] link_out_credit_parity;

  assign link_in_flit = {west_in_flit, east_in_flit, south_in_flit, north_in_flit};
  assign link_in_valid = {west_in_valid, east_in_valid, south_in_valid, north_in_valid};
  assign link_in_vc = {west_in_vc, east_in_vc, south_in_vc, north_in_vc};
  assign link_in_head = {west_in_head, east_in_head, south_in_head, north_in_head};
  assign link_in_tail = {west_in_tail, east_in_tail, south_in_tail, north_in_tail};
  assign link_in_parity = {west_in_parity, east_in_parity, south_in_parity, north_in_parity};
  assign link_in_credit = {west_in_credit, east_in_credit, south_in_credit, north_in_credit};
  assign link_in_credit_parity = {west_in_credit_parity, east_in_credit_parity, south_in_credit_parity, north_in_credit_parity};

  assign north_out_flit = link_out_flit[PORT_NORTH];
  assign north_out_valid = link_out_valid[PORT_NORTH];
  assign north_out_vc = link_out_vc[PORT_NORTH];
  assign north_out_head = link_out_head[PORT_NORTH];
  assign north_out_tail = link_out_tail[PORT_NORTH];
  assign north_out_parity = link_out_parity[PORT_NORTH];
  assign north_out_credit = link_out_credit[PORT_NORTH];
  assign north_out_credit_parity = link_out_credit_parity[PORT_NORTH];

  assign south_out_flit = link_out_flit[PORT_SOUTH];
  assign south_out_valid = link_out_valid[PORT_SOUTH];
  assign south_out_vc = link_out_vc[PORT_SOUTH];
  assign south_out_head = link_out_head[PORT_SOUTH];
  assign south_out_tail = link_out_tail[PORT_SOUTH];
  assign south_out_parity = link_out_parity[PORT_SOUTH];
  assign south_out_credit = link_out_credit[PORT_SOUTH];
  assign south_out_credit_parity = link_out_credit_parity[PORT_SOUTH];

  assign east_out_flit = link_out_flit[PORT_EAST];
  assign east_out_valid = link_out_valid[PORT_EAST];
  assign east_out_vc = link_out_vc[PORT_EAST];
  assign east_out_head = link_out_head[PORT_EAST];
  assign east_out_tail = link_out_tail[PORT_EAST];
  assign east_out_parity = link_out_parity[PORT_EAST];
  assign east_out_credit = link_out_credit[PORT_EAST];
  assign east_out_credit_parity = link_out_credit_parity[PORT_EAST];

  assign west_out_flit = link_out_flit[PORT_WEST];
  assign west_out_valid = link_out_valid[PORT_WEST];
  assign west_out_vc = link_out_vc[PORT_WEST];
  assign west_out_head = link_out_head[PORT_WEST];
  assign west_out_tail = link_out_tail[PORT_WEST];
  assign west_out_parity = link_out_parity[PORT_WEST];
  assign west_out_credit = link_out_credit[PORT_WEST];
  assign west_out_credit_parity = link_out_credit_parity[PORT_WEST];

  // Router
  logic [FLIT_WIDTH-1:0] eject_flit;
  logic eject_valid;
  logic eject_vc;
  logic eject_head;
  logic eject_tail;
  logic [1:0] eject_credit;
  logic inject_valid;
  logic inject_queue;
  logic inject_head;
  logic inject_tail;
  logic [FLIT_WIDTH-1:0] inject_flit;
  logic [1:0][COUNT_WIDTH-1:0] inject_free;
  logic [LINKS-1:0] link_error;

  router u_router (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .node_x(position_x),
    .node_y(position_y),
    .link_in_flit(link_in_flit),
    .link_in_valid(link_in_valid),
    .link_in_vc(link_in_vc),
    .link_in_head(link_in_head),
    .link_in_tail(link_in_tail),
    .link_in_parity(link_in_parity),
    .link_in_credit(link_in_credit),
    .link_in_credit_parity(link_in_credit_parity),
    .link_out_flit(link_out_flit),
    .link_out_valid(link_out_valid),
    .link_out_vc(link_out_vc),
    .link_out_head(link_out_head),
    .link_out_tail(link_out_tail),
    .link_out_parity(link_out_parity),
    .link_out_credit(link_out_credit),
    .link_out_credit_parity(link_out_credit_parity),
    .eject_flit(eject_flit),
    .eject_valid(eject_valid),
    .eject_vc(eject_vc),
    .eject_head(eject_head),
    .eject_tail(eject_tail),
    .eject_credit(eject_credit),
    .inject_valid(inject_valid),
    .inject_queue(inject_queue),
    .inject_head(inject_head),
    .inject_tail(inject_tail),
    .inject_flit(inject_flit),
    .inject_free(inject_free),
    .link_error(link_error)
  );

  // Configuration
  logic scrub_enable;
  logic timeout_enable;
  logic [15:0] miss_timeout;
  logic [5:0] memory_select;
  logic [63:0] memory_node;

  // Network interface to tag pipeline
  logic request_valid;
  logic request_writeback;
  logic [LA_WIDTH-1:0] request_address;
  logic [NODE_WIDTH-1:0] request_source;
  logic [TXN_WIDTH-1:0] request_txn;
  logic [CLASS_WIDTH-1:0] request_class;
  logic request_ready;
  logic refill_valid;
  logic [LA_WIDTH-1:0] refill_address;
  logic [TXN_WIDTH-1:0] refill_txn;
  logic refill_poison;
  logic refill_ready;
  logic [1:0] buffer_free;
  logic scrub_corrected;
  logic scrub_uncorrectable;
  logic writeback_poison;
  logic load_valid;
  logic load_buffer;
  logic [1:0] line_select;
  logic line_release;
  logic job_valid;
  logic [1:0] job_kind;
  logic job_buffer;
  logic [LA_WIDTH-1:0] job_address;
  logic [NODE_WIDTH-1:0] job_node;
  logic [TXN_WIDTH-1:0] job_txn;
  logic [LA_WIDTH-1:0] job_read_address;
  logic [TXN_WIDTH-1:0] job_read_txn;
  logic send_valid;
  logic send_poison;
  logic send_settle;
  logic [LA_WIDTH-1:0] send_address;
  logic [NODE_WIDTH-1:0] send_node;
  logic [TXN_WIDTH-1:0] send_txn;
  logic send_ready;
  logic read_sent;
  logic [2:0] read_sent_entry;
  logic [NODE_WIDTH-1:0] read_sent_node;

  // Data bank lines and commands
  logic bank_read_enable;
  logic [2:0] bank_read_way;
  logic [SET_WIDTH-1:0] bank_read_set;
  logic bank_write_enable;
  logic [2:0] bank_write_way;
  logic [SET_WIDTH-1:0] bank_write_set;
  logic [LINE_WIDTH-1:0] read_line;
  logic [LINE_WIDTH-1:0] write_line;

  // Checker traffic
  logic check_valid;
  logic [1:0] check_kind;
  logic [2:0] check_way;
  logic [SET_WIDTH-1:0] check_set;
  logic line_valid;
  logic line_kind;
  logic [LA_WIDTH-1:0] line_address;
  logic [LINE_WIDTH-1:0] line_data;
  logic scrub_valid;
  logic [2:0] scrub_way;
  logic [SET_WIDTH-1:0] scrub_set;
  logic scrub_ready;

  // Error events
  logic head_error_valid;
  logic head_error_fatal;
  logic head_error_word;
  logic [31:0] head_error_address;
  logic [7:0] head_error_syndrome;
  logic timeout_valid;
  logic [31:0] timeout_address;
  logic tag_error_valid;
  logic tag_error_fatal;
  logic tag_error_hard;
  logic [2:0] tag_error_way;
  logic [SET_WIDTH-1:0] tag_error_set;
  logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome;
  logic array_error_valid;
  logic [2:0] array_error_kind;
  logic [1:0] array_error_segment;
  logic array_error_word;
  logic [2:0] array_error_way;
  logic [SET_WIDTH-1:0] array_error_set;
  logic [CHECK_WIDTH-1:0] array_error_syndrome;
  logic line_error_valid;
  logic line_error_uncorrectable;
  logic [1:0] line_error_segment;
  logic line_error_word;
  logic [31:0] line_error_address;
  logic [CHECK_WIDTH-1:0] line_error_syndrome;
  logic [7:0] scrub_drop_count;
  logic scrub_drop_clear;

  // Network interface
  net_interface u_net_interface (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .node_x(position_x),
    .node_y(position_y),
    .memory_select(memory_select),
    .memory_node(memory_node),
    .eject_flit(eject_flit),
    .eject_valid(eject_valid),
    .eject_vc(eject_vc),
    .eject_head(eject_head),
    .eject_tail(eject_tail),
    .eject_credit(eject_credit),
    .inject_valid(inject_valid),
    .inject_queue(inject_queue),
    .inject_head(inject_head),
    .inject_tail(inject_tail),
    .inject_flit(inject_flit),
    .inject_free(inject_free),
    .request_valid(request_valid),
    .request_writeback(request_writeback),
    .request_address(request_address),
    .request_source(request_source),
    .request_txn(request_txn),
    .request_class(request_class),
    .request_ready(request_ready),
    .refill_valid(refill_valid),
    .refill_address(refill_address),
    .refill_txn(refill_txn),
    .refill_poison(refill_poison),
    .refill_ready(refill_ready),
    .buffer_free(buffer_free),
    .scrub_corrected(scrub_corrected),
    .writeback_poison(writeback_poison),
    .load_valid(load_valid),
    .load_buffer(load_buffer),
    .line_select(line_select),
    .line_release(line_release),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_buffer(job_buffer),
    .job_address(job_address),
    .job_node(job_node),
    .job_txn(job_txn),
    .job_read_address(job_read_address),
    .job_read_txn(job_read_txn),
    .send_valid(send_valid),
    .send_poison(send_poison),
    .send_settle(send_settle),
    .send_address(send_address),
    .send_node(send_node),
    .send_txn(send_txn),
    .send_ready(send_ready),
    .read_sent(read_sent),
    .read_sent_entry(read_sent_entry),
    .read_sent_node(read_sent_node),
    .read_line(read_line),
    .write_line(write_line),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_address(line_address),
    .line_data(line_data),
    .head_error_valid(head_error_valid),
    .head_error_fatal(head_error_fatal),
    .head_error_word(head_error_word),
    .head_error_address(head_error_address),
    .head_error_syndrome(head_error_syndrome)
  );

  // Tag pipeline
  logic [CLASS_WIDTH-1:0] lookup_class;

  tag_pipeline u_tag_pipeline (
    .clk(clk),
    .reset_n(reset_n),
    .timeout_enable(timeout_enable),
    .miss_timeout(miss_timeout),
    .way_mask({WAYS{1'b1}}),
    .lookup_class(lookup_class),
    .request_valid(request_valid),
    .request_writeback(request_writeback),
    .request_address(request_address),
    .request_source(request_source),
    .request_txn(request_txn),
    .request_class(request_class),
    .request_ready(request_ready),
    .refill_valid(refill_valid),
    .refill_address(refill_address),
    .refill_txn(refill_txn),
    .refill_poison(refill_poison),
    .refill_ready(refill_ready),
    .buffer_free(buffer_free),
    .scrub_corrected(scrub_corrected),
    .scrub_uncorrectable(scrub_uncorrectable),
    .writeback_poison(writeback_poison),
    .load_valid(load_valid),
    .load_buffer(load_buffer),
    .line_select(line_select),
    .line_release(line_release),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_buffer(job_buffer),
    .job_address(job_address),
    .job_node(job_node),
    .job_txn(job_txn),
    .job_read_address(job_read_address),
    .job_read_txn(job_read_txn),
    .send_valid(send_valid),
    .send_poison(send_poison),
    .send_settle(send_settle),
    .send_address(send_address),
    .send_node(send_node),
    .send_txn(send_txn),
    .send_ready(send_ready),
    .read_sent(read_sent),
    .read_sent_entry(read_sent_entry),
    .read_sent_node(read_sent_node),
    .bank_read_enable(bank_read_enable),
    .bank_read_way(bank_read_way),
    .bank_read_set(bank_read_set),
    .bank_write_enable(bank_write_enable),
    .bank_write_way(bank_write_way),
    .bank_write_set(bank_write_set),
    .check_valid(check_valid),
    .check_kind(check_kind),
    .check_way(check_way),
    .check_set(check_set),
    .scrub_valid(scrub_valid),
    .scrub_way(scrub_way),
    .scrub_set(scrub_set),
    .scrub_ready(scrub_ready),
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_address),
    .tag_error_valid(tag_error_valid),
    .tag_error_fatal(tag_error_fatal),
    .tag_error_hard(tag_error_hard),
    .tag_error_way(tag_error_way),
    .tag_error_set(tag_error_set),
    .tag_error_syndrome(tag_error_syndrome)
  );

  // Data bank
  data_bank u_data_bank (
    .clk(clk),
    .read_enable(bank_read_enable),
    .read_way(bank_read_way),
    .read_set(bank_read_set),
    .write_enable(bank_write_enable),
    .write_way(bank_write_way),
    .write_set(bank_write_set),
    .write_line(write_line),
    .read_line(read_line)
  );

  // Segment checker
  segment_checker u_segment_checker (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_valid(check_valid),
    .read_kind(check_kind),
    .read_way(check_way),
    .read_set(check_set),
    .read_line(read_line),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_address(line_address),
    .line_data(line_data),
    .scrub_enable(scrub_enable),
    .scrub_valid(scrub_valid),
    .scrub_way(scrub_way),
    .scrub_set(scrub_set),
    .scrub_ready(scrub_ready),
    .scrub_drop_clear(scrub_drop_clear),
    .scrub_drop_count(scrub_drop_count),
    .scrub_uncorrectable(scrub_uncorrectable),
    .array_error_valid(array_error_valid),
    .array_error_kind(array_error_kind),
    .array_error_segment(array_error_segment),
    .array_error_word(array_error_word),
    .array_error_way(array_error_way),
    .array_error_set(array_error_set),
    .array_error_syndrome(array_error_syndrome),
    .line_error_valid(line_error_valid),
    .line_error_uncorrectable(line_error_uncorrectable),
    .line_error_segment(line_error_segment),
    .line_error_word(line_error_word),
    .line_error_address(line_error_address),
    .line_error_syndrome(line_error_syndrome)
  );

  // Register port
  logic cfg_request;
  logic cfg_request_write;
  logic [7:0] cfg_request_address;
  logic [31:0] cfg_request_data;
  logic cfg_acknowledge;
  logic [31:0] cfg_acknowledge_data;

  cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .main_reset_n(reset_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(cfg_request),
    .request_write(cfg_request_write),
    .request_address(cfg_request_address),
    .request_data(cfg_request_data),
    .acknowledge(cfg_acknowledge),
    .acknowledge_data(cfg_acknowledge_data)
  );

  cfg_registers u_cfg_registers (
    .clk(clk),
    .reset_n(reset_n),
    .request(cfg_request),
    .request_write(cfg_request_write),
    .request_address(cfg_request_address),
    .request_data(cfg_request_data),
    .acknowledge(cfg_acknowledge),
    .acknowledge_data(cfg_acknowledge_data),
    .scrub_enable(scrub_enable),
    .timeout_enable(timeout_enable),
    .miss_timeout(miss_timeout),
    .memory_select(memory_select),
    .memory_node(memory_node),
    .array_error_valid(array_error_valid),
    .array_error_kind(array_error_kind),
    .array_error_segment(array_error_segment),
    .array_error_word(array_error_word),
    .array_error_way(array_error_way),
    .array_error_set(array_error_set),
    .array_error_syndrome(array_error_syndrome),
    .line_error_valid(line_error_valid),
    .line_error_uncorrectable(line_error_uncorrectable),
    .line_error_segment(line_error_segment),
    .line_error_word(line_error_word),
    .line_error_address(line_error_address),
    .line_error_syndrome(line_error_syndrome),
    .scrub_drop_count(scrub_drop_count),
    .scrub_drop_clear(scrub_drop_clear),
    .tag_error_valid(tag_error_valid),
    .tag_error_fatal(tag_error_fatal),
    .tag_error_hard(tag_error_hard),
    .tag_error_way(tag_error_way),
    .tag_error_set(tag_error_set),
    .tag_error_syndrome(tag_error_syndrome),
    .head_error_valid(head_error_valid),
    .head_error_fatal(head_error_fatal),
    .head_error_word(head_error_word),
    .head_error_syndrome(head_error_syndrome),
    .head_error_address(head_error_address),
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_address),
    .link_error(link_error)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
