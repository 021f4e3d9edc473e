// Lookup pipeline

module hfg_lookup
  import hfg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 sweep_done,
  input  logic                                 recovery,
  input  logic                                 epoch,

  // Accepted writeback not yet through L0
  input  logic                                 wb_pending,
  input  logic                                 wb_select,
  input  logic [LINE_BITS-1:0]                 wb_line,
  output logic                                 wb_take,

  // Parked absent answer
  input  logic                                 absent_valid,
  input  logic                                 absent_select,
  input  logic [1:0]                           absent_compare,
  input  logic [5:0]                           absent_entry,
  input  logic [LINE_BITS-1:0]                 absent_line,
  input  logic [9:0]                           absent_host_tag,
  output logic                                 absent_take,

  // RX queue head
  input  logic                                 head_valid,
  input  request_t                             head,
  output logic                                 head_pop,

  // Resources reserved at L0
  input  logic                                 free_valid,
  input  logic [5:0]                           free_index,
  output logic                                 allocate,
  input  logic                                 snoop_free,
  output logic                                 snoop_reserve,
  input  logic                                 completion_free,
  output logic                                 completion_reserve,
  input  logic                                 grant_free,
  output logic                                 grant_reserve,
  input  logic                                 withhold_forwards,

  // Race tracker
  output logic [LINE_BITS-1:0]                 compare_line,
  input  logic [TRACKER_ENTRIES-1:0]           compare_match,
  output logic [TRACKER_ENTRIES-1:0]           hold_match,
  output logic [TRACKER_ENTRIES-1:0]           reader_add,
  output logic [4:0]                           sent_query_index,
  input  logic                                 sent_query,
  input  logic                                 sent_valid,
  input  logic [4:0]                           sent_index,

  // Tag banks
  output logic [BANKS-1:0]                     bank_read,
  output logic [ROW_BITS-1:0]                  read_row,
  input  logic [BANKS-1:0][ROW_DATA_BITS-1:0]  bank_data,
  output logic [BANKS-1:0]                     bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]       write_row,
  output logic [BANKS-1:0][ROW_DATA_BITS-1:0]  write_data,

  // In-flight table
  output logic                                 ift_write,
  output logic [5:0]                           ift_write_entry,
  output logic [83:0]                          ift_write_word,
  output logic                                 decide_valid,
  output logic [5:0]                           decide_entry,
  output logic [9:0]                           decide_host_tag,
  output logic                                 decide_snoop,
  output logic                                 decide_from_wb,
  output logic [4:0]                           decide_slot,
  output logic                                 decide_slot_sent,

  // Snoop requests
  output logic                                 snoop_push,
  output snoop_t                               snoop,
  output logic                                 snoop_release,

  // Completions without data
  output logic                                 completion_push,
  output logic [9:0]                           completion_host_tag,
  output logic [5:0]                           completion_entry,
  output logic                                 completion_release,

  // Grant reports
  output logic                                 grant_push,
  output logic                                 grant_refused,
  output logic [1:0]                           grant_state,
  output logic [9:0]                           grant_tag,
  output logic [9:0]                           grant_set,

  // Events
  output logic                                 ev_forward,
  output logic                                 ev_tracker_hit,
  output logic                                 grant_error,

  output logic                                 active
);

  localparam logic [1:0] KIND_WRITEBACK = 2'd0;
  localparam logic [1:0] KIND_ABSENT = 2'd1;
  localparam logic [1:0] KIND_FORWARD = 2'd2;
  localparam logic [1:0] KIND_GRANT = 2'd3;

  typedef struct packed {
    logic [1:0]           kind;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           opcode;
    logic [9:0]           tag;
    logic [5:0]           entry;
    logic                 recovery;
  } operation_t;

  // Tag compare of one row: the ways that hit, the free ways and the state of the way that hits
  typedef struct packed {
    logic [WAYS-1:0] hit;
    logic [WAYS-1:0] free;
    logic [1:0]      state;
  } ways_t;

  function automatic ways_t compare_ways(input logic [ROW_DATA_BITS-1:0] row, input logic [TAG_BITS-1:0] tag);
    ways_t result;

    result.state = STATE_INVALID;
    for (int way = 0; way < WAYS; way++) begin
      logic [1:0] state;

      state = row[32*way+30 +: 2];
      result.hit[way] = (state != STATE_INVALID) && (row[32*way +: TAG_BITS] == tag);
      result.free[way] = state == STATE_INVALID;
      if (result.hit[way]) begin
        result.state = result.state | state;
      end
    end
    return result;
  endfunction

  // L0
  logic [BANKS-1:0]                    bank_blocked;
  logic                                candidate_reads;
  logic [1:0]                          candidate_bank;
  logic [BANKS-1:0]                    bank_idle;
  logic                                pass_writeback;
  logic                                pass_absent;
  logic                                pass_forward;
  logic                                pass_grant;
  logic                                pass;
  operation_t                          l0_operation;
  logic [11:0]                         l0_requester;
  logic                                l0_bypass;

  // L1, tag row from the bank and its compare
  logic                                l1_valid;
  operation_t                          l1_operation;
  logic [11:0]                         l1_requester;
  logic [TRACKER_ENTRIES-1:0]          l1_match;
  logic                                l1_compared;
  logic [TRACKER_ENTRIES-1:0]          l1_tracker;
  logic                                l1_bypass;
  logic [BANKS-1:0]                    l1_bank;
  logic [BANKS-1:0]                    l1_buffer_bank;
  logic [1:0]                          l1_buffer_hit;
  logic [1:0]                          l0_buffer_hit;
  logic [1:0]                          wb_buffer_hit;
  logic [1:0]                          head_buffer_hit;
  logic [ROW_DATA_BITS-1:0]            l1_row;
  logic [3:0]                          row_source;
  logic [4:0]                          l1_match_index;
  logic                                l2_bypass_next;
  logic [TAG_BITS-1:0]                 l1_buffer_tag;
  logic [TAG_BITS-1:0]                 l1_ahead_tag;
  ways_t                               l3_ways;
  ways_t                               row_ways;
  ways_t                               ahead_ways;
  logic                                l1_clk;
  logic                                l1_data_clk;

  // L2, decision
  logic                                l2_valid;
  operation_t                          l2_operation;
  logic [ROW_DATA_BITS-1:0]            l2_row_data;
  logic [TRACKER_ENTRIES-1:0]          l2_match;
  logic                                l2_tracker_hit;
  logic [4:0]                          l2_match_index;
  logic                                l2_use_ahead;
  logic                                l2_row_ahead;
  logic                                l2_slot_sent;
  ways_t                               l2_ways;
  logic                                l2_clk;
  logic                                l2_data_clk;
  logic                                use_ahead_next;
  logic [ROW_DATA_BITS-1:0]            l2_row;
  logic [WAYS-1:0]                     way_hit;
  logic [WAYS-1:0]                     way_free;
  logic [WAYS-1:0]                     install_way;
  logic                                tag_hit;
  logic [1:0]                          hit_state;
  logic [1:0]                          new_state;
  logic [ROW_DATA_BITS-1:0]            new_row;
  logic                                push;
  logic                                decide_completion;
  logic                                refused;

  // L3, the new row before it enters the update buffer
  logic                                l3_valid;
  logic [1:0]                          l3_bank;
  logic [ROW_BITS-1:0]                 l3_row;
  logic [ROW_DATA_BITS-1:0]            l3_data;
  logic                                l3_clk;
  logic                                l3_data_clk;

  // Update buffers, two rows per bank
  logic [BANKS-1:0][1:0]                     update_valid;
  logic [BANKS-1:0][1:0][ROW_DATA_BITS-1:0]  update_data;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0]       update_row;
  logic [BANKS-1:0][1:0]                     update_adds;

  logic                                event_clk;
  logic                                decide_from_wb_valid;
  logic                                reader_clk;

  // A lookup waits only while its bank's buffer is full and L3 adds to it in the same cycle. Then the bank's
  // oldest row is written instead, and the buffer never overflows.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_blocked
    assign bank_blocked[bank] = (update_valid[bank] == 2'b11) && l3_valid && (l3_bank == 2'(bank));
  end

  // Arbitrate in priority order
  always_comb begin
    pass_writeback = 1'b0;
    pass_absent = 1'b0;
    pass_forward = 1'b0;
    pass_grant = 1'b0;
    if (sweep_done) begin
      if (wb_pending) begin
        pass_writeback = !bank_blocked[wb_line[1:0]];
      end else if (absent_valid) begin
        pass_absent = completion_free;
      end else if (head_valid && !head.grant) begin
        pass_forward = !bank_blocked[head.line[1:0]] && free_valid && snoop_free && completion_free
                       && !withhold_forwards;
      end else if (head_valid) begin
        pass_grant = !bank_blocked[head.line[1:0]] && grant_free;
      end
    end
  end

  assign pass = pass_writeback || pass_absent || pass_forward || pass_grant;
  assign wb_take = pass_writeback;
  assign absent_take = pass_absent;
  assign head_pop = pass_forward || pass_grant;
  assign allocate = pass_forward;
  assign snoop_reserve = pass_forward;
  assign completion_reserve = pass_forward || pass_absent;
  assign grant_reserve = pass_grant;
  assign ev_forward = pass_forward;

  // Form the L0 operation from its source. The data selects use copies of the two valid flags, so that the
  // arbitration keeps the originals to itself.
  always_comb begin
    l0_operation.recovery = recovery;
    if (wb_select) begin
      l0_operation.kind = KIND_WRITEBACK;
      l0_operation.line = wb_line;
      l0_operation.opcode = 2'd0;
      l0_operation.tag = 10'd0;
      l0_operation.entry = 6'd0;
    end else if (absent_select) begin
      l0_operation.kind = KIND_ABSENT;
      l0_operation.line = absent_line;
      l0_operation.opcode = 2'd0;
      l0_operation.tag = absent_host_tag;
      l0_operation.entry = absent_entry;
    end else begin
      l0_operation.kind = head.grant ? KIND_GRANT : KIND_FORWARD;
      l0_operation.line = head.line;
      l0_operation.opcode = head.opcode;
      l0_operation.tag = head.tag;
      l0_operation.entry = free_index;
    end
  end

  assign l0_requester = head.requester;

  // Compare with the tracker the line of an absent answer or of the queue head
  assign compare_line[19:0] = absent_compare[0] ? absent_line[19:0] : head.line[19:0];
  assign compare_line[39:20] = absent_compare[1] ? absent_line[39:20] : head.line[39:20];

  // Read the set's row in its bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    assign bank_read[bank] = (pass_writeback || pass_forward || pass_grant) && (l0_operation.line[1:0] == 2'(bank));
  end

  // Write a bank's oldest update unless the first candidate may read that bank. The candidate that is blocked
  // lets the write through, so the buffer never overflows, and the decision comes from registers alone.
  assign candidate_reads = wb_pending || (!absent_valid && head_valid);
  assign candidate_bank = wb_select ? wb_line[1:0] : head.line[1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_idle
    assign bank_idle[bank] = !candidate_reads || (candidate_bank != 2'(bank)) || bank_blocked[bank];
  end

  assign read_row = l0_operation.line[9:2];

  // Find the set in its bank's update buffer as the buffer will stand in L1. A bank that L0 reads writes no
  // row in that cycle, so only the row that L3 adds can change it. Both candidate lines are looked up at once
  // and the pending writeback selects at the end.
  always_comb begin
    wb_buffer_hit = 2'b00;
    head_buffer_hit = 2'b00;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 2; index++) begin
        if (wb_line[1:0] == 2'(bank)) begin
          wb_buffer_hit[index] = (update_valid[bank][index] && (update_row[bank][index] == wb_line[9:2]))
                                 || (update_adds[bank][index] && (l3_row == wb_line[9:2]));
        end
        if (head.line[1:0] == 2'(bank)) begin
          head_buffer_hit[index] = (update_valid[bank][index] && (update_row[bank][index] == head.line[9:2]))
                                   || (update_adds[bank][index] && (l3_row == head.line[9:2]));
        end
      end
    end
    l0_buffer_hit = wb_select ? wb_buffer_hit : head_buffer_hit;
  end

  // Take the row from L3 in L1 when the operation now in L2 changes the same set
  assign l0_bypass = l2_valid && (l2_operation.kind != KIND_ABSENT) && (l0_operation.kind != KIND_ABSENT)
                     && (l2_operation.line[9:0] == l0_operation.line[9:0]);

  // Register L1
  hfg_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (rst || pass || l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= pass;
    end
  end

  // Load the operation on a gate of its own, so that the arbitration reaches one enable and no data input
  hfg_clock_gate u_l1_data_gate (
    .clk         (clk),
    .enable      (rst || pass),
    .test_enable (scan_en),
    .gated_clk   (l1_data_clk)
  );

  // Keep copies of the tag and the bank select for the compares of the buffered rows and of the row ahead, which
  // share out the fan-out of the L1 compares
  always_ff @(posedge l1_data_clk) begin
    l1_operation   <= l0_operation;
    l1_requester   <= l0_requester;
    l1_match       <= compare_match;
    l1_compared    <= !wb_pending && (absent_valid || !head.grant);
    l1_bypass      <= l0_bypass;
    l1_bank        <= 4'd1 << candidate_bank;
    l1_buffer_bank <= 4'd1 << candidate_bank;
    l1_buffer_tag  <= l0_operation.line[39:10];
    l1_ahead_tag   <= l0_operation.line[39:10];
    l1_buffer_hit  <= l0_buffer_hit;
  end

  // Write the in-flight table for a forward in L1
  assign ift_write = l1_valid && (l1_operation.kind == KIND_FORWARD);
  assign ift_write_entry = l1_operation.entry;
  assign ift_write_word = {19'd0, epoch, l1_operation.opcode, l1_requester, l1_operation.tag, l1_operation.line};

  // Select the newest copy of the row: L3, then the update buffer, then the SRAM. The selects were found in L0,
  // so only the row data arrives late. Each copy is compared with the tag on its own, and the selects pick the
  // compare results, so that the SRAM data reaches a compare without waiting for the row select.
  always_comb begin
    logic [ROW_DATA_BITS-1:0] sram_row;
    logic [ROW_DATA_BITS-1:0] slot0_row;
    logic [ROW_DATA_BITS-1:0] slot1_row;

    sram_row = '0;
    slot0_row = '0;
    slot1_row = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      sram_row = sram_row | (l1_bank[bank] ? bank_data[bank] : '0);
      slot0_row = slot0_row | (l1_buffer_bank[bank] ? update_data[bank][0] : '0);
      slot1_row = slot1_row | (l1_buffer_bank[bank] ? update_data[bank][1] : '0);
    end
    // Pick one copy: L3, buffer slot 0, buffer slot 1 or the SRAM
    row_source[0] = l1_bypass && l3_valid;
    row_source[1] = !row_source[0] && l1_buffer_hit[0];
    row_source[2] = !row_source[0] && !l1_buffer_hit[0] && l1_buffer_hit[1];
    row_source[3] = !row_source[0] && !l1_buffer_hit[0] && !l1_buffer_hit[1];
    l1_row = ({ROW_DATA_BITS{row_source[0]}} & l3_data) | ({ROW_DATA_BITS{row_source[1]}} & slot0_row)
             | ({ROW_DATA_BITS{row_source[2]}} & slot1_row) | ({ROW_DATA_BITS{row_source[3]}} & sram_row);
    row_ways = ({$bits(ways_t){row_source[0]}} & l3_ways)
               | ({$bits(ways_t){row_source[1]}} & compare_ways(slot0_row, l1_buffer_tag))
               | ({$bits(ways_t){row_source[2]}} & compare_ways(slot1_row, l1_buffer_tag))
               | ({$bits(ways_t){row_source[3]}} & compare_ways(sram_row, l1_operation.line[39:10]));
  end

  assign l3_ways = compare_ways(l3_data, l1_ahead_tag);

  // Encode the tracker match of a forward or absent answer, at most one entry
  assign l1_tracker = l1_compared ? l1_match : '0;

  always_comb begin
    l1_match_index = 5'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (l1_tracker[entry]) begin
        l1_match_index = l1_match_index | 5'(entry);
      end
    end
  end

  assign l2_bypass_next = l2_valid && (l2_operation.kind != KIND_ABSENT) && (l1_operation.kind != KIND_ABSENT)
                          && (l2_operation.line[9:0] == l1_operation.line[9:0]);

  // Compare the tag a cycle early with both rows that L2 can use: the row read now, above, and the row that
  // the operation now in L2 leaves in L3. The second is found from that operation's own compare results, which
  // are registers, so no compare waits for a new row.
  always_comb begin
    logic  same_tag;
    ways_t source_ways;

    same_tag = l2_operation.line[39:10] == l1_ahead_tag;
    source_ways = l2_use_ahead ? l3_ways : compare_ways(l2_row_data, l1_ahead_tag);
    ahead_ways.state = STATE_INVALID;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way] || (!tag_hit && install_way[way])) begin
        ahead_ways.hit[way] = (new_state != STATE_INVALID) && same_tag;
        ahead_ways.free[way] = new_state == STATE_INVALID;
        if (ahead_ways.hit[way]) begin
          ahead_ways.state = ahead_ways.state | new_state;
        end
      end else begin
        ahead_ways.hit[way] = source_ways.hit[way];
        ahead_ways.free[way] = source_ways.free[way];
        if (source_ways.hit[way]) begin
          ahead_ways.state = ahead_ways.state | source_ways.state;
        end
      end
    end
  end

  // Register L2
  hfg_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (rst || l1_valid || l2_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  // Load the operation on a gate of its own, so that l1_valid reaches one enable and no data input
  hfg_clock_gate u_l2_data_gate (
    .clk         (clk),
    .enable      (rst || l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_data_clk)
  );

  always_ff @(posedge l2_data_clk) begin
    l2_operation   <= l1_operation;
    l2_row_data    <= l1_row;
    l2_match       <= l1_tracker;
    l2_tracker_hit <= l1_tracker != '0;
    l2_match_index <= l1_match_index;
    l2_use_ahead   <= use_ahead_next;
    l2_row_ahead   <= use_ahead_next;
    l2_slot_sent   <= sent_query || (sent_valid && (sent_index == l1_match_index));
    l2_ways        <= use_ahead_next ? ahead_ways : row_ways;
  end

  // Keep the tracker from freeing an entry that an operation in L1, L2 or the reader count update still reads
  assign hold_match = (l1_valid ? l1_tracker : '0) | (l2_valid ? l2_match : '0) | reader_add;

  // Take the row with the operation ahead applied, which L3 holds, when that operation changes the set. Its
  // compare results were chosen as they were registered, and the row select is a register with copies.
  assign use_ahead_next = l2_bypass_next && push;
  assign l2_row = l2_row_ahead ? l3_data : l2_row_data;
  assign way_hit = l2_ways.hit;
  assign way_free = l2_ways.free;
  assign hit_state = l2_ways.state;
  assign install_way = way_free & ~(way_free - 4'd1);
  assign tag_hit = way_hit != 4'd0;

  // Decide
  always_comb begin
    new_row = l2_row;
    new_state = STATE_INVALID;
    push = 1'b0;
    decide_snoop = 1'b0;
    decide_from_wb = 1'b0;
    decide_completion = 1'b0;
    refused = 1'b0;
    grant_state = l2_operation.opcode[0] ? STATE_EXCLUSIVE : STATE_SHARED;
    case (l2_operation.kind)
      KIND_FORWARD: begin
        new_state = (l2_operation.opcode == OPCODE_RD_SHARED) ? STATE_SHARED : STATE_INVALID;
        if (l2_tracker_hit) begin
          decide_from_wb = 1'b1;
        end else if (tag_hit) begin
          decide_snoop = 1'b1;
          push = new_state != hit_state;
        end else if (l2_operation.recovery) begin
          decide_snoop = 1'b1;
        end else begin
          decide_completion = 1'b1;
        end
      end
      KIND_ABSENT: begin
        decide_from_wb = l2_tracker_hit;
        decide_completion = !l2_tracker_hit;
      end
      KIND_GRANT: begin
        new_state = grant_state;
        push = !tag_hit || (new_state != hit_state);
        refused = !tag_hit && (way_free == 4'd0);
      end
      default: begin
        new_state = STATE_INVALID;
        push = tag_hit;
      end
    endcase
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        new_row[32*way+30 +: 2] = new_state;
      end else if (!tag_hit && install_way[way]) begin
        new_row[32*way +: 32] = {new_state, l2_operation.line[39:10]};
      end
    end
    push = push && !refused;
  end

  // Hand the decision on
  assign decide_valid = l2_valid && ((l2_operation.kind == KIND_FORWARD) || (l2_operation.kind == KIND_ABSENT));
  assign decide_from_wb_valid = decide_valid && decide_from_wb;
  assign decide_entry = l2_operation.entry;
  assign decide_host_tag = l2_operation.tag;
  assign decide_slot = l2_match_index;
  assign decide_slot_sent = l2_slot_sent;
  assign sent_query_index = l1_match_index;



  assign snoop_push = l2_valid && decide_snoop;
  assign snoop.opcode = l2_operation.opcode;
  assign snoop.epoch = epoch;
  assign snoop.entry = l2_operation.entry;
  assign snoop.line = l2_operation.line;
  assign snoop_release = l2_valid && (l2_operation.kind == KIND_FORWARD) && !decide_snoop;

  assign completion_push = l2_valid && decide_completion;
  assign completion_host_tag = l2_operation.tag;
  assign completion_entry = l2_operation.entry;
  assign completion_release = decide_valid && !decide_completion;

  assign grant_push = l2_valid && (l2_operation.kind == KIND_GRANT);
  assign grant_refused = refused;
  assign grant_tag = l2_operation.tag;
  assign grant_set = l2_operation.line[9:0];

  // Register L3
  hfg_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (rst || l2_valid || l3_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid && push;
    end
  end

  hfg_clock_gate u_l3_data_gate (
    .clk         (clk),
    .enable      (rst || l2_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_data_clk)
  );

  always_ff @(posedge l3_data_clk) begin
    l3_bank <= l2_operation.line[1:0];
    l3_row  <= l2_operation.line[9:2];
    l3_data <= new_row;
  end

  // Write the oldest row of each bank in a cycle without a lookup, and add the L3 row. Each bank holds two
  // rows of different sets in fixed slots with a pointer to the older, so a row loads only when it is added.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_update
    logic                                drain;
    logic                                add;
    logic [1:0]                          drained;
    logic [1:0]                          kept;
    logic [1:0]                          match;
    logic                                target;
    logic                                appended;
    logic [1:0]                          valid_next;
    logic                                oldest_next;
    logic                                control_clk;
    logic [1:0]                          slot_valid;
    logic                                oldest;
    logic [1:0][ROW_BITS-1:0]            slot_row;
    logic [1:0][ROW_DATA_BITS-1:0]       slot_data;

    assign drain = slot_valid[oldest] && bank_idle[bank];
    assign add = l3_valid && (l3_bank == 2'(bank));

    assign bank_write[bank] = drain;
    assign write_row[bank] = slot_row[oldest];
    assign write_data[bank] = slot_data[oldest];

    // Merge the new row into a kept row of the same set, or place it as the newest row. A row of the same set
    // that is written now is replaced by the new one.
    assign drained = drain ? (2'b01 << oldest) : 2'b00;
    assign kept = slot_valid & ~drained;
    assign match[0] = slot_valid[0] && (slot_row[0] == l3_row);
    assign match[1] = slot_valid[1] && (slot_row[1] == l3_row);
    assign target = match[1] || (!match[0] && kept[0]);
    assign appended = add && !(match[target] && kept[target]);
    assign valid_next = kept | (add ? (2'b01 << target) : 2'b00);
    assign oldest_next = appended ? (kept[!target] ? !target : target) : (drain ? !oldest : oldest);

    hfg_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (rst || drain || add),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (rst) begin
        slot_valid <= 2'b00;
        oldest     <= 1'b0;
      end else begin
        slot_valid <= valid_next;
        oldest     <= oldest_next;
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                     slot_clk;
      logic [ROW_BITS-1:0]      row;
      logic [ROW_DATA_BITS-1:0] data;

      hfg_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || (add && (target == 1'(slot)))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row  <= l3_row;
        data <= l3_data;
      end

      assign slot_row[slot] = row;
      assign slot_data[slot] = data;
    end

    assign update_valid[bank] = slot_valid;
    assign update_row[bank] = slot_row;
    assign update_data[bank] = slot_data;
    assign update_adds[bank] = add ? (2'b01 << (match[1] || (!match[0] && slot_valid[0]))) : 2'b00;
  end

  // Add the reader a cycle after the decision
  hfg_clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (rst || decide_from_wb_valid || (reader_add != '0)),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  always_ff @(posedge reader_clk) begin
    if (rst) begin
      reader_add <= '0;
    end else begin
      reader_add <= decide_from_wb_valid ? l2_match : '0;
    end
  end

  // Register events for the counters
  assign active = l1_valid || l2_valid || l3_valid || (reader_add != '0) || (update_valid != '0) || ev_tracker_hit
                  || grant_error;

  hfg_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (rst || l2_valid || ev_tracker_hit || grant_error),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      ev_tracker_hit <= 1'b0;
      grant_error    <= 1'b0;
    end else begin
      ev_tracker_hit <= decide_valid && l2_tracker_hit;
      grant_error    <= grant_push && refused;
    end
  end

endmodule
