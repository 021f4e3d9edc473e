// Control and status registers

module hfg_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // Address bits 1:0 and data bits above the widest writable field are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        ev_forward,
  input  logic        ev_snoop,
  input  logic        ev_tracker_hit,
  input  logic        ev_writeback,
  input  logic [2:0]  ev_protocol_errors,
  input  logic [4:0]  err_set,
  input  logic        status_ready,
  input  logic        status_recovery,
  input  logic        status_host_init,
  input  logic        status_rx_in_reset,
  input  logic [5:0]  status_tracker_used,
  input  logic [6:0]  status_ift_used,
  input  logic        ift_read_done,
  input  logic [83:0] ift_read_data,

  output logic [3:0]  credit_batch,
  output logic        ift_read_start,
  output logic [5:0]  ift_index
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFIER = 32'h4846_4701;

  // Word addresses, byte address bits 11:2
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR = 10'h002;
  localparam logic [9:0] WORD_CONFIG = 10'h003;
  localparam logic [9:0] WORD_FORWARDS = 10'h004;
  localparam logic [9:0] WORD_SNOOPS = 10'h005;
  localparam logic [9:0] WORD_TRACKER_HITS = 10'h006;
  localparam logic [9:0] WORD_WRITEBACKS = 10'h007;
  localparam logic [9:0] WORD_PROTOCOL_ERRORS = 10'h008;
  localparam logic [9:0] WORD_IFT_INDEX = 10'h010;
  localparam logic [9:0] WORD_IFT_DATA0 = 10'h011;
  localparam logic [9:0] WORD_IFT_DATA1 = 10'h012;
  localparam logic [9:0] WORD_IFT_DATA2 = 10'h013;

  // Write channel
  logic        write_address_accept;
  logic        write_data_accept;
  logic        write_address_held;
  logic        write_data_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_execute;
  logic        write_response_next;
  logic        write_address_clk;
  logic        write_data_clk;
  logic [9:0]  write_word;
  logic [5:0]  write_data;
  logic        write_first_byte;
  logic        write_any_byte;
  logic        write_mapped;
  logic        config_clk;
  logic [4:0]  counter_clear;
  logic [4:0]  error_clear;

  // Read channel
  logic        read_address_accept;
  logic        read_address_held;
  logic        read_response_next;
  logic        read_address_clk;
  logic        read_data_clk;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  // Core side
  logic        statistics_reset;
  logic [4:0][2:0] increments;
  logic [4:0]  counter_clear_seen;
  logic [4:0]  counter_clear_first;
  logic [31:0] counter [5];
  logic [4:0]  error_clear_seen;
  logic [4:0]  error_clear_first;
  logic [4:0]  error_flags;
  logic        ift_clk;
  logic [83:0] ift_data;
  logic        ift_valid;

  // Accept one write address and one write data beat, in either order
  assign write_address_accept = axi_awvalid && axi_awready;
  assign write_data_accept = axi_wvalid && axi_wready;
  assign write_execute = write_address_held && write_data_held;

  assign write_address_held_next = !cfg_rst && (write_address_accept || (write_address_held && !write_execute));
  assign write_data_held_next = !cfg_rst && (write_data_accept || (write_data_held && !write_execute));
  assign write_response_next = !cfg_rst && (write_execute || (axi_bvalid && !axi_bready));

  always_ff @(posedge cfg_clk) begin
    write_address_held <= write_address_held_next;
    write_data_held    <= write_data_held_next;
    axi_awready        <= !cfg_rst && !write_address_held_next && !write_response_next;
    axi_wready         <= !cfg_rst && !write_data_held_next && !write_response_next;
    axi_bvalid         <= write_response_next;
  end

  hfg_clock_gate u_write_address_gate (
    .clk         (cfg_clk),
    .enable      (write_address_accept || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (cfg_rst) begin
      write_word <= '0;
    end else begin
      write_word <= axi_awaddr[11:2];
    end
  end

  hfg_clock_gate u_write_data_gate (
    .clk         (cfg_clk),
    .enable      (write_data_accept || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (cfg_rst) begin
      write_data       <= '0;
      write_first_byte <= 1'b0;
      write_any_byte   <= 1'b0;
    end else begin
      write_data       <= axi_wdata[5:0];
      write_first_byte <= axi_wstrb[0];
      write_any_byte   <= |axi_wstrb;
    end
  end

  // Answer the write
  assign write_mapped = (write_word <= WORD_PROTOCOL_ERRORS)
                        || ((write_word >= WORD_IFT_INDEX) && (write_word <= WORD_IFT_DATA2));

  hfg_clock_gate u_config_gate (
    .clk         (cfg_clk),
    .enable      (write_execute || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Update the control fields, byte 0 only
  always_ff @(posedge config_clk) begin
    if (cfg_rst) begin
      axi_bresp    <= RESPONSE_OKAY;
      credit_batch <= 4'd2;
      ift_index    <= 6'd0;
    end else begin
      axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      if ((write_word == WORD_CONFIG) && write_first_byte) begin
        credit_batch <= write_data[3:0];
      end
      if ((write_word == WORD_IFT_INDEX) && write_first_byte) begin
        ift_index <= write_data[5:0];
      end
    end
  end

  // Pulse the write side effects for one cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ift_read_start <= 1'b0;
      error_clear    <= '0;
      counter_clear  <= '0;
    end else begin
      ift_read_start <= write_execute && (write_word == WORD_IFT_INDEX) && write_first_byte;
      error_clear    <= (write_execute && (write_word == WORD_ERROR) && write_first_byte) ? write_data[4:0] : 5'd0;
      for (int index = 0; index < 5; index++) begin
        counter_clear[index] <= write_execute && (write_word == WORD_FORWARDS + 10'(index)) && write_any_byte;
      end
    end
  end

  // Accept one read address and answer in the next cycle
  assign read_address_accept = axi_arvalid && axi_arready;
  assign read_response_next = !cfg_rst && (read_address_held || (axi_rvalid && !axi_rready));

  always_ff @(posedge cfg_clk) begin
    read_address_held <= !cfg_rst && read_address_accept;
    axi_arready       <= !cfg_rst && !read_address_accept && !read_address_held && !read_response_next;
    axi_rvalid        <= read_response_next;
  end

  hfg_clock_gate u_read_address_gate (
    .clk         (cfg_clk),
    .enable      (read_address_accept || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (cfg_rst) begin
      read_word <= '0;
    end else begin
      read_word <= axi_araddr[11:2];
    end
  end

  // Select the register. Core-side values are sampled directly because the clocks are synchronous.
  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:              read_value = IDENTIFIER;
      WORD_STATUS:          read_value = {9'd0, status_ift_used, 2'd0, status_tracker_used, 4'd0,
                                          status_rx_in_reset, status_host_init, status_recovery, status_ready};
      WORD_ERROR:           read_value = {27'd0, error_flags};
      WORD_CONFIG:          read_value = {28'd0, credit_batch};
      WORD_FORWARDS:        read_value = counter[0];
      WORD_SNOOPS:          read_value = counter[1];
      WORD_TRACKER_HITS:    read_value = counter[2];
      WORD_WRITEBACKS:      read_value = counter[3];
      WORD_PROTOCOL_ERRORS: read_value = counter[4];
      WORD_IFT_INDEX:       read_value = {26'd0, ift_index};
      WORD_IFT_DATA0:       read_value = {ift_valid, 3'd0, ift_data[27:0]};
      WORD_IFT_DATA1:       read_value = {4'd0, ift_data[55:28]};
      WORD_IFT_DATA2:       read_value = {4'd0, ift_data[83:56]};
      default:              read_mapped = 1'b0;
    endcase
  end

  hfg_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_address_held || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (cfg_rst) begin
      axi_rdata <= '0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      axi_rdata <= read_value;
      axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // Act on the first core cycle of each clear pulse, so that an event in the second one is kept
  always_ff @(posedge core_clk) begin
    counter_clear_seen <= counter_clear;
    error_clear_seen   <= error_clear;
  end

  assign counter_clear_first = counter_clear & ~counter_clear_seen;
  assign error_clear_first = error_clear & ~error_clear_seen;

  // Count events. Either reset clears the counters and the error flags.
  assign statistics_reset = cfg_rst || core_rst;
  assign increments = {ev_protocol_errors, {2'd0, ev_writeback}, {2'd0, ev_tracker_hit}, {2'd0, ev_snoop},
                       {2'd0, ev_forward}};

  // Split each counter into two 16-bit halves, each behind its own clock gate. A flag beside the low half
  // holds low bits 15:3 all ones, so the carry into the high half comes from flops and the three-bit
  // increment alone. Both halves step at the same edge, so a read never sees a torn value.
  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic        clear;
    logic [3:0]  low_sum;
    logic        carry;
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic        low_top_full;
    logic [15:0] high;

    assign clear = counter_clear_first[index];
    assign low_sum = {1'b0, low[2:0]} + {1'b0, increments[index]};
    assign carry = low_top_full && low_sum[3];

    hfg_clock_gate u_low_gate (
      .clk         (core_clk),
      .enable      ((increments[index] != 3'd0) || clear || statistics_reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    // Select the incremented upper bits by the carry out of bits 2:0, which keeps the increment off the chain
    always_ff @(posedge low_clk) begin
      if (statistics_reset) begin
        low          <= '0;
        low_top_full <= 1'b0;
      end else if (clear) begin
        low          <= {13'd0, increments[index]};
        low_top_full <= 1'b0;
      end else begin
        low          <= {low_sum[3] ? low[15:3] + 13'd1 : low[15:3], low_sum[2:0]};
        low_top_full <= low_sum[3] ? (low[15:3] == 13'h1FFE) : (low[15:3] == 13'h1FFF);
      end
    end

    hfg_clock_gate u_high_gate (
      .clk         (core_clk),
      .enable      (carry || clear || statistics_reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    // Step the high half on each carry, the only other reason for its gate to open
    always_ff @(posedge high_clk) begin
      if (statistics_reset || clear) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counter[index] = {high, low};
  end

  // Hold error flags until cleared, a new error winning over the clear
  always_ff @(posedge core_clk) begin
    if (statistics_reset) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear_first) | err_set;
    end
  end

  // Hold the last in-flight table entry read
  hfg_clock_gate u_ift_gate (
    .clk         (core_clk),
    .enable      (ift_read_done || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (ift_clk)
  );

  always_ff @(posedge ift_clk) begin
    if (cfg_rst) begin
      ift_data <= '0;
    end else begin
      ift_data <= ift_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      ift_valid <= 1'b0;
    end else if (ift_read_done && !core_rst) begin
      ift_valid <= 1'b1;
    end else if (ift_read_start) begin
      ift_valid <= 1'b0;
    end
  end

endmodule
