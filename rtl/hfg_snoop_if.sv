// Snoop request and response ports

module hfg_snoop_if
  import hfg_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      sweep_done,

  // East ports
  output logic                      snpreq_valid,
  input  logic                      snpreq_ready,
  output logic [63:0]               snpreq_data,
  input  logic                      snprsp_valid,
  output logic                      snprsp_ready,
  input  logic [6:0]                snprsp_id,
  input  logic                      snprsp_present,
  input  logic [LINE_DATA_BITS-1:0] snprsp_line,

  // Snoop slots, reserved at L0 and filled or released at L2
  input  logic                      snoop_reserve,
  input  logic                      snoop_release,
  input  logic                      snoop_push,
  input  snoop_t                    snoop,
  output logic                      snoop_free,

  // Grant-installed reports that a pushed snoop waits for, as they stand after this edge, and one leaving
  input  logic [2:0]                installed_ahead,
  input  logic                      installed_sent,

  // Answer check and hand-over
  output logic [5:0]                answer_query,
  input  logic                      answer_outstanding,
  output logic                      answer_valid,
  output logic [5:0]                answer_entry,
  output logic                      answer_present,
  output logic                      line_valid,
  output logic [5:0]                line_entry,
  output logic [LINE_DATA_BITS-1:0] line_data,
  input  logic                      line_ready,

  output logic                      epoch,
  output logic                      ev_snoop,
  output logic                      answer_error,
  output logic                      active
);

  logic                      accept;
  logic                      answer_held;
  logic [6:0]                answer_id;
  logic                      answer_line_present;
  logic [LINE_DATA_BITS-1:0] answer_line;
  logic                      current;
  logic                      needs_line;
  logic                      consume;
  logic                      held_next;
  logic                      present_next;
  logic                      ready_next;
  logic                      answer_clk;
  logic                      line_clk;
  logic                      reset_seen;
  logic                      epoch_clk;
  logic                      transfer;
  logic                      output_held;
  logic [2:0]                output_waiting;
  logic [2:0]                output_waiting_next;
  logic [2:0]                head_waiting;
  logic [2:0]                load_waiting;
  logic                      valid_next;
  logic                      release_seen;
  logic                      output_load;
  logic                      from_queue;
  logic [1:0]                queue_count;
  logic [1:0]                queue_read;
  logic [1:0]                queue_write;
  snoop_t [SNOOP_SLOTS-2:0]  queue;
  logic [SNOOP_SLOTS-2:0][2:0] queue_waiting;
  snoop_t                    next_request;
  logic [2:0]                committed;
  logic [2:0]                committed_base;
  logic                      reserved;
  logic                      output_clk;
  logic                      valid_clk;
  logic                      control_clk;

  function automatic logic [2:0] count_down(input logic [2:0] count, input logic step);
    return (step && (count != 3'd0)) ? count - 3'd1 : count;
  endfunction

  // Flip the epoch as each core reset ends. The if form also settles an unknown power-up value in simulation.
  hfg_clock_gate u_epoch_gate (
    .clk         (core_clk),
    .enable      (rst || reset_seen),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    reset_seen <= rst;
    if (reset_seen && !rst) begin
      if (epoch) begin
        epoch <= 1'b0;
      end else begin
        epoch <= 1'b1;
      end
    end
  end

  // Capture answers at the east edge
  assign accept = snprsp_valid && snprsp_ready;

  assign answer_query = answer_id[5:0];
  assign current = answer_id[6] == epoch;
  assign needs_line = current && answer_outstanding && answer_line_present;
  assign consume = answer_held && (!needs_line || line_ready);

  assign held_next = accept || (answer_held && !consume);
  assign present_next = accept ? snprsp_present : answer_line_present;

  // Drop ready for a cycle after a present answer, and while its line waits for the forward buffer's port
  assign ready_next = sweep_done && !(held_next && present_next);

  hfg_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (rst || accept || answer_held || (ready_next != snprsp_ready)),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      answer_held  <= 1'b0;
      snprsp_ready <= 1'b0;
    end else begin
      answer_held  <= held_next;
      snprsp_ready <= ready_next;
    end
  end

  always_ff @(posedge answer_clk) begin
    if (accept) begin
      answer_id           <= snprsp_id;
      answer_line_present <= snprsp_present;
    end
  end

  hfg_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (rst || (accept && snprsp_present)),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    answer_line <= snprsp_line;
  end

  // Hand answers of this epoch on, the table taking only those with a snoop outstanding. Drop answers of the
  // old epoch and flag those with no snoop outstanding.
  assign answer_valid = answer_held && current && (!answer_line_present || line_ready);
  assign answer_entry = answer_id[5:0];
  assign answer_present = answer_line_present;
  assign line_valid = answer_held && needs_line;
  assign line_entry = answer_id[5:0];
  assign line_data = answer_line;

  // Send snoop requests from a registered output stage backed by a small queue. Each request counts the
  // grant-installed reports on cmp_* up to the last one of its set made before it, and snpreq_valid rises
  // only once that count is zero. A waiting request holds the output register, and those behind it wait in
  // the queue.
  assign transfer = snpreq_valid && snpreq_ready;
  assign output_load = (!output_held || transfer) && ((queue_count != 2'd0) || snoop_push);
  assign from_queue = queue_count != 2'd0;
  always_comb begin
    next_request = snoop;
    head_waiting = 3'd0;
    for (int index = 0; index < SNOOP_SLOTS - 1; index++) begin
      if (from_queue && (queue_read == 2'(index))) begin
        next_request = queue[index];
        head_waiting = queue_waiting[index];
      end
    end
  end

  // Count down as each of those reports leaves
  assign load_waiting = from_queue ? count_down(head_waiting, installed_sent) : installed_ahead;
  assign output_waiting_next = count_down(output_waiting, installed_sent);
  assign valid_next = output_load ? (load_waiting == 3'd0)
                                  : (output_held && !transfer && (output_waiting_next == 3'd0));
  assign snoop_free = committed < 3'(SNOOP_SLOTS - 1);

  hfg_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst || output_load || transfer || (output_held && !snpreq_valid)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      snpreq_valid   <= 1'b0;
      output_held    <= 1'b0;
      output_waiting <= 3'd0;
    end else begin
      snpreq_valid   <= valid_next;
      output_held    <= output_load || (output_held && !transfer);
      output_waiting <= output_load ? load_waiting : output_waiting_next;
    end
  end

  // Load the request on a gate of its own, so that snpreq_ready reaches one enable and no data input
  hfg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst || output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    snpreq_data <= {next_request.opcode, next_request.epoch, next_request.entry, 15'd0, next_request.line};
  end

  // Queue a request that cannot go straight to the output stage. Every new request is written at the write
  // pointer, which moves on only when the request stays in the queue. The slot there is always free, because
  // the queue is full only while the output register holds the fourth request and L0 then reserves no more.
  for (genvar index = 0; index < SNOOP_SLOTS - 1; index++) begin : g_queue
    logic   write;
    logic   gated_clk;
    snoop_t entry_request;

    assign write = snoop_push && (queue_write == 2'(index));

    hfg_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_request <= snoop;
    end

    assign queue[index] = entry_request;
  end

  // Count queued requests and the slots held from L0 to the transfer. A reservation counts a cycle late, and
  // L0 is admitted only below one slot short, which still sustains one snoop a cycle. A slot that L2 releases
  // counts a cycle late too, which keeps the L2 decision off this count.
  assign committed_base = committed - {2'd0, release_seen} - {2'd0, transfer};
  assign active = answer_held || output_held || (committed != 3'd0) || reserved || release_seen || ev_snoop
                  || answer_error;

  hfg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst || snoop_reserve || active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      queue_count   <= 2'd0;
      queue_read    <= 2'd0;
      queue_write   <= 2'd0;
      queue_waiting <= '0;
      committed     <= 3'd0;
      reserved      <= 1'b0;
      release_seen  <= 1'b0;
      ev_snoop      <= 1'b0;
      answer_error  <= 1'b0;
    end else begin
      if (snoop_push && (from_queue || !output_load)) begin
        queue_write <= (queue_write == 2'(SNOOP_SLOTS - 2)) ? 2'd0 : queue_write + 2'd1;
      end
      if (output_load && from_queue) begin
        queue_read <= (queue_read == 2'(SNOOP_SLOTS - 2)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count  <= queue_count + {1'b0, snoop_push && (from_queue || !output_load)}
                      - {1'b0, output_load && from_queue};
      for (int index = 0; index < SNOOP_SLOTS - 1; index++) begin
        if (snoop_push && (queue_write == 2'(index))) begin
          queue_waiting[index] <= installed_ahead;
        end else begin
          queue_waiting[index] <= count_down(queue_waiting[index], installed_sent);
        end
      end
      committed    <= committed_base + {2'd0, reserved};
      reserved     <= snoop_reserve;
      release_seen <= snoop_release;
      ev_snoop     <= transfer;
      answer_error <= answer_held && current && !answer_outstanding;
    end
  end

endmodule
