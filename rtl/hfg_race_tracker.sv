// Writeback race tracker

module hfg_race_tracker
  import hfg_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Allocation at the edge that accepts a writeback
  input  logic                       offered,
  input  logic                       accept,
  input  logic [LINE_BITS-1:0]       accept_line,
  output logic                       any_free,
  output logic [4:0]                 free_index,

  // L0 compare and the matches still in L1 and L2
  input  logic [LINE_BITS-1:0]       compare_line,
  output logic [TRACKER_ENTRIES-1:0] compare_match,
  input  logic [TRACKER_ENTRIES-1:0] hold_match,

  // Responses that read the slot
  input  logic [TRACKER_ENTRIES-1:0] reader_add,
  input  logic                       reader_remove,
  input  logic [4:0]                 reader_remove_index,

  // Writeback sent on TX
  input  logic                       sent_valid,
  input  logic [4:0]                 sent_index,

  // Acknowledgments from decode and their registered results
  input  logic [3:0]                 ack_valid,
  input  logic [3:0][4:0]            ack_id,
  output logic [2:0]                 done_count,
  output logic [3:0][4:0]            done_index,
  output logic [2:0]                 ack_errors,

  // Writeback-done report sent on cmp_*
  input  logic                       report_sent,
  input  logic [4:0]                 report_sent_index,

  // Entry fields for TX, cmp_if and L2
  input  logic [4:0]                 header_index,
  output logic [LINE_BITS-1:0]       header_line,
  input  logic [4:0]                 number_index,
  output logic [7:0]                 number,
  input  logic [4:0]                 sent_query_index,
  output logic                       sent_query,

  output logic [5:0]                 used,
  output logic                       active
);

  logic [TRACKER_ENTRIES-1:0]                valid;
  logic [TRACKER_ENTRIES-1:0][LINE_BITS-1:0] line;
  logic [TRACKER_ENTRIES-1:0]                acknowledged;
  logic [TRACKER_ENTRIES-1:0]                sent;
  logic [TRACKER_ENTRIES-1:0]                report_pending;
  logic [TRACKER_ENTRIES-1:0][6:0]           readers;
  logic [TRACKER_ENTRIES-1:0][7:0]           writeback_number;
  logic [63:0]                               free_search;
  logic [TRACKER_ENTRIES-1:0]                free_onehot;
  logic [TRACKER_ENTRIES-1:0]                ack_set;
  logic [TRACKER_ENTRIES-1:0]                remove_pending;
  logic                                      remove_clk;
  logic [TRACKER_ENTRIES-1:0]                release_entry;
  logic [3:0]                                ack_ok;
  logic [3:0]                                ack_seen;
  logic [3:0]                                ack_good;
  logic [3:0][4:0]                           ack_seen_id;
  logic [7:0]                                next_number;
  logic                                      number_clk;
  logic                                      done_clk;
  logic [5:0]                                valid_count;
  logic                                      count_stale;
  logic                                      used_clk;
  logic                                      root_enable;
  logic                                      entry_clk;
  logic [TRACKER_ENTRIES-1:0]                load_enable;
  logic [TRACKER_ENTRIES-1:0]                flag_enable;
  logic                                      number_enable;
  logic                                      used_enable;

  // Find the lowest free entry, one-hot for the entries and encoded for the writeback slot
  assign free_search = lowest_one(64'(~valid));
  assign free_onehot = free_search[TRACKER_ENTRIES-1:0];
  assign free_index = 5'(index_of(free_search));
  assign any_free = valid != '1;

  // Compare the L0 line with every unacknowledged entry
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_compare
    assign compare_match[entry] = valid[entry] && !acknowledged[entry] && (line[entry] == compare_line);
  end

  // Acknowledge entries at once. A repeated ID in one flit acknowledges once and counts as an error.
  always_comb begin
    ack_set = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic repeated;

      repeated = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        repeated = repeated || (ack_valid[earlier] && (ack_id[earlier] == ack_id[slot]));
      end
      ack_ok[slot] = 1'b0;
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (ack_valid[slot] && (ack_id[slot] == 5'(entry)) && valid[entry] && !acknowledged[entry]) begin
          ack_set[entry] = 1'b1;
          ack_ok[slot] = !repeated;
        end
      end
    end
  end

  // Free an entry once it is acknowledged, sent, unread and reported
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_release
    assign release_entry[entry] = valid[entry] && acknowledged[entry] && sent[entry] && (readers[entry] == 7'd0)
                                  && !report_pending[entry] && !hold_match[entry];
  end

  // Clock the entries, the number and the count through a root gate of their own beside the clock root. wb_*
  // allocates an entry at the edge that accepts the writeback, so the port's own wb_valid opens this gate in the
  // cycle in which a writeback is offered; valid entries and a stale count keep it open. Every child enable below
  // lies inside these terms, which the assertion at the end checks.
  assign root_enable = rst || offered || (valid != '0) || count_stale;

  hfg_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Update each entry on its own gated clocks. Allocation loads the line and number and sets valid, so the
  // port's fan-out reaches gate enables and one data input an entry. Events other than allocation clock an
  // entry only while it is valid.
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
    logic                 allocate;
    logic                 sent_here;
    logic                 report_here;
    logic                 add_here;
    logic                 remove_here;
    logic                 load_clk;
    logic                 flag_clk;
    logic                 entry_valid;
    logic [LINE_BITS-1:0] entry_line;
    logic [7:0]           entry_number;
    logic                 entry_acknowledged;
    logic                 entry_sent;
    logic                 entry_report_pending;
    logic [6:0]           entry_readers;

    assign allocate = accept && free_onehot[entry];
    assign sent_here = sent_valid && (sent_index == 5'(entry));
    assign report_here = report_sent && (report_sent_index == 5'(entry));
    assign add_here = reader_add[entry];
    assign remove_here = remove_pending[entry];

    assign load_enable[entry] = rst || allocate;
    assign flag_enable[entry] = rst || allocate || (entry_valid && (release_entry[entry] || ack_set[entry] || sent_here
                                                                    || report_here || add_here || remove_here));

    hfg_clock_gate u_load_gate (
      .clk         (entry_clk),
      .enable      (load_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      entry_line   <= accept_line;
      entry_number <= next_number;
    end

    hfg_clock_gate u_flag_gate (
      .clk         (entry_clk),
      .enable      (flag_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= allocate || (entry_valid && !release_entry[entry]);
      end
    end

    // Clear the flags as the entry is freed, with no reader left, so that allocation only sets valid
    always_ff @(posedge flag_clk) begin
      if (rst || release_entry[entry]) begin
        entry_acknowledged   <= 1'b0;
        entry_report_pending <= 1'b0;
        entry_sent           <= 1'b0;
        entry_readers        <= 7'd0;
      end else begin
        entry_acknowledged   <= entry_acknowledged || ack_set[entry];
        entry_report_pending <= ack_set[entry] || (entry_report_pending && !report_here);
        entry_sent           <= entry_sent || sent_here;
        entry_readers        <= entry_readers + {6'd0, add_here} - {6'd0, remove_here};
      end
    end

    assign valid[entry] = entry_valid;
    assign line[entry] = entry_line;
    assign writeback_number[entry] = entry_number;
    assign acknowledged[entry] = entry_acknowledged;
    assign sent[entry] = entry_sent;
    assign report_pending[entry] = entry_report_pending;
    assign readers[entry] = entry_readers;
  end

  // Take a reader off a cycle after its response has read the slot, which only delays the freeing
  hfg_clock_gate u_remove_gate (
    .clk         (clk),
    .enable      (rst || reader_remove || (remove_pending != '0)),
    .test_enable (scan_en),
    .gated_clk   (remove_clk)
  );

  always_ff @(posedge remove_clk) begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      remove_pending[entry] <= !rst && reader_remove && (reader_remove_index == 5'(entry));
    end
  end

  // Number writebacks in acceptance order
  assign number_enable = rst || accept;

  hfg_clock_gate u_number_gate (
    .clk         (entry_clk),
    .enable      (number_enable),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (rst) begin
      next_number <= 8'd0;
    end else begin
      next_number <= next_number + 8'd1;
    end
  end

  // Register acknowledgment results, then list the good ones in slot order for the report queue
  assign active = (ack_seen != 4'd0) || (remove_pending != '0);

  hfg_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (rst || (ack_valid != 4'd0) || active),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      ack_seen <= 4'd0;
    end else begin
      ack_seen <= ack_valid;
    end
  end

  always_ff @(posedge done_clk) begin
    ack_good <= ack_ok;
    ack_seen_id <= ack_id;
  end

  always_comb begin
    done_count = 3'd0;
    done_index = '0;
    ack_errors = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (ack_seen[slot] && ack_good[slot]) begin
        done_index[done_count[1:0]] = ack_seen_id[slot];
        done_count = done_count + 3'd1;
      end
      ack_errors = ack_errors + {2'd0, ack_seen[slot] && !ack_good[slot]};
    end
  end

  // Read entry fields
  always_comb begin
    header_line = '0;
    number = 8'd0;
    sent_query = 1'b0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (header_index == 5'(entry)) begin
        header_line = line[entry];
      end
      if (number_index == 5'(entry)) begin
        number = writeback_number[entry];
      end
      if (sent_query_index == 5'(entry)) begin
        sent_query = sent[entry];
      end
    end
  end

  // Count entries in use into a register, so that the register read starts from a flop. The count follows
  // each allocation or release a cycle later.
  always_comb begin
    valid_count = 6'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      valid_count = valid_count + {5'd0, valid[entry]};
    end
  end

  assign used_enable = rst || accept || (release_entry != '0) || count_stale;

  hfg_clock_gate u_used_gate (
    .clk         (entry_clk),
    .enable      (used_enable),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk) begin
    if (rst) begin
      count_stale <= 1'b0;
      used        <= 6'd0;
    end else begin
      count_stale <= accept || (release_entry != '0);
      used        <= valid_count;
    end
  end

  // Check that no child gate opens while the root gate is closed
  assert property (@(posedge core_clk) disable iff ($isunknown(rst))
                   ((load_enable != '0) || (flag_enable != '0) || number_enable || used_enable) |-> root_enable)
    else $error("race tracker: a child clock gate is enabled while its root gate is not");

endmodule
