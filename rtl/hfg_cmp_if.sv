// Report port

module hfg_cmp_if
  import hfg_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             sweep_done,

  // East port
  output logic             cmp_valid,
  input  logic             cmp_ready,
  output logic [31:0]      cmp_data,

  // Grant reports, a slot reserved at L0
  input  logic             grant_reserve,
  input  logic             grant_push,
  input  logic             grant_refused,
  input  logic [1:0]       grant_state,
  input  logic [9:0]       grant_tag,
  input  logic [9:0]       grant_set,
  output logic             grant_free,

  // Grant-installed reports that a snoop pushed at L2 waits for, as they stand after this edge, and one sent
  input  logic [9:0]       snoop_set,
  output logic [2:0]       installed_ahead,
  output logic             installed_sent,

  // Writeback-done reports of one flit, in slot order
  input  logic [2:0]       done_count,
  input  logic [3:0][4:0]  done_index,
  output logic [4:0]       number_index,
  input  logic [7:0]       number,
  output logic             report_sent,
  output logic [4:0]       report_sent_index,

  output logic             active
);

  localparam int ORDER_BITS = 6;

  // Size the installed list for the grant slots and the prefetch and output stages. The report that left at
  // the last edge needs no entry of its own, because the prefetch stage then holds an installed report only if
  // that edge popped it, and the slot freed by that pop cannot hold a listed report yet.
  localparam int INSTALLED_ENTRIES = GRANT_SLOTS + 2;

  // The order queue holds one token a report, a grant token or the tracker entry of a writeback-done report
  typedef struct packed {
    logic       grant;
    logic [4:0] index;
  } token_t;

  typedef struct packed {
    logic       refused;
    logic [1:0] state;
    logic [9:0] tag;
  } grant_report_t;

  logic [4:0]                      line_valid;
  token_t [4:0]                    line_token;
  logic [2:0]                      line_count;
  logic [5:0]                      line_amount;
  logic [5:0]                      push_amount;
  logic                            staged_grant;
  grant_report_t                   staged_report;
  logic [9:0]                      staged_set;
  logic                            stage_clk;
  logic [4:0]                      offset_valid;
  token_t [4:0]                    offset_token;
  logic [2:0]                      push_count;
  logic [REPORT_SLOTS-1:0]         order_write;
  token_t [REPORT_SLOTS-1:0]       order_data;
  token_t [REPORT_SLOTS-1:0]       order;
  logic [REPORT_SLOTS-1:0]         write_position;
  logic [REPORT_SLOTS-1:0]         write_next;
  logic [REPORT_SLOTS-1:0]         read_position;
  logic [ORDER_BITS-1:0]           order_count;
  logic [ORDER_BITS-1:0]           order_pushed;
  logic [ORDER_BITS-1:0]           order_popped;
  grant_report_t [GRANT_SLOTS-1:0] grants;
  grant_report_t                   grant_head;
  logic [1:0]                      grant_read;
  logic [1:0]                      grant_write;
  logic [2:0]                      grant_committed;
  logic [2:0]                      grant_taken;
  logic [2:0]                      grant_read_count;
  logic                            grant_reserved;
  logic                            reset_pending;
  token_t                          head;
  token_t                          head_next;
  token_t                          following;
  logic                            head_clk;
  logic                            next_reset;
  logic                            next_available;
  logic [31:0]                     next_report;
  logic                            advance;
  logic                            prefetch_move;
  logic                            prefetch_load;
  logic                            prefetch_valid;
  logic [31:0]                     prefetch_report;
  logic                            prefetch_done;
  logic [4:0]                      prefetch_index;
  logic                            prefetch_clk;
  logic                            prefetch_data_clk;
  logic                            prefetch_open;
  logic                            staged_installed;
  logic [INSTALLED_ENTRIES-1:0]    installed_valid;
  logic [INSTALLED_ENTRIES-1:0][9:0] installed_set;
  logic [INSTALLED_ENTRIES-1:0]    shifted_valid;
  logic [INSTALLED_ENTRIES-1:0][9:0] shifted_set;
  logic [INSTALLED_ENTRIES-1:0]    installed_insert;
  logic [INSTALLED_ENTRIES-1:0]    set_match;
  logic                            staged_match;
  logic [2:0]                      ahead_listed;
  logic                            installed_shift;
  logic                            installed_clk;
  logic                            pop_order;
  logic                            transfer;
  logic                            sent_done;
  logic [4:0]                      sent_index;
  logic                            order_clk;
  logic                            grant_clk;
  logic                            output_clk;
  logic                            valid_clk;
  logic                            read_clk;
  logic                            control_clk;

  // Find the position, from 1, of the last entry present
  function automatic logic [2:0] last_position(input logic [INSTALLED_ENTRIES-1:0] present);
    logic [2:0] result;

    result = 3'd0;
    for (int entry = 0; entry < INSTALLED_ENTRIES; entry++) begin
      if (present[entry]) begin
        result = 3'(entry + 1);
      end
    end
    return result;
  endfunction

  // Line up this cycle's tokens, the writeback-done reports first and then the grant report
  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      if (3'(offset) < done_count) begin
        line_valid[offset] = 1'b1;
        line_token[offset] = '{grant: 1'b0, index: done_index[offset % 4]};
      end else begin
        line_valid[offset] = grant_push && (3'(offset) == done_count);
        line_token[offset] = '{grant: 1'b1, index: 5'd0};
      end
    end
    line_count = done_count + {2'd0, grant_push};
    for (int amount = 0; amount < 6; amount++) begin
      line_amount[amount] = line_count == 3'(amount);
    end
  end

  // Stage them, so that the queue write below starts from registers
  hfg_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rst || (line_count != 3'd0) || (push_count != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      offset_valid <= 5'd0;
      push_count   <= 3'd0;
      push_amount  <= 6'd1;
      staged_grant <= 1'b0;
    end else begin
      offset_valid <= line_valid;
      push_count   <= line_count;
      push_amount  <= line_amount;
      staged_grant <= grant_push;
    end
  end

  always_ff @(posedge stage_clk) begin
    offset_token  <= line_token;
    staged_report <= '{refused: grant_refused, state: grant_state, tag: grant_tag};
    staged_set    <= grant_set;
  end

  // Write the tokens at the one-hot write position and the four after it, one offset reaching each slot
  always_comb begin
    order_write = '0;
    order_data = '0;
    for (int slot = 0; slot < REPORT_SLOTS; slot++) begin
      for (int offset = 0; offset < 5; offset++) begin
        logic here;

        here = write_position[(slot + REPORT_SLOTS - offset) % REPORT_SLOTS] && offset_valid[offset];
        order_write[slot] = order_write[slot] || here;
        order_data[slot] = order_data[slot] | (here ? offset_token[offset] : '0);
      end
    end
  end

  hfg_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (rst || (push_count != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int slot = 0; slot < REPORT_SLOTS; slot++) begin
      if (order_write[slot]) begin
        order[slot] <= order_data[slot];
      end
    end
  end

  hfg_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (rst || staged_grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grants[grant_write] <= staged_report;
  end

  // Count an L0 reservation a cycle late and admit only below one slot short
  assign grant_free = grant_committed < 3'(GRANT_SLOTS - 1);

  // Form the next report from registers alone, so that cmp_ready only selects at the end. The token after the
  // head comes from the one-hot read position.
  always_comb begin
    following = '0;
    for (int slot = 0; slot < REPORT_SLOTS; slot++) begin
      if (read_position[(slot + REPORT_SLOTS - 1) % REPORT_SLOTS]) begin
        following = order[slot];
      end
    end
  end

  // Keep the head token in a register. A queue that empties takes the first staged token. The pop reaches
  // only the gate enable.
  assign head_next = (order_count <= ORDER_BITS'(1)) ? offset_token[0] : following;

  hfg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst || pop_order || ((order_count == '0) && offset_valid[0])),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  assign grant_head = grants[grant_read];
  assign number_index = head.index;
  assign next_reset = reset_pending && sweep_done;
  assign next_available = next_reset || (order_count != '0);

  always_comb begin
    if (next_reset) begin
      next_report = {REPORT_RESET_DONE, 28'd0};
    end else if (head.grant && grant_head.refused) begin
      next_report = {REPORT_REFUSED, 18'd0, grant_head.tag};
    end else if (head.grant) begin
      next_report = {REPORT_INSTALLED, 16'd0, grant_head.state, grant_head.tag};
    end else begin
      next_report = {REPORT_WB_DONE, 20'd0, number};
    end
  end

  // Prefetch the next report, then move it to the output stage. cmp_ready reaches only gate enables and the
  // final selects, and the table lookups of the report have a cycle of their own.
  assign advance = !cmp_valid || cmp_ready;
  assign prefetch_open = !prefetch_valid || !cmp_valid || cmp_ready;
  assign prefetch_move = prefetch_valid && advance;
  assign prefetch_load = prefetch_open && next_available;
  assign pop_order = prefetch_open && !next_reset && (order_count != '0);
  assign transfer = cmp_valid && cmp_ready;
  assign report_sent = transfer && sent_done;
  assign report_sent_index = sent_index;

  hfg_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (rst || prefetch_load || prefetch_move),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
      reset_pending  <= 1'b1;
    end else begin
      prefetch_valid <= prefetch_load || (prefetch_valid && !prefetch_move);
      reset_pending  <= reset_pending && !(prefetch_load && next_reset);
    end
  end

  // Load the report on a gate of its own, so that cmp_ready reaches one enable and no data input
  hfg_clock_gate u_prefetch_data_gate (
    .clk         (clk),
    .enable      (rst || prefetch_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_data_clk)
  );

  always_ff @(posedge prefetch_data_clk) begin
    prefetch_report <= next_report;
    prefetch_done   <= !next_reset && !head.grant;
    prefetch_index  <= head.index;
  end

  hfg_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst || prefetch_move || transfer),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= advance ? prefetch_valid : 1'b1;
    end
  end

  hfg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst || prefetch_move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cmp_data   <= prefetch_report;
    sent_done  <= prefetch_done;
    sent_index <= prefetch_index;
  end

  // Step the read positions on each pop
  hfg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst || pop_order),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_position    <= REPORT_SLOTS'(1);
      order_popped     <= '0;
      grant_read       <= 2'd0;
      grant_read_count <= 3'd0;
    end else begin
      read_position    <= {read_position[REPORT_SLOTS-2:0], read_position[REPORT_SLOTS-1]};
      order_popped     <= order_popped + 1'b1;
      grant_read       <= grant_read + {1'b0, head.grant};
      grant_read_count <= grant_read_count + {2'd0, head.grant};
    end
  end

  // Keep the write position and count pushes and reservations. The queue and slot counts are differences of
  // two counters, so a pop only steps a counter of its own.
  always_comb begin
    write_next = '0;
    for (int amount = 0; amount < 6; amount++) begin
      if (push_amount[amount]) begin
        write_next = write_next | (write_position << amount) | (write_position >> (REPORT_SLOTS - amount));
      end
    end
  end

  assign order_count = order_pushed - order_popped;
  assign grant_committed = grant_taken - grant_read_count;
  assign active = cmp_valid || prefetch_valid || (order_count != '0) || (grant_committed != 3'd0) || next_reset
                  || (push_count != 3'd0) || (installed_valid != '0);

  // Keep the set of each grant-installed report, oldest first, from the cycle after L2 made it to the cycle
  // after it left. The list shifts down as a report leaves and takes the staged report above the last entry.
  // The shift follows a copy of installed_sent, so that the set bits load that copy and not the snoop path.
  assign staged_installed = staged_grant && !staged_report.refused;
  assign shifted_valid = installed_shift ? (installed_valid >> 1) : installed_valid;
  assign shifted_set = installed_shift ? {10'd0, installed_set[INSTALLED_ENTRIES-1:1]} : installed_set;
  assign installed_insert = staged_installed ? (~shifted_valid & {shifted_valid[INSTALLED_ENTRIES-2:0], 1'b1}) : '0;

  hfg_clock_gate u_installed_gate (
    .clk         (clk),
    .enable      (rst || staged_installed || installed_shift),
    .test_enable (scan_en),
    .gated_clk   (installed_clk)
  );

  always_ff @(posedge installed_clk) begin
    if (rst) begin
      installed_valid <= '0;
    end else begin
      installed_valid <= shifted_valid | installed_insert;
    end
  end

  always_ff @(posedge installed_clk) begin
    for (int entry = 0; entry < INSTALLED_ENTRIES; entry++) begin
      installed_set[entry] <= installed_insert[entry] ? staged_set : shifted_set[entry];
    end
  end

  // Give a snoop that L2 pushes the position of the youngest report of its set in the list as it will stand
  // after this edge, or zero. The snoop port counts it down as each grant-installed report leaves, so a
  // report of another set or one made after the snoop never holds it. The report that left at the last edge
  // is taken off the position only at the end, so that the compares wait for no select.
  always_comb begin
    for (int entry = 0; entry < INSTALLED_ENTRIES; entry++) begin
      set_match[entry] = installed_valid[entry] && (installed_set[entry] == snoop_set);
    end
  end

  assign staged_match = staged_installed && (staged_set == snoop_set);
  assign ahead_listed = staged_match ? last_position(installed_valid) + 3'd1 : last_position(set_match);
  assign installed_ahead = (installed_sent && (ahead_listed != 3'd0)) ? ahead_listed - 3'd1 : ahead_listed;

  // Check that a staged report always finds a free entry. The check waits for a known, released reset,
  // because a four-state simulation starts with every register unknown.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(staged_installed && shifted_valid[INSTALLED_ENTRIES-1]));

  hfg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst || grant_reserve || grant_reserved || (push_count != 3'd0) || active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_position  <= REPORT_SLOTS'(1);
      order_pushed    <= '0;
      grant_write     <= 2'd0;
      grant_taken     <= 3'd0;
      grant_reserved  <= 1'b0;
      installed_sent  <= 1'b0;
      installed_shift <= 1'b0;
    end else begin
      grant_reserved  <= grant_reserve;
      grant_taken     <= grant_taken + {2'd0, grant_reserved};
      installed_sent  <= transfer && (cmp_data[31:28] == REPORT_INSTALLED);
      installed_shift <= transfer && (cmp_data[31:28] == REPORT_INSTALLED);
      write_position  <= write_next;
      order_pushed    <= order_pushed + ORDER_BITS'(push_count);
      if (staged_grant) begin
        grant_write <= grant_write + 2'd1;
      end
    end
  end

endmodule
