// Forecourt-HFG reference model

package hfg_ref_pkg;
  import hfg_tb_pkg::*;

  typedef struct {
    logic [9:0]   tag;
    logic [1:0]   op;
    logic [39:0]  line;
    logic [11:0]  requester;
    longint       seq;
    real          capture_ns;
    bit           expect_snoop;
    bit           expect_tracker;
    bit           recovery_snoop;
    bit           maybe_tracker;
    bit           maybe_plain;
    bit           snooped;
    logic [6:0]   snoop_id;
    real          snoop_ns;
    longint       present_cycle;
    bit           device_answered;
    bit           present;
    logic [511:0] data;
    bit           absent_with_writeback;
  } forward_t;

  typedef struct {
    logic [39:0]  line;
    logic [511:0] data;
    logic [7:0]   number;
    bit           header_seen;
    bit           sent;
    int           entry;
    bit           acked;
    bit           done;
  } writeback_t;

  typedef struct {
    logic [9:0]  tag;
    logic [39:0] line;
    bit          exclusive;
    bit          refused;
    longint      seq;
    int          acks_before;
  } grant_t;

  typedef struct {
    logic [9:0] set;
    longint     seq;
    longint     cycle;
  } report_t;

  // Gateway state, kept in RX order
  forward_t   forwards[int];
  int         line_forwards[logic [39:0]];
  writeback_t writebacks[int];
  int         line_writeback[logic [39:0]];
  int         entry_serial[int];
  int         done_order[$];
  grant_t     grants[$];
  report_t    recent_reports[$];
  longint     last_snoop_seq;
  int         tag_state[logic [39:0]];
  int         set_fill[logic [9:0]];
  int         snoop_forward[int];
  bit         ignored_tags[int];
  bit         evicting[logic [39:0]];
  bit         recovery;
  bit         expect_reset_done;
  bit         host_init_sent;
  bit         epoch_known;
  bit         epoch;
  longint     rx_seq;
  int         writeback_serial;
  int         writeback_number;
  int         acks_sent;
  int         done_reports;
  longint     answers;

  // Cases the runs must reach
  longint seen_direct_drops;
  longint seen_absent_drops;
  longint seen_absent_completions;
  longint seen_recovery_snoops;
  longint seen_race_forwards;

  // Event counts that the CSR counters must equal
  longint count_forwards;
  longint count_snoops;
  longint count_tracker_hits;
  longint count_writebacks;
  longint count_errors;

  function automatic void clear_counts();
    count_forwards = 0;
    count_snoops = 0;
    count_tracker_hits = 0;
    count_writebacks = 0;
    count_errors = 0;
  endfunction

  function automatic void clear_gateway();
    forwards.delete();
    line_forwards.delete();
    writebacks.delete();
    line_writeback.delete();
    entry_serial.delete();
    done_order.delete();
    grants.delete();
    recent_reports.delete();
    last_snoop_seq = -1;
    tag_state.delete();
    set_fill.delete();
    snoop_forward.delete();
    writeback_serial = 0;
    writeback_number = 0;
    acks_sent = 0;
    done_reports = 0;
    recovery = 1;
    expect_reset_done = 1;
    host_init_sent = 0;
  endfunction

  function automatic void power_up();
    clear_gateway();
    ignored_tags.delete();
    evicting.delete();
    epoch_known = 0;
    epoch = 0;
    rx_seq = 0;
    answers = 0;
    seen_direct_drops = 0;
    seen_absent_drops = 0;
    seen_absent_completions = 0;
    seen_recovery_snoops = 0;
    seen_race_forwards = 0;
    clear_counts();
  endfunction

  // Everything in flight at the gateway is lost and the epoch flips
  function automatic void core_reset();
    clear_gateway();
    clear_counts();
    if (epoch_known) epoch = !epoch;
  endfunction

  // Tag model
  function automatic void tag_install(logic [39:0] line, int state);
    if (!tag_state.exists(line)) begin
      if (!set_fill.exists(set_of(line))) set_fill[set_of(line)] = 0;
      set_fill[set_of(line)]++;
    end
    tag_state[line] = state;
  endfunction

  function automatic void tag_invalidate(logic [39:0] line);
    if (tag_state.exists(line)) begin
      tag_state.delete(line);
      set_fill[set_of(line)]--;
    end
  endfunction

  function automatic int fill_of(logic [39:0] line);
    if (!set_fill.exists(set_of(line))) return 0;
    return set_fill[set_of(line)];
  endfunction

  // Queries for the host and device models
  function automatic int line_forward_count(logic [39:0] line);
    if (!line_forwards.exists(line)) return 0;
    return line_forwards[line];
  endfunction

  function automatic bit writeback_outstanding(logic [39:0] line);
    return line_writeback.exists(line) || evicting.exists(line);
  endfunction

  function automatic int tracker_in_use();
    int count = 0;
    foreach (writebacks[serial]) if (!(writebacks[serial].acked && writebacks[serial].done)) count++;
    return count;
  endfunction

  // The forward that a snoop of this line answers: the oldest one still waiting for its snoop
  function automatic int snoop_candidate(logic [39:0] line);
    int chosen = -1;
    longint best = 0;
    foreach (forwards[tag]) begin
      if (forwards[tag].line == line && !forwards[tag].snooped && forwards[tag].expect_snoop) begin
        if (chosen < 0 || forwards[tag].seq < best) begin
          chosen = tag;
          best = forwards[tag].seq;
        end
      end
    end
    return chosen;
  endfunction

  // Rule G1, at the first edge that samples a snoop presented. Only grant-installed reports of the
  // snoop's own set that were granted ahead of its forward hold it, and it may rise no earlier than
  // the edge after the last of them transfers, so it is first sampled two edges after that transfer.
  function automatic void snoop_presented(logic [39:0] line);
    int chosen = snoop_candidate(line);
    longint seq;
    if (chosen < 0) return;
    seq = forwards[chosen].seq;
    forwards[chosen].present_cycle = cycle;
    foreach (grants[i]) begin
      if (!grants[i].refused && set_of(grants[i].line) == set_of(line) && grants[i].seq < seq)
        fail($sformatf("snoop of line %h presented before the grant-installed report of line %h %s", line,
                       grants[i].line, "of its set, granted ahead of it, was transferred (G1)"));
    end
    foreach (recent_reports[i]) begin
      if (recent_reports[i].set == set_of(line) && recent_reports[i].seq < seq &&
          recent_reports[i].cycle + 1 >= cycle)
        fail($sformatf("snoop of line %h rose no later than the edge that transferred a grant-installed %s",
                       line, "report of its set granted ahead of it (G1)"));
    end
  endfunction

  // RX messages, called in RX order as the host drives them
  function automatic void forward_sent(logic [9:0] tag, logic [1:0] op, logic [39:0] line,
                                       logic [11:0] requester, real capture_ns);
    forward_t entry;
    if (forwards.exists(int'(tag))) fail($sformatf("testbench reused outstanding host tag %0d", tag));
    entry = '{default: 0};
    entry.tag = tag;
    entry.op = op;
    entry.line = line;
    entry.requester = requester;
    entry.seq = rx_seq++;
    entry.capture_ns = capture_ns;

    // Decide as L0 will, writebacks and flush markers later are races
    if (line_writeback.exists(line)) begin
      entry.expect_tracker = 1;
    end else if (tag_state.exists(line)) begin
      entry.expect_snoop = 1;
      if (op == OP_RDSHARED) tag_state[line] = STATE_SHARED;
      else tag_invalidate(line);
    end else if (recovery) begin
      entry.expect_snoop = 1;
      entry.recovery_snoop = 1;
    end

    forwards[int'(tag)] = entry;
    if (!line_forwards.exists(line)) line_forwards[line] = 0;
    line_forwards[line]++;
    ignored_tags.delete(int'(tag));
    count_forwards++;
  endfunction

  function automatic bit grant_sent(logic [9:0] tag, bit exclusive, logic [39:0] line);
    grant_t entry;
    entry.tag = tag;
    entry.line = line;
    entry.exclusive = exclusive;
    entry.seq = rx_seq++;
    entry.acks_before = acks_sent;
    entry.refused = 0;
    if (tag_state.exists(line)) begin
      tag_state[line] = exclusive ? STATE_EXCLUSIVE : STATE_SHARED;
    end else if (fill_of(line) < WAYS) begin
      tag_install(line, exclusive ? STATE_EXCLUSIVE : STATE_SHARED);
    end else begin
      entry.refused = 1;
      count_errors++;
    end
    grants.push_back(entry);
    return entry.refused;
  endfunction

  function automatic void wback_sent(int entry);
    int serial;
    rx_seq++;
    if (!entry_serial.exists(entry)) fail($sformatf("testbench acknowledged unknown tracker entry %0d", entry));
    serial = entry_serial[entry];
    writebacks[serial].acked = 1;
    line_writeback.delete(writebacks[serial].line);
    done_order.push_back(serial);
    acks_sent++;
  endfunction

  function automatic void error_sent();
    rx_seq++;
    count_errors++;
  endfunction

  function automatic void ignored_forward_sent(logic [9:0] tag);
    ignored_tags[int'(tag)] = 1;
  endfunction

  // East port events
  function automatic int wb_accepted(logic [39:0] line, logic [511:0] data);
    writeback_t entry;
    int serial = writeback_serial++;
    if (line_writeback.exists(line)) fail($sformatf("testbench wrote back line %h twice without acknowledgment", line));
    entry = '{default: 0};
    entry.line = line;
    entry.data = data;
    entry.number = writeback_number[7:0];
    entry.entry = -1;
    writeback_number++;
    writebacks[serial] = entry;
    line_writeback[line] = serial;
    foreach (forwards[tag]) begin
      if (forwards[tag].line == line && !forwards[tag].snooped && !forwards[tag].expect_tracker)
        forwards[tag].maybe_tracker = 1;
    end
    tag_invalidate(line);
    count_writebacks++;
    return int'(entry.number);
  endfunction

  function automatic void marker_accepted();
    recovery = 0;
    foreach (forwards[tag]) begin
      if (forwards[tag].recovery_snoop && !forwards[tag].snooped) forwards[tag].maybe_plain = 1;
    end
  endfunction

  function automatic void snoop_seen(logic [6:0] id, logic [1:0] op, logic [39:0] line);
    int chosen;
    longint seq;
    int entry = int'(id[5:0]);
    if (!epoch_known) begin
      epoch_known = 1;
      epoch = id[6];
    end else if (id[6] != epoch) begin
      fail($sformatf("snoop ID %02h carries epoch %0d, expected %0d", id, id[6], epoch));
    end
    // A snoop may reuse an in-flight entry only after the TX pins have carried the last flit of the data
    // response of its previous snoop (G2). The host retires a response at the falling edge after its second
    // flit, so a snoop that transfers at the edge that launches that flit still finds the entry here.
    if (snoop_forward.exists(entry)) begin
      if (forwards[snoop_forward[entry]].device_answered && forwards[snoop_forward[entry]].present)
        fail($sformatf("snoop %02h transferred before the TX pins carried every flit of the data response %s%0d (G2)",
                       id, "of the previous snoop of its in-flight entry, host tag ", snoop_forward[entry]));
      else
        fail($sformatf("in-flight entry %0d snooped again before its answer left on TX", entry));
    end
    chosen = snoop_candidate(line);
    if (chosen < 0) begin
      fail($sformatf("snoop %s of line %h (ID %02h) with no forward that the tags or recovery would snoop",
                     op_name(op), line, id));
      return;
    end
    seq = forwards[chosen].seq;
    if (seq < last_snoop_seq)
      fail($sformatf("snoop of line %h left after the snoop of a forward that followed it on RX", line));
    last_snoop_seq = seq;
    if (forwards[chosen].op != op)
      fail($sformatf("snoop of line %h has opcode %s, forward tag %0d has %s", line, op_name(op), chosen,
                     op_name(forwards[chosen].op)));
    if (forwards[chosen].recovery_snoop) seen_recovery_snoops++;
    if (forwards[chosen].maybe_tracker) seen_race_forwards++;
    forwards[chosen].snooped = 1;
    forwards[chosen].snoop_id = id;
    forwards[chosen].snoop_ns = $realtime;
    snoop_forward[entry] = chosen;
    count_snoops++;
  endfunction

  function automatic int snoop_tag(logic [6:0] id);
    if (!snoop_forward.exists(int'(id[5:0]))) return -1;
    return snoop_forward[int'(id[5:0])];
  endfunction

  function automatic void snoop_answered(logic [6:0] id, bit present, logic [511:0] data);
    int tag = snoop_tag(id);
    if (tag < 0) begin
      fail($sformatf("testbench answered snoop %02h that is not outstanding", id));
      return;
    end
    forwards[tag].device_answered = 1;
    forwards[tag].present = present;
    forwards[tag].data = data;
    forwards[tag].absent_with_writeback = !present && line_writeback.exists(forwards[tag].line);
  endfunction

  // TX answers
  function automatic bit known_tag(logic [9:0] tag, string what);
    if (forwards.exists(int'(tag))) return 1;
    if (ignored_tags.exists(int'(tag)))
      fail($sformatf("%s for host tag %0d, sent while rx_rst_n was asserted", what, tag));
    else fail($sformatf("%s for host tag %0d, which has no outstanding forward", what, tag));
    return 0;
  endfunction

  function automatic void retire(int tag);
    logic [39:0] line = forwards[tag].line;
    if (forwards[tag].snooped) snoop_forward.delete(int'(forwards[tag].snoop_id[5:0]));
    line_forwards[line]--;
    if (line_forwards[line] == 0) line_forwards.delete(line);
    forwards.delete(tag);
    answers++;
    progress();
  endfunction

  function automatic void tx_completion(logic [9:0] tag);
    forward_t entry;
    if (!known_tag(tag, "completion")) return;
    entry = forwards[int'(tag)];
    if (entry.snooped) begin
      if (!entry.device_answered)
        fail($sformatf("completion for tag %0d before the device answered its snoop", tag));
      else if (entry.present)
        fail($sformatf("completion for tag %0d although the device answered with the line", tag));
      else if (entry.absent_with_writeback)
        fail($sformatf("completion for tag %0d although line %h has an unacknowledged writeback", tag, entry.line));
      seen_absent_completions++;
    end else if (entry.expect_tracker) begin
      fail($sformatf("completion for tag %0d although line %h has an unacknowledged writeback", tag, entry.line));
    end else if (entry.expect_snoop && !entry.maybe_plain) begin
      fail($sformatf("completion for tag %0d (line %h) without the snoop that %s requires", tag, entry.line,
                     entry.recovery_snoop ? "recovery" : "the tag hit"));
    end
    retire(int'(tag));
  endfunction

  function automatic void tx_response(logic [9:0] tag, bit drop, logic [511:0] data);
    forward_t entry;
    int serial;
    if (!known_tag(tag, "data response")) return;
    entry = forwards[int'(tag)];
    if (!drop) begin
      if (!entry.snooped)
        fail($sformatf("data response without drop flag for tag %0d (line %h), which was never snooped", tag,
                       entry.line));
      else if (!entry.device_answered)
        fail($sformatf("data response for tag %0d before the device answered", tag));
      else if (!entry.present)
        fail($sformatf("data response without drop flag for tag %0d, but the device answered absent", tag));
      else if (data !== entry.data)
        fail($sformatf("data response for tag %0d (line %h) carries other data than the device answered", tag,
                       entry.line));
    end else begin
      if (entry.snooped) begin
        if (!entry.device_answered)
          fail($sformatf("drop-flagged response for tag %0d before the device answered", tag));
        else if (entry.present)
          fail($sformatf("drop-flagged response for tag %0d although the device answered with the line", tag));
        else if (!entry.absent_with_writeback)
          fail($sformatf("drop-flagged response for tag %0d, but no writeback matched its absent answer", tag));
        seen_absent_drops++;
      end else if (!entry.expect_tracker && !entry.maybe_tracker) begin
        fail($sformatf("drop-flagged response for tag %0d (line %h) with no writeback of that line", tag,
                       entry.line));
      end else begin
        seen_direct_drops++;
      end
      if (!line_writeback.exists(entry.line)) begin
        fail($sformatf("drop-flagged response for tag %0d, line %h has no unacknowledged writeback", tag,
                       entry.line));
        return;
      end
      serial = line_writeback[entry.line];
      if (!writebacks[serial].sent)
        fail($sformatf("drop-flagged response for tag %0d left before its writeback of line %h", tag, entry.line));
      if (data !== writebacks[serial].data)
        fail($sformatf("drop-flagged response for tag %0d carries other data than the writeback of line %h", tag,
                       entry.line));
      count_tracker_hits++;
    end
    retire(int'(tag));
  endfunction

  function automatic int tx_wb_header(int entry, logic [39:0] line);
    int serial;
    if (!line_writeback.exists(line)) begin
      fail($sformatf("writeback header for line %h, which has no accepted writeback", line));
      return -1;
    end
    serial = line_writeback[line];
    if (writebacks[serial].header_seen) fail($sformatf("writeback of line %h sent twice", line));
    if (entry_serial.exists(entry)) begin
      if (!(writebacks[entry_serial[entry]].acked && writebacks[entry_serial[entry]].done))
        fail($sformatf("writeback ID %0d reused while its entry still holds line %h", entry,
                       writebacks[entry_serial[entry]].line));
    end
    entry_serial[entry] = serial;
    writebacks[serial].entry = entry;
    writebacks[serial].header_seen = 1;
    return serial;
  endfunction

  function automatic void tx_wb_data(int serial, int half, logic [255:0] data);
    if (data !== writebacks[serial].data[256*half +: 256])
      fail($sformatf("writeback data flit %0d of line %h differs from wb_line", half, writebacks[serial].line));
    if (half == 1) writebacks[serial].sent = 1;
  endfunction

  // Completion reports
  function automatic void cmp_reset_done();
    if (!expect_reset_done) fail("reset done report without a core reset");
    expect_reset_done = 0;
  endfunction

  function automatic void cmp_wb_done(logic [7:0] number);
    int serial;
    if (expect_reset_done) fail("writeback done report before reset done");
    if (done_order.size() == 0) begin
      fail($sformatf("writeback done report %0d with no acknowledged writeback pending", number));
      return;
    end
    serial = done_order.pop_front();
    if (writebacks[serial].number != number)
      fail($sformatf("writeback done report %0d, expected %0d (reports must follow acknowledgment order)", number,
                     writebacks[serial].number));
    writebacks[serial].done = 1;
    done_reports++;
  endfunction

  function automatic void cmp_grant(logic [9:0] tag, bit refused, logic [1:0] state);
    grant_t entry;
    if (expect_reset_done) fail("grant report before reset done");
    if (grants.size() == 0) begin
      fail($sformatf("grant report for device tag %0d with no grant outstanding", tag));
      return;
    end
    entry = grants.pop_front();
    if (entry.tag != tag)
      fail($sformatf("grant report for device tag %0d, expected %0d (grants report in RX order)", tag, entry.tag));
    if (entry.refused != refused)
      fail($sformatf("grant of line %h %s, expected %s", entry.line, refused ? "refused" : "installed",
                     entry.refused ? "refused (set full)" : "installed"));
    if (!refused && state != (entry.exclusive ? 2'b10 : 2'b01))
      fail($sformatf("grant of line %h reports state %b", entry.line, state));
    if (done_reports < entry.acks_before)
      fail($sformatf("grant report for line %h overtook a writeback done report acknowledged before it",
                     entry.line));

    // Keep the last few transfers for the G1 check
    if (!refused) recent_reports.push_back('{set: set_of(entry.line), seq: entry.seq, cycle: cycle});
    while (recent_reports.size() != 0 && recent_reports[0].cycle + 4 < cycle) void'(recent_reports.pop_front());
  endfunction

endpackage
