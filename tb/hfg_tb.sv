// Forecourt-HFG testbench

module hfg_tb;
  import hfg_tb_pkg::*;
  import hfg_ref_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  bit   rx_clock_run = 1;

  // Test ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Link lanes
  logic [63:0] rx_lane0_data, rx_lane1_data, rx_lane2_data, rx_lane3_data;
  logic [1:0]  rx_lane0_ctl, rx_lane1_ctl, rx_lane2_ctl, rx_lane3_ctl;
  logic [63:0] tx_lane0_data, tx_lane1_data, tx_lane2_data, tx_lane3_data;
  logic [1:0]  tx_lane0_ctl, tx_lane1_ctl, tx_lane2_ctl, tx_lane3_ctl;
  logic        tx_fclk;

  // Device channels
  logic         snpreq_valid;
  logic         snpreq_ready;
  logic [63:0]  snpreq_data;
  logic         snprsp_valid;
  logic         snprsp_ready;
  logic [6:0]   snprsp_id;
  logic         snprsp_present;
  logic [511:0] snprsp_line;
  logic         wb_valid;
  logic         wb_ready;
  logic [45:0]  wb_addr;
  logic [511:0] wb_line;
  logic         cmp_valid;
  logic         cmp_ready;
  logic [31:0]  cmp_data;

  // AXI4-Lite
  logic        axi_awvalid, axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid, axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid, axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid, axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid, axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  hfg dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .rx_fclk        (rx_fclk),
    .tx_fclk        (tx_fclk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_rst_n       (rx_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_lane0_data  (rx_lane0_data),
    .rx_lane0_ctl   (rx_lane0_ctl),
    .rx_lane1_data  (rx_lane1_data),
    .rx_lane1_ctl   (rx_lane1_ctl),
    .rx_lane2_data  (rx_lane2_data),
    .rx_lane2_ctl   (rx_lane2_ctl),
    .rx_lane3_data  (rx_lane3_data),
    .rx_lane3_ctl   (rx_lane3_ctl),
    .tx_lane0_data  (tx_lane0_data),
    .tx_lane0_ctl   (tx_lane0_ctl),
    .tx_lane1_data  (tx_lane1_data),
    .tx_lane1_ctl   (tx_lane1_ctl),
    .tx_lane2_data  (tx_lane2_data),
    .tx_lane2_ctl   (tx_lane2_ctl),
    .tx_lane3_data  (tx_lane3_data),
    .tx_lane3_ctl   (tx_lane3_ctl),
    .snpreq_valid   (snpreq_valid),
    .snpreq_ready   (snpreq_ready),
    .snpreq_data    (snpreq_data),
    .snprsp_valid   (snprsp_valid),
    .snprsp_ready   (snprsp_ready),
    .snprsp_id      (snprsp_id),
    .snprsp_present (snprsp_present),
    .snprsp_line    (snprsp_line),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_line        (wb_line),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  hfg_host host (
    .rx_fclk       (rx_fclk),
    .rx_lane0_data (rx_lane0_data),
    .rx_lane0_ctl  (rx_lane0_ctl),
    .rx_lane1_data (rx_lane1_data),
    .rx_lane1_ctl  (rx_lane1_ctl),
    .rx_lane2_data (rx_lane2_data),
    .rx_lane2_ctl  (rx_lane2_ctl),
    .rx_lane3_data (rx_lane3_data),
    .rx_lane3_ctl  (rx_lane3_ctl),
    .tx_fclk       (tx_fclk),
    .tx_lane0_data (tx_lane0_data),
    .tx_lane0_ctl  (tx_lane0_ctl),
    .tx_lane1_data (tx_lane1_data),
    .tx_lane1_ctl  (tx_lane1_ctl),
    .tx_lane2_data (tx_lane2_data),
    .tx_lane2_ctl  (tx_lane2_ctl),
    .tx_lane3_data (tx_lane3_data),
    .tx_lane3_ctl  (tx_lane3_ctl)
  );

  hfg_device device (
    .core_clk       (core_clk),
    .snpreq_valid   (snpreq_valid),
    .snpreq_ready   (snpreq_ready),
    .snpreq_data    (snpreq_data),
    .snprsp_valid   (snprsp_valid),
    .snprsp_ready   (snprsp_ready),
    .snprsp_id      (snprsp_id),
    .snprsp_present (snprsp_present),
    .snprsp_line    (snprsp_line),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_line        (wb_line),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data)
  );

  hfg_axi_master axi (
    .cfg_clk     (cfg_clk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // The link and host get about 5.6 core cycles of the queue-credit loop, and the bench delays
  // in whole core cycles
  localparam int HOST_CREDIT_DELAY = 5;

  string       test_name;
  real         core_rise_ns = -1.0;
  real         cfg_rise_ns = -1.0;
  real         rx_rise_ns = 0.0;
  bit          edge_check = 0;
  longint      limit_cycles = 0;
  longint      core_release_cycle = 0;
  bit          sweep_timing = 0;
  bit          core_quiet_check = 0;
  bit          cfg_quiet_check = 0;
  real         snpreq_rise_ns = 0.0;
  logic [39:0] pool[$];
  bit          mix_running = 0;
  int          mix_forward_percent = 50;
  int          mix_hit_percent = 70;
  int          mix_queue_limit = 6;

  // Clocks from the bench: cfg_clk rises with every second core_clk edge and falls 5% of a core period
  // before the core_clk edge between. Its falling edge then never meets a core_clk rising edge, so a cfg
  // tree that also took core_clk's edges would clock twice in each cfg_clk cycle and show at the ports.
  task automatic drive_core_clock();
    int period_ps = int'(period_ns * 1000.0);
    int high_ps = period_ps / 2;
    int lead_ps = period_ps / 20;
    period_ns = period_ps / 1000.0;
    forever begin
      if (cfg_clk) begin
        #((period_ps - high_ps - lead_ps) / 1000.0);
        cfg_clk = 1'b0;
        #(lead_ps / 1000.0);
        core_rise_ns = $realtime;
        core_clk = 1'b1;
      end else begin
        #((period_ps - high_ps) / 1000.0);
        core_rise_ns = $realtime;
        cfg_rise_ns = $realtime;
        core_clk = 1'b1;
        cfg_clk = 1'b1;
      end
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  // rx_fclk runs at 1.0 ns from a random offset, so its phase drifts against core_clk
  task automatic drive_receive_clock();
    #(random_range(1, 999) / 1000.0);
    forever begin
      #0.5;
      if (rx_clock_run) rx_fclk = 1'b1;
      #0.5;
      rx_fclk = 1'b0;
    end
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge rx_fclk) rx_rise_ns = $realtime;

  // Outputs are registered on their own clock, so they change only at its rising edge. A netlist run with
  // the kit's cell models adds a clock-to-output delay, so a change up to 50 ps after the edge counts.
  function automatic bit after_edge(real edge_ns);
    return ($realtime >= edge_ns) && ($realtime - edge_ns <= 0.05);
  endfunction

  always @(snpreq_valid, snpreq_data, snprsp_ready, wb_ready, cmp_valid, cmp_data, tx_lane0_data, tx_lane0_ctl,
           tx_lane1_data, tx_lane1_ctl, tx_lane2_data, tx_lane2_ctl, tx_lane3_data, tx_lane3_ctl) begin
    if (edge_check && !after_edge(core_rise_ns)) fail("east or TX output changed away from a core_clk rising edge");
  end

  always @(axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp) begin
    if (edge_check && !after_edge(cfg_rise_ns)) fail("AXI4-Lite output changed away from a cfg_clk rising edge");
  end

  always @(posedge snpreq_valid) snpreq_rise_ns = $realtime;

  // No port takes a transfer while the logic behind it is in reset
  always @(posedge core_clk) begin
    if (core_quiet_check && core_rst_n && cycle >= core_release_cycle + SWEEP_CYCLES - 2) core_quiet_check = 0;
    if (core_quiet_check) begin
      if (snprsp_ready) fail("snprsp_ready high during core reset or the tag sweep");
      if (wb_ready) fail("wb_ready high during core reset or the tag sweep");
      if (snpreq_valid) fail("snpreq_valid high during core reset or the tag sweep");
      if (cmp_valid) fail("cmp_valid high during core reset or the tag sweep");
    end
    if (sweep_timing && cmp_valid) begin
      sweep_timing = 0;
      if (cycle - core_release_cycle < SWEEP_CYCLES || cycle - core_release_cycle > SWEEP_CYCLES + 40)
        fail($sformatf("first report %0d cycles after core_rst_n release, expected the %0d-cycle sweep first",
                       cycle - core_release_cycle, SWEEP_CYCLES));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_quiet_check) begin
      if (axi_awready || axi_wready || axi_arready) fail("AXI4-Lite ready high while cfg_rst_n is asserted");
      if (axi_bvalid || axi_rvalid) fail("AXI4-Lite response valid while cfg_rst_n is asserted");
    end
  end

  // tx_fclk follows core_clk
  always @(posedge core_clk) begin
    if (host.tx_checking) begin
      #(period_ns / 4.0);
      if (tx_fclk !== 1'b1) fail("tx_fclk low in the high phase of core_clk");
      #(period_ns / 2.0);
      if (tx_fclk !== 1'b0) fail("tx_fclk high in the low phase of core_clk");
    end
  end

  // The first flit of a data response is launched at the seventh core_clk edge after the edge that takes its
  // present answer, and the bench, sampling TX at the falling edge of tx_fclk, sees it in the cycle that the
  // seventh edge begins. The turn checks count the response as waiting from that cycle on.
  localparam int ANSWER_TO_PINS = 7;

  // A drop-flagged response is picked within one round of the 64 in-flight entries, and each response
  // ahead of it costs its own two flits and at most one writeback of up to four
  localparam int DROP_BOUND = ANSWER_TO_PINS + 6 * IFT_ENTRIES;

  bit          turn_check = 0;
  longint      turn_ready[int];
  longint      turn_answers[$];
  logic [39:0] turn_drop_line[int];
  longint      turn_wb_end[logic [39:0]];
  int          turn_phase = 0;
  logic [5:0]  turn_low_tag;
  logic [39:0] turn_wb_line;
  longint      turn_last_header = -1;
  longint      turn_last_gap = -10;
  longint      turn_responses = 0;
  longint      turn_headers = 0;
  longint      turn_contested = 0;
  longint      turn_gaps = 0;
  longint      turn_drops = 0;
  longint      turn_drops_in_stream = 0;
  longint      turn_fastest = 1000000;
  longint      turn_worst_wait = 0;
  longint      turn_worst_drop = 0;

  function automatic void turn_reset();
    turn_ready.delete();
    turn_answers.delete();
    turn_drop_line.delete();
    turn_wb_end.delete();
    turn_phase = 0;
    turn_last_header = -1;
    turn_last_gap = -10;
  endfunction

  // The oldest present answer whose response could have reached the pins by the given cycle
  function automatic int turn_waiting(longint by);
    int oldest = -1;
    foreach (turn_ready[tag]) begin
      if (turn_ready[tag] <= by && (oldest < 0 || turn_ready[tag] < turn_ready[oldest])) oldest = tag;
    end
    return oldest;
  endfunction

  function automatic void turn_started(int tag, longint start);
    logic [39:0] line;
    turn_responses++;
    if (turn_ready.exists(tag)) begin
      if (start < turn_ready[tag])
        fail($sformatf("data response for host tag %0d launched its first flit at edge %0d after its present answer, %s",
                       tag, start - turn_ready[tag] + ANSWER_TO_PINS, "earlier than the specification's seventh"));
      if (start - turn_ready[tag] + ANSWER_TO_PINS < turn_fastest)
        turn_fastest = start - turn_ready[tag] + ANSWER_TO_PINS;
      if (start - turn_ready[tag] > turn_worst_wait) turn_worst_wait = start - turn_ready[tag];
      turn_ready.delete(tag);
    end
    if (turn_drop_line.exists(tag)) begin
      line = turn_drop_line[tag];
      turn_drop_line.delete(tag);
      turn_drops++;
      if (device.evictions.size() != 0) turn_drops_in_stream++;
      if (!turn_wb_end.exists(line)) begin
        fail($sformatf("drop-flagged response for host tag %0d started before the last flit of its writeback", tag));
        return;
      end
      if (start - turn_wb_end[line] > turn_worst_drop) turn_worst_drop = start - turn_wb_end[line];
      if (start - turn_wb_end[line] > DROP_BOUND)
        fail($sformatf("drop-flagged response for host tag %0d started %0d cycles after its writeback, bound %0d",
                       tag, start - turn_wb_end[line], DROP_BOUND));
    end
  endfunction

  function automatic void turn_flit();
    logic [1:0] kind = tx_lane0_ctl;
    logic [5:0] payload = {tx_lane3_ctl, tx_lane2_ctl, tx_lane1_ctl};
    logic [3:0][63:0] lanes = {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};
    longint now = cycle;
    int waiting;
    int completions;
    bit write;
    string what;
    while (turn_answers.size() != 0 && turn_answers[0] < now - ANSWER_TO_PINS) void'(turn_answers.pop_front());
    case (turn_phase)
      1: begin
        turn_started(int'({payload[3:0], turn_low_tag}), now - 1);
        turn_phase = 0;
      end
      2: turn_phase = 3;
      3: begin
        turn_wb_end[turn_wb_line] = now;
        turn_phase = 0;
      end
      default: begin
        if (kind == FLIT_RESPONSE) begin
          turn_low_tag = payload;
          turn_phase = 1;
          turn_last_header = -1;
        end else if (kind == FLIT_MESSAGE && lanes[0][63:60] == TX_WB_HEADER) begin
          // Rule 4: a writeback header never follows another while a picked response waits
          if (turn_last_header >= 0) begin
            waiting = turn_waiting(turn_last_header - 1);
            if (waiting >= 0)
              fail($sformatf("writeback headers at cycles %0d and %0d in a row while the data response for %s",
                             turn_last_header, now, $sformatf("host tag %0d waited from cycle %0d", waiting,
                                                             turn_ready[waiting])));
          end
          if (turn_waiting(now) >= 0) turn_contested++;
          turn_headers++;
          turn_last_header = now;
          turn_wb_line = lanes[0][39:0];
          turn_phase = 2;
        end else begin
          // Idle flits and rule-7 message flits only while no response waits, except the one cycle in
          // which a forward buffer write holds back a picked response
          waiting = turn_waiting(now);
          completions = 0;
          for (int slot = 0; slot < 4; slot++) if (lanes[slot][63:60] == TX_COMPLETION) completions++;
          if (waiting >= 0 && !(kind == FLIT_MESSAGE && completions == 4)) begin
            write = 0;
            foreach (turn_answers[i]) if (turn_answers[i] < now) write = 1;
            if (turn_last_gap == now - 1 || !write) begin
              if (kind == FLIT_IDLE) what = "idle";
              else what = "message";
              fail($sformatf("%s flit at cycle %0d while the data response for host tag %0d waited since cycle %0d",
                             what, now, waiting, turn_ready[waiting]));
            end
            turn_gaps++;
            turn_last_gap = now;
          end
        end
      end
    endcase
  endfunction

  always @(negedge tx_fclk) if (turn_check) turn_flit();

  always @(posedge core_clk) begin
    int tag;
    if (turn_check && snprsp_valid && snprsp_ready && snprsp_present && snprsp_id[6] == epoch) begin
      tag = snoop_tag(snprsp_id);
      if (tag >= 0) turn_ready[tag] = cycle + 1 + ANSWER_TO_PINS;
      turn_answers.push_back(cycle + 1);
    end
  end

  function automatic bit work_pending();
    return forwards.num() != 0 || host.queued() != 0 || !device.idle() || grants.size() != 0;
  endfunction

  task automatic watchdog();
    forever begin
      @(posedge core_clk);
      if (limit_cycles != 0 && cycle > limit_cycles)
        fail($sformatf("watchdog: run not finished after %0d cycles", limit_cycles));
      if (work_pending() && cycle - progress_cycle > 6000)
        fail("watchdog: no progress for 6000 cycles with work outstanding");
    end
  endtask

  // Helpers
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [1:0] random_op();
    int pick = random_range(0, 3);
    return pick < 2 ? OP_RDSHARED : (pick == 2 ? OP_RDOWN : OP_INV);
  endfunction

  function automatic logic [39:0] new_line(int set, int kind);
    return {kind[1:0], 28'($urandom), set[9:0]};
  endfunction

  function automatic logic [39:0] miss_line();
    return new_line(random_range(0, 1023), 3);
  endfunction

  // Lines in distinct sets, optionally all in one bank
  function automatic void make_pool(ref logic [39:0] lines[$], input int count, input int bank, input int kind);
    int sets[$];
    lines.delete();
    for (int set = 0; set < 1024; set++) if (bank < 0 || set % 4 == bank) sets.push_back(set);
    sets.shuffle();
    for (int i = 0; i < count && i < sets.size(); i++) lines.push_back(new_line(sets[i], kind));
  endfunction

  // Lines in distinct sets that the device neither holds nor has requested
  function automatic void fresh_lines(ref logic [39:0] lines[$], input int count, input int kind);
    int sets[$];
    lines.delete();
    for (int set = 0; set < 1024; set++) if (device.used_in_set(new_line(set, kind)) == 0) sets.push_back(set);
    sets.shuffle();
    for (int i = 0; i < count && i < sets.size(); i++) lines.push_back(new_line(sets[i], kind));
    if (lines.size() < count) fail($sformatf("only %0d empty sets for %0d fresh lines", lines.size(), count));
  endfunction

  // Lines in distinct sets that visit the four banks in one shuffled order, so that any four consecutive
  // lines lie in four different banks
  function automatic void make_rotation_pool(ref logic [39:0] lines[$], input int count, input int kind);
    logic [39:0] column[$];
    logic [39:0] spread[4][$];
    int order[4] = '{0, 1, 2, 3};
    order.shuffle();
    for (int bank = 0; bank < 4; bank++) begin
      make_pool(column, (count + 3) / 4, bank, kind);
      spread[bank] = column;
    end
    lines.delete();
    for (int i = 0; i < count; i++) lines.push_back(spread[order[i % 4]][i / 4]);
  endfunction

  function automatic rx_message_t home_message(logic [2:0] kind, logic [39:0] line);
    rx_message_t message = grant_message(0, 10'h0, line);
    message.data[63:61] = kind;
    return message;
  endfunction

  // A forward the host may send now under its own rules
  function automatic int forward(logic [39:0] line, logic [1:0] op);
    if (!host.line_free(line)) return -1;
    return host.send_forward(line, op);
  endfunction

  // Assoc reads go through exists() first, because a read of a missing key may create it
  function automatic bit snooped(int tag);
    if (!forwards.exists(tag)) return 0;
    return forwards[tag].snooped;
  endfunction

  task automatic wait_answered(int tag);
    longint start = cycle;
    while (host.queued_tags.exists(tag) || forwards.exists(tag)) begin
      @(posedge core_clk);
      if (cycle - start > 20000) fail($sformatf("forward with host tag %0d never answered", tag));
    end
  endtask

  task automatic wait_forwards_done();
    longint start = cycle;
    while (host.credited.size() != 0 || host.reissue.size() != 0 || forwards.num() != 0 ||
           grant_requests.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > 30000) fail("outstanding forwards never answered");
    end
  endtask

  // The device takes every line in the list
  task automatic acquire(logic [39:0] lines[$], bit exclusive);
    longint start = cycle;
    bit done;
    foreach (lines[i]) begin
      if (!device.cache.exists(lines[i]) && !device.line_request.exists(lines[i])) begin
        // A line kept from a present RdOwn or Inv answer is written back before it is requested again
        if (device.kept_line(lines[i])) void'(device.write_back_kept(lines[i]));
        while (!device.request(lines[i], exclusive)) begin
          @(posedge core_clk);
          if (cycle - start > 20000) fail($sformatf("device could not request line %h", lines[i]));
        end
      end
    end
    do begin
      @(posedge core_clk);
      done = 1;
      foreach (lines[i]) if (!device.cache.exists(lines[i])) done = 0;
      if (cycle - start > 30000) fail("grants for the device never installed");
    end while (!done);
  endtask

  task automatic wait_writebacks_accepted();
    longint start = cycle;
    while (device.evictions.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > 20000) fail("device writebacks never accepted");
    end
  endtask

  // The device requests a line and the test waits for the RX flit that carries its grant
  task automatic grant_on_lanes(logic [39:0] line);
    longint start = cycle;
    if (!device.request(line, 1)) fail($sformatf("device could not request line %h", line));
    while (grant_requests.size() != 0 || host.credited.size() != 0) begin
      @(posedge rx_fclk);
      if (cycle - start > 2000) fail($sformatf("grant of line %h never sent", line));
    end
  endtask

  // A set in the bank, none of whose lines the device holds or has requested
  function automatic int empty_set(int bank);
    int set;
    do set = 4 * random_range(0, 255) + bank;
    while (device.used_in_set(new_line(set, 2)) != 0);
    return set;
  endfunction

  // The grant, the fillers and the forward of the granted line leave the host in consecutive RX slots, so
  // that they pass L0 in consecutive cycles
  task automatic grant_then_forward(logic [39:0] line, bit exclusive, logic [39:0] fillers[$], logic [1:0] op);
    int tag;
    while (host.queued() != 0 || grant_requests.size() != 0 || host.credits < fillers.size() + 2)
      @(posedge core_clk);
    if (!device.request(line, exclusive)) fail($sformatf("device could not request line %h", line));
    host.take_grant_requests();
    foreach (fillers[i]) void'(host.send_forward(fillers[i], random_op()));
    tag = host.send_forward(line, op);
    wait_snooped(tag, "of a forward behind the grant of its line");
    wait_answered(tag);
  endtask

  task automatic wait_snooped(int tag, string what);
    longint start = cycle;
    while (!snooped(tag)) begin
      @(posedge core_clk);
      if (cycle - start > 100) fail($sformatf("no snoop within 100 cycles %s", what));
    end
  endtask

  // CSR access through the master's request queues
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output real address_ns);
    int ticket = axi.post_read(address);
    while (!axi.done(ticket)) @(posedge cfg_clk);
    data = axi.result_data(ticket);
    response = axi.result_response(ticket);
    address_ns = axi.result_ns(ticket);
    axi.forget(ticket);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    int ticket = axi.post_write(address, data, strobe, order);
    while (!axi.done(ticket)) @(posedge cfg_clk);
    response = axi.result_response(ticket);
    axi.forget(ticket);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    real done_ns;
    axi_read(address, data, response, done_ns);
    if (response != AXI_OKAY) fail($sformatf("read of CSR %03h answered %b", address, response));
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    if (response != AXI_OKAY) fail($sformatf("write of CSR %03h answered %b", address, response));
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  function automatic logic [31:0] status_value(bit host_init, bit rx_in_reset);
    logic [31:0] value = '0;
    value[0] = 1'b1;
    value[1] = recovery;
    value[2] = host_init;
    value[3] = rx_in_reset;
    value[12:8] = 5'(tracker_in_use());
    return value;
  endfunction

  task automatic clear_counters();
    csr_write(CSR_FORWARDS, '0, 4'hF, 0);
    csr_write(CSR_SNOOPS, '0, 4'hF, 1);
    csr_write(CSR_TRACKER_HITS, '0, 4'hF, 2);
    csr_write(CSR_WRITEBACKS, '0, 4'hF, 0);
    csr_write(CSR_PROTOCOL_ERRORS, '0, 4'hF, 0);
    clear_counts();
  endtask

  task automatic check_counters();
    csr_expect(CSR_FORWARDS, 32'(count_forwards), '1, "FORWARDS");
    csr_expect(CSR_SNOOPS, 32'(count_snoops), '1, "SNOOPS");
    csr_expect(CSR_TRACKER_HITS, 32'(count_tracker_hits), '1, "TRACKER_HITS");
    csr_expect(CSR_WRITEBACKS, 32'(count_writebacks), '1, "WRITEBACKS");
    csr_expect(CSR_PROTOCOL_ERRORS, 32'(count_errors), '1, "PROTOCOL_ERRORS");
    note($sformatf("counters agree: %0d forwards, %0d snoops, %0d tracker hits, %0d writebacks, %0d errors",
                   count_forwards, count_snoops, count_tracker_hits, count_writebacks, count_errors));
  endtask

  task automatic set_credit_batch(int value);
    host.credit_batch = value < host.credit_batch ? value : host.credit_batch;
    csr_write(CSR_CONFIG, 32'(value), 4'hF, 0);
    cycles(40);
    host.credit_batch = value;
  endtask

  // Background traffic: forwards to owned and never-owned lines
  task automatic mix_generator();
    logic [39:0] line;
    forever begin
      @(posedge core_clk);
      if (mix_running && hfg_ref_pkg::host_init_sent && host.credited.size() < mix_queue_limit &&
          chance(mix_forward_percent) && pool.size() != 0) begin
        line = chance(mix_hit_percent) ? pool[$urandom_range(pool.size() - 1, 0)] : miss_line();
        void'(forward(line, random_op()));
      end
    end
  endtask

  task automatic device_activity(int request_percent, int evict_percent, int upgrade_percent);
    device.pool = pool;
    device.request_percent = request_percent;
    device.evict_percent = evict_percent;
    device.upgrade_percent = upgrade_percent;
    device.quiet = 0;
  endtask

  // Wait for every transaction to finish and every credit to return
  function automatic bit quiescent();
    return forwards.num() == 0 && host.idle() && device.idle() && grants.size() == 0 &&
           done_order.size() == 0 && tracker_in_use() == 0 && grant_requests.size() == 0 &&
           host.credits == QUEUE_CREDITS;
  endfunction

  task automatic drain();
    longint start = cycle;
    int stable = 0;
    mix_running = 0;
    device.quiet = 1;
    device.answer_hold = 0;
    device.stale_hold = 0;
    device.stale_wait = 0;
    device.snpreq_stall = 0;
    device.cmp_stall = 0;
    host.acks_enabled = 1;
    host.wb_credit_return = 1;
    while (stable < 64) begin
      @(posedge core_clk);
      if (quiescent()) stable++;
      else stable = 0;
      if (cycle - start > 40000)
        fail($sformatf("drain stuck: %0d forwards, %0d host queued, %0d snoops at device, %0d tracker, %0d credits",
                       forwards.num(), host.queued(), device.outstanding_snoops(), tracker_in_use(),
                       host.credits));
    end
  endtask

  task automatic pass();
    drain();
    csr_expect(CSR_STATUS, status_value(1, 0), '1, "STATUS");
    check_counters();
    note($sformatf("%0d answers checked", answers));
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // Power-up: every reset asserted with clocks running, then released
  task automatic bring_up();
    cycles(16);
    host.tx_checking = 1;
    device.checking = 1;
    device.in_core_reset = 1;
    axi.checking = 1;
    axi.in_reset = 1;
    edge_check = 1;
    core_quiet_check = 1;
    cfg_quiet_check = 1;
    cycles(16);
    #(period_ns * 0.3);
    rx_rst_n = 1'b1;
    cfg_quiet_check = 0;
    cfg_rst_n = 1'b1;
    axi.in_reset = 0;
    #(period_ns * 0.1);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    sweep_timing = 1;
    host.rx_enable = 1;
    finish_core_reset();
    note("bring-up done");
  endtask

  task automatic finish_core_reset();
    longint start = cycle;
    while (!device.reset_done_seen || host.expect_gateway_init || host.awaiting_host_init || recovery ||
           device.evictions.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > 20000) fail("core reset sequence did not finish");
    end
    device.in_core_reset = 0;
  endtask

  // Core reset alone, asserted between clock edges
  task automatic core_reset_pulse(int hold);
    mix_running = 0;
    host.rx_enable = 0;
    device.quiet = 1;
    #(period_ns * (0.2 + 0.6 * random_range(0, 100) / 100.0));
    core_reset_now(hold);
  endtask

  // Home takes stock of what the gateway lost before the reference model forgets it
  task automatic core_reset_now(int hold);
    mix_running = 0;
    host.rx_enable = 0;
    device.quiet = 1;
    core_rst_n = 1'b0;
    host.reset_pending = 1;
    device.in_core_reset = 1;
    note("core_rst_n asserted");
    cycles(8);
    host.core_reset();
    hfg_ref_pkg::core_reset();
    device.core_reset();
    core_quiet_check = 1;
    cycles(hold - 8);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    sweep_timing = 1;
    host.rx_enable = 1;
    note("core_rst_n released");
  endtask

  // RX-to-snoop latency, TX line rate and L0 forward rate, then a mix for power
  task automatic test_workload();
    logic [1:0] response;
    logic [31:0] forwards_first;
    logic [31:0] forwards_last;
    real first_ns;
    real last_ns;
    real worst = 0.0;
    real latency;
    real rate;
    int tag;
    int next = 0;
    int count;
    longint window_start;
    limit_cycles = 80000;
    bring_up();
    clear_counters();

    make_pool(pool, 160, -1, 0);
    acquire(pool, 0);
    note($sformatf("device holds %0d lines Shared", device.held_count()));

    // Isolated read hits at drifting RX phases
    device.answer_delay_min = 0;
    device.answer_delay_max = 0;
    for (int i = 0; i < 16; i++) begin
      tag = forward(pool[i], OP_RDSHARED);
      wait_answered(tag);
      latency = (snpreq_rise_ns - host.capture_ns[tag]) / period_ns;
      if (latency > worst) worst = latency;
      cycles(random_range(3, 19));
    end
    $display("FIGURE rx_to_snoop_cycles %0.2f", worst);

    // Read-hit stream, host kept ahead of the gateway
    device.answer_in_order = 1;
    host.response_cycles.delete();
    window_start = cycle;
    while (cycle < window_start + 1400) begin
      @(posedge core_clk);
      while (host.credited.size() < 12) begin
        tag = forward(pool[next], OP_RDSHARED);
        next = (next + 1) % pool.size();
      end
    end
    wait_forwards_done();
    count = host.response_cycles.size();
    rate = real'(count - 200) / real'(host.response_cycles[count - 50] - host.response_cycles[150]);
    $display("FIGURE tx_lines_per_cycle %0.4f", rate);

    // Miss stream over random banks, rate from the FORWARDS counter sampled a fixed time after
    // each read address handshake
    window_start = cycle;
    fork
      begin
        while (cycle < window_start + 2800) begin
          @(posedge core_clk);
          while (host.credited.size() < 12) void'(forward(miss_line(), random_op()));
        end
      end
      begin
        cycles(500);
        axi_read(CSR_FORWARDS, forwards_first, response, first_ns);
        cycles(2000);
        axi_read(CSR_FORWARDS, forwards_last, response, last_ns);
      end
    join
    wait_forwards_done();
    rate = real'(forwards_last - forwards_first) / ((last_ns - first_ns) / period_ns);
    $display("FIGURE fwd_per_cycle %0.4f", rate);

    // Realistic mix
    device.answer_in_order = 0;
    device.answer_delay_min = 0;
    device.answer_delay_max = 12;
    device.snpreq_ready_percent = 95;
    device.cmp_ready_percent = 90;
    host.slot_gap_percent = 10;
    device_activity(3, 2, 1);
    mix_forward_percent = 60;
    mix_hit_percent = 75;
    $display("FIGURE mix_start_ns %0.1f", $realtime);
    mix_running = 1;
    for (int step = 0; step < 6; step++) begin
      cycles(1000);
      note($sformatf("mix: %0d answers, %0d lines held, %0d writebacks", answers, device.held_count(),
                     count_writebacks));
    end
    mix_running = 0;
    $display("FIGURE mix_end_ns %0.1f", $realtime);
    pass();
  endtask

  // Only idle flits arrive after reset; nothing may move
  task automatic test_idle();
    longint flits;
    longint reports;
    longint snoops;
    limit_cycles = 20000;
    bring_up();
    cycles(64);
    flits = host.busy_flits;
    reports = device.reports_received;
    snoops = device.snoops_received;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int i = 0; i < 4000; i++) begin
      @(posedge core_clk);
      if (snpreq_valid || cmp_valid) fail("east valid raised while only idle flits arrive");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (host.busy_flits != flits) fail("TX sent a non-idle flit while only idle flits arrive");
    if (device.reports_received != reports || device.snoops_received != snoops)
      fail("east channel moved while only idle flits arrive");
    csr_expect(CSR_STATUS, status_value(1, 0), '1, "STATUS");
    csr_expect(CSR_ERROR, '0, '1, "ERROR");
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // Writeback races
  task automatic test_races();
    logic [39:0] lines[$];
    logic [39:0] set_lines[$];
    logic [39:0] line;
    logic [39:0] granted;
    real latency;
    real worst;
    int tags[$];
    int tag;
    int follower;
    int fill;
    int spare;
    int received;
    int waiting;
    int first_waiting;
    bit forwarded[logic [39:0]];
    longint start;
    limit_cycles = 90000;
    host.wb_credits_init = 0;
    host.wb_credit_return = 0;
    bring_up();
    clear_counters();
    make_pool(pool, 200, -1, 0);
    acquire(pool, 1);

    // Drop-flagged answers wait for writebacks that have no credit yet
    note("writebacks without credits, forwards of their lines");
    for (int round = 0; round < 3; round++) begin
      lines.delete();
      tags.delete();
      for (int i = 0; i < 4; i++) lines.push_back(pool[4 * round + i]);
      foreach (lines[i]) void'(device.evict_line(lines[i]));
      wait_writebacks_accepted();
      foreach (lines[i]) tags.push_back(forward(lines[i], random_op()));
      cycles(250);
      foreach (tags[i]) if (!forwards.exists(tags[i])) fail("drop-flagged answer left before its writeback");
      // Credit returns one at a time, then several in one flit
      if (round == 0) begin
        host.send_wb_credits(1);
        cycles(100);
        host.send_wb_credits(3);
      end else if (round == 1) begin
        host.send_wb_credits(2);
        host.send_wb_credits(1);
        host.send_wb_credits(1);
      end else begin
        host.send_wb_credits(3);
        host.send_wb_credits(1);
      end
      start = cycle;
      while (forwards.num() != 0) begin
        @(posedge core_clk);
        if (cycle - start > 1000) fail("writebacks not sent although their credits were returned");
      end
    end

    // A full tracker of writebacks without credit, released one credit at a time
    note("full tracker of unsent writebacks, drop-flagged answers wait for each");
    lines.delete();
    tags.delete();
    for (int i = 100; i < 140; i++) lines.push_back(pool[i]);
    foreach (lines[i]) void'(device.evict_line(lines[i]));
    fill = 0;
    start = cycle;
    while (fill < 50) begin
      @(posedge core_clk);
      if (wb_valid && !wb_ready) fill++;
      else fill = 0;
      if (cycle - start > 5000) fail("tracker never filled");
    end
    foreach (lines[i]) begin
      if (line_writeback.exists(lines[i])) tags.push_back(forward(lines[i], random_op()));
    end
    cycles(200);
    foreach (tags[i]) if (!forwards.exists(tags[i])) fail("drop-flagged answer left before its writeback");
    for (int i = 0; i < 48; i++) begin
      host.send_wb_credits(1);
      cycles(16);
    end
    wait_forwards_done();
    wait_writebacks_accepted();

    // Snoops already sent when the writeback is accepted
    note("absent answers waiting for credited writebacks");
    lines.delete();
    for (int i = 12; i < 16; i++) lines.push_back(pool[i]);
    device.answer_delay_min = 20;
    device.answer_delay_max = 30;
    foreach (lines[i]) void'(forward(lines[i], OP_RDSHARED));
    cycles(14);
    foreach (lines[i]) void'(device.evict_line(lines[i]));
    cycles(300);
    host.send_wb_credits(8);
    wait_forwards_done();
    host.wb_credit_return = 1;
    host.send_wb_credits(60);
    acquire(pool, 1);

    // Writebacks queue behind the single-port buffer while forwards race them
    note("writeback bursts racing forwards of the same lines");
    device.answer_delay_min = 0;
    device.answer_delay_max = 6;
    for (int round = 0; round < 16; round++) begin
      lines.delete();
      for (int i = 0; i < 8; i++) lines.push_back(pool[random_range(0, pool.size() - 1)]);
      foreach (lines[i]) void'(forward(lines[i], random_op()));
      cycles(round % 8 * 2);
      foreach (lines[i]) void'(device.evict_line(lines[i]));
      wait_forwards_done();
      acquire(pool, 1);
    end

    // An acknowledged writeback keeps its entry until its report leaves, and never matches
    note("acknowledged writeback must not match a later forward");
    for (int round = 0; round < 4; round++) begin
      line = pool[20 + round];
      device.cmp_stall = 1;
      void'(device.evict_line(line));
      wait_writebacks_accepted();
      start = cycle;
      while (line_writeback.exists(line) || host.plain.size() != 0) begin
        @(posedge core_clk);
        if (cycle - start > 5000) fail("writeback never acknowledged");
      end
      cycles(20);
      csr_expect(CSR_STATUS, status_value(1, 0), 32'h0000_1F00, "STATUS tracker entries");
      tag = forward(line, random_op());
      wait_answered(tag);
      device.cmp_stall = 0;
      if (!device.request(line, round % 2 == 0)) fail("device could not request the line again");
      cycles(round * 3);
      tag = forward(line, OP_RDOWN);
      wait_answered(tag);
    end
    acquire(pool, 1);

    // The device must see the grant installed before it answers for the line
    note("grant report held back while the line is snooped");
    device.cmp_stall = 1;
    line = pool[21];
    void'(device.evict_line(line));
    wait_writebacks_accepted();
    device.cmp_stall = 0;
    cycles(100);
    device.cmp_stall = 1;
    if (!device.request(line, 1)) fail("device could not request the line");
    cycles(2);
    tag = forward(line, OP_INV);
    for (int i = 30; i < 50; i++) void'(forward(pool[i], OP_RDSHARED));
    cycles(300);
    if (!forwards.exists(tag)) fail("forward answered before the device saw its grant installed");
    device.cmp_stall = 0;
    wait_forwards_done();
    acquire(pool, 1);

    // Reports of another set never hold a snoop, even while they wait for cmp_ready
    note("grant of another set ahead of a snooped forward");
    worst = 0.0;
    for (int round = 0; round < 12; round++) begin
      line = pool[70 + round];
      granted = new_line(int'(set_of(pool[90 + round])), 2);
      drain();
      cycles(random_range(3, 19));
      device.cmp_stall = round >= 8;
      grant_on_lanes(granted);
      repeat (round % 3) @(posedge rx_fclk);
      tag = host.send_forward(line, OP_RDSHARED);
      wait_snooped(tag, "of a forward behind a grant of another set");
      latency = (snpreq_rise_ns - host.capture_ns[tag]) / period_ns;
      if (latency > worst) worst = latency;
      device.cmp_stall = 0;
      wait_answered(tag);
      if (round == 7) begin
        $display("FIGURE grant_ahead_rx_to_snoop_cycles %0.2f", worst);
        if (worst > 10.0)
          fail($sformatf("RX pins to snoop request took %0.2f cycles behind a grant of another set", worst));
      end else if (round > 7 && latency > 10.0) begin
        fail($sformatf("RX pins to snoop request took %0.2f cycles behind a waiting report of another set",
                       latency));
      end
    end

    // A report of the snoop's own set holds it, and the snoop of another set behind it waits too
    note("grant of the same set ahead of a snooped forward, report held back");
    for (int round = 0; round < 4; round++) begin
      line = pool[82 + round];
      granted = new_line(int'(set_of(line)), 2);
      drain();
      device.cmp_stall = 1;
      grant_on_lanes(granted);
      repeat (round % 2) @(posedge rx_fclk);
      tag = host.send_forward(line, OP_RDSHARED);
      follower = host.send_forward(pool[86 + round], OP_RDSHARED);
      cycles(40);
      if (snooped(tag) || snooped(follower)) fail("snoop taken while a grant report of its set was held back");
      device.cmp_stall = 0;
      wait_snooped(tag, "after the grant report of its set was taken");
      if (forwards[tag].present_cycle - device.grant_report_cycle != 2)
        fail($sformatf("snoop first seen %0d edges after the grant report of its set, expected 2",
                       forwards[tag].present_cycle - device.grant_report_cycle));
      wait_answered(tag);
      wait_answered(follower);
    end
    acquire(pool, 1);

    // Replacement in a full set with the eviction held back by a full tracker
    note("eviction before the replacing grant, tracker full");
    set_lines.delete();
    for (int way = 0; way < 5; way++) set_lines.push_back(new_line(int'(set_of(pool[60])), 1));
    void'(device.evict_line(pool[60]));
    wait_writebacks_accepted();
    for (int way = 0; way < 4; way++) lines.push_back(set_lines[way]);
    acquire(set_lines[0:3], 1);
    host.acks_enabled = 0;
    host.send_wb_credits(60);
    fill = 0;
    for (int i = 100; i < 160; i++) void'(device.evict_line(pool[i]));
    start = cycle;
    while (fill < 100) begin
      @(posedge core_clk);
      if (wb_valid && !wb_ready) fill++;
      else fill = 0;
      if (cycle - start > 20000) fail("tracker never filled");
    end
    note($sformatf("tracker full at %0d entries", tracker_in_use()));
    if (tracker_in_use() < 24 || tracker_in_use() > 32)
      fail($sformatf("tracker filled at %0d entries, expected 24 to 32", tracker_in_use()));
    csr_expect(CSR_STATUS, status_value(1, 0), 32'h0000_1F00, "STATUS tracker entries");
    if (!device.request(set_lines[4], 1)) fail("device could not request a fifth line of a full set");
    tag = forward(set_lines[0], OP_RDOWN);
    tag = forward(set_lines[1], OP_RDSHARED);
    cycles(200);
    host.acks_enabled = 1;
    acquire(set_lines[4:4], 1);
    wait_forwards_done();

    // Random races
    note("random mix with frequent evictions");
    device.answer_delay_min = 0;
    device.answer_delay_max = 24;
    device_activity(6, 6, 2);
    mix_forward_percent = 70;
    mix_hit_percent = 85;
    mix_running = 1;
    cycles(4000);
    drain();
    note($sformatf("%0d drop-flagged answers from the tracker, %0d after absent answers, %0d races",
                   seen_direct_drops, seen_absent_drops, seen_race_forwards));
    if (seen_direct_drops == 0 || seen_absent_drops == 0 || seen_race_forwards == 0)
      fail("the writeback races were not all reached");

    // A writeback leaving on TX marks only its own entry as sent. The lines are forwarded only after
    // another entry's writeback has left, so each lookup finds an entry that saw that event while it
    // was valid and unsent, and its drop-flagged answer must still wait for its own writeback.
    // The credits that the gateway holds are spent first, with fresh lines.
    note("full tracker, forwards after another entry's writeback has left");
    host.wb_credit_return = 0;
    spare = host.wb_credits_given - host.wb_received;
    if (spare < 0 || spare > 400) fail($sformatf("gateway holds %0d writeback credits, expected 0 to 400", spare));
    note($sformatf("%0d writeback credits to spend", spare));
    make_pool(lines, spare + 36, -1, 2);
    acquire(lines, 1);
    tags.delete();
    forwarded.delete();
    foreach (lines[i]) void'(device.evict_line(lines[i]));
    fill = 0;
    start = cycle;
    while (fill < 50) begin
      @(posedge core_clk);
      if (wb_valid && !wb_ready) fill++;
      else fill = 0;
      if (cycle - start > 5000) fail("tracker never filled");
    end
    first_waiting = -1;
    start = cycle;
    do begin
      // Send one writeback, then forward every line whose writeback is still waiting
      received = host.wb_received;
      host.send_wb_credits(1);
      while (host.wb_received == received) begin
        @(posedge core_clk);
        if (cycle - start > 20000) fail("writebacks not sent although their credits were returned");
      end
      waiting = 0;
      foreach (lines[i]) begin
        if (line_writeback.exists(lines[i]) && !writebacks[line_writeback[lines[i]]].sent) begin
          waiting++;
          if (!forwarded.exists(lines[i])) begin
            tag = forward(lines[i], random_op());
            if (tag >= 0) begin
              forwarded[lines[i]] = 1;
              tags.push_back(tag);
            end
          end
        end
      end
      if (first_waiting < 0) first_waiting = waiting;
      cycles(20);
    end while (waiting != 0 || device.evictions.size() != 0);
    wait_forwards_done();
    note($sformatf("%0d forwards met unsent entries, %0d of them behind the first writeback sent", tags.size(),
                   first_waiting));
    if (first_waiting < 23)
      fail($sformatf("only %0d unsent entries after the first writeback of a full tracker", first_waiting));

    host.wb_credit_return = 1;
    pass();
  endtask

  // Full tables and back-pressure on every east channel
  task automatic test_stalls();
    logic [39:0] bank_lines[$];
    logic [39:0] granted[$];
    logic [39:0] line;
    longint start;
    longint snoops;
    longint reports;
    int fill;
    int count;
    limit_cycles = 90000;
    host.wb_credits_init = 255;
    bring_up();
    clear_counters();
    make_pool(pool, 240, -1, 0);
    acquire(pool[0:179], 1);

    note("in-flight table and forward queue full");
    device.answer_hold = 1;
    for (int i = 0; i < 100; i++) void'(forward(pool[i], OP_RDSHARED));
    start = cycle;
    while (device.outstanding_snoops() < IFT_ENTRIES) begin
      @(posedge core_clk);
      if (cycle - start > 3000) fail($sformatf("only %0d snoops issued with answers held", device.outstanding_snoops()));
    end
    cycles(200);
    if (device.outstanding_snoops() != IFT_ENTRIES)
      fail($sformatf("%0d snoops outstanding, the in-flight table has %0d entries", device.outstanding_snoops(),
                     IFT_ENTRIES));
    if (host.credits != 0) fail($sformatf("host still has %0d queue credits with the queue full", host.credits));
    csr_expect(CSR_STATUS, 32'h0040_0000, 32'h007F_0000, "STATUS in-flight entries");
    device.answer_in_order = 0;

    // With one response ready at a time and every later entry idle or held, each pick must wrap the
    // round robin to the one ready entry
    note("answers one at a time from the highest in-flight entry down");
    for (int entry = IFT_ENTRIES - 1; entry >= 0; entry--) begin
      if (!snoop_forward.exists(entry)) fail($sformatf("in-flight entry %0d holds no snoop", entry));
      device.answer_release = entry;
      wait_answered(snoop_forward[entry]);
    end
    device.answer_release = -1;
    device.answer_hold = 0;
    wait_forwards_done();

    // Every in-flight entry parks an absent answer
    // Answers are held until the tracker is full, then arrive back to back and must wait parked
    note("in-flight table full of absent answers");
    acquire(pool[0:179], 1);
    device.answer_hold = 1;
    for (int i = 0; i < 64; i++) void'(forward(pool[i], OP_RDSHARED));
    for (int i = 0; i < 64; i++) void'(device.evict_line(pool[i]));
    fill = 0;
    start = cycle;
    while (fill < 50) begin
      @(posedge core_clk);
      if (wb_valid && !wb_ready) fill++;
      else fill = 0;
      if (cycle - start > 5000) fail("tracker never filled");
    end
    device.answer_hold = 0;
    wait_forwards_done();
    acquire(pool[0:179], 1);

    // Absent answers on the upper in-flight entries arrive back to back while writebacks of the
    // same bank take L0 first and fill its update buffer
    note("parked absent answers behind writebacks");
    make_pool(bank_lines, 40, 0, 1);
    acquire(bank_lines, 1);
    device.answer_hold = 1;
    for (int i = 0; i < 48; i++) void'(forward(pool[i], OP_RDSHARED));
    while (device.outstanding_snoops() < 48) @(posedge core_clk);
    device.wb_hold = 1;
    for (int i = 0; i < 16; i++) void'(forward(bank_lines[i], OP_RDSHARED));
    for (int i = 0; i < 16; i++) void'(device.evict_line(bank_lines[i]));
    while (device.outstanding_snoops() < 64) @(posedge core_clk);
    device.wb_hold = 0;
    wait_writebacks_accepted();
    for (int i = 16; i < 40; i++) void'(device.evict_line(bank_lines[i]));
    device.absent_first = 1;
    device.answer_hold = 0;
    wait_forwards_done();
    device.absent_first = 0;
    acquire(pool[0:179], 1);

    // The ports cannot hold an absent answer at L0 for a completion slot, because TX never stops and the 16
    // slots outnumber the completions that can wait. Absent answers instead take L0 ahead of grants of one
    // bank waiting in the RX queue, so that the bank writes its buffered rows in the answers' cycles. Two
    // grants share each set, and a forward of every granted line must then find it.
    note("absent answers ahead of grants of one bank");
    for (int round = 0; round < 8; round++) begin
      granted.delete();
      count = 0;
      device.answer_hold = 1;
      device.wb_hold = 1;
      for (int i = 0; i < 8; i++) begin
        line = pool[8 * round + i];
        if (forward(line, OP_RDSHARED) >= 0) begin
          void'(device.evict_line(line));
          count++;
        end
      end
      while (device.outstanding_snoops() < count) @(posedge core_clk);
      device.wb_hold = 0;
      wait_writebacks_accepted();
      for (int i = 0; i < 4; i++) begin
        line = new_line(empty_set(round % 4), 2);
        granted.push_back(line);
        granted.push_back(new_line(int'(set_of(line)), 2));
        void'(device.request(granted[2 * i], 0));
        void'(device.request(granted[2 * i + 1], 1));
      end
      host.take_grant_requests();
      cycles(round);
      device.absent_first = 1;
      device.answer_hold = 0;
      start = cycle;
      while (grants.size() != 0 || host.queued() != 0) begin
        @(posedge core_clk);
        if (cycle - start > 2000) fail("grants behind absent answers never reported");
      end
      foreach (granted[i]) void'(forward(granted[i], OP_RDSHARED));
      wait_forwards_done();
      device.absent_first = 0;
    end
    acquire(pool[0:179], 1);

    note("snpreq_ready patterns under bursts of snoops");
    for (int pattern = 1; pattern <= 4; pattern++) begin
      device.snpreq_pattern = pattern;
      for (int i = 0; i < 48; i++) void'(forward(pool[48 * (pattern % 3) + i], OP_RDSHARED));
      wait_forwards_done();
    end
    device.snpreq_pattern = 0;

    note("snpreq_ready held low");
    device.snpreq_stall = 1;
    snoops = device.snoops_received;
    for (int i = 100; i < 140; i++) void'(forward(pool[i], OP_RDSHARED));
    cycles(300);
    if (device.snoops_received != snoops) fail("snoop taken while snpreq_ready was low");
    device.snpreq_stall = 0;
    wait_forwards_done();
    device.snpreq_ready_percent = 30;
    for (int i = 0; i < 80; i++) void'(forward(pool[i], i % 3 == 0 ? OP_INV : OP_RDSHARED));
    wait_forwards_done();
    device.snpreq_ready_percent = 100;
    acquire(pool[0:179], 1);

    note("cmp_ready held low");
    device.cmp_stall = 1;
    reports = device.reports_received;
    for (int i = 180; i < 200; i++) void'(device.request(pool[i], 1));
    for (int i = 140; i < 150; i++) void'(device.evict_line(pool[i]));
    cycles(400);
    if (device.reports_received != reports) fail("report taken while cmp_ready was low");
    device.cmp_stall = 0;
    acquire(pool[180:199], 1);
    device.cmp_ready_percent = 25;
    device_activity(5, 4, 1);
    mix_running = 1;
    cycles(1000);
    mix_running = 0;
    device.quiet = 1;
    wait_forwards_done();
    device.cmp_ready_percent = 100;
    drain();
    acquire(pool[0:179], 1);

    note("tracker full with snoop back-pressure");
    host.acks_enabled = 0;
    device.answer_delay_max = 30;
    for (int i = 100; i < 150; i++) void'(device.evict_line(pool[i]));
    for (int i = 120; i < 140; i++) void'(forward(pool[i], random_op()));
    for (int i = 0; i < 20; i++) void'(forward(pool[i], random_op()));
    fill = 0;
    start = cycle;
    while (fill < 100) begin
      @(posedge core_clk);
      device.snpreq_stall = (cycle / 64) % 2 == 0;
      if (wb_valid && !wb_ready) fill++;
      else fill = 0;
      if (cycle - start > 20000) fail("tracker never filled");
    end
    device.snpreq_stall = 0;
    note($sformatf("tracker full at %0d entries", tracker_in_use()));
    if (tracker_in_use() < 24 || tracker_in_use() > 32)
      fail($sformatf("tracker filled at %0d entries, expected 24 to 32", tracker_in_use()));
    host.acks_enabled = 1;
    wait_forwards_done();

    note("random back-pressure on every channel");
    device.snpreq_ready_percent = 50;
    device.cmp_ready_percent = 50;
    device.answer_delay_max = 40;
    device_activity(4, 3, 1);
    mix_forward_percent = 60;
    mix_running = 1;
    cycles(3000);
    mix_running = 0;
    drain();
    device.snpreq_ready_percent = 100;
    device.cmp_ready_percent = 100;
    responses_against_writebacks();
    pass();
  endtask

  // Read hits to 48 Shared lines keep about a dozen data responses waiting while 160 Exclusive lines are
  // evicted back to back, and every fourth accepted writeback meets a RdOwn of its line
  task automatic responses_against_writebacks();
    logic [39:0] shared[$];
    logic [39:0] owned[$];
    logic [511:0] evicted[logic [39:0]];
    bit raced[logic [39:0]];
    longint start;
    longint last_note;
    longint received;
    int taken;
    int dropped;
    real worst_rdown_ns = 0.0;
    real accepted_ns[int];
    int seen;
    int accepted = 0;
    int next = 0;
    int tag;
    int raced_tags[$];
    bit running = 1;

    note("data responses against a stream of writebacks, 48 lines Shared and 160 Exclusive");
    fresh_lines(shared, 208, 2);
    owned = shared[48:207];
    shared = shared[0:47];
    acquire(shared, 0);
    acquire(owned, 1);
    foreach (owned[i]) evicted[owned[i]] = device.cache[owned[i]].data;
    device.answer_delay_min = 0;
    device.answer_delay_max = 0;
    host.wb_credit_delay_min = 2;
    host.wb_credit_delay_max = 4;
    host.ack_delay_min = 2;
    host.ack_delay_max = 6;
    turn_reset();
    turn_check = 1;
    received = host.wb_received;
    taken = host.writebacks_taken;
    dropped = host.writebacks_dropped;
    seen = writeback_serial;
    start = cycle;
    last_note = cycle;
    fork
      // Home keeps about a dozen read hits waiting, up to four in a flit
      while (running) begin
        @(posedge core_clk);
        while (forwards.num() + host.credited.size() < 12 && host.credited.size() < 4) begin
          tag = forward(shared[next], OP_RDSHARED);
          if (tag < 0) break;
          next = (next + 1) % shared.size();
        end
      end

      // The evictions start 200 cycles into the stream
      begin
        cycles(200);
        foreach (owned[i]) begin
          if (!device.evict_line(owned[i])) fail($sformatf("device could not evict line %h", owned[i]));
        end
        note("160 evictions presented back to back");
      end

      // Every fourth accepted writeback meets a RdOwn of its line in the next RX flit
      while (running) begin
        @(negedge core_clk);
        while (seen < writeback_serial) begin
          if (evicted.exists(writebacks[seen].line)) begin
            accepted++;
            if (accepted % 4 == 0) begin
              tag = host.send_forward(writebacks[seen].line, OP_RDOWN, 1);
              turn_drop_line[tag] = writebacks[seen].line;
              raced[writebacks[seen].line] = 1;
              raced_tags.push_back(tag);
              accepted_ns[tag] = $realtime;
            end
          end
          seen++;
        end
        if (cycle - last_note >= 500) begin
          last_note = cycle;
          note($sformatf("stream: %0d writebacks at home, %0d data responses, %0d drop-flagged, %0d headers, %s",
                         host.wb_received - received, turn_responses, turn_drops, turn_headers,
                         $sformatf("longest wait %0d cycles", turn_worst_wait)));
        end
        if (host.wb_received - received >= owned.size() && accepted >= owned.size()) running = 0;
        if (cycle - start > 20000) fail("writeback stream never finished");
      end
    join
    wait_forwards_done();
    drain();
    turn_check = 0;

    foreach (raced_tags[i]) begin
      if (host.capture_ns[raced_tags[i]] - accepted_ns[raced_tags[i]] > worst_rdown_ns)
        worst_rdown_ns = host.capture_ns[raced_tags[i]] - accepted_ns[raced_tags[i]];
    end
    note($sformatf("%0d data responses, %0d writeback headers, %0d of them beside a waiting response", turn_responses,
                   turn_headers, turn_contested));
    note($sformatf("first flit launched at edge %0d after the answer at the earliest, longest wait %0d cycles, %s",
                   turn_fastest, turn_worst_wait, $sformatf("%0d flits held by a forward buffer write", turn_gaps)));
    note($sformatf("%0d drop-flagged responses, %0d during the stream, at most %0d cycles after %s %0d)",
                   turn_drops, turn_drops_in_stream, turn_worst_drop, "their writeback (bound", DROP_BOUND));
    note($sformatf("home took %0d writebacks into memory and dropped %0d stale ones", host.writebacks_taken - taken,
                   host.writebacks_dropped - dropped));
    note($sformatf("RdOwn captured at most %0.1f cycles after its writeback was accepted",
                   worst_rdown_ns / period_ns));

    // Every forward answered and no line lost
    if (turn_drops != raced_tags.size())
      fail($sformatf("%0d drop-flagged responses for %0d RdOwn forwards", turn_drops, raced_tags.size()));
    if (turn_contested == 0 || turn_drops_in_stream == 0)
      fail("no writeback header met a waiting data response, or no drop-flagged response left during the stream");
    if (host.wb_received - received != owned.size())
      fail($sformatf("%0d writebacks reached home, expected %0d", host.wb_received - received, owned.size()));
    foreach (owned[i]) begin
      if (raced.exists(owned[i])) begin
        if (host.requester_copy[owned[i]] !== evicted[owned[i]])
          fail($sformatf("requester of line %h holds other data than the device wrote back", owned[i]));
        if (host.memory.exists(owned[i]))
          fail($sformatf("home took the stale writeback of line %h after its drop-flagged response", owned[i]));
      end else if (!host.memory.exists(owned[i]) || host.memory[owned[i]] !== evicted[owned[i]]) begin
        fail($sformatf("home memory does not hold the line that the device wrote back (line %h)", owned[i]));
      end
    end
    host.wb_credit_delay_max = 0;
    host.ack_delay_min = 2;
    host.ack_delay_max = 12;
    note("every line of the stream reached home or its requester");
  endtask

  // Slowest snoop rate over bursts of invalidates to held lines
  task automatic burst_rate(input logic [39:0] lines[$], output real rate);
    real burst;
    rate = 2.0;
    for (int round = 0; round < 3; round++) begin
      while (host.credits != QUEUE_CREDITS || forwards.num() != 0) @(posedge core_clk);
      device.snpreq_times.delete();
      for (int i = 0; i < QUEUE_CREDITS; i++) void'(forward(lines[QUEUE_CREDITS * round + i], OP_INV));
      wait_forwards_done();
      burst = real'(QUEUE_CREDITS - 1) /
              ((device.snpreq_times[QUEUE_CREDITS - 1] - device.snpreq_times[0]) / period_ns);
      if (burst < rate) rate = burst;
    end
  endtask

  // Bank conflicts and back-to-back messages on one line or set
  task automatic test_banks();
    real rate;
    real first_ns;
    real first_done_ns;
    real last_ns;
    logic [31:0] forwards_first;
    logic [31:0] forwards_last;
    logic [1:0] response;
    longint window_start;
    logic [39:0] bank_lines[$];
    logic [39:0] set_lines[$];
    logic [39:0] fillers[$];
    logic [39:0] line;
    int set;
    int bank;
    limit_cycles = 60000;
    bring_up();
    clear_counters();
    make_rotation_pool(pool, 64, 0);
    make_pool(bank_lines, 64, 0, 1);
    acquire(pool, 1);
    acquire(bank_lines, 1);
    device.answer_delay_min = 0;
    device.answer_delay_max = 0;

    // Bursts of one queue's worth of credits, so that credits cannot limit the rate. Every invalidate
    // changes its row, so only a stream that takes each bank once in four runs at one per cycle.
    note("snooped invalidates over the four banks in turn");
    burst_rate(pool, rate);
    $display("FIGURE snoop_per_cycle %0.3f", rate);
    if (rate < 0.999) fail("snooped forwards over the four banks in turn below one per cycle");
    note("snooped invalidates in one bank");
    burst_rate(bank_lines, rate);
    $display("FIGURE one_bank_per_cycle %0.3f", rate);
    if (rate < 0.499) fail("snooped forwards in one bank below one every two cycles");
    acquire(pool, 0);
    acquire(bank_lines, 1);

    note("forwards of one line back to back");
    for (int round = 0; round < 8; round++) begin
      line = pool[round];
      void'(host.send_forward(line, OP_RDSHARED));
      void'(host.send_forward(line, OP_RDSHARED));
      void'(host.send_forward(line, round % 2 == 1 ? OP_INV : OP_RDOWN));
      void'(host.send_forward(line, OP_RDSHARED));
      void'(host.send_forward(bank_lines[round], OP_RDOWN));
      void'(host.send_forward(bank_lines[round], OP_RDSHARED));
    end
    wait_forwards_done();
    acquire(pool, 0);
    acquire(bank_lines, 1);

    note("grants and forwards of one set back to back");
    for (int round = 0; round < 6; round++) begin
      set = random_range(0, 1023);
      set_lines.delete();
      for (int way = 0; way < 4; way++) set_lines.push_back(new_line(set, 2));
      foreach (pool[i]) if (set_of(pool[i]) == 10'(set)) void'(device.evict_line(pool[i]));
      foreach (bank_lines[i]) if (set_of(bank_lines[i]) == 10'(set)) void'(device.evict_line(bank_lines[i]));
      wait_writebacks_accepted();
      foreach (set_lines[way]) void'(device.request(set_lines[way], way % 2 == 1));
      host.take_grant_requests();
      foreach (set_lines[way]) void'(host.send_forward(set_lines[way], OP_RDSHARED));
      foreach (set_lines[way]) void'(host.send_forward(set_lines[way], way < 2 ? OP_INV : OP_RDSHARED));
      wait_forwards_done();
      foreach (set_lines[way]) void'(device.evict_line(set_lines[way]));
      wait_forwards_done();
      wait_writebacks_accepted();
    end

    // The forward must see the grant's tag whether the grant's row is in L2 (fold), in L3, entering the
    // update buffer, in the buffer or back in the bank. Fillers miss in other banks, which lets the bank
    // write the row, or in the grant's bank or set, which keeps the row buffered.
    note("grant and then a forward of its line, 0 to 4 messages apart");
    for (int round = 0; round < 30; round++) begin
      bank = random_range(0, 3);
      fillers.delete();
      set = empty_set(bank);
      line = new_line(set, 2);
      for (int i = 0; i < round % 5; i++) begin
        case (round / 5 % 3)
          0: fillers.push_back(new_line(4 * random_range(0, 255) + (bank + 1 + i % 3) % 4, 3));
          1: fillers.push_back(new_line(4 * random_range(0, 255) + bank, 3));
          default: fillers.push_back(new_line(set, 3));
        endcase
      end
      grant_then_forward(line, round % 2 == 1, fillers, round < 15 ? OP_RDSHARED : random_op());
    end
    wait_forwards_done();

    note("miss stream in one bank");
    for (int i = 0; i < 200; i++) begin
      while (host.credited.size() > 12) @(posedge core_clk);
      void'(forward(new_line(4 * random_range(0, 255), 3), random_op()));
    end
    wait_forwards_done();

    // The host spends each returned queue credit as late as its share of the credit loop allows
    note($sformatf("miss stream over random banks, credits used up to %0d cycles after their TX flit",
                   HOST_CREDIT_DELAY));
    host.credit_delay_cycles = HOST_CREDIT_DELAY;
    window_start = cycle;
    fork
      begin
        while (cycle < window_start + 4600) begin
          @(posedge core_clk);
          while (host.credited.size() < 12) void'(forward(miss_line(), random_op()));
        end
      end
      begin
        cycles(300);
        axi_read(CSR_FORWARDS, forwards_first, response, first_ns);
        first_done_ns = $realtime;
        cycles(4000);
        axi_read(CSR_FORWARDS, forwards_last, response, last_ns);
      end
    join
    wait_forwards_done();
    host.credit_delay_cycles = 0;
    rate = real'(forwards_last - forwards_first) / ((last_ns - first_ns) / period_ns);
    $display("FIGURE host_delay_fwd_per_cycle %0.4f", rate);

    // The first read may sample the counter as late as its data handshake, so only the cycles
    // from there to the second read's address handshake are sure to lie inside the count
    if (real'(forwards_last - forwards_first) < (last_ns - first_done_ns) / period_ns)
      fail($sformatf("%0d forwards in %0.1f cycles with the host at its credit delay, below one per cycle",
                     forwards_last - forwards_first, (last_ns - first_done_ns) / period_ns));
    pass();
  endtask

  // Every register, strobes, channel order and unmapped addresses
  task automatic test_csr();
    logic [39:0] bank_lines[$];
    logic [39:0] line;
    int count;
    bit reading;
    real done_ns;
    logic [31:0] data;
    logic [1:0] response;
    logic [83:0] word;
    logic [11:0] unmapped[$];
    int tags[$];
    int entry;
    int tag;
    limit_cycles = 60000;
    bring_up();

    note("identity, status and unmapped addresses");
    csr_expect(CSR_ID, ID_VALUE, '1, "ID");
    csr_expect(CSR_STATUS, status_value(1, 0), '1, "STATUS");
    csr_expect(CSR_ERROR, '0, '1, "ERROR");
    csr_expect(CSR_CONFIG, 32'(CREDIT_BATCH_RESET), '1, "CONFIG");
    unmapped = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h050, 12'h080, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response, done_ns);
      if (response != AXI_SLVERR) fail($sformatf("read of unmapped %03h answered %b", unmapped[i], response));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, response);
      if (response != AXI_SLVERR) fail($sformatf("write of unmapped %03h answered %b", unmapped[i], response));
    end
    csr_write(CSR_ID, 32'hFFFF_FFFF, 4'hF, 1);
    csr_expect(CSR_ID, ID_VALUE, '1, "ID after write");
    csr_write(CSR_STATUS, 32'hFFFF_FFFF, 4'hF, 2);
    csr_expect(CSR_STATUS, status_value(1, 0), '1, "STATUS after write");

    note("CONFIG strobes and channel order");
    host.credit_batch = 1;
    csr_write(CSR_CONFIG, 32'h0000_000A, 4'b0001, 0);
    csr_expect(CSR_CONFIG, 32'h0000_000A, '1, "CONFIG");
    csr_write(CSR_CONFIG, 32'hFFFF_FF05, 4'b1110, 1);
    csr_expect(CSR_CONFIG, 32'h0000_000A, '1, "CONFIG after upper strobes");
    csr_write(CSR_CONFIG, 32'h0000_0003, 4'b0000, 2);
    csr_expect(CSR_CONFIG, 32'h0000_000A, '1, "CONFIG after empty strobe");
    csr_write(CSR_CONFIG, 32'hFFFF_FFF7, 4'b1111, 2);
    csr_expect(CSR_CONFIG, 32'h0000_0007, '1, "CONFIG");
    host.credit_batch = 7;
    clear_counters();

    note("credit batch of 7 under a miss stream");
    for (int i = 0; i < 300; i++) begin
      while (host.credited.size() > 8) @(posedge core_clk);
      void'(forward(miss_line(), random_op()));
    end
    wait_forwards_done();
    set_credit_batch(0);
    for (int i = 0; i < 100; i++) begin
      while (host.credited.size() > 8) @(posedge core_clk);
      void'(forward(miss_line(), random_op()));
    end
    wait_forwards_done();
    set_credit_batch(CREDIT_BATCH_RESET);

    note("error bits clear by writing ones");
    host.send_reserved(forward_message(OP_RESERVED, 10'h155, 12'h0, miss_line()));
    cycles(100);
    csr_expect(CSR_ERROR, 32'h1, '1, "ERROR after a reserved opcode");
    csr_write(CSR_ERROR, 32'h0000_001E, 4'hF, 0);
    csr_expect(CSR_ERROR, 32'h1, '1, "ERROR after writing zero to bit 0");
    csr_write(CSR_ERROR, 32'h0000_0001, 4'b0001, 1);
    csr_expect(CSR_ERROR, 32'h0, '1, "ERROR after clearing");

    note("counters against the bench's own counts");
    make_pool(pool, 120, -1, 0);
    acquire(pool[0:79], 1);
    device.answer_delay_max = 10;
    device_activity(4, 4, 1);
    mix_forward_percent = 60;
    mix_running = 1;
    cycles(2500);
    drain();
    check_counters();
    csr_write(CSR_FORWARDS, 32'h1234_5678, 4'b0001, 0);
    csr_expect(CSR_FORWARDS, '0, '1, "FORWARDS after a write");
    csr_write(CSR_SNOOPS, '0, 4'hF, 1);
    csr_expect(CSR_SNOOPS, '0, '1, "SNOOPS after a write");
    csr_write(CSR_TRACKER_HITS, '0, 4'hF, 2);
    csr_expect(CSR_TRACKER_HITS, '0, '1, "TRACKER_HITS after a write");
    csr_write(CSR_WRITEBACKS, '0, 4'hF, 0);
    csr_expect(CSR_WRITEBACKS, '0, '1, "WRITEBACKS after a write");
    csr_write(CSR_PROTOCOL_ERRORS, '0, 4'hF, 0);
    csr_expect(CSR_PROTOCOL_ERRORS, '0, '1, "PROTOCOL_ERRORS after a write");
    clear_counts();

    note("in-flight table read back through IFT_INDEX");
    acquire(pool[0:79], 1);
    device.answer_hold = 1;
    for (int i = 0; i < 24; i++) tags.push_back(forward(pool[i], random_op()));
    while (device.outstanding_snoops() < 24) @(posedge core_clk);
    cycles(20);
    csr_expect(CSR_STATUS, 32'h0018_0000, 32'h007F_0000, "STATUS in-flight entries");
    foreach (tags[i]) begin
      tag = tags[i];
      entry = int'(forwards[tag].snoop_id[5:0]);
      csr_write(CSR_IFT_INDEX, 32'(entry), 4'hF, i % 3);
      csr_expect(CSR_IFT_INDEX, 32'(entry), '1, "IFT_INDEX");
      do csr_read(CSR_IFT_DATA0, data); while (!data[31]);
      if (data[30:28] != '0) fail($sformatf("IFT_DATA0 %h has nonzero bits 30:28", data));
      word[27:0] = data[27:0];
      csr_read(CSR_IFT_DATA1, data);
      if (data[31:28] != '0) fail($sformatf("IFT_DATA1 %h has nonzero bits 31:28", data));
      word[55:28] = data[27:0];
      csr_read(CSR_IFT_DATA2, data);
      if (data[31:28] != '0) fail($sformatf("IFT_DATA2 %h has nonzero bits 31:28", data));
      word[83:56] = data[27:0];
      if (word[39:0] != forwards[tag].line || word[49:40] != forwards[tag].tag ||
          word[61:50] != forwards[tag].requester || word[63:62] != forwards[tag].op ||
          word[64] != forwards[tag].snoop_id[6] || word[83:65] != '0)
        fail($sformatf("in-flight entry %0d reads %h, forward has line %h tag %0d requester %h op %0d", entry, word,
                       forwards[tag].line, forwards[tag].tag, forwards[tag].requester, forwards[tag].op));
    end
    device.answer_hold = 0;
    wait_forwards_done();

    // Table reads through the CSRs share the SRAM port with parked absent answers
    note("in-flight table reads during absent answers");
    make_pool(bank_lines, 128, -1, 1);
    acquire(bank_lines, 1);
    reading = 1;
    fork
      while (reading) begin
        csr_write(CSR_IFT_INDEX, 32'(random_range(0, 63)), 4'hF, 0);
        do csr_read(CSR_IFT_DATA0, data); while (!data[31] && reading);
      end
      begin
        for (int round = 0; round < 8; round++) begin
          device.answer_hold = 1;
          device.wb_hold = 1;
          count = 0;
          for (int i = 0; i < 48; i++) if (forward(bank_lines[(16 * round + i) % 128], OP_RDSHARED) >= 0) count++;
          while (device.outstanding_snoops() < count) @(posedge core_clk);
          for (int i = 0; i < 16; i++) begin
            line = pool[(16 * round + i) % 80];
            if (device.cache.exists(line) && forward(line, OP_RDSHARED) >= 0) begin
              void'(device.evict_line(line));
              count++;
            end
          end
          while (device.outstanding_snoops() < count) @(posedge core_clk);
          device.wb_hold = 0;
          wait_writebacks_accepted();
          device.absent_first = 1;
          device.answer_hold = 0;
          wait_forwards_done();
          device.absent_first = 0;
          acquire(pool[0:79], 1);
        end
        reading = 0;
      end
    join

    note("tracker entries in STATUS");
    host.acks_enabled = 0;
    for (int i = 40; i < 45; i++) void'(device.evict_line(pool[i]));
    wait_writebacks_accepted();
    cycles(100);
    csr_expect(CSR_STATUS, 32'h0000_0500, 32'h0000_1F00, "STATUS tracker entries");
    host.acks_enabled = 1;

    note("read and write at once");
    fork
      csr_write(CSR_CONFIG, 32'h5, 4'hF, 1);
      csr_expect(CSR_ID, ID_VALUE, '1, "ID");
    join
    csr_expect(CSR_CONFIG, 32'h5, '1, "CONFIG");
    host.credit_batch = CREDIT_BATCH_RESET;
    csr_write(CSR_CONFIG, 32'(CREDIT_BATCH_RESET), 4'hF, 0);
    pass();
  endtask

  // Every protocol error the gateway counts
  task automatic test_errors();
    logic [39:0] set_lines[$];
    logic [39:0] line;
    bit used[int];
    int tag;
    int entry;
    limit_cycles = 60000;
    bring_up();
    clear_counters();
    make_pool(pool, 80, -1, 0);
    acquire(pool, 1);

    note("reserved forward opcode and home response types");
    host.send_reserved(forward_message(OP_RESERVED, 10'h2AA, 12'h0, miss_line()));
    void'(forward(pool[0], OP_RDSHARED));
    host.send_reserved(home_message(3'b011, pool[1]));
    host.send_reserved(home_message(3'b111, pool[2]));
    void'(forward(pool[3], OP_INV));
    wait_forwards_done();
    cycles(60);
    csr_expect(CSR_ERROR, 32'h1, '1, "ERROR after reserved RX messages");
    csr_expect(CSR_PROTOCOL_ERRORS, 32'd3, '1, "PROTOCOL_ERRORS");
    csr_write(CSR_ERROR, 32'h1F, 4'hF, 0);

    note("reserved credit message types");
    host.send_error(credit_message(4'h2, 8'd5));
    host.send_error(credit_message(4'hF, 8'd1));
    cycles(60);
    csr_expect(CSR_ERROR, 32'h1, '1, "ERROR after reserved credit types");
    csr_expect(CSR_PROTOCOL_ERRORS, 32'd5, '1, "PROTOCOL_ERRORS");
    csr_write(CSR_ERROR, 32'h1, 4'hF, 0);

    // Acknowledgments to free entries, then to entries that are already acknowledged
    note("writeback acknowledgments naming no valid entry");
    drain();
    for (int id = 0; id < 32; id++) host.send_error(wback_message(5'(id), pool[9]));
    cycles(80);
    csr_expect(CSR_ERROR, 32'h4, '1, "ERROR after acknowledgments to free entries");
    csr_expect(CSR_PROTOCOL_ERRORS, 32'(count_errors), '1, "PROTOCOL_ERRORS");
    csr_write(CSR_ERROR, 32'h4, 4'hF, 0);
    host.acks_enabled = 0;
    for (int i = 40; i < 44; i++) void'(device.evict_line(pool[i]));
    while (host.acks.size() < 4) @(posedge core_clk);
    used.delete();
    foreach (entry_serial[id]) if (!(writebacks[entry_serial[id]].acked && writebacks[entry_serial[id]].done)) used[id] = 1;
    for (int id = 0; id < 32; id++) if (!used.exists(id)) host.send_error(wback_message(5'(id), pool[9]));
    cycles(80);
    csr_expect(CSR_ERROR, 32'h4, '1, "ERROR after acknowledgments to free entries beside busy ones");
    csr_write(CSR_ERROR, 32'h4, 4'hF, 0);
    device.cmp_stall = 1;
    host.acks_enabled = 1;
    while (host.acks.size() != 0 || host.plain.size() != 0) @(posedge core_clk);
    cycles(40);
    foreach (used[id]) host.send_error(wback_message(5'(id), pool[9]));
    cycles(80);
    csr_expect(CSR_ERROR, 32'h4, '1, "ERROR after second acknowledgments");
    csr_expect(CSR_PROTOCOL_ERRORS, 32'(count_errors), '1, "PROTOCOL_ERRORS");
    device.cmp_stall = 0;
    drain();
    void'(device.evict_line(pool[10]));
    drain();
    entry = writebacks[writeback_serial - 1].entry;
    host.send_error(wback_message(5'(entry), pool[10]));
    cycles(60);
    csr_expect(CSR_PROTOCOL_ERRORS, 32'(count_errors), '1, "PROTOCOL_ERRORS after an acknowledgment to a freed entry");
    csr_write(CSR_ERROR, 32'h4, 4'hF, 0);
    acquire(pool, 1);

    note("snoop answer with no snoop outstanding");
    tag = forward(pool[11], OP_RDSHARED);
    wait_answered(tag);
    drain();
    device.inject_bogus_answer({epoch, 6'd5});
    cycles(60);
    csr_expect(CSR_ERROR, 32'h8, '1, "ERROR after a bogus snoop answer");
    csr_write(CSR_ERROR, 32'h8, 4'hF, 0);

    note("grant to a full set");
    for (int way = 0; way < 4; way++) set_lines.push_back(new_line(int'(set_of(pool[20])), 2));
    void'(device.evict_line(pool[20]));
    wait_writebacks_accepted();
    acquire(set_lines, 1);
    line = new_line(int'(set_of(pool[20])), 2);
    tag = device.injected_grant(line);
    host.send_grant(10'(tag), 1, line);
    void'(forward(set_lines[0], OP_RDSHARED));
    void'(forward(line, OP_RDSHARED));
    wait_forwards_done();
    drain();
    csr_expect(CSR_ERROR, 32'h2, '1, "ERROR after a grant to a full set");
    csr_expect(CSR_PROTOCOL_ERRORS, 32'(count_errors), '1, "PROTOCOL_ERRORS");
    csr_write(CSR_ERROR, 32'h2, 4'hF, 0);
    csr_expect(CSR_ERROR, 32'h0, '1, "ERROR cleared");

    note("traffic after the errors");
    device_activity(4, 4, 1);
    mix_running = 1;
    cycles(1500);
    pass();
  endtask

  // rx_rst_n alone while flits stream in
  task automatic test_rx_reset();
    int tag;
    longint start;
    logic [31:0] data;
    limit_cycles = 60000;
    bring_up();
    clear_counters();
    make_pool(pool, 120, -1, 0);
    acquire(pool, 0);
    device_activity(4, 3, 1);
    device.answer_delay_max = 8;
    mix_forward_percent = 90;
    mix_queue_limit = 16;
    mix_running = 1;
    cycles(800);

    for (int round = 0; round < 8; round++) begin
      // Assert between RX edges right after a data flit was captured
      @(posedge rx_fclk);
      host.rx_enable = 0;
      #(0.05 + 0.05 * round);
      rx_rst_n = 1'b0;
      note("rx_rst_n asserted with flits streaming");
      repeat (4) @(posedge rx_fclk);
      host.rx_junk = 1;
      repeat (8) @(posedge cfg_clk);
      csr_expect(CSR_STATUS, 32'h8, 32'h8, "STATUS RX in reset");
      repeat (30 + 8 * round) @(posedge rx_fclk);
      host.rx_junk = 0;
      repeat (2) @(posedge rx_fclk);
      #0.4;
      rx_rst_n = 1'b1;
      note("rx_rst_n released");

      // First capturing edge after the synchronizer has released
      tag = host.send_forward(miss_line(), OP_RDOWN);
      repeat (4) @(posedge rx_fclk);
      host.rx_enable = 1;
      wait_answered(tag);
      start = cycle;
      do begin
        csr_read(CSR_STATUS, data);
        if (cycle - start > 2000) fail("STATUS shows RX in reset long after rx_rst_n was released");
      end while (data[3]);
      cycles(200);
    end
    drain();
    csr_expect(CSR_ERROR, '0, '1, "ERROR after RX resets");

    // Pulse rx_rst_n inside a core reset, with the core release at four rx_fclk phases
    for (int round = 0; round < 4; round++) begin
      real target = 0.05 + 0.25 * round;
      real release_ns;

      // Drain RX with a full-length reset and keep the lanes idle up to the core reset
      host.rx_enable = 0;
      cycles(4);
      rx_rst_n = 1'b0;
      repeat (40) @(posedge rx_fclk);
      #0.6;
      rx_rst_n = 1'b1;
      start = cycle;
      do begin
        csr_read(CSR_STATUS, data);
        if (cycle - start > 2000) fail("STATUS shows RX in reset long after rx_rst_n was released");
      end while (data[3]);

      do begin
        @(posedge core_clk);
        release_ns = core_rise_ns + 40.4 * period_ns - rx_rise_ns;
      end while (release_ns - $floor(release_ns) < target || release_ns - $floor(release_ns) > target + 0.1);
      fork
        core_reset_pulse(40);
        begin
          wait (!core_rst_n);
          repeat (2) @(posedge rx_fclk);
          #0.3;
          rx_rst_n = 1'b0;
          repeat (4) @(posedge rx_fclk);
          host.rx_junk = 1;
          repeat (4 + 2 * round) @(posedge rx_fclk);
          #0.6;
          rx_rst_n = 1'b1;
          note("rx_rst_n released inside the core reset");

          // Send flits up to the sixth edge after the core release, none at the next two, then a forward
          @(posedge core_rst_n);
          repeat (6) @(posedge rx_fclk);
          host.rx_junk = 0;
          repeat (2) @(posedge rx_fclk);
          host.send_error(forward_message(OP_RDOWN, 10'h3FE, 12'h0, miss_line()));
        end
      join
      finish_core_reset();
      csr_expect(CSR_PROTOCOL_ERRORS, 32'd1, '1, "PROTOCOL_ERRORS after flits around the core release");
      csr_expect(CSR_ERROR, 32'h10, '1, "ERROR after flits around the core release");
      csr_write(CSR_ERROR, 32'h10, 4'hF, 0);
      drain();
    end
    pass();
  endtask

  // core_rst_n alone in mid-traffic with snoops outstanding at the device
  task automatic test_core_reset();
    longint stale;
    longint recovery_snoops;
    longint start;
    logic [31:0] data;
    logic [39:0] early_lines[$];
    logic [39:0] rewritten[$];
    int old_entry[logic [39:0]];
    int tags[$];
    int same;
    bit written;
    limit_cycles = 80000;
    bring_up();
    make_pool(pool, 160, -1, 0);
    acquire(pool, 1);

    for (int round = 0; round < 2; round++) begin
      device.answer_delay_min = 20;
      device.answer_delay_max = 80;
      device_activity(5, 3, 1);
      mix_forward_percent = 80;
      mix_hit_percent = 80;
      mix_running = 1;
      cycles(600);
      start = cycle;
      while (device.outstanding_snoops() < 12) begin
        @(posedge core_clk);
        if (cycle - start > 5000) fail("could not build up outstanding snoops");
      end
      mix_running = 0;
      void'(device.evict_line(pool[random_range(0, pool.size() - 1)]));
      device.stale_hold = 1;
      device.stale_release_after = 12;
      host.early_forward = round == 0;
      if (round == 0) begin
        host.wb_credits_init = 2;
        host.wb_credit_return = 0;
      end
      stale = device.stale_answers;
      recovery_snoops = seen_recovery_snoops;
      note($sformatf("core reset with %0d snoops at the device", device.outstanding_snoops()));
      core_reset_pulse(40);

      // Recovery: forwards straight after the host initialization
      while (!hfg_ref_pkg::host_init_sent) @(posedge core_clk);
      device.answer_delay_min = 0;
      device.answer_delay_max = 10;
      for (int i = 0; i < 40; i++) void'(forward(pool[random_range(0, pool.size() - 1)], random_op()));
      for (int i = 0; i < 8; i++) void'(forward(miss_line(), random_op()));
      repeat (4) @(posedge cfg_clk);
      csr_read(CSR_STATUS, data);
      if (recovery && !data[1]) fail("STATUS does not show recovery before the flush marker");

      // Only the two credits of the host initialization count, not the early credit return
      if (round == 0) begin
        cycles(300);
        host.wb_credits_init = 64;
        host.wb_credit_return = 1;
        host.send_wb_credits(100);
      end
      finish_core_reset();
      device.stale_hold = 0;
      wait_forwards_done();
      if (round == 0) begin
        csr_expect(CSR_ERROR, 32'h10, '1, "ERROR after a forward before the host credit initialization");
        csr_expect(CSR_PROTOCOL_ERRORS, 32'd1, '1, "PROTOCOL_ERRORS");
        csr_write(CSR_ERROR, 32'h10, 4'hF, 0);
      end else begin
        csr_expect(CSR_ERROR, 32'h0, '1, "ERROR");
      end
      csr_expect(CSR_STATUS, 32'h5, 32'h7, "STATUS after recovery");
      if (device.stale_answers == stale) fail("no answer to a snoop from before the reset reached the gateway");
      if (seen_recovery_snoops == recovery_snoops) fail("no forward was snooped in recovery");
      for (int i = 0; i < 16; i++) void'(forward(miss_line(), random_op()));
      wait_forwards_done();
      drain();
      clear_counters();
      acquire(pool, 1);
    end

    // Home acknowledged these writebacks before the core reset, and the acknowledgments reach the gateway
    // after it. Every WbAck is ignored until the host's credit initialization, so the lines that the device
    // writes back again keep their entries, first with the late WbAcks arriving after those lines have
    // taken the same entries again, then with them arriving during the tag sweep.
    note("evict every line, so that the flush after the reset holds only lines written back again");
    foreach (pool[i]) void'(device.evict_line(pool[i]));
    void'(device.write_back_all_kept());
    drain();
    host.late_acks = 1;
    for (int round = 0; round < 2; round++) begin
      note(round == 0 ? "acknowledgments from before a core reset arrive after their lines took the same entries"
                      : "acknowledgments from before a core reset arrive during the tag sweep");
      rewritten.delete();
      old_entry.delete();
      tags.delete();
      for (int i = 0; i < 4; i++) rewritten.push_back(pool[4 * round + i]);
      acquire(rewritten, 1);

      // Hold the acknowledgments at home once the writebacks have arrived there
      host.acks_enabled = 0;
      foreach (rewritten[i]) if (!device.evict_line(rewritten[i])) fail("device could not evict its line");
      start = cycle;
      while (host.acks.size() < rewritten.size()) begin
        @(posedge core_clk);
        if (cycle - start > 2000) fail("writebacks before the core reset never reached home");
      end
      foreach (rewritten[i]) old_entry[rewritten[i]] = writebacks[line_writeback[rewritten[i]]].entry;
      host.auto_init = 0;
      core_reset_pulse(40);
      if (round == 1) host.deliver_late_acks();

      // Wait until the lines have been written back again, then deliver the old acknowledgments
      start = cycle;
      do begin
        @(posedge core_clk);
        written = host.awaiting_host_init;
        foreach (rewritten[i]) if (!line_writeback.exists(rewritten[i])) written = 0;
        if (cycle - start > 2000) fail("lines not written back again after the core reset");
      end while (!written);
      cycles(4);
      csr_expect(CSR_STATUS, 32'(rewritten.size()) << 8, 32'h0000_3F00,
                 "STATUS tracker entries before the late acknowledgments");
      if (round == 0) host.deliver_late_acks();
      while (host.plain.size() != 0) @(posedge core_clk);
      cycles(40);
      csr_expect(CSR_STATUS, 32'(rewritten.size()) << 8, 32'h0000_3F00,
                 "STATUS tracker entries after the late acknowledgments");

      // Forward each line right behind the host's initialization, before its writeback reaches home
      host.send_host_init();
      foreach (rewritten[i]) tags.push_back(host.send_forward(rewritten[i], random_op()));
      while (host.credited.size() != 0) @(posedge core_clk);
      if (host.acks.size() != 0) fail("testbench forwarded a line after its writeback reached home");
      host.auto_init = 1;
      finish_core_reset();
      csr_expect(CSR_ERROR, '0, '1, "ERROR after acknowledgments from before the core reset");
      csr_expect(CSR_PROTOCOL_ERRORS, '0, '1, "PROTOCOL_ERRORS after acknowledgments from before the core reset");

      // Each line must still match its entry, and its entry stays allocated until its own WbAck
      foreach (tags[i]) wait_answered(tags[i]);
      csr_expect(CSR_STATUS, 32'(rewritten.size()) << 8, 32'h0000_3F00,
                 "STATUS tracker entries before the acknowledgments after the reset");
      same = 0;
      foreach (rewritten[i]) if (writebacks[line_writeback[rewritten[i]]].entry == old_entry[rewritten[i]]) same++;
      note($sformatf("%0d of %0d lines written back again into the entry of a late acknowledgment", same,
                     rewritten.size()));
      if (round == 0 && same == 0) fail("no line was written back again into the entry of a late acknowledgment");
      host.acks_enabled = 1;
      drain();
    end
    host.late_acks = 0;
    acquire(pool, 1);

    device_activity(4, 3, 1);
    mix_running = 1;
    cycles(1500);
    mix_running = 0;
    drain();

    // A core reset just after present RdOwn and Inv answers, and just after their data responses
    given_up_round(0, OP_RDOWN);
    given_up_round(1, OP_INV);
    given_up_round(2, OP_RDOWN);
    given_up_round(3, OP_INV);
    given_up_round(4, OP_RDOWN);
    given_up_round(5, OP_RDOWN);
    given_up_round(6, OP_INV);
    granted_kept_round();
    stale_after_done_round();
    pass();
  endtask

  // The device gives up four modified lines in present answers and the core resets a cycle after the second
  // answer transfers. Home re-issues the lost forwards in recovery with the flush held (mode 0), in recovery
  // with the marker held (1), after the marker (2), or after the flush writebacks are acknowledged (3). In
  // mode 4 the data responses leave TX before the reset, so the flush writes back stale copies. In mode 5
  // snoops of the new epoch take every in-flight entry while the flush is held, and in mode 6 the flush
  // writebacks reach home before the re-issue, which must wait for their acknowledgments.
  task automatic given_up_round(int mode, logic [1:0] op);
    logic [39:0] lines[$];
    logic [39:0] line;
    logic [511:0] value[logic [39:0]];
    logic [511:0] memory_before[logic [39:0]];
    int tags[$];
    int answered;
    int dropped;
    int tag;
    int reissued = 0;
    int from_device = 0;
    int from_tracker = 0;
    int from_memory = 0;
    int delivered = 0;
    bit done;
    longint start;
    int served;
    string title[7] = '{"re-issued in recovery with the flush held", "re-issued in recovery with the marker held",
                        "re-issued after the flush marker", "re-issued after the flush writebacks are acknowledged",
                        "data responses on TX before the reset",
                        "re-issued after every in-flight entry was taken again with the flush held",
                        "re-issued once the flush writebacks reach home"};

    note($sformatf("%s answers given up before a core reset, %s", mode == 4 ? "RdOwn and Inv" : op_name(op),
                   title[mode]));
    fresh_lines(lines, 4, 2);
    acquire(lines, 1);
    foreach (lines[i]) begin
      value[lines[i]] = random_data();
      device.cache[lines[i]].data = value[lines[i]];
    end
    host.reissued_tags.delete();
    device.answer_delay_min = 0;
    device.answer_delay_max = 0;
    device.answer_hold = 1;
    foreach (lines[i]) tags.push_back(forward(lines[i], mode == 4 ? (i % 2 == 0 ? OP_RDOWN : OP_INV) : op));
    start = cycle;
    while (device.outstanding_snoops() < lines.size()) begin
      @(posedge core_clk);
      if (cycle - start > 2000) fail("forwards of the modified lines were not snooped");
    end
    device.answer_hold = 0;

    // Reset a few cycles after the data responses, or about a cycle after the second answer transfers
    if (mode == 4) begin
      foreach (tags[i]) wait_answered(tags[i]);
      cycles(random_range(3, 6));
      #(period_ns * 0.3);
    end else begin
      do begin
        @(negedge core_clk);
        answered = 0;
        foreach (tags[i]) if (forwards.exists(tags[i]) && forwards[tags[i]].device_answered) answered++;
        if (cycle - start > 3000) fail("the device did not answer the snoops of the modified lines");
      end while (answered < 2);
      #(period_ns * 0.7);
    end
    foreach (lines[i]) memory_before[lines[i]] = host.home_memory(lines[i]);
    device.wb_hold = mode == 0 || mode == 5;
    device.marker_hold = mode == 1;
    host.reissue_hold = mode >= 2;
    host.acks_enabled = mode != 6;
    dropped = host.writebacks_dropped;
    served = host.served_from_memory;
    core_reset_now(16);

    // Release the re-issue or the flush at the point that the mode names
    start = cycle;
    while (!hfg_ref_pkg::host_init_sent) begin
      @(posedge core_clk);
      if (cycle - start > 2000) fail("no host credit initialization after the core reset");
    end
    if (mode <= 1) begin
      do begin
        @(posedge core_clk);
        done = host.reissue.size() == 0;
        foreach (lines[i]) begin
          if (host.reissued_tags.exists(lines[i]) && !host.outcomes.exists(host.reissued_tags[lines[i]])) done = 0;
        end
        if (!recovery) fail("recovery ended before the re-issued forwards were answered");
        if (cycle - start > 4000) fail("re-issued forwards not answered in recovery");
      end while (!done);
      device.wb_hold = 0;
      device.marker_hold = 0;
    end else if (mode <= 3) begin
      do begin
        @(posedge core_clk);
        done = !recovery;
        if (mode == 3) foreach (lines[i]) if (writeback_outstanding(lines[i])) done = 0;
        if (cycle - start > 4000) fail("flush not finished or not acknowledged");
      end while (!done);
      host.reissue_hold = 0;
    end else if (mode == 5) begin
      take_every_entry();
      host.reissue_hold = 0;
      do begin
        @(posedge core_clk);
        done = host.reissue.size() == 0;
        foreach (lines[i]) begin
          if (host.reissued_tags.exists(lines[i]) && !host.outcomes.exists(host.reissued_tags[lines[i]])) done = 0;
        end
        if (cycle - start > 8000) fail("re-issued forwards not answered with the flush held");
      end while (!done);
      device.wb_hold = 0;
    end else if (mode == 6) begin
      // Let the re-issue go once every flush writeback waits at home for its acknowledgment
      do begin
        @(posedge core_clk);
        done = 1;
        foreach (lines[i]) if (!host.ack_lines.exists(lines[i])) done = 0;
        if (cycle - start > 4000) fail("flush writebacks never reached home");
      end while (!done);
      host.reissue_hold = 0;
      cycles(40);
      host.acks_enabled = 1;
    end
    finish_core_reset();
    wait_forwards_done();
    drain();

    // Each requester gets the modified line, never memory's older copy
    foreach (lines[i]) begin
      line = lines[i];
      if (host.reissued_tags.exists(line)) begin
        reissued++;
        tag = host.reissued_tags[line];
        if (!host.outcomes.exists(tag)) begin
          fail($sformatf("re-issued forward of line %h has no answer at home", line));
        end else if (host.outcomes[tag].response) begin
          if (host.outcomes[tag].data !== value[line])
            fail($sformatf("re-issued forward of line %h returned other data than the device's modified line", line));
          if (host.outcomes[tag].drop) from_tracker++;
          else from_device++;
        end else if (host.outcomes[tag].data === value[line]) begin
          from_memory++;
        end else if (host.outcomes[tag].data === memory_before[line]) begin
          fail($sformatf("re-issued forward of line %h completed without data while home memory held its %s", line,
                         "older copy"));
        end else begin
          fail($sformatf("re-issued forward of line %h completed without data while home memory held other data",
                         line));
        end
      end else begin
        // Home received the line before the reset and must drop the device's stale copy (H6)
        delivered++;
        if (host.requester_copy[line] !== value[line])
          fail($sformatf("requester of line %h does not hold the device's modified line", line));
        if (host.home_memory(line) !== memory_before[line])
          fail($sformatf("home memory of line %h changed after its data response reached home (H6)", line));
      end
    end
    note($sformatf("%0d re-issued: %0d answered from the device, %0d from the tracker, %0d from home memory; %s%0d",
                   reissued, from_device, from_tracker, from_memory, "delivered before the reset: ", delivered));
    note($sformatf("%0d stale writebacks dropped at home", host.writebacks_dropped - dropped));
    if (mode == 4 ? delivered != lines.size() || host.writebacks_dropped - dropped < delivered : reissued < 2)
      fail("the reset did not fall where the round needs it");
    if (mode == 0 && from_device != reissued)
      fail("a forward re-issued with the flush held was not answered by the device");
    if ((mode == 3 || mode == 6) && (from_memory != reissued || host.served_from_memory - served != reissued))
      fail("home did not serve from memory a request whose line the flush writeback made home's");
    if (mode == 5 && from_device != reissued)
      fail("a forward re-issued after the in-flight entries were taken again was not answered by the device");
  endtask

  // Hold the answers of snoops to lines that the device never had until all in-flight entries are taken
  task automatic take_every_entry();
    int tags[$];
    int tag;
    int first = device.new_snoops;
    longint start = cycle;
    device.answer_hold = 1;
    while (tags.size() < IFT_ENTRIES) begin
      tag = forward(miss_line(), OP_RDSHARED);
      if (tag >= 0) tags.push_back(tag);
    end
    while (device.new_snoops - first < IFT_ENTRIES) begin
      @(posedge core_clk);
      if (cycle - start > 4000) fail("the in-flight entries did not all fill");
    end
    note($sformatf("%0d snoops of the new epoch hold every in-flight entry", IFT_ENTRIES));
    device.answer_hold = 0;
    foreach (tags[i]) wait_answered(tags[i]);
  endtask

  // The device answers a RdOwn of a Shared line present while its upgrade of that line is on its way. Home
  // grants the upgrade once the forward has completed, and the device writes the line before a core reset.
  // Its flush must carry the new data only, never the copy kept from the answer (finding R39).
  task automatic granted_kept_round();
    logic [39:0] lines[$];
    logic [511:0] value[logic [39:0]];
    int tags[$];
    longint start = cycle;
    note("upgrades granted after present RdOwn answers of their lines, then a core reset");
    fresh_lines(lines, 2, 2);
    acquire(lines, 0);
    device.answer_hold = 1;
    foreach (lines[i]) tags.push_back(forward(lines[i], OP_RDOWN));
    while (device.outstanding_snoops() < lines.size()) begin
      @(posedge core_clk);
      if (cycle - start > 2000) fail("forwards of the Shared lines were not snooped");
    end
    foreach (lines[i]) if (!device.upgrade(lines[i])) fail($sformatf("device could not upgrade line %h", lines[i]));
    device.answer_hold = 0;
    foreach (tags[i]) wait_answered(tags[i]);
    acquire(lines, 1);

    // Write new data into the granted lines, then reset
    foreach (lines[i]) begin
      value[lines[i]] = random_data();
      device.cache[lines[i]].data = value[lines[i]];
    end
    core_reset_now(16);
    finish_core_reset();
    drain();
    foreach (lines[i]) begin
      if (host.home_memory(lines[i]) !== value[lines[i]])
        fail($sformatf("home memory of line %h holds an older copy than the device's last data after the flush",
                       lines[i]));
    end
    note("home memory holds the data written after each grant");
  endtask

  // A snoop from before a core reset stays unanswered until the device has been granted its line again and
  // written it. The answer must change nothing (rule D11), so a later RdOwn gets the new data (finding R42).
  task automatic stale_after_done_round();
    logic [39:0] lines[$];
    logic [39:0] line;
    logic [511:0] value;
    int tag;
    longint start = cycle;
    note("a snoop from before a core reset answered after the device was granted its line again");
    fresh_lines(lines, 1, 2);
    line = lines[0];
    acquire(lines, 1);
    device.answer_hold = 1;
    tag = forward(line, OP_RDOWN);
    while (device.outstanding_snoops() < 1) begin
      @(posedge core_clk);
      if (cycle - start > 2000) fail("forward of the line was not snooped");
    end
    device.stale_wait = 1;
    core_reset_now(16);
    device.answer_hold = 0;
    finish_core_reset();
    wait_forwards_done();

    // Take the line again and write it while the old snoop waits
    acquire(lines, 1);
    value = random_data();
    device.cache[line].data = value;
    device.stale_wait = 0;
    start = cycle;
    while (device.outstanding_snoops() != 0) begin
      @(posedge core_clk);
      if (cycle - start > 2000) fail("the snoop from before the reset was never answered");
    end
    tag = forward(line, OP_RDOWN);
    if (tag < 0) fail($sformatf("line %h not free for a forward", line));
    wait_answered(tag);
    if (host.requester_copy[line] !== value)
      fail($sformatf("RdOwn of line %h after the old snoop's answer returned an older copy than the device's data",
                     line));
    drain();
    note("the old snoop's answer left the line with the device");
  endtask

  // core_rst_n while rx_fclk is stopped: no stale flit may be replayed
  task automatic test_core_reset_stopped();
    int tag;
    limit_cycles = 60000;
    bring_up();
    make_pool(pool, 64, -1, 0);
    acquire(pool, 1);
    device_activity(4, 3, 1);
    mix_running = 1;
    cycles(1000);
    mix_running = 0;
    drain();

    // The last flits written carry forwards and grants
    for (int i = 0; i < 10; i++) begin
      @(posedge rx_fclk);
      void'(forward(miss_line(), OP_RDOWN));
    end
    for (int i = 0; i < 4; i++) void'(device.request(new_line(random_range(0, 1023), 2), 1));
    wait_forwards_done();
    drain();

    @(negedge rx_fclk);
    #0.1;
    rx_clock_run = 0;
    note("rx_fclk stopped");
    cycles(20);
    core_reset_pulse(40);
    csr_expect(CSR_STATUS, 32'h2, 32'h7, "STATUS during the tag sweep");
    while (!device.reset_done_seen || host.expect_gateway_init) @(posedge core_clk);
    cycles(300);
    csr_expect(CSR_ERROR, '0, '1, "ERROR with rx_fclk stopped");
    csr_expect(CSR_PROTOCOL_ERRORS, '0, '1, "PROTOCOL_ERRORS with rx_fclk stopped");
    csr_expect(CSR_STATUS, status_value(0, 0), 32'h7, "STATUS with rx_fclk stopped");
    rx_clock_run = 1;
    note("rx_fclk running again");
    finish_core_reset();
    clear_counters();
    tag = forward(miss_line(), OP_INV);
    wait_answered(tag);
    acquire(pool, 1);
    device_activity(4, 3, 1);
    mix_running = 1;
    cycles(1500);
    pass();
  endtask

  // cfg_rst_n alone while the core carries traffic
  task automatic test_cfg_reset();
    real done_ns;
    logic [31:0] data;
    logic [1:0] response;
    longint answered;
    limit_cycles = 60000;
    bring_up();
    make_pool(pool, 120, -1, 0);
    acquire(pool, 1);
    set_credit_batch(7);
    host.send_reserved(forward_message(OP_RESERVED, 10'h2AB, 12'h0, miss_line()));
    cycles(60);
    csr_expect(CSR_ERROR, 32'h1, '1, "ERROR before cfg reset");
    device_activity(4, 3, 1);
    mix_forward_percent = 80;
    mix_running = 1;
    cycles(500);

    host.credit_batch = CREDIT_BATCH_RESET;
    @(posedge cfg_clk);
    #(period_ns * 0.7);
    cfg_rst_n = 1'b0;
    axi.in_reset = 1;
    note("cfg_rst_n asserted");
    answered = answers;
    repeat (6) @(posedge cfg_clk);
    cfg_quiet_check = 1;
    fork
      begin
        // Held from inside the reset into the first cycle after it
        axi_read(CSR_CONFIG, data, response, done_ns);
        if (response != AXI_OKAY) fail($sformatf("first read after cfg reset answered %b", response));
        if (data != 32'(CREDIT_BATCH_RESET))
          fail($sformatf("CONFIG reads %h after cfg reset, expected the reset value %0d", data,
                         CREDIT_BATCH_RESET));
      end
      begin
        cycles(300);
        mix_running = 0;
        device.quiet = 1;
        if (answers == answered) fail("core stopped answering during cfg reset");
        wait_forwards_done();
        while (device.evictions.size() != 0 || host.acks.size() != 0 || done_order.size() != 0)
          @(posedge core_clk);
        cycles(100);
        clear_counts();
        @(posedge cfg_clk);
        #(period_ns * 0.3);
        cfg_quiet_check = 0;
        cfg_rst_n = 1'b1;
        axi.in_reset = 0;
        note("cfg_rst_n released");
      end
    join
    csr_expect(CSR_ERROR, '0, '1, "ERROR after cfg reset");
    check_counters();
    device_activity(4, 3, 1);
    mix_running = 1;
    cycles(1500);
    pass();
  endtask

  // Long random soak with back-pressure everywhere
  task automatic test_mix();
    limit_cycles = 60000;
    bring_up();
    clear_counters();
    make_pool(pool, 96, -1, 0);
    for (int i = 0; i < 32; i++) begin
      logic [39:0] line = pool[i];
      pool.push_back(new_line(int'(set_of(line)), 1));
    end
    device.answer_delay_min = 0;
    device.answer_delay_max = 30;
    device.snpreq_ready_percent = 70;
    device.cmp_ready_percent = 60;
    host.slot_gap_percent = 25;
    host.ack_delay_max = 60;
    device_activity(6, 5, 2);
    mix_forward_percent = 70;
    mix_hit_percent = 80;
    mix_running = 1;
    for (int step = 0; step < 5; step++) begin
      cycles(1200);
      set_credit_batch(random_range(0, 15));
      note($sformatf("mix: %0d answers, %0d lines held", answers, device.held_count()));
    end
    set_credit_batch(CREDIT_BATCH_RESET);
    pass();
  endtask

  function automatic string selected_test();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  initial begin
    real value;
    int seed;
    string known[$];
    bit found;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    test_name = selected_test();
    power_up();
    note($sformatf("test %s, core_clk period %0.3f ns", test_name, period_ns));
    known = '{"workload", "idle", "races", "stalls", "banks", "csr", "errors", "rx_reset", "core_reset", "core_reset_stopped", "cfg_reset", "mix"};
    found = 0;
    foreach (known[i]) if (known[i] == test_name) found = 1;
    if (!found) fail($sformatf("unknown test %s", test_name));
    fork
      drive_core_clock();
      drive_receive_clock();
      watchdog();
      mix_generator();
    join_none
  end

  // One process per run keeps each compiled coroutine small
  initial if (selected_test() == "workload") test_workload();
  initial if (selected_test() == "idle") test_idle();
  initial if (selected_test() == "races") test_races();
  initial if (selected_test() == "stalls") test_stalls();
  initial if (selected_test() == "banks") test_banks();
  initial if (selected_test() == "csr") test_csr();
  initial if (selected_test() == "errors") test_errors();
  initial if (selected_test() == "rx_reset") test_rx_reset();
  initial if (selected_test() == "core_reset") test_core_reset();
  initial if (selected_test() == "core_reset_stopped") test_core_reset_stopped();
  initial if (selected_test() == "cfg_reset") test_cfg_reset();
  initial if (selected_test() == "mix") test_mix();

endmodule
