// TX scheduler

module hfg_tx_sched
  import hfg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sweep_done,
  input  logic                   host_init,
  input  logic [3:0]             credit_batch,
  output logic                   init_sent,

  // Queue credits to return and writeback credits from home
  input  logic                   head_pop,
  input  logic [2:0]             dropped_credits,
  input  logic                   credit_update,
  input  logic                   credit_load,
  input  logic [1:0][7:0]        credit_count,

  // Completions without data, a slot reserved at L0
  input  logic                   completion_reserve,
  input  logic                   completion_release,
  input  logic                   completion_push,
  input  logic [9:0]             completion_host_tag,
  input  logic [5:0]             completion_entry,
  output logic                   completion_free,

  // Data responses
  input  logic [IFT_ENTRIES-1:0] data_ready,
  output logic [5:0]             pick_entry,
  input  logic [9:0]             pick_host_tag,
  input  logic                   pick_from_wb,
  input  logic [4:0]             pick_slot,
  output logic                   take_valid,
  output logic                   data_release,
  output logic [5:0]             data_release_entry,
  output logic [3:0]             release_valid,
  output logic [3:0][5:0]        release_entry,
  output logic                   reader_remove,
  output logic [4:0]             reader_remove_index,

  // Writebacks to home
  input  logic                   written_valid,
  input  logic [4:0]             written_slot,
  output logic [4:0]             header_index,
  input  logic [LINE_BITS-1:0]   header_line,
  output logic                   sent_valid,
  output logic [4:0]             sent_index,

  // Buffer ports
  input  logic                   fb_low_busy,
  output logic                   wb_read_waiting,
  output logic                   fb_low_read,
  output logic [5:0]             fb_low_entry,
  output logic                   fb_high_read,
  output logic [5:0]             fb_high_entry,
  output logic                   wb_read,
  output logic                   wb_sequence_read,
  output logic [5:0]             wb_read_row,

  output tx_plan_t               plan,
  output logic                   active,
  output logic                   buffer_active
);

  localparam logic [1:0] SEQUENCE_NONE = 2'd0;
  localparam logic [1:0] SEQUENCE_DATA = 2'd1;
  localparam logic [1:0] SEQUENCE_WB_FIRST = 2'd2;
  localparam logic [1:0] SEQUENCE_WB_SECOND = 2'd3;

  typedef struct packed {
    logic [9:0] host_tag;
    logic [5:0] entry;
  } completion_t;

  // Credits
  logic [4:0]                           queue_pending;
  logic [7:0]                           wb_credits;
  logic [7:0]                           wb_credits_next;
  logic                                 wb_credits_any;
  logic                                 wb_credits_any_next;
  logic [3:0]                           batch;
  logic [4:0]                           kept_pending;
  logic [4:0]                           committed_base;
  logic                                 credit_due;

  // Completion queue
  completion_t [COMPLETION_SLOTS-1:0]   completions;
  completion_t [3:0]                    completion_head;
  logic [3:0]                           completion_read;
  logic [3:0]                           completion_write;
  logic [4:0]                           completion_count;
  logic [4:0]                           completion_committed;
  logic                                 completion_reserved;
  logic                                 release_seen;
  logic [2:0]                           taken_seen;
  logic [2:0]                           completions_taken;
  logic [4:0]                           completion_count_next;
  logic                                 completion_any;
  logic                                 completion_any_next;
  logic                                 completion_urgent_next;
  logic [3:0]                           completion_read_next;
  logic [3:0]                           taken_valid;
  logic [3:0][5:0]                      taken_entry;

  // Writebacks whose line is in the buffer, in acceptance order
  logic [TRACKER_ENTRIES-1:0][4:0]      writebacks;
  logic [4:0]                           writeback_head;
  logic [4:0]                           writeback_read;
  logic [4:0]                           writeback_write;
  logic [5:0]                           writeback_count;
  logic [5:0]                           writeback_count_next;
  logic                                 slot_ready;
  logic                                 header_ready;
  logic [4:0]                           header_slot;
  logic [LINE_BITS-1:0]                 header_address;
  logic                                 header_clk;

  // Next data response, picked in one cycle and its fields registered in the next
  logic [IFT_ENTRIES-1:0]               priority_mask;
  logic                                 pick_found;
  logic [5:0]                           pick_next;
  logic                                 index_valid;
  logic [5:0]                           index_entry;
  logic                                 index_move;
  logic                                 index_load;
  logic                                 pick_valid;
  logic [5:0]                           picked_entry;
  logic [9:0]                           picked_host_tag;
  logic                                 picked_from_wb;
  logic [4:0]                           picked_slot;

  // Multi-flit sequence in progress
  logic [1:0]                           sequence_state;
  logic [5:0]                           sequence_entry;
  logic [4:0]                           sequence_slot;
  logic                                 sequence_from_wb;
  logic [3:0]                           sequence_tag_high;
  logic                                 writeback_turn;

  // Decision of this cycle
  logic                                 sequence_idle;
  logic                                 open;
  logic                                 send_init;
  logic                                 send_header;
  logic                                 send_credit;
  logic                                 send_message;
  logic                                 send_data;
  logic                                 data_credit;
  logic                                 writeback_ok;
  logic                                 data_ok;
  logic                                 urgent;
  logic [1:0]                           sequence_next;
  logic                                 turn_next;

  logic                                 completion_clk;
  logic                                 writeback_clk;
  logic                                 index_clk;
  logic                                 mask_clk;
  logic                                 pick_clk;
  logic                                 picked_clk;
  logic                                 release_clk;
  logic                                 control_clk;

  // Pick the next data response round robin
  always_comb begin
    logic [IFT_ENTRIES-1:0] masked;
    logic [IFT_ENTRIES-1:0] masked_onehot;
    logic [IFT_ENTRIES-1:0] any_onehot;

    masked = data_ready & priority_mask;
    masked_onehot = lowest_one(masked);
    any_onehot = lowest_one(data_ready);
    pick_next = (masked != '0) ? index_of(masked_onehot) : index_of(any_onehot);
    pick_found = data_ready != '0;
  end

  // Load each stage only when it is empty, so that neither waits for this cycle's TX decision. A response every
  // second cycle still finds its next entry picked in time. The table clears the entry's ready flag a cycle
  // later, from the index register, and no pick can happen in that cycle.
  assign index_move = index_valid && !pick_valid;
  assign index_load = !index_valid && pick_found;

  // Read the fields of the picked entry through the table's multiplexer
  assign pick_entry = index_entry;

  // Decide the next flit. Data responses go ahead of a due credit return, because each carries a credit of
  // its own and a read-hit stream fills every TX cycle.
  assign batch = (credit_batch == 4'd0) ? 4'd1 : credit_batch;
  assign credit_due = queue_pending >= {1'b0, batch};
  assign writeback_ok = header_ready && wb_credits_any;
  assign data_ok = pick_valid && (picked_from_wb || !fb_low_busy);

  // Hold the writeback buffer's line writes while its response waits, so that a stream of writebacks cannot
  // keep the response from starting
  assign wb_read_waiting = pick_valid && picked_from_wb;

  // The gateway's credit initialization needs the sweep to have ended, and every later flit needs it sent, so
  // the flits after it do not wait for the sweep flag.
  assign sequence_idle = sequence_state == SEQUENCE_NONE;
  assign send_init = sequence_idle && !init_sent && sweep_done;
  assign open = sequence_idle && init_sent && host_init;

  // Take in order: a writeback header on its turn or with no data response picked, a full flit of completions,
  // a data response, then what messages wait. A picked response that a forward buffer write holds back keeps
  // its turn, so that cycle carries messages or an idle flit. A credit return below the batch goes only in
  // place of an idle flit. The choices are written out flat, so that each is a short function of registers.
  always_comb begin
    logic header_wins;
    logic idle_message;

    header_wins = writeback_ok && (!pick_valid || writeback_turn);
    idle_message = !data_ok && (completion_any || (queue_pending != 5'd0));
    send_header = open && header_wins;
    send_message = open && !header_wins && (urgent || idle_message);
    send_data = open && !header_wins && !urgent && data_ok;
    send_credit = open && (credit_due || (!header_wins && !urgent && !data_ok && !completion_any))
                  && (header_wins || urgent || idle_message);
    if (send_header) begin
      turn_next = 1'b0;
    end else if (send_data) begin
      turn_next = writeback_ok;
    end else begin
      turn_next = writeback_turn;
    end
  end

  // Count the completions that a message flit takes, the lesser of the queue count and the free slots. The
  // possible counts and the queue counts they leave come from registers, and the decision only selects. So do
  // the registered flags of a queue with any completion and with at least a full flit of them.
  always_comb begin
    logic [3:0][2:0] taken_case;
    logic [3:0][4:0] left_case;
    logic [3:0][4:0] left_pushed;
    logic [3:0][3:0] read_case;
    logic [3:0]      any_case;
    logic [3:0]      full_case;
    logic [3:0]      full_pushed;
    logic [1:0]      choice;

    // Index the cases by the slots in use: two, one, none, and no message flit
    for (int index = 0; index < 3; index++) begin
      taken_case[index] = (completion_count < 5'(index + 2)) ? completion_count[2:0] : 3'(index + 2);
    end
    taken_case[3] = 3'd0;
    for (int index = 0; index < 4; index++) begin
      left_case[index] = completion_count - {2'd0, taken_case[index]};
      left_pushed[index] = left_case[index] + 5'd1;
      read_case[index] = completion_read + {1'b0, taken_case[index]};
      any_case[index] = left_case[index] != 5'd0;
      full_case[index] = left_case[index] >= 5'd4;
      full_pushed[index] = left_case[index] >= 5'd3;
    end

    if (!(send_header || send_message)) begin
      choice = 2'd3;
    end else if (send_header && send_credit) begin
      choice = 2'd0;
    end else if (send_header || send_credit) begin
      choice = 2'd1;
    end else begin
      choice = 2'd2;
    end

    completions_taken = taken_case[choice];
    completion_count_next = completion_push ? left_pushed[choice] : left_case[choice];
    completion_read_next = read_case[choice];
    completion_any_next = completion_push || any_case[choice];
    completion_urgent_next = completion_push ? full_pushed[choice] : full_case[choice];
  end

  assign data_credit = (sequence_state == SEQUENCE_DATA) && (queue_pending != 5'd0);

  // Read the four oldest completions and the oldest writeback
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      completion_head[index] = completions[completion_read + 4'(index)];
    end
    writeback_head = 5'd0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (writeback_read == 5'(index)) begin
        writeback_head = writebacks[index];
      end
    end
  end

  assign header_index = header_slot;

  // Build the plan and the buffer reads. The message fields are filled for every flit, because the flit
  // builder reads them only under their slot codes, so the decision selects only the codes and the kind.
  always_comb begin
    logic [1:0] used_slots;

    plan = '0;
    used_slots = {1'b0, send_header} + {1'b0, send_credit};
    plan.first_completion = used_slots;
    plan.credits = queue_pending;
    plan.writeback_id = header_slot;
    plan.writeback_line = header_address;
    for (int item = 0; item < 4; item++) begin
      plan.host_tag[item] = completion_head[item].host_tag;
    end
    for (int item = 0; item < 4; item++) begin
      taken_valid[item] = 3'(item) < completions_taken;
      taken_entry[item] = completion_head[item].entry;
    end
    fb_low_read = 1'b0;
    fb_low_entry = picked_entry;
    fb_high_read = 1'b0;
    fb_high_entry = sequence_entry;
    wb_read = 1'b0;
    wb_read_row = {sequence_slot, 1'b1};
    sequence_next = SEQUENCE_NONE;
    case (sequence_state)
      SEQUENCE_DATA: begin
        plan.kind = FLIT_RESPONSE;
        plan.source = sequence_from_wb ? SOURCE_WB : SOURCE_FB_HIGH;
        plan.header = {data_credit, sequence_from_wb, sequence_tag_high};
        fb_high_read = !sequence_from_wb;
        wb_read = sequence_from_wb;
      end
      SEQUENCE_WB_FIRST: begin
        plan.kind = FLIT_WRITEBACK;
        plan.source = SOURCE_WB;
        wb_read = 1'b1;
        wb_read_row = {sequence_slot, 1'b0};
        sequence_next = SEQUENCE_WB_SECOND;
      end
      SEQUENCE_WB_SECOND: begin
        plan.kind = FLIT_WRITEBACK;
        plan.source = SOURCE_WB;
        wb_read = 1'b1;
      end
      default: begin
        if (send_data) begin
          plan.kind = FLIT_RESPONSE;
          plan.source = picked_from_wb ? SOURCE_WB : SOURCE_FB_LOW;
          plan.header = picked_host_tag[5:0];
          fb_low_read = !picked_from_wb;
          wb_read = picked_from_wb;
          wb_read_row = {picked_slot, 1'b0};
          sequence_next = SEQUENCE_DATA;
        end else if (send_init) begin
          plan.kind = FLIT_MESSAGE;
          plan.slot[0] = SLOT_CREDIT_INIT;
        end else if (send_header || send_message) begin
          plan.kind = FLIT_MESSAGE;

          // Fill the slots after the header and the credit return with completions in queue order
          for (int slot = 0; slot < 4; slot++) begin
            if ((2'(slot) >= used_slots) && ((3'(slot) - {1'b0, used_slots}) < completions_taken)) begin
              plan.slot[slot] = SLOT_COMPLETION;
            end
          end
          if (send_header) begin
            plan.slot[0] = SLOT_WB_HEADER;
            sequence_next = SEQUENCE_WB_FIRST;
          end
          if (send_credit) begin
            plan.slot[send_header] = SLOT_CREDIT_RETURN;
          end
        end
      end
    endcase
  end

  // Tell the writeback buffer of the reads of a sequence under way. The buffer writes nothing while a response
  // from it waits, so these and that response's first read are the only reads that meet a held line.
  assign wb_sequence_read = (sequence_state == SEQUENCE_WB_FIRST) || (sequence_state == SEQUENCE_WB_SECOND)
                            || ((sequence_state == SEQUENCE_DATA) && sequence_from_wb);

  // Hand the events of this flit on
  assign data_release = sequence_state == SEQUENCE_DATA;
  assign data_release_entry = sequence_entry;
  assign reader_remove = (sequence_state == SEQUENCE_DATA) && sequence_from_wb;
  assign reader_remove_index = sequence_slot;
  assign sent_valid = sequence_state == SEQUENCE_WB_SECOND;
  assign sent_index = sequence_slot;

  // Count an L0 reservation a cycle late and admit only below one slot short, which bounds the slots in use.
  // Slots freed by L2 or by TX count a cycle later still, which keeps the decisions off this count.
  assign completion_free = completion_committed < 5'(COMPLETION_SLOTS - 1);

  // Store completions

  hfg_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (rst || completion_push),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completions[completion_write] <= '{host_tag: completion_host_tag, entry: completion_entry};
  end

  // Store writebacks ready to send
  hfg_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (rst || written_valid),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writebacks[writeback_write] <= written_slot;
  end

  // Free the entries of sent completions a cycle later, off the decision path
  hfg_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (rst || (taken_valid != 4'd0) || (release_valid != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (rst) begin
      release_valid <= 4'd0;
    end else begin
      release_valid <= taken_valid;
    end
  end

  always_ff @(posedge release_clk) begin
    release_entry <= taken_entry;
  end

  // Hold the oldest writeback's ID, then its line, ahead of its header
  hfg_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (rst || (writeback_count != 6'd0) || slot_ready || header_ready),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      slot_ready   <= 1'b0;
      header_ready <= 1'b0;
    end else begin
      slot_ready   <= (writeback_count != 6'd0) && !send_header;
      header_ready <= slot_ready && !send_header;
    end
  end

  always_ff @(posedge header_clk) begin
    header_slot    <= writeback_head;
    header_address <= header_line;
  end

  // Hold the picked entry, then its fields
  hfg_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (rst || index_load || index_move || take_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      take_valid  <= 1'b0;
    end else begin
      index_valid <= index_load || (index_valid && !index_move);
      take_valid  <= index_load;
    end
  end

  // Favour the entries above the one just picked
  hfg_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (rst || index_move),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else begin
      priority_mask <= ~((IFT_ENTRIES'(2) << index_entry) - IFT_ENTRIES'(1));
    end
  end

  always_ff @(posedge index_clk) begin
    if (index_load) begin
      index_entry <= pick_next;
    end
  end

  hfg_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (rst || index_move || pick_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= index_move || (pick_valid && !send_data);
    end
  end

  hfg_clock_gate u_picked_gate (
    .clk         (clk),
    .enable      (rst || index_move),
    .test_enable (scan_en),
    .gated_clk   (picked_clk)
  );

  always_ff @(posedge picked_clk) begin
    picked_entry    <= index_entry;
    picked_host_tag <= pick_host_tag;
    picked_from_wb  <= pick_from_wb;
    picked_slot     <= pick_slot;
  end

  // Keep credits, queue pointers and the sequence
  assign kept_pending = send_credit ? {2'd0, dropped_credits}
                        : queue_pending + {2'd0, dropped_credits} - {4'd0, data_credit};
  assign committed_base = completion_committed - {4'd0, release_seen} - {2'd0, taken_seen};
  // Add the credits of a flit, or load them, from registers, and let a writeback header only select
  always_comb begin
    logic [7:0] added;
    logic [7:0] total;

    added = credit_update ? credit_count[0] + credit_count[1] : 8'd0;
    total = ((credit_update && credit_load) ? 8'd0 : wb_credits) + added;
    wb_credits_next = send_header ? total - 8'd1 : total;
    wb_credits_any_next = send_header ? (total != 8'd1) : (total != 8'd0);
  end
  always_comb begin
    case ({written_valid, send_header})
      2'b01:   writeback_count_next = writeback_count - 6'd1;
      2'b10:   writeback_count_next = writeback_count + 6'd1;
      default: writeback_count_next = writeback_count;
    endcase
  end

  assign active = (sweep_done && !init_sent) || (queue_pending != 5'd0) || (completion_count != 5'd0)
                  || (completion_committed != 5'd0) || completion_reserved || release_seen || (taken_seen != 3'd0)
                  || (writeback_count != 6'd0)
                  || index_valid || pick_valid || (data_ready != '0) || (sequence_state != SEQUENCE_NONE)
                  || (release_valid != 4'd0);
  assign buffer_active = pick_valid || (sequence_state != SEQUENCE_NONE) || writeback_ok;

  hfg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst || active || head_pop || (dropped_credits != 3'd0) || credit_update || completion_reserve
                  || written_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      init_sent            <= 1'b0;
      queue_pending        <= 5'd0;
      wb_credits           <= 8'd0;
      completion_read      <= 4'd0;
      completion_write     <= 4'd0;
      completion_count     <= 5'd0;
      completion_any       <= 1'b0;
      urgent               <= 1'b0;
      wb_credits_any       <= 1'b0;
      completion_committed <= 5'd0;
      completion_reserved  <= 1'b0;
      release_seen         <= 1'b0;
      taken_seen           <= 3'd0;
      writeback_read       <= 5'd0;
      writeback_write      <= 5'd0;
      writeback_count      <= 6'd0;
      sequence_state       <= SEQUENCE_NONE;
      writeback_turn       <= 1'b0;
    end else begin
      init_sent <= init_sent || send_init;
      queue_pending <= head_pop ? kept_pending + 5'd1 : kept_pending;
      wb_credits     <= wb_credits_next;
      wb_credits_any <= wb_credits_any_next;
      completion_read <= completion_read_next;
      if (completion_push) begin
        completion_write <= completion_write + 4'd1;
      end
      completion_count     <= completion_count_next;
      completion_any       <= completion_any_next;
      urgent               <= completion_urgent_next;
      completion_committed <= committed_base + {4'd0, completion_reserved};
      completion_reserved  <= completion_reserve;
      release_seen         <= completion_release;
      taken_seen           <= completions_taken;
      if (send_header) begin
        writeback_read <= (writeback_read == 5'(TRACKER_ENTRIES - 1)) ? 5'd0 : writeback_read + 5'd1;
      end
      if (written_valid) begin
        writeback_write <= (writeback_write == 5'(TRACKER_ENTRIES - 1)) ? 5'd0 : writeback_write + 5'd1;
      end
      writeback_count <= writeback_count_next;
      sequence_state  <= sequence_next;
      writeback_turn  <= turn_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (send_data || send_header) begin
      sequence_entry    <= picked_entry;
      sequence_slot     <= send_header ? header_slot : picked_slot;
      sequence_from_wb  <= picked_from_wb;
      sequence_tag_high <= picked_host_tag[9:6];
    end
  end

endmodule
