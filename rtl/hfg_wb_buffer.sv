// Writeback buffer

module hfg_wb_buffer
  import hfg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Line from the east staging register
  input  logic                      line_valid,
  input  logic [4:0]                line_slot,
  input  logic [LINE_DATA_BITS-1:0] line_data,
  output logic                      line_ready,

  // TX reads, one row a cycle
  input  logic                      read,
  input  logic                      sequence_read,
  input  logic                      read_waiting,
  input  logic [5:0]                read_row,
  output logic [HALF_LINE_BITS-1:0] read_data,

  output logic                      written_valid,
  output logic [4:0]                written_slot,
  output logic                      active
);

  logic                      held;
  logic                      high_half;
  logic                      data_high;
  logic                      written;
  logic [4:0]                held_slot;
  logic [LINE_DATA_BITS-1:0] held_data;
  logic                      write;
  logic                      load;
  logic                      control_clk;
  logic                      data_clk;
  logic                      sram_clk;

  // Write the staged line as rows 2s and 2s+1 in cycles without a TX read. TX starts a read of its own only
  // while a response from this buffer waits, so the write also waits then, and the reads of a sequence that
  // TX planned a cycle earlier are the only others it meets. TX learns of the written line a cycle later,
  // which keeps its own read decision off its writeback queue.
  assign write = held && !sequence_read && !read_waiting;
  assign written = write && high_half;
  assign line_ready = !held || written;
  assign load = line_valid && line_ready;
  assign active = held || written_valid;

  hfg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst || load || active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Keep a copy of the half flag for the write data select, which has a fan-out of its own
  always_ff @(posedge control_clk) begin
    if (rst) begin
      held          <= 1'b0;
      high_half     <= 1'b0;
      data_high     <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      held          <= load || (held && !written);
      high_half     <= !load && (high_half || write);
      data_high     <= !load && (high_half || write);
      written_valid <= written;
    end
  end

  always_ff @(posedge control_clk) begin
    if (load) begin
      held_slot <= line_slot;
    end
    if (written) begin
      written_slot <= held_slot;
    end
  end

  // Stage the line at the west end of its crossing
  hfg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= line_data;
  end

  // Share the single port between TX reads and the staged writes
  hfg_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (rst || read || write),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  hfg_sram_line u_sram (
    .clk   (sram_clk),
    .ce    (read || write),
    .we    (write),
    .addr  (read ? read_row : {held_slot, high_half}),
    .wdata (data_high ? held_data[LINE_DATA_BITS-1:HALF_LINE_BITS] : held_data[HALF_LINE_BITS-1:0]),
    .rdata (read_data)
  );

endmodule
