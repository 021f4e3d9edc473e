// Forecourt-HFG snoop gateway

module hfg
  import hfg_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         rx_fclk,
  output logic         tx_fclk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         rx_rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // RX lanes
  input  logic [63:0]  rx_lane0_data,
  input  logic [1:0]   rx_lane0_ctl,
  input  logic [63:0]  rx_lane1_data,
  input  logic [1:0]   rx_lane1_ctl,
  input  logic [63:0]  rx_lane2_data,
  input  logic [1:0]   rx_lane2_ctl,
  input  logic [63:0]  rx_lane3_data,
  input  logic [1:0]   rx_lane3_ctl,

  // TX lanes
  output logic [63:0]  tx_lane0_data,
  output logic [1:0]   tx_lane0_ctl,
  output logic [63:0]  tx_lane1_data,
  output logic [1:0]   tx_lane1_ctl,
  output logic [63:0]  tx_lane2_data,
  output logic [1:0]   tx_lane2_ctl,
  output logic [63:0]  tx_lane3_data,
  output logic [1:0]   tx_lane3_ctl,

  // Snoop request
  output logic         snpreq_valid,
  input  logic         snpreq_ready,
  output logic [63:0]  snpreq_data,

  // Snoop response
  input  logic         snprsp_valid,
  output logic         snprsp_ready,
  input  logic [6:0]   snprsp_id,
  input  logic         snprsp_present,
  input  logic [511:0] snprsp_line,

  // Writeback
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [45:0]  wb_addr,
  input  logic [511:0] wb_line,

  // Completion
  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [31:0]  cmp_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Clocks and resets
  logic                                rx_clk;
  logic                                cfg_root_clk;
  logic                                core_rst;
  logic                                cfg_rst;
  logic                                rx_rst;
  logic                                request_clk;
  logic                                response_clk;
  logic                                buffer_clk;
  logic                                core_active;
  logic                                buffer_active;
  logic [15:0]                         scan_chain_tail;

  // RX path
  logic [FLIT_BITS-1:0]                captured_flit;
  logic                                captured_valid;
  logic                                rx_valid;
  logic [FLIT_BITS-1:0]                rx_flit;
  logic                                rx_in_reset;

  // Decode
  logic                                head_valid;
  request_t                            head;
  logic                                head_pop;
  logic [3:0]                          ack_valid;
  logic [3:0][4:0]                     ack_id;
  logic                                host_init;
  logic                                credit_update;
  logic                                credit_load;
  logic [1:0][7:0]                     credit_count;
  logic [2:0]                          dropped_credits;
  logic [2:0]                          reserved_errors;
  logic [2:0]                          early_errors;
  logic                                decode_active;

  // Lookup and tag banks
  logic                                wb_take;
  logic                                absent_take;
  logic                                allocate;
  logic                                snoop_free;
  logic                                snoop_reserve;
  logic                                completion_free;
  logic                                completion_reserve;
  logic                                grant_free;
  logic                                grant_reserve;
  logic [LINE_BITS-1:0]                compare_line;
  logic [TRACKER_ENTRIES-1:0]          compare_match;
  logic [TRACKER_ENTRIES-1:0]          hold_match;
  logic [TRACKER_ENTRIES-1:0]          reader_add;
  logic [4:0]                          sent_query_index;
  logic                                sent_query;
  logic [BANKS-1:0]                    bank_read;
  logic [ROW_BITS-1:0]                 read_row;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] bank_data;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]      write_row;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] write_data;
  logic                                ift_write;
  logic [5:0]                          ift_write_entry;
  logic [83:0]                         ift_write_word;
  logic                                decide_valid;
  logic [5:0]                          decide_entry;
  logic [9:0]                          decide_host_tag;
  logic                                decide_snoop;
  logic                                decide_from_wb;
  logic [4:0]                          decide_slot;
  logic                                decide_slot_sent;
  logic                                snoop_push;
  snoop_t                              snoop;
  logic                                snoop_release;
  logic                                completion_push;
  logic [9:0]                          completion_host_tag;
  logic [5:0]                          completion_entry;
  logic                                completion_release;
  logic                                grant_push;
  logic                                grant_refused;
  logic [1:0]                          grant_state;
  logic [9:0]                          grant_tag;
  logic [9:0]                          grant_set;
  logic                                ev_forward;
  logic                                ev_tracker_hit;
  logic                                grant_error;
  logic                                lookup_active;
  logic                                sweep_done;
  logic                                tag_active;

  // Race tracker
  logic                                accept;
  logic [LINE_BITS-1:0]                accept_line;
  logic                                any_free;
  logic [4:0]                          free_slot;
  logic                                reader_remove;
  logic [4:0]                          reader_remove_index;
  logic                                sent_valid;
  logic [4:0]                          sent_index;
  logic [2:0]                          done_count;
  logic [3:0][4:0]                     done_index;
  logic [2:0]                          ack_errors;
  logic                                report_sent;
  logic [4:0]                          report_sent_index;
  logic [4:0]                          header_index;
  logic [LINE_BITS-1:0]                header_line;
  logic [4:0]                          number_index;
  logic [7:0]                          number;
  logic [5:0]                          tracker_used;
  logic                                tracker_active;

  // In-flight table
  logic                                free_valid;
  logic [5:0]                          free_index;
  logic [5:0]                          answer_query;
  logic                                answer_outstanding;
  logic                                answer_valid;
  logic [5:0]                          answer_entry;
  logic                                answer_present;
  logic                                fb_written_valid;
  logic [5:0]                          fb_written_entry;
  logic                                absent_valid;
  logic                                absent_select;
  logic [1:0]                          absent_compare;
  logic [5:0]                          absent_entry;
  logic [LINE_BITS-1:0]                absent_line;
  logic [9:0]                          absent_host_tag;
  logic                                withhold_forwards;
  logic                                ift_read_start;
  logic [5:0]                          ift_index;
  logic                                ift_read_done;
  logic [83:0]                         ift_read_data;
  logic [IFT_ENTRIES-1:0]              data_ready;
  logic [5:0]                          pick_entry;
  logic [9:0]                          pick_host_tag;
  logic                                pick_from_wb;
  logic [4:0]                          pick_slot;
  logic                                take_valid;
  logic [3:0]                          release_valid;
  logic [3:0][5:0]                     release_entry;
  logic                                data_release;
  logic [5:0]                          data_release_entry;
  logic [6:0]                          ift_used;
  logic                                table_active;

  // East ports
  logic                                snoop_line_valid;
  logic [5:0]                          snoop_line_entry;
  logic [LINE_DATA_BITS-1:0]           snoop_line_data;
  logic                                snoop_line_ready;
  logic                                epoch;
  logic                                ev_snoop;
  logic                                answer_error;
  logic                                snoop_active;
  logic                                wb_pending;
  logic                                wb_select;
  logic [LINE_BITS-1:0]                wb_pending_line;
  logic                                wb_line_valid;
  logic [4:0]                          wb_line_slot;
  logic [LINE_DATA_BITS-1:0]           wb_line_data;
  logic                                wb_line_ready;
  logic                                recovery;
  logic                                ev_writeback;
  logic                                wb_active;
  logic                                cmp_active;
  logic [2:0]                          installed_ahead;
  logic                                installed_sent;

  // Buffers and TX
  logic                                fb_low_read;
  logic [5:0]                          fb_low_entry;
  logic                                fb_high_read;
  logic [5:0]                          fb_high_entry;
  logic [HALF_LINE_BITS-1:0]           fb_low_data;
  logic [HALF_LINE_BITS-1:0]           fb_high_data;
  logic                                fb_low_busy;
  logic                                fb_active;
  logic                                wb_read;
  logic                                wb_sequence_read;
  logic [5:0]                          wb_read_row;
  logic [HALF_LINE_BITS-1:0]           wb_read_data;
  logic                                wb_read_waiting;
  logic                                wb_written_valid;
  logic [4:0]                          wb_written_slot;
  logic                                wb_buffer_active;
  logic                                init_sent;
  logic [3:0]                          credit_batch;
  tx_plan_t                            plan;
  logic                                tx_active;
  logic                                tx_buffer_active;
  logic [FLIT_BITS-1:0]                tx_flit;
  logic                                pack_active;

  // Errors and events
  logic [4:0]                          err_set;
  logic [2:0]                          protocol_errors;

  // Select core_clk for the RX and configuration trees in test mode
  hfg_clock_mux u_rx_clock_mux (
    .clk_func    (rx_fclk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (rx_clk)
  );

  hfg_clock_mux u_cfg_clock_mux (
    .clk_func    (cfg_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (cfg_root_clk)
  );

  // Synchronize each reset in its own domain
  hfg_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync    (core_rst)
  );

  hfg_reset_sync u_cfg_reset_sync (
    .clk         (cfg_root_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_sync    (cfg_rst)
  );

  hfg_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .rst_n_async (rx_rst_n),
    .test_mode   (test_mode),
    .rst_sync    (rx_rst)
  );

  // Gate the scan ports with test_mode. The chain tails are tied low until the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_chain_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_head = scan_in & {16{test_mode}};
  assign scan_chain_tail = 16'd0;
  assign scan_out = scan_chain_tail & {16{test_mode}};

  // Stop the core's tree while nothing is in flight. Every event between the request and response paths
  // crosses both, so their root gates share one enable. A line that the writeback buffer is still writing
  // counts too, because TX takes its notice on the response tree.
  assign core_active = rx_valid || ift_read_start || decode_active || lookup_active || tag_active || tracker_active
                       || table_active || snoop_active || wb_active || cmp_active || tx_active || pack_active
                       || wb_buffer_active;
  assign buffer_active = fb_active || wb_buffer_active || snoop_line_valid || wb_line_valid || tx_buffer_active;

  hfg_clock_gate u_request_root_gate (
    .clk         (core_clk),
    .enable      (core_rst || core_active),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  hfg_clock_gate u_response_root_gate (
    .clk         (core_clk),
    .enable      (core_rst || core_active),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  hfg_clock_gate u_buffer_root_gate (
    .clk         (core_clk),
    .enable      (core_rst || buffer_active),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // RX lanes and elastic buffer
  hfg_rx_capture u_rx_capture (
    .rx_fclk       (rx_clk),
    .rx_rst        (rx_rst),
    .scan_en       (scan_en),
    .rx_lane0_data (rx_lane0_data),
    .rx_lane0_ctl  (rx_lane0_ctl),
    .rx_lane1_data (rx_lane1_data),
    .rx_lane1_ctl  (rx_lane1_ctl),
    .rx_lane2_data (rx_lane2_data),
    .rx_lane2_ctl  (rx_lane2_ctl),
    .rx_lane3_data (rx_lane3_data),
    .rx_lane3_ctl  (rx_lane3_ctl),
    .captured_flit (captured_flit),
    .flit_valid    (captured_valid)
  );

  hfg_rx_elastic u_rx_elastic (
    .rx_fclk     (rx_clk),
    .rx_rst      (rx_rst),
    .wr_flit     (captured_flit),
    .wr_valid    (captured_valid),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .rd_valid    (rx_valid),
    .rd_ready    (1'b1),
    .rd_flit     (rx_flit),
    .rx_in_reset (rx_in_reset),
    .scan_en     (scan_en)
  );

  // Decode
  hfg_decode u_decode (
    .clk             (request_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .flit_valid      (rx_valid),
    .flit            (rx_flit),
    .head_valid      (head_valid),
    .head            (head),
    .head_pop        (head_pop),
    .ack_valid       (ack_valid),
    .ack_id          (ack_id),
    .init_sent       (init_sent),
    .host_init       (host_init),
    .credit_update   (credit_update),
    .credit_load     (credit_load),
    .credit_count    (credit_count),
    .dropped_credits (dropped_credits),
    .reserved_errors (reserved_errors),
    .early_errors    (early_errors),
    .active          (decode_active)
  );

  // Lookup pipeline and tag banks
  hfg_lookup u_lookup (
    .clk                 (request_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .recovery            (recovery),
    .epoch               (epoch),
    .wb_pending          (wb_pending),
    .wb_select           (wb_select),
    .wb_line             (wb_pending_line),
    .wb_take             (wb_take),
    .absent_valid        (absent_valid),
    .absent_select       (absent_select),
    .absent_compare      (absent_compare),
    .absent_entry        (absent_entry),
    .absent_line         (absent_line),
    .absent_host_tag     (absent_host_tag),
    .absent_take         (absent_take),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .allocate            (allocate),
    .snoop_free          (snoop_free),
    .snoop_reserve       (snoop_reserve),
    .completion_free     (completion_free),
    .completion_reserve  (completion_reserve),
    .grant_free          (grant_free),
    .grant_reserve       (grant_reserve),
    .withhold_forwards   (withhold_forwards),
    .compare_line        (compare_line),
    .compare_match       (compare_match),
    .hold_match          (hold_match),
    .reader_add          (reader_add),
    .sent_query_index    (sent_query_index),
    .sent_query          (sent_query),
    .sent_valid          (sent_valid),
    .sent_index          (sent_index),
    .bank_read           (bank_read),
    .read_row            (read_row),
    .bank_data           (bank_data),
    .bank_write          (bank_write),
    .write_row           (write_row),
    .write_data          (write_data),
    .ift_write           (ift_write),
    .ift_write_entry     (ift_write_entry),
    .ift_write_word      (ift_write_word),
    .decide_valid        (decide_valid),
    .decide_entry        (decide_entry),
    .decide_host_tag     (decide_host_tag),
    .decide_snoop        (decide_snoop),
    .decide_from_wb      (decide_from_wb),
    .decide_slot         (decide_slot),
    .decide_slot_sent    (decide_slot_sent),
    .snoop_push          (snoop_push),
    .snoop               (snoop),
    .snoop_release       (snoop_release),
    .completion_push     (completion_push),
    .completion_host_tag (completion_host_tag),
    .completion_entry    (completion_entry),
    .completion_release  (completion_release),
    .grant_push          (grant_push),
    .grant_refused       (grant_refused),
    .grant_state         (grant_state),
    .grant_tag           (grant_tag),
    .grant_set           (grant_set),
    .ev_forward          (ev_forward),
    .ev_tracker_hit      (ev_tracker_hit),
    .grant_error         (grant_error),
    .active              (lookup_active)
  );

  hfg_tag_banks u_tag_banks (
    .clk        (request_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .bank_read  (bank_read),
    .read_row   (read_row),
    .bank_write (bank_write),
    .write_row  (write_row),
    .write_data (write_data),
    .bank_data  (bank_data),
    .sweep_done (sweep_done),
    .active     (tag_active)
  );

  // Race tracker, its entries behind a root gate of their own that wb_valid opens, because wb_* allocates them
  // at the acceptance edge
  hfg_race_tracker u_race_tracker (
    .clk                 (request_clk),
    .core_clk            (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .offered             (wb_valid),
    .accept              (accept),
    .accept_line         (accept_line),
    .any_free            (any_free),
    .free_index          (free_slot),
    .compare_line        (compare_line),
    .compare_match       (compare_match),
    .hold_match          (hold_match),
    .reader_add          (reader_add),
    .reader_remove       (reader_remove),
    .reader_remove_index (reader_remove_index),
    .sent_valid          (sent_valid),
    .sent_index          (sent_index),
    .ack_valid           (ack_valid),
    .ack_id              (ack_id),
    .done_count          (done_count),
    .done_index          (done_index),
    .ack_errors          (ack_errors),
    .report_sent         (report_sent),
    .report_sent_index   (report_sent_index),
    .header_index        (header_index),
    .header_line         (header_line),
    .number_index        (number_index),
    .number              (number),
    .sent_query_index    (sent_query_index),
    .sent_query          (sent_query),
    .used                (tracker_used),
    .active              (tracker_active)
  );

  // In-flight table
  hfg_fwd_table u_fwd_table (
    .clk                (request_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .allocate           (allocate),
    .ift_write          (ift_write),
    .ift_write_entry    (ift_write_entry),
    .ift_write_word     (ift_write_word),
    .decide_valid       (decide_valid),
    .decide_entry       (decide_entry),
    .decide_host_tag    (decide_host_tag),
    .decide_snoop       (decide_snoop),
    .decide_from_wb     (decide_from_wb),
    .decide_slot        (decide_slot),
    .decide_slot_sent   (decide_slot_sent),
    .sent_valid         (sent_valid),
    .sent_index         (sent_index),
    .answer_query       (answer_query),
    .answer_outstanding (answer_outstanding),
    .answer_valid       (answer_valid),
    .answer_entry       (answer_entry),
    .answer_present     (answer_present),
    .written_valid      (fb_written_valid),
    .written_entry      (fb_written_entry),
    .absent_valid       (absent_valid),
    .absent_select      (absent_select),
    .absent_compare     (absent_compare),
    .absent_entry       (absent_entry),
    .absent_line        (absent_line),
    .absent_host_tag    (absent_host_tag),
    .absent_take        (absent_take),
    .withhold_forwards  (withhold_forwards),
    .ift_read_start     (ift_read_start),
    .ift_index          (ift_index),
    .ift_read_done      (ift_read_done),
    .ift_read_data      (ift_read_data),
    .data_ready         (data_ready),
    .pick_entry         (pick_entry),
    .pick_host_tag      (pick_host_tag),
    .pick_from_wb       (pick_from_wb),
    .pick_slot          (pick_slot),
    .take_valid         (take_valid),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .data_release       (data_release),
    .data_release_entry (data_release_entry),
    .used               (ift_used),
    .active             (table_active)
  );

  // East ports
  hfg_snoop_if u_snoop_if (
    .core_clk           (core_clk),
    .clk                (request_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .snpreq_valid       (snpreq_valid),
    .snpreq_ready       (snpreq_ready),
    .snpreq_data        (snpreq_data),
    .snprsp_valid       (snprsp_valid),
    .snprsp_ready       (snprsp_ready),
    .snprsp_id          (snprsp_id),
    .snprsp_present     (snprsp_present),
    .snprsp_line        (snprsp_line),
    .snoop_reserve      (snoop_reserve),
    .snoop_release      (snoop_release),
    .snoop_push         (snoop_push),
    .snoop              (snoop),
    .snoop_free         (snoop_free),
    .installed_ahead    (installed_ahead),
    .installed_sent     (installed_sent),
    .answer_query       (answer_query),
    .answer_outstanding (answer_outstanding),
    .answer_valid       (answer_valid),
    .answer_entry       (answer_entry),
    .answer_present     (answer_present),
    .line_valid         (snoop_line_valid),
    .line_entry         (snoop_line_entry),
    .line_data          (snoop_line_data),
    .line_ready         (snoop_line_ready),
    .epoch              (epoch),
    .ev_snoop           (ev_snoop),
    .answer_error       (answer_error),
    .active             (snoop_active)
  );

  hfg_wb_if u_wb_if (
    .core_clk        (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_line         (wb_line),
    .accept          (accept),
    .accept_line     (accept_line),
    .any_free        (any_free),
    .free_index      (free_slot),
    .wb_pending      (wb_pending),
    .wb_select       (wb_select),
    .wb_pending_line (wb_pending_line),
    .wb_take         (wb_take),
    .line_valid      (wb_line_valid),
    .line_slot       (wb_line_slot),
    .line_data       (wb_line_data),
    .line_ready      (wb_line_ready),
    .recovery        (recovery),
    .ev_writeback    (ev_writeback),
    .active          (wb_active)
  );

  hfg_cmp_if u_cmp_if (
    .clk               (response_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .cmp_valid         (cmp_valid),
    .cmp_ready         (cmp_ready),
    .cmp_data          (cmp_data),
    .grant_reserve     (grant_reserve),
    .grant_push        (grant_push),
    .grant_refused     (grant_refused),
    .grant_state       (grant_state),
    .grant_tag         (grant_tag),
    .grant_set         (grant_set),
    .grant_free        (grant_free),
    .snoop_set         (snoop.line[9:0]),
    .installed_ahead   (installed_ahead),
    .installed_sent    (installed_sent),
    .done_count        (done_count),
    .done_index        (done_index),
    .number_index      (number_index),
    .number            (number),
    .report_sent       (report_sent),
    .report_sent_index (report_sent_index),
    .active            (cmp_active)
  );

  // Buffers
  hfg_fwd_buffer u_fwd_buffer (
    .clk             (buffer_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .line_valid      (snoop_line_valid),
    .line_entry      (snoop_line_entry),
    .line_data       (snoop_line_data),
    .line_ready      (snoop_line_ready),
    .low_read        (fb_low_read),
    .low_read_entry  (fb_low_entry),
    .high_read       (fb_high_read),
    .high_read_entry (fb_high_entry),
    .low_data        (fb_low_data),
    .high_data       (fb_high_data),
    .low_busy        (fb_low_busy),
    .written_valid   (fb_written_valid),
    .written_entry   (fb_written_entry),
    .active          (fb_active)
  );

  hfg_wb_buffer u_wb_buffer (
    .clk           (buffer_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .line_valid    (wb_line_valid),
    .line_slot     (wb_line_slot),
    .line_data     (wb_line_data),
    .line_ready    (wb_line_ready),
    .read          (wb_read),
    .sequence_read (wb_sequence_read),
    .read_waiting  (wb_read_waiting),
    .read_row      (wb_read_row),
    .read_data     (wb_read_data),
    .written_valid (wb_written_valid),
    .written_slot  (wb_written_slot),
    .active        (wb_buffer_active)
  );

  // TX
  hfg_tx_sched u_tx_sched (
    .clk                 (response_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .host_init           (host_init),
    .credit_batch        (credit_batch),
    .init_sent           (init_sent),
    .head_pop            (head_pop),
    .dropped_credits     (dropped_credits),
    .credit_update       (credit_update),
    .credit_load         (credit_load),
    .credit_count        (credit_count),
    .completion_reserve  (completion_reserve),
    .completion_release  (completion_release),
    .completion_push     (completion_push),
    .completion_host_tag (completion_host_tag),
    .completion_entry    (completion_entry),
    .completion_free     (completion_free),
    .data_ready          (data_ready),
    .pick_entry          (pick_entry),
    .pick_host_tag       (pick_host_tag),
    .pick_from_wb        (pick_from_wb),
    .pick_slot           (pick_slot),
    .take_valid          (take_valid),
    .data_release        (data_release),
    .data_release_entry  (data_release_entry),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .reader_remove       (reader_remove),
    .reader_remove_index (reader_remove_index),
    .written_valid       (wb_written_valid),
    .written_slot        (wb_written_slot),
    .header_index        (header_index),
    .header_line         (header_line),
    .sent_valid          (sent_valid),
    .sent_index          (sent_index),
    .fb_low_busy         (fb_low_busy),
    .wb_read_waiting     (wb_read_waiting),
    .fb_low_read         (fb_low_read),
    .fb_low_entry        (fb_low_entry),
    .fb_high_read        (fb_high_read),
    .fb_high_entry       (fb_high_entry),
    .wb_read             (wb_read),
    .wb_sequence_read    (wb_sequence_read),
    .wb_read_row         (wb_read_row),
    .plan                (plan),
    .active              (tx_active),
    .buffer_active       (tx_buffer_active)
  );

  hfg_tx_pack u_tx_pack (
    .clk          (response_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .plan         (plan),
    .fb_low_data  (fb_low_data),
    .fb_high_data (fb_high_data),
    .wb_data      (wb_read_data),
    .tx_flit      (tx_flit),
    .active       (pack_active)
  );

  hfg_tx_out u_tx_out (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .tx_flit       (tx_flit),
    .tx_lane0_data (tx_lane0_data),
    .tx_lane0_ctl  (tx_lane0_ctl),
    .tx_lane1_data (tx_lane1_data),
    .tx_lane1_ctl  (tx_lane1_ctl),
    .tx_lane2_data (tx_lane2_data),
    .tx_lane2_ctl  (tx_lane2_ctl),
    .tx_lane3_data (tx_lane3_data),
    .tx_lane3_ctl  (tx_lane3_ctl),
    .tx_fclk       (tx_fclk)
  );

  // Collect protocol errors. Up to six can occur in one cycle.
  assign err_set[ERROR_RESERVED] = reserved_errors != 3'd0;
  assign err_set[ERROR_GRANT_FULL] = grant_error;
  assign err_set[ERROR_WB_ACK] = ack_errors != 3'd0;
  assign err_set[ERROR_SNOOP_ANSWER] = answer_error;
  assign err_set[ERROR_EARLY] = early_errors != 3'd0;
  assign protocol_errors = reserved_errors + early_errors + ack_errors + {2'd0, grant_error} + {2'd0, answer_error};

  // Registers
  hfg_csr u_csr (
    .cfg_clk             (cfg_root_clk),
    .cfg_rst             (cfg_rst),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .ev_forward          (ev_forward),
    .ev_snoop            (ev_snoop),
    .ev_tracker_hit      (ev_tracker_hit),
    .ev_writeback        (ev_writeback),
    .ev_protocol_errors  (protocol_errors),
    .err_set             (err_set),
    .status_ready        (sweep_done),
    .status_recovery     (recovery),
    .status_host_init    (host_init),
    .status_rx_in_reset  (rx_in_reset),
    .status_tracker_used (tracker_used),
    .status_ift_used     (ift_used),
    .ift_read_done       (ift_read_done),
    .ift_read_data       (ift_read_data),
    .credit_batch        (credit_batch),
    .ift_read_start      (ift_read_start),
    .ift_index           (ift_index)
  );

endmodule
