// RX elastic buffer

module hfg_rx_elastic (
  input  logic         rx_fclk,
  input  logic         rx_rst,
  input  logic [263:0] wr_flit,
  input  logic         wr_valid,
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [263:0] rd_flit,
  output logic         rx_in_reset,
  input  logic         scan_en
);

  // Write side
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic         rx_rst_previous;
  logic         flush_request;
  logic         pointer_zeroed;
  logic [3:0]   read_gray_synced;
  logic         flush_ack_synced;
  logic         write_full;
  logic         write_allowed;
  logic         write_accept;
  logic         zero_pointer;
  logic [263:0] storage [8];

  // Read side
  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_synced;
  logic         flush_request_synced;
  logic         flush_ack;
  logic         flushed;
  logic         discarding;
  logic [3:0]   discard_target;
  logic         buffer_filled;
  logic         read_permitted;
  logic         drain_done;
  logic         ack_rise;
  logic         discard_step;
  logic         load;
  logic         output_clk;
  logic         output_valid;
  logic [263:0] output_flit;

  // rx_rst never clears the write pointer directly, because the core may still be reading behind it. Instead
  // flush_request rises on the second cycle of rx_rst, once any earlier flush_ack has fallen. The core reads until
  // the buffer is empty (or at once after core_rst has discarded it), then raises flush_ack with its read pointer at
  // zero. The write side zeroes its pointer on flush_ack and drops flush_request two edges later, so the core never
  // takes the old write pointer for a new one, and the core drops flush_ack when the request falls. Writes stay
  // off for the whole of rx_rst, and after it until the pointer is zero if the flush has not finished by then.

  // Check for room one lap ahead
  assign write_full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // Accept non-idle flits outside reset and handshake
  assign write_allowed = !rx_rst && (!flush_request || pointer_zeroed);
  assign write_accept = wr_valid && write_allowed && !write_full;

  // Advance or zero the write pointer
  assign zero_pointer = flush_request && flush_ack_synced && (rx_rst || !pointer_zeroed);
  assign write_pointer_next = zero_pointer ? 4'd0 : write_pointer + {3'd0, write_accept};

  always_ff @(posedge rx_fclk) begin
    write_pointer   <= write_pointer_next;
    write_gray      <= write_pointer_next ^ (write_pointer_next >> 1);
    rx_rst_previous <= rx_rst;
    flush_request   <= (rx_rst && (flush_request || (rx_rst_previous && !flush_ack_synced)))
                       || (flush_request && !pointer_zeroed);
    pointer_zeroed  <= flush_request && flush_ack_synced && (write_gray == 4'd0);
  end

  // Clock each word only when it is written. The gates stay closed in reset, so unread flits survive rx_rst.
  for (genvar word = 0; word < 8; word++) begin : g_word
    logic         word_clk;
    logic [263:0] word_register;

    hfg_clock_gate u_gate (
      .clk         (rx_fclk),
      .enable      (write_accept && (write_pointer[2:0] == word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_register <= wr_flit;
    end

    assign storage[word] = word_register;
  end

  // Cross pointers and handshake
  hfg_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  hfg_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .async_in (flush_request),
    .sync_out (flush_request_synced)
  );

  hfg_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk      (rx_fclk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  hfg_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (rx_fclk),
    .async_in (flush_ack),
    .sync_out (flush_ack_synced)
  );

  // Decide what the read side does this cycle
  assign buffer_filled = read_gray != write_gray_synced;
  assign read_permitted = !core_rst && !flush_ack && !flushed && !discarding;
  assign load = read_permitted && buffer_filled && (!output_valid || rd_ready);
  assign drain_done = !discarding && !buffer_filled;
  assign ack_rise = !core_rst && flush_request_synced && !flush_ack && (flushed || drain_done);

  // On core_rst alone the read pointer steps one entry per cycle up to the synchronized write pointer, so queued
  // flits are dropped even with rx_fclk stopped and the write side sees only single Gray steps.
  assign discard_step = discarding && (read_gray != discard_target);

  // Advance or zero the read pointer
  always_comb begin
    read_pointer_next = read_pointer;
    if ((core_rst && flush_request_synced) || ack_rise) begin
      read_pointer_next = 4'd0;
    end else if (discard_step || load) begin
      read_pointer_next = read_pointer + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_pointer <= read_pointer_next;
    read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    flush_ack    <= !core_rst && flush_request_synced && (flush_ack || flushed || drain_done);
    flushed      <= core_rst && flush_request_synced;
    if (core_rst) begin
      discarding     <= !flush_request_synced;
      discard_target <= write_gray_synced;
    end else begin
      discarding <= discard_step;
    end
  end

  // Register the head flit
  hfg_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (load || core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (core_rst) begin
      output_flit <= '0;
    end else begin
      output_flit <= storage[read_pointer[2:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (rd_ready) begin
      output_valid <= 1'b0;
    end
  end

  assign rd_valid = output_valid && !core_rst;
  assign rd_flit = output_flit;
  assign rx_in_reset = flush_request_synced || flush_ack;

endmodule
