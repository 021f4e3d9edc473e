// Forecourt-HFG host model

module hfg_host
  import hfg_tb_pkg::*;
  import hfg_ref_pkg::*;
(
  input  logic        rx_fclk,
  output logic [63:0] rx_lane0_data,
  output logic [1:0]  rx_lane0_ctl,
  output logic [63:0] rx_lane1_data,
  output logic [1:0]  rx_lane1_ctl,
  output logic [63:0] rx_lane2_data,
  output logic [1:0]  rx_lane2_ctl,
  output logic [63:0] rx_lane3_data,
  output logic [1:0]  rx_lane3_ctl,
  input  logic        tx_fclk,
  input  logic [63:0] tx_lane0_data,
  input  logic [1:0]  tx_lane0_ctl,
  input  logic [63:0] tx_lane1_data,
  input  logic [1:0]  tx_lane1_ctl,
  input  logic [63:0] tx_lane2_data,
  input  logic [1:0]  tx_lane2_ctl,
  input  logic [63:0] tx_lane3_data,
  input  logic [1:0]  tx_lane3_ctl
);

  localparam int ACT_FORWARD = 0;
  localparam int ACT_GRANT = 1;
  localparam int ACT_WBACK = 2;
  localparam int ACT_HOST_INIT = 3;
  localparam int ACT_CREDIT_RETURN = 4;
  localparam int ACT_RESERVED = 5;
  localparam int ACT_ERROR = 6;
  localparam int ACT_EARLY = 7;
  localparam int ACT_IGNORED = 8;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_RESPONSE = 1;
  localparam int PHASE_WB_FIRST = 2;
  localparam int PHASE_WB_SECOND = 3;

  typedef struct {
    rx_message_t message;
    int          action;
  } pending_t;

  typedef struct {
    int           entry;
    logic [39:0]  line;
    logic [511:0] data;
    longint       ready_cycle;
  } ack_t;

  typedef struct {
    int          action;
    logic [39:0] line;
    logic [1:0]  op;
    logic [9:0]  tag;
    bit          exclusive;
    longint      order;
  } reissue_t;

  typedef struct {
    logic [39:0] line;
    logic [1:0]  op;
    longint      order;
  } open_t;

  typedef struct {
    bit           response;
    bit           drop;
    logic [511:0] data;
  } outcome_t;

  typedef struct {
    int  count;
    real usable_ns;
  } returned_t;

  // Knobs set by the tests
  bit          rx_enable = 0;
  bit          rx_junk = 0;
  bit          tx_checking = 0;
  bit          reset_pending = 0;
  bit          auto_init = 1;
  bit          early_forward = 0;
  bit          late_acks = 0;
  int          slot_gap_percent = 0;
  bit          acks_enabled = 1;
  int          ack_delay_min = 2;
  int          ack_delay_max = 12;
  int          wb_credits_init = 64;
  bit          wb_credit_return = 1;
  int          credit_batch = CREDIT_BATCH_RESET;
  int          credit_delay_cycles = 0;
  int          wb_credit_delay_min = 2;
  int          wb_credit_delay_max = 0;
  bit          reissue_hold = 0;
  real         rx_half_ns = 0.5;
  real         rx_period_ns = 1.0;

  // Host state
  pending_t    credited[$];
  pending_t    plain[$];
  pending_t    late[$];
  ack_t        acks[$];
  bit          ack_lines[logic [39:0]];
  int          queued_lines[logic [39:0]];
  real         capture_ns[int];
  bit          queued_tags[int];
  int          credits = 0;
  int          credits_outstanding = 0;
  returned_t   returned[$];
  real         tx_launch_ns = 0.0;
  bit          expect_gateway_init = 1;
  bit          awaiting_host_init = 0;
  int          wb_credits_given = 0;
  int          wb_received = 0;
  int          wb_owed = 0;
  int          next_tag = 0;
  int          junk_tag = 0;
  int          phase = PHASE_NONE;
  logic [9:0]  response_tag;
  logic [255:0] response_low;
  int          wb_serial = 0;
  longint      response_cycles[$];
  longint      credit_due[$];

  // Forwards and grants that a core reset lost, sent again after the host's credit initialization
  reissue_t    reissue[$];
  int          reissue_lines[logic [39:0]];
  int          reissued_tags[logic [39:0]];
  open_t       open_forwards[int];

  // Home's directory and memory
  bit           device_lines[logic [39:0]];
  longint       granted_order[logic [39:0]];
  longint       sent_order = 0;
  bit           received[logic [39:0]];
  longint       taken_order[logic [39:0]];
  logic [511:0] memory[logic [39:0]];
  logic [511:0] requester_copy[logic [39:0]];
  outcome_t     outcomes[int];
  bit           watched[int];
  int           writebacks_taken = 0;
  int           served_from_memory = 0;
  int           writebacks_dropped = 0;
  longint      busy_flits = 0;
  logic [3:0][63:0] rx_data;
  logic [3:0][1:0]  rx_ctl;

  assign rx_lane0_data = rx_data[0];
  assign rx_lane1_data = rx_data[1];
  assign rx_lane2_data = rx_data[2];
  assign rx_lane3_data = rx_data[3];
  assign rx_lane0_ctl = rx_ctl[0];
  assign rx_lane1_ctl = rx_ctl[1];
  assign rx_lane2_ctl = rx_ctl[2];
  assign rx_lane3_ctl = rx_ctl[3];

  initial begin
    rx_data = '0;
    rx_ctl = '0;
  end

  // Queries for the tests
  function automatic bit line_free(logic [39:0] line);
    return !ack_lines.exists(line) && !queued_lines.exists(line) && line_forward_count(line) == 0 &&
           !reissue_lines.exists(line);
  endfunction

  function automatic int queued();
    return credited.size() + plain.size() + reissue.size();
  endfunction

  function automatic bit idle();
    return credited.size() == 0 && plain.size() == 0 && acks.size() == 0 && wb_owed == 0 &&
           credit_due.size() == 0 && reissue.size() == 0 && phase == PHASE_NONE;
  endfunction

  // Memory holds a copy of its own until a writeback is taken
  function automatic logic [511:0] home_memory(logic [39:0] line);
    if (memory.exists(line)) return memory[line];
    return {8{24'hC0FFEE, line}};
  endfunction

  function automatic int alloc_tag();
    int tag;
    int tries = 0;
    do begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 1024;
      tries++;
      if (tries > 1024) fail("testbench ran out of host tags");
    end while (forwards.exists(tag) || ignored_tags.exists(tag) || queued_tags.exists(tag));
    return tag;
  endfunction

  // Requests queued by the tests; the reference model sees them in RX order
  function automatic int send_forward(logic [39:0] line, logic [1:0] op, bit first = 0);
    pending_t entry;
    int tag = alloc_tag();
    entry.message = forward_message(op, tag[9:0], 12'($urandom), line);
    entry.action = ACT_FORWARD;
    if (first) credited.push_front(entry);
    else credited.push_back(entry);
    if (!queued_lines.exists(line)) queued_lines[line] = 0;
    queued_lines[line]++;
    queued_tags[tag] = 1;
    return tag;
  endfunction

  function automatic void send_reserved(rx_message_t message);
    pending_t entry;
    entry.message = message;
    entry.action = ACT_RESERVED;
    credited.push_back(entry);
  endfunction

  function automatic void send_error(rx_message_t message);
    pending_t entry;
    entry.message = message;
    entry.action = ACT_ERROR;
    plain.push_back(entry);
  endfunction

  function automatic void send_grant(logic [9:0] tag, bit exclusive, logic [39:0] line);
    pending_t entry;
    entry.message = grant_message(exclusive, tag, line);
    entry.action = ACT_GRANT;
    credited.push_back(entry);
  endfunction

  function automatic void send_wb_credits(int count);
    pending_t entry;
    entry.message = credit_message(CREDIT_RETURN, 8'(count));
    entry.action = ACT_CREDIT_RETURN;
    plain.push_back(entry);
  endfunction

  function automatic bit forward_on_way(logic [39:0] line);
    return queued_lines.exists(line) || line_forward_count(line) != 0;
  endfunction

  // A forward of the line is queued, on its way or waiting to be re-issued
  function automatic bit forward_open(logic [39:0] line);
    if (forward_on_way(line)) return 1;
    foreach (reissue[i]) if (reissue[i].action == ACT_FORWARD && reissue[i].line == line) return 1;
    return 0;
  endfunction

  // Grant no line while a forward of it is open (rule H5)
  function automatic void take_grant_requests();
    grant_request_t request;
    for (int i = 0; i < grant_requests.size(); i++) begin
      request = grant_requests[i];
      if (forward_open(request.line)) continue;
      if (writeback_outstanding(request.line))
        fail($sformatf("testbench would grant line %h before its writeback was acknowledged", request.line));
      send_grant(request.tag, request.exclusive, request.line);
      grant_requests.delete(i);
      i--;
    end
  endfunction

  // Acknowledge a writeback only after every earlier forward of its line has its answer
  function automatic void release_acks();
    for (int i = 0; i < credit_due.size(); i++) begin
      if (credit_due[i] <= cycle) begin
        wb_owed++;
        credit_due.delete(i);
        i--;
      end
    end
    for (int i = 0; i < acks.size(); i++) begin
      if (acks_enabled && acks[i].ready_cycle <= cycle && line_forward_count(acks[i].line) == 0 &&
          !queued_lines.exists(acks[i].line)) begin
        pending_t entry;
        home_writeback(acks[i].line, acks[i].data);
        entry.message = wback_message(acks[i].entry[4:0], acks[i].line);
        entry.action = ACT_WBACK;
        plain.push_back(entry);
        ack_lines.delete(acks[i].line);
        acks.delete(i);
        i--;
      end
    end
    if (wb_credit_return && wb_owed != 0) begin
      send_wb_credits(wb_owed > 255 ? 255 : wb_owed);
      wb_owed -= wb_owed > 255 ? 255 : wb_owed;
    end
  endfunction

  // Take the data only while the line is the device's at the acknowledgment (rule H6). A line that home
  // has since received from the device, in a data response or an earlier writeback, is dropped.
  function automatic void home_writeback(logic [39:0] line, logic [511:0] data);
    if (device_lines.exists(line)) begin
      memory[line] = data;
      device_lines.delete(line);
      received[line] = 1;
      taken_order[line] = sent_order++;
      writebacks_taken++;
    end else if (received.exists(line)) begin
      writebacks_dropped++;
    end else begin
      fail($sformatf("writeback of line %h, which home has not given the device", line));
    end
  endfunction

  // Answers at home: the requester gets the line, and RdOwn and Inv take it from the device
  function automatic void home_answer(logic [9:0] tag, bit response, bit drop, logic [511:0] data);
    logic [39:0] line;
    logic [1:0] op;
    bit regranted;
    if (!open_forwards.exists(int'(tag))) return;
    line = open_forwards[int'(tag)].line;
    op = open_forwards[int'(tag)].op;
    requester_copy[line] = response ? data : home_memory(line);

    // A grant sent after the forward gave the line to the device again
    regranted = 0;
    if (granted_order.exists(line)) regranted = granted_order[line] > open_forwards[int'(tag)].order;
    if (op != OP_RDSHARED && !regranted) begin
      device_lines.delete(line);
      if (response) received[line] = 1;
    end
    if (watched.exists(int'(tag)))
      outcomes[int'(tag)] = '{response: response, drop: drop, data: requester_copy[line]};
    open_forwards.delete(int'(tag));
  endfunction

  // Send what a core reset lost once the credit initializations are exchanged, each line under rule H5.
  // A writeback of the line that reached home first is acknowledged before the forward goes out, and when
  // home took its data the request is served from memory instead (rule H7).
  function automatic void take_reissued();
    int tag;
    logic [39:0] line;
    bit earlier[logic [39:0]];
    for (int i = 0; i < reissue.size(); i++) begin
      line = reissue[i].line;
      if (earlier.exists(line)) continue;
      if (reissue[i].action == ACT_GRANT ? writeback_outstanding(line) || forward_on_way(line) :
          (ack_lines.exists(line) || forward_on_way(line))) begin
        earlier[line] = 1;
        continue;
      end
      if (reissue[i].action == ACT_GRANT) begin
        send_grant(reissue[i].tag, reissue[i].exclusive, line);
      end else if (taken_order.exists(line) && taken_order[line] > reissue[i].order) begin
        tag = alloc_tag();
        reissued_tags[line] = tag;
        requester_copy[line] = home_memory(line);
        outcomes[tag] = '{response: 0, drop: 0, data: requester_copy[line]};
        served_from_memory++;
      end else begin
        tag = send_forward(line, reissue[i].op);
        reissued_tags[line] = tag;
        watched[tag] = 1;
      end
      reissue_lines[line]--;
      if (reissue_lines[line] == 0) reissue_lines.delete(line);
      reissue.delete(i);
      i--;
    end
  endfunction

  function automatic void reissue_push(int action, logic [39:0] line, logic [1:0] op, logic [9:0] tag,
                                       bit exclusive, longint order);
    reissue.push_back('{action: action, line: line, op: op, tag: tag, exclusive: exclusive, order: order});
    if (!reissue_lines.exists(line)) reissue_lines[line] = 0;
    reissue_lines[line]++;
  endfunction

  function automatic void message_sent(pending_t entry, real capture);
    logic [63:0] data = entry.message.data;
    case (entry.action)
      ACT_FORWARD: begin
        forward_sent(data[61:52], data[63:62], data[39:0], data[51:40], capture);
        open_forwards[int'(data[61:52])] = '{line: data[39:0], op: data[63:62], order: sent_order++};
        capture_ns[int'(data[61:52])] = capture;
        queued_tags.delete(int'(data[61:52]));
        queued_lines[data[39:0]]--;
        if (queued_lines[data[39:0]] == 0) queued_lines.delete(data[39:0]);
      end
      ACT_GRANT: begin
        void'(grant_sent(data[57:48], data[61], data[39:0]));
        grants_open[int'(data[57:48])] = '{tag: data[57:48], line: data[39:0], exclusive: data[61]};
        device_lines[data[39:0]] = 1;
        granted_order[data[39:0]] = sent_order++;
        received.delete(data[39:0]);
      end
      ACT_WBACK: wback_sent(int'(data[44:40]));
      ACT_HOST_INIT: begin
        hfg_ref_pkg::host_init_sent = 1;
        awaiting_host_init = 0;
        wb_credits_given = int'(data[7:0]);
      end
      ACT_CREDIT_RETURN: wb_credits_given += int'(data[7:0]);
      ACT_RESERVED, ACT_ERROR, ACT_EARLY: error_sent();
      ACT_IGNORED: rx_seq++;
      default: ;
    endcase
  endfunction

  // RX lanes change at the falling edge, centred on the capturing rising edge
  always @(negedge rx_fclk) begin
    rx_message_t slots[4];
    pending_t entry;
    real capture;
    capture = $realtime + rx_half_ns;
    for (int slot = 0; slot < 4; slot++) slots[slot] = '0;
    if (rx_junk) begin
      slots[0] = forward_message(2'($urandom_range(2, 0)), 10'(1023 - junk_tag), 12'h0, {$urandom, 8'h11});
      ignored_forward_sent(10'(1023 - junk_tag));
      slots[1] = grant_message(1, 10'(1023 - junk_tag), {$urandom, 8'h22});
      junk_tag = (junk_tag + 1) % 64;
    end else if (rx_enable) begin
      take_returned_credits();
      take_grant_requests();
      release_acks();
      if (!expect_gateway_init && !awaiting_host_init && !reissue_hold) take_reissued();
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_gap_percent != 0 && chance(slot_gap_percent)) continue;
        if (plain.size() != 0) begin
          entry = plain.pop_front();
          slots[slot] = entry.message;
          message_sent(entry, capture);
        end else if (credited.size() != 0 && credits > 0 && !expect_gateway_init && !awaiting_host_init) begin
          entry = credited.pop_front();
          credits--;
          credits_outstanding++;
          slots[slot] = entry.message;
          message_sent(entry, capture);
        end
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      rx_data[slot] <= slots[slot].data;
      rx_ctl[slot] <= slots[slot].kind;
    end
  end

  // TX parsing
  function automatic void return_credits(int count);
    returned_t entry;
    real deadline_ns;
    if (count > credits_outstanding)
      fail($sformatf("gateway returned %0d queue credits with only %0d taken", count, credits_outstanding));
    credits_outstanding -= count;
    if (credit_delay_cycles == 0) begin
      credits += count;
    end else begin
      // Use the credit at the last RX flit captured within the delay of the TX flit's launch edge
      deadline_ns = tx_launch_ns + credit_delay_cycles * period_ns;
      entry.count = count;
      entry.usable_ns = deadline_ns - rx_half_ns - rx_period_ns;
      returned.push_back(entry);
    end
  endfunction

  // Release credits whose delay has passed
  function automatic void take_returned_credits();
    while (returned.size() != 0 && $realtime > returned[0].usable_ns + 0.0005) begin
      credits += returned[0].count;
      void'(returned.pop_front());
    end
  endfunction

  function automatic void gateway_init(logic [63:0] data);
    pending_t entry;
    if (!expect_gateway_init) fail("credit initialization on TX without a core reset");
    if (data[59:8] != '0 || data[7:0] != 8'(QUEUE_CREDITS))
      fail($sformatf("credit initialization message %h, expected 16 credits", data));
    expect_gateway_init = 0;
    awaiting_host_init = 1;
    credits = QUEUE_CREDITS;
    credits_outstanding = 0;
    returned.delete();
    wb_received = 0;
    wb_credits_given = 0;
    // Messages ahead of the host's own initialization: the forward is a counted error, the
    // acknowledgment and the credit return are ignored
    if (early_forward) begin
      entry.message = forward_message(OP_RDOWN, 10'h3FF, 12'h0, {$urandom, 8'h33});
      entry.action = ACT_EARLY;
      plain.push_back(entry);
      entry.message = wback_message(5'd3, {$urandom, 8'h44});
      entry.action = ACT_IGNORED;
      plain.push_back(entry);
      entry.message = credit_message(CREDIT_RETURN, 8'd100);
      entry.action = ACT_IGNORED;
      plain.push_back(entry);
      early_forward = 0;
    end
    if (auto_init) deliver_late_acks();
    if (auto_init) send_host_init();
    note("gateway credit initialization received");
  endfunction

  // Acknowledgments that home sent before a core reset reach the gateway after it. The gateway must ignore
  // them until the host's credit initialization, so the reference model takes them as ignored messages.
  function automatic void deliver_late_acks();
    if (late.size() != 0) note($sformatf("%0d acknowledgments from before the core reset delivered", late.size()));
    while (late.size() != 0) plain.push_back(late.pop_front());
  endfunction

  function automatic void send_host_init();
    pending_t entry;
    entry.message = credit_message(CREDIT_INIT, 8'(wb_credits_init));
    entry.action = ACT_HOST_INIT;
    plain.push_back(entry);
  endfunction

  function automatic void message_slot(int slot, logic [63:0] data, int others);
    logic [3:0] kind = data[63:60];
    case (kind)
      TX_EMPTY: if (data != '0) fail($sformatf("empty TX slot %0d is %h, expected all zero", slot, data));
      TX_COMPLETION: begin
        if (data[59:10] != '0) fail($sformatf("completion message %h has nonzero reserved bits", data));
        home_answer(data[9:0], 0, 0, '0);
        tx_completion(data[9:0]);
      end
      TX_CREDIT_RETURN: begin
        if (data[59:8] != '0) fail($sformatf("credit return message %h has nonzero reserved bits", data));
        if (data[7:0] == '0) fail("credit return message with no credits");
        if (int'(data[7:0]) < (credit_batch < 1 ? 1 : credit_batch) && others != 0)
          fail($sformatf("credit return of %0d below the batch of %0d shares a flit with other messages",
                         data[7:0], credit_batch));
        return_credits(int'(data[7:0]));
      end
      TX_CREDIT_INIT: gateway_init(data);
      TX_WB_HEADER: begin
        if (slot != 0) fail($sformatf("writeback header in TX slot %0d", slot));
        if (data[59:45] != '0) fail($sformatf("writeback header %h has nonzero reserved bits", data));
        if (wb_received >= wb_credits_given)
          fail($sformatf("writeback sent with %0d writebacks received against %0d credits", wb_received + 1,
                         wb_credits_given));
        wb_serial = tx_wb_header(int'(data[44:40]), data[39:0]);
        phase = PHASE_WB_FIRST;
      end
      default: fail($sformatf("TX message %h has unknown type %h", data, kind));
    endcase
  endfunction

  function automatic void writeback_received();
    ack_t entry;
    longint credit_cycle = cycle;

    // Return the credit at once, or after a delay drawn for this writeback
    if (wb_credit_delay_max != 0) begin
      credit_cycle = cycle + longint'(random_range(wb_credit_delay_min, wb_credit_delay_max));
      credit_due.push_back(credit_cycle);
    end
    entry.entry = hfg_ref_pkg::writebacks[wb_serial].entry;
    entry.line = hfg_ref_pkg::writebacks[wb_serial].line;
    entry.data = hfg_ref_pkg::writebacks[wb_serial].data;
    entry.ready_cycle = credit_cycle + longint'(random_range(ack_delay_min, ack_delay_max));
    acks.push_back(entry);
    ack_lines[entry.line] = 1;
    wb_received++;
    if (wb_credit_delay_max == 0) wb_owed++;
    progress();
  endfunction

  always @(posedge tx_fclk) tx_launch_ns = $realtime;

  // TX lanes are taken at the falling edge of the forwarded clock, mid-way between launches
  always @(negedge tx_fclk) begin
    logic [1:0] kind;
    logic [5:0] payload;
    logic [255:0] data;
    logic [3:0][63:0] lanes;
    int used;
    kind = tx_lane0_ctl;
    payload = {tx_lane3_ctl, tx_lane2_ctl, tx_lane1_ctl};
    lanes = {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};
    data = lanes;
    if (!tx_checking) begin
      phase = PHASE_NONE;
    end else begin
      if (kind != FLIT_IDLE) busy_flits++;

      // A reset cuts a line short
      if (reset_pending && phase != PHASE_NONE &&
          (phase == PHASE_RESPONSE ? kind != FLIT_RESPONSE : kind != FLIT_WRITEBACK))
        phase = PHASE_NONE;

      if ((expect_gateway_init || awaiting_host_init) && !reset_pending) begin
        used = 0;
        for (int slot = 0; slot < 4; slot++) if (lanes[slot][63:60] == TX_CREDIT_INIT) used++;
        if (kind != FLIT_IDLE && !(expect_gateway_init && kind == FLIT_MESSAGE && used == 1))
          fail($sformatf("TX sent a flit of kind %0d before the credit initializations were exchanged", kind));
      end

      case (phase)
        PHASE_RESPONSE: begin
          if (kind != FLIT_RESPONSE) begin
            fail($sformatf("second flit of the data response for tag %0d missing (flit kind %0d)", response_tag,
                           kind));
          end else begin
            if (payload[5]) return_credits(1);
            home_answer({payload[3:0], response_tag[5:0]}, 1, payload[4], {data, response_low});
            tx_response({payload[3:0], response_tag[5:0]}, payload[4], {data, response_low});
          end
          phase = PHASE_NONE;
        end
        PHASE_WB_FIRST: begin
          if (kind != FLIT_WRITEBACK) fail($sformatf("writeback data flit missing after its header (kind %0d)", kind));
          else tx_wb_data(wb_serial, 0, data);
          phase = PHASE_WB_SECOND;
        end
        PHASE_WB_SECOND: begin
          if (kind != FLIT_WRITEBACK) fail($sformatf("second writeback data flit missing (kind %0d)", kind));
          else begin
            tx_wb_data(wb_serial, 1, data);
            writeback_received();
          end
          phase = PHASE_NONE;
        end
        default: begin
          case (kind)
            FLIT_IDLE: if (data != '0 || payload != '0) fail("idle TX flit with nonzero bits");
            FLIT_MESSAGE: begin
              if (payload != '0) fail($sformatf("message flit with payload %b", payload));
              used = 0;
              for (int slot = 0; slot < 4; slot++) if (lanes[slot] != '0) used++;
              if (used == 0) fail("message flit with four empty slots");
              for (int slot = 0; slot < 4; slot++) message_slot(slot, lanes[slot], used - 1);
            end
            FLIT_RESPONSE: begin
              response_tag[5:0] = payload;
              response_tag[9:6] = '0;
              response_low = data;
              response_cycles.push_back(cycle);
              phase = PHASE_RESPONSE;
            end
            default: if (!reset_pending) fail("writeback data flit without a header");
          endcase
        end
      endcase
    end
  end

  // Core reset: everything in flight is lost and credits start again
  function automatic void core_reset();
    pending_t entry;
    logic [63:0] data;
    int forwards_lost = 0;
    int grants_lost = 0;

    // Home re-issues every grant and forward that the gateway lost, and keeps those it had not sent
    foreach (grants_open[tag]) begin
      reissue_push(ACT_GRANT, grants_open[tag].line, 2'b00, grants_open[tag].tag, grants_open[tag].exclusive,
                   sent_order);
      grants_lost++;
    end
    grants_open.delete();
    // Every forward not seen completed is lost, and counts as completed for rules H1 and H5 (rule H7)
    foreach (open_forwards[tag]) begin
      reissue_push(ACT_FORWARD, open_forwards[tag].line, open_forwards[tag].op, 10'(tag), 0,
                   open_forwards[tag].order);
      forwards_lost++;
    end
    open_forwards.delete();
    foreach (credited[i]) begin
      data = credited[i].message.data;
      if (credited[i].action == ACT_GRANT)
        reissue_push(ACT_GRANT, data[39:0], 2'b00, data[57:48], data[61], sent_order);
      else if (credited[i].action == ACT_FORWARD)
        reissue_push(ACT_FORWARD, data[39:0], data[63:62], data[61:52], 0, sent_order);
    end
    if (reissue.size() != 0)
      note($sformatf("home re-issues %0d forwards and %0d grants lost at the gateway, %0d messages still queued",
                     forwards_lost, grants_lost, reissue.size() - forwards_lost - grants_lost));

    // Keep the acknowledgments in flight for a late delivery
    if (late_acks) begin
      foreach (plain[i]) begin
        if (plain[i].action == ACT_WBACK) begin
          entry = plain[i];
          entry.action = ACT_IGNORED;
          late.push_back(entry);
        end
      end
      foreach (acks[i]) begin
        entry.message = wback_message(acks[i].entry[4:0], acks[i].line);
        entry.action = ACT_IGNORED;
        late.push_back(entry);
      end
    end

    // Drop the writebacks not yet acknowledged, which the device sends again (rules H7 and D8)
    credited.delete();
    plain.delete();
    acks.delete();
    ack_lines.delete();
    credit_due.delete();
    queued_lines.delete();
    capture_ns.delete();
    queued_tags.delete();
    credits = 0;
    credits_outstanding = 0;
    returned.delete();
    expect_gateway_init = 1;
    awaiting_host_init = 0;
    wb_credits_given = 0;
    wb_received = 0;
    wb_owed = 0;
    phase = PHASE_NONE;
    reset_pending = 0;
  endfunction

endmodule
