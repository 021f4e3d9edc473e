// Forecourt-HFG device model

module hfg_device
  import hfg_tb_pkg::*;
  import hfg_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         snpreq_valid,
  output logic         snpreq_ready,
  input  logic [63:0]  snpreq_data,
  output logic         snprsp_valid,
  input  logic         snprsp_ready,
  output logic [6:0]   snprsp_id,
  output logic         snprsp_present,
  output logic [511:0] snprsp_line,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [45:0]  wb_addr,
  output logic [511:0] wb_line,
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [31:0]  cmp_data
);

  typedef struct {
    int           state;
    logic [511:0] data;
  } held_t;

  typedef struct {
    logic [39:0] line;
    bit          exclusive;
    bit          counted;
    bit          sent;
    bit          has_victim;
    logic [39:0] victim;
    bit          injected;
  } request_t;

  typedef struct {
    logic [39:0]  line;
    logic [511:0] data;
    bit           marker;
    bit           rewrite;
    bit           kept;
    bit           presented;
  } eviction_t;

  typedef struct {
    logic [39:0]  line;
    logic [511:0] data;
    int           generation;
  } kept_t;

  typedef struct {
    logic [6:0]   id;
    logic [1:0]   op;
    logic [39:0]  line;
    bit           stale;
    bit           bogus;
    bit           resolved;
    bit           wait_writeback;
    bit           present;
    logic [511:0] data;
    longint       ready_cycle;
  } snoop_t;

  // Knobs set by the tests
  bit          checking = 0;
  bit          quiet = 1;
  bit          in_core_reset = 0;
  int          snpreq_ready_percent = 100;
  int          snpreq_pattern = 0;
  bit          snpreq_stall = 0;
  int          cmp_ready_percent = 100;
  bit          cmp_stall = 0;
  int          answer_delay_min = 0;
  int          answer_delay_max = 3;
  bit          answer_in_order = 0;
  bit          answer_hold = 0;
  int          answer_release = -1;
  bit          absent_first = 0;
  bit          wb_hold = 0;
  bit          marker_hold = 0;
  bit          stale_hold = 0;
  bit          stale_wait = 0;
  int          stale_release_after = 0;
  int          request_percent = 0;
  int          upgrade_percent = 0;
  int          evict_percent = 0;
  int          max_requests = 8;
  int          max_evictions = 6;
  bit          rewrite_unreported = 1;
  logic [39:0] pool[$];

  // Device state
  held_t       cache[logic [39:0]];
  request_t    requests[int];
  int          line_request[logic [39:0]];
  int          set_used[logic [9:0]];
  eviction_t   evictions[$];
  kept_t       kept[logic [6:0]];
  snoop_t      snoops[$];
  snoop_t      answer;
  bit          answer_active = 0;
  int          next_request_tag = 0;
  bit          reset_done_seen = 0;
  int          resets_done = 0;
  int          new_snoops = 0;
  int          stale_leads = 0;
  longint      snoops_received = 0;
  longint      reports_received = 0;
  longint      stale_answers = 0;
  longint      ready_low_cycles = 0;
  bit          last_snpreq_valid = 0;
  bit          last_snpreq_ready = 0;
  logic [63:0] last_snpreq_data = '0;
  bit          last_cmp_valid = 0;
  bit          last_cmp_ready = 0;
  logic [31:0] last_cmp_data = '0;
  real         snpreq_times[$];
  longint      grant_report_cycle = 0;
  eviction_t   unreported[longint];
  longint      unreported_serial[int];
  longint      next_unreported = 0;

  initial begin
    snpreq_ready = 1'b0;
    snprsp_valid = 1'b0;
    snprsp_id = '0;
    snprsp_present = 1'b0;
    snprsp_line = '0;
    wb_valid = 1'b0;
    wb_addr = '0;
    wb_line = '0;
    cmp_ready = 1'b0;
    answer = '{default: 0};
  end

  // Set occupancy as the gateway will see it at the grant
  function automatic int used_in_set(logic [39:0] line);
    logic [9:0] set = set_of(line);
    if (!set_used.exists(set)) return 0;
    return set_used[set];
  endfunction

  function automatic void set_adjust(logic [39:0] line, int delta);
    logic [9:0] set = set_of(line);
    if (!set_used.exists(set)) set_used[set] = 0;
    set_used[set] = set_used[set] + delta;
  endfunction

  function automatic bit is_evicting(logic [39:0] line);
    return hfg_ref_pkg::evicting.exists(line);
  endfunction

  function automatic bit line_idle(logic [39:0] line);
    return !cache.exists(line) && !line_request.exists(line) && !writeback_outstanding(line) && !kept_line(line);
  endfunction

  // Lines given up in a present RdOwn or Inv answer, kept by snoop ID (rule D9)
  function automatic bit kept_line(logic [39:0] line);
    foreach (kept[id]) if (kept[id].line == line) return 1;
    return 0;
  endfunction

  function automatic void keep(logic [6:0] id, logic [39:0] line, logic [511:0] data);
    kept[id] = '{line: line, data: data, generation: resets_done};
  endfunction

  // Stop keeping a line that home has granted again
  function automatic void release_kept(logic [39:0] line);
    logic [6:0] ids[$];
    foreach (kept[id]) if (kept[id].line == line) ids.push_back(id);
    foreach (ids[i]) kept.delete(ids[i]);
  endfunction

  // The oldest writeback of the line that is still queued inside the device
  function automatic int queued_writeback(logic [39:0] line);
    foreach (evictions[i]) if (!evictions[i].marker && !evictions[i].presented && evictions[i].line == line) return i;
    return -1;
  endfunction

  function automatic eviction_t kept_eviction(logic [6:0] id);
    eviction_t entry;
    entry.line = kept[id].line;
    entry.data = kept[id].data;
    entry.marker = 0;
    entry.rewrite = 0;
    entry.kept = 1;
    entry.presented = 0;
    return entry;
  endfunction

  function automatic int write_back_all_kept();
    logic [39:0] lines[$];
    foreach (kept[id]) lines.push_back(kept[id].line);
    foreach (lines[i]) void'(write_back_kept(lines[i]));
    return lines.size();
  endfunction

  // Write a kept line back so that it can be requested again
  function automatic bit write_back_kept(logic [39:0] line);
    logic [6:0] found;
    bit any = 0;
    foreach (kept[id]) if (kept[id].line == line) begin
      found = id;
      any = 1;
    end
    if (!any) return 0;
    evictions.push_back(kept_eviction(found));
    hfg_ref_pkg::evicting[line] = 1;
    kept.delete(found);
    return 1;
  endfunction

  // Eviction: the line leaves the cache now and its way frees at acceptance
  function automatic void evict(logic [39:0] line);
    eviction_t entry;
    entry.line = line;
    entry.data = cache[line].data;
    entry.marker = 0;
    entry.rewrite = 0;
    entry.kept = 0;
    entry.presented = 0;
    cache.delete(line);
    evictions.push_back(entry);
    hfg_ref_pkg::evicting[line] = 1;
  endfunction

  function automatic void queue_marker();
    eviction_t entry;
    entry.line = {$urandom, 8'h00};
    entry.data = random_data();
    entry.marker = 1;
    entry.rewrite = 0;
    entry.kept = 0;
    entry.presented = 0;
    evictions.push_back(entry);
  endfunction

  function automatic int new_request_tag();
    int tag;
    do begin
      tag = next_request_tag;
      next_request_tag = (next_request_tag + 1) % 1024;
    end while (requests.exists(tag));
    return tag;
  endfunction

  function automatic void send_request(int tag);
    grant_request_t message;
    message.tag = tag[9:0];
    message.line = requests[tag].line;
    message.exclusive = requests[tag].exclusive;
    grant_requests.push_back(message);
    requests[tag].sent = 1;
  endfunction

  // Ownership request, with an eviction first when the set is full
  function automatic bit request(logic [39:0] line, bit exclusive);
    request_t entry;
    int tag;
    logic [39:0] victim;
    bit found = 0;
    if (!line_idle(line)) return 0;
    if (used_in_set(line) >= WAYS) begin
      foreach (cache[candidate]) begin
        if (!found && set_of(candidate) == set_of(line) && !line_request.exists(candidate)) begin
          victim = candidate;
          found = 1;
        end
      end
      if (!found) return 0;
      evict(victim);
    end
    entry = '{default: 0};
    entry.line = line;
    entry.exclusive = exclusive;
    entry.counted = 1;
    entry.has_victim = found;
    entry.victim = victim;
    tag = new_request_tag();
    requests[tag] = entry;
    line_request[line] = tag;
    set_adjust(line, 1);
    if (!found) send_request(tag);
    return 1;
  endfunction

  function automatic bit upgrade(logic [39:0] line);
    request_t entry;
    int tag;
    if (!cache.exists(line) || line_request.exists(line)) return 0;
    if (cache[line].state != STATE_SHARED) return 0;
    entry = '{default: 0};
    entry.line = line;
    entry.exclusive = 1;
    tag = new_request_tag();
    requests[tag] = entry;
    line_request[line] = tag;
    send_request(tag);
    return 1;
  endfunction

  // A grant the host sends without a request, to a full set
  function automatic int injected_grant(logic [39:0] line);
    request_t entry;
    int tag;
    entry = '{default: 0};
    entry.line = line;
    entry.exclusive = 1;
    entry.injected = 1;
    entry.sent = 1;
    tag = new_request_tag();
    requests[tag] = entry;
    return tag;
  endfunction

  function automatic bit evict_line(logic [39:0] line);
    if (!cache.exists(line) || line_request.exists(line)) return 0;
    evict(line);
    return 1;
  endfunction

  function automatic int held_count();
    return cache.num();
  endfunction

  function automatic int outstanding_snoops();
    return snoops.size() + (answer_active ? 1 : 0);
  endfunction

  function automatic bit idle();
    return requests.num() == 0 && evictions.size() == 0 && snoops.size() == 0 && !answer_active;
  endfunction

  // Decide an answer when it is presented, so that it sees every report taken before it
  function automatic void resolve(int index);
    logic [39:0] line = snoops[index].line;
    bit giving_up = snoops[index].op != OP_RDSHARED;
    int place = queued_writeback(line);
    snoops[index].resolved = 1;

    // An old-epoch snoop answered after the reset-done report leaves every line alone (rule D11)
    if (snoops[index].stale && reset_done_seen) begin
      snoops[index].present = 0;
      snoops[index].data = random_data();
      return;
    end

    if (cache.exists(line)) begin
      snoops[index].present = 1;
      snoops[index].data = cache[line].data;
      if (!giving_up) begin
        cache[line].state = STATE_SHARED;
      end else begin
        cache.delete(line);
        if (line_request.exists(line)) requests[line_request[line]].counted = 1;
        else set_adjust(line, -1);

        // Keep the data until the in-flight entry returns in a snoop of this epoch (rule D9)
        keep(snoops[index].id, line, snoops[index].data);
      end
    end else if (place >= 0) begin
      // A writeback not yet presented answers present, and RdOwn or Inv cancel it (rules D2 and D10)
      snoops[index].present = 1;
      snoops[index].data = evictions[place].data;
      if (evictions[place].kept || evictions[place].rewrite)
        note($sformatf("snoop %s of line %h answered from its flush writeback", op_name(snoops[index].op), line));
      if (giving_up) begin
        if (!evictions[place].rewrite && !evictions[place].kept) set_adjust(line, -1);
        evictions.delete(place);
        hfg_ref_pkg::evicting.delete(line);
        keep(snoops[index].id, line, snoops[index].data);
      end
    end else begin
      // A kept line is no longer the device's, so it answers absent like any line it gave up
      snoops[index].present = 0;
      snoops[index].data = random_data();
      snoops[index].wait_writeback = is_evicting(line);
    end
  endfunction

  function automatic bit would_be_present(int index);
    if (snoops[index].resolved) return snoops[index].present;
    if (snoops[index].stale && reset_done_seen) return 0;
    return cache.exists(snoops[index].line) || queued_writeback(snoops[index].line) >= 0;
  endfunction

  // An answer that must wait for its writeback's acceptance is skipped
  function automatic bit decide(int index);
    if (!snoops[index].resolved) resolve(index);
    return !snoops[index].wait_writeback;
  endfunction

  function automatic void snoop_taken(logic [63:0] data);
    snoop_t entry;
    entry = '{default: 0};
    entry.op = data[63:62];
    entry.id = data[61:55];
    entry.line = data[39:0];
    if (data[54:40] != '0) fail($sformatf("snpreq_data bits 54:40 are %h, expected 0", data[54:40]));
    if (entry.op == OP_RESERVED) fail("snoop request with reserved opcode");
    foreach (snoops[i]) begin
      if (!snoops[i].stale && !snoops[i].bogus && snoops[i].id == entry.id)
        fail($sformatf("snoop ID %02h issued again while the device still holds its answer", entry.id));
    end
    if (answer_active && !answer.stale && !answer.bogus && answer.id == entry.id)
      fail($sformatf("snoop ID %02h issued again while its answer is on snprsp", entry.id));
    snoop_seen(entry.id, entry.op, entry.line);

    // The gateway reuses an entry only after the last answer's data has left TX (rule G2), but a reset in
    // between may have lost that data
    if (kept.exists(entry.id) && kept[entry.id].generation == resets_done) kept.delete(entry.id);
    snoops_received++;
    new_snoops++;
    snpreq_times.push_back($realtime);
    entry.ready_cycle = cycle + longint'(random_range(answer_delay_min, answer_delay_max));
    snoops.push_back(entry);
  endfunction

  function automatic void answer_taken();
    if (answer.bogus) begin
      count_errors++;
    end else if (answer.stale) begin
      stale_answers++;
    end else begin
      snoop_answered(answer.id, answer.present, answer.data);
    end
    answer_active = 0;
    progress();
  endfunction

  function automatic void writeback_taken();
    eviction_t entry = evictions.pop_front();
    int number;
    if (entry.marker) begin
      marker_accepted();
      note("flush marker accepted, recovery ends");
    end else begin
      if (tracker_in_use() >= 32) fail("writeback accepted with 32 tracker entries in use");
      number = wb_accepted(entry.line, entry.data);
      hfg_ref_pkg::evicting.delete(entry.line);

      // Keep the line until its writeback-done report (rule D8)
      if (rewrite_unreported) begin
        unreported[next_unreported] = entry;
        unreported_serial[number] = next_unreported;
        next_unreported++;
      end

      // A line written back again gave up its way at its first acceptance
      if (!entry.rewrite && !entry.kept) set_adjust(entry.line, -1);
      foreach (snoops[i]) begin
        if (snoops[i].line == entry.line && snoops[i].wait_writeback) begin
          snoops[i].wait_writeback = 0;
          if (snoops[i].ready_cycle <= cycle) snoops[i].ready_cycle = cycle + 1;
        end
      end
    end
    progress();
  endfunction

  // Flush after reset done: every held line, then the marker
  function automatic void flush();
    logic [39:0] lines[$];

    // Write back again every line whose writeback-done report has not arrived, in acceptance order
    foreach (unreported[serial]) begin
      unreported[serial].rewrite = 1;
      unreported[serial].kept = 0;
      unreported[serial].presented = 0;
      evictions.push_back(unreported[serial]);
      hfg_ref_pkg::evicting[unreported[serial].line] = 1;
    end
    if (unreported.num() != 0) note($sformatf("%0d lines written back again after the reset", unreported.num()));
    unreported.delete();
    unreported_serial.delete();

    // Write back every kept line (rule D9), which stays kept until this writeback is accepted
    foreach (kept[id]) begin
      evictions.push_back(kept_eviction(id));
      hfg_ref_pkg::evicting[kept[id].line] = 1;
    end
    if (kept.num() != 0) note($sformatf("%0d kept lines written back after the reset", kept.num()));
    kept.delete();

    foreach (cache[line]) if (!line_request.exists(line)) lines.push_back(line);
    foreach (lines[i]) evict(lines[i]);
    queue_marker();
  endfunction

  function automatic void report_taken(logic [31:0] data);
    logic [3:0] kind = data[31:28];
    int tag = int'(data[9:0]);
    logic [39:0] line;
    reports_received++;
    progress();
    case (kind)
      CMP_RESET_DONE: begin
        if (data[27:0] != '0) fail($sformatf("reset done report %h has nonzero fields", data));
        cmp_reset_done();
        reset_done_seen = 1;
        resets_done++;
        flush();
      end
      CMP_WB_DONE: begin
        if (data[27:8] != '0) fail($sformatf("writeback done report %h has nonzero fields", data));
        cmp_wb_done(data[7:0]);
        if (unreported_serial.exists(int'(data[7:0]))) begin
          unreported.delete(unreported_serial[int'(data[7:0])]);
          unreported_serial.delete(int'(data[7:0]));
        end
      end
      CMP_GRANT_INSTALLED: begin
        if (data[27:12] != '0) fail($sformatf("grant installed report %h has nonzero fields", data));
        cmp_grant(data[9:0], 0, data[11:10]);
        grants_open.delete(tag);
        if (!requests.exists(tag)) begin
          fail($sformatf("grant installed for device tag %0d, which the device never requested", tag));
          return;
        end
        line = requests[tag].line;
        if (requests[tag].injected) fail($sformatf("grant to full set of line %h was installed", line));
        cache[line].state = data[11] ? STATE_EXCLUSIVE : STATE_SHARED;
        cache[line].data = random_data();

        // A grant ends the keeping of the line's older copy (rule D9)
        release_kept(line);
        requests.delete(tag);
        line_request.delete(line);
        grant_report_cycle = cycle;
      end
      CMP_GRANT_REFUSED: begin
        if (data[27:10] != '0) fail($sformatf("grant refused report %h has nonzero fields", data));
        cmp_grant(data[9:0], 1, 2'b00);
        grants_open.delete(tag);
        if (requests.exists(tag)) begin
          line = requests[tag].line;
          if (requests[tag].counted) set_adjust(line, -1);
          if (line_request.exists(line)) begin
            if (line_request[line] == tag) line_request.delete(line);
          end
          requests.delete(tag);
        end
      end
      default: fail($sformatf("cmp_data %h has unknown report type %h", data, kind));
    endcase
  endfunction

  // Requests whose victim writeback has been accepted may now go to home
  function automatic void send_waiting_requests();
    foreach (requests[tag]) begin
      if (!requests[tag].sent && requests[tag].has_victim && !is_evicting(requests[tag].victim))
        send_request(tag);
    end
  endfunction

  function automatic void random_activity();
    logic [39:0] line;
    if (quiet || pool.size() == 0 || !reset_done_seen) return;
    if (chance(request_percent) && requests.num() < max_requests && evictions.size() < max_evictions) begin
      line = pool[$urandom_range(pool.size() - 1, 0)];
      void'(request(line, chance(50)));
    end
    if (chance(upgrade_percent) && requests.num() < max_requests) begin
      line = pool[$urandom_range(pool.size() - 1, 0)];
      void'(upgrade(line));
    end
    if (chance(evict_percent) && evictions.size() < max_evictions) begin
      line = pool[$urandom_range(pool.size() - 1, 0)];
      void'(evict_line(line));
    end
  endfunction

  function automatic int pick_answer();
    int choices[$];
    int first;
    foreach (snoops[i]) begin
      if (snoops[i].wait_writeback || snoops[i].ready_cycle > cycle) continue;
      if (snoops[i].stale) begin
        if (!stale_wait && (!stale_hold || new_snoops >= stale_release_after || stale_leads == 0) && decide(i))
          return i;
      end else if (snoops[i].bogus || !answer_hold || int'(snoops[i].id[5:0]) == answer_release) begin
        choices.push_back(i);
      end
    end
    if (choices.size() == 0) return -1;
    if (absent_first) foreach (choices[i]) if (!would_be_present(choices[i]) && decide(choices[i])) return choices[i];
    first = answer_in_order ? 0 : $urandom_range(choices.size() - 1, 0);
    for (int i = 0; i < choices.size(); i++) begin
      if (decide(choices[(first + i) % choices.size()])) return choices[(first + i) % choices.size()];
    end
    return -1;
  endfunction

  // Core reset: answers to earlier snoops go stale. Requests stay open, because home re-issues the grants
  // that the gateway lost.
  function automatic void core_reset();
    foreach (snoops[i]) begin
      snoops[i].stale = 1;
      snoops[i].wait_writeback = 0;
    end
    if (answer_active) answer.stale = 1;
    reset_done_seen = 0;
    new_snoops = 0;
    stale_leads = answer_active ? 1 : 0;
  endfunction

  // Bogus answer naming an in-flight entry with no snoop outstanding
  function automatic void inject_bogus_answer(logic [6:0] id);
    snoop_t entry;
    entry = '{default: 0};
    entry.id = id;
    entry.bogus = 1;
    entry.resolved = 1;
    entry.present = 1;
    entry.data = random_data();
    entry.ready_cycle = cycle;
    snoops.push_back(entry);
  endfunction

  always @(posedge core_clk) begin
    int index;
    if (checking) begin
      // Ready/valid rules of the gateway's outputs
      if (!in_core_reset) begin
        if (last_snpreq_valid && !last_snpreq_ready && (!snpreq_valid || snpreq_data != last_snpreq_data))
          fail("snpreq_valid fell or snpreq_data changed before snpreq_ready");
        if (last_cmp_valid && !last_cmp_ready && (!cmp_valid || cmp_data != last_cmp_data))
          fail("cmp_valid fell or cmp_data changed before cmp_ready");
        if (snprsp_valid && !snprsp_ready) ready_low_cycles++;
        else ready_low_cycles = 0;
        if (ready_low_cycles > 16) fail("snprsp_ready stayed low for more than 16 cycles with an answer waiting");
      end

      // A new snoop is presented unless the last one is still waiting for snpreq_ready
      if (snpreq_valid && !(last_snpreq_valid && !last_snpreq_ready)) snoop_presented(snpreq_data[39:0]);

      if (cmp_valid && cmp_ready) report_taken(cmp_data);
      if (wb_valid && wb_ready) writeback_taken();
      if (snprsp_valid && snprsp_ready) answer_taken();
      if (snpreq_valid && snpreq_ready) snoop_taken(snpreq_data);
      random_activity();
      send_waiting_requests();
    end
    last_snpreq_valid = snpreq_valid;
    last_snpreq_ready = snpreq_ready;
    last_snpreq_data = snpreq_data;
    last_cmp_valid = cmp_valid;
    last_cmp_ready = cmp_ready;
    last_cmp_data = cmp_data;

    // Next answer
    if (!answer_active) begin
      index = pick_answer();
      if (index >= 0) begin
        answer = snoops[index];
        snoops.delete(index);
        answer_active = 1;
        if (answer.stale) stale_leads++;
      end
    end
    snprsp_valid <= answer_active;
    snprsp_id <= answer_active ? answer.id : '0;
    snprsp_present <= answer_active ? answer.present : 1'b0;
    snprsp_line <= answer_active ? answer.data : '0;

    // Head of the writeback queue stays on wb_* until accepted
    if (evictions.size() != 0 && !(wb_hold && !wb_valid) &&
        !(marker_hold && evictions[0].marker && !evictions[0].presented)) begin
      wb_valid <= 1'b1;
      wb_addr <= {evictions[0].line, 5'b00000, evictions[0].marker};
      wb_line <= evictions[0].data;
      evictions[0].presented = 1;
    end else begin
      wb_valid <= 1'b0;
      wb_addr <= '0;
      wb_line <= '0;
    end

    // Fixed patterns: alternate, two of three, one of three, one in four
    case (snpreq_pattern)
      1: snpreq_ready <= !snpreq_stall && cycle % 2 == 0;
      2: snpreq_ready <= !snpreq_stall && cycle % 3 != 0;
      3: snpreq_ready <= !snpreq_stall && cycle % 3 == 0;
      4: snpreq_ready <= !snpreq_stall && cycle % 4 == 1;
      default: snpreq_ready <= !snpreq_stall && chance(snpreq_ready_percent);
    endcase
    cmp_ready <= !cmp_stall && chance(cmp_ready_percent);
  end

endmodule
