// Forecourt-HFG testbench definitions

package hfg_tb_pkg;

  // RX slot kinds
  localparam logic [1:0] RX_IDLE = 2'b00;
  localparam logic [1:0] RX_FORWARD = 2'b01;
  localparam logic [1:0] RX_HOME = 2'b10;
  localparam logic [1:0] RX_CREDIT = 2'b11;

  // Forward opcodes, also used on snpreq_data
  localparam logic [1:0] OP_RDSHARED = 2'b00;
  localparam logic [1:0] OP_RDOWN = 2'b01;
  localparam logic [1:0] OP_INV = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  // Home response types
  localparam logic [2:0] HOME_GNTS = 3'b000;
  localparam logic [2:0] HOME_GNTE = 3'b001;
  localparam logic [2:0] HOME_WBACK = 3'b010;

  // Credit message types
  localparam logic [3:0] CREDIT_RETURN = 4'h0;
  localparam logic [3:0] CREDIT_INIT = 4'h1;

  // TX flit kinds
  localparam logic [1:0] FLIT_IDLE = 2'b00;
  localparam logic [1:0] FLIT_MESSAGE = 2'b01;
  localparam logic [1:0] FLIT_RESPONSE = 2'b10;
  localparam logic [1:0] FLIT_WRITEBACK = 2'b11;

  // TX message types
  localparam logic [3:0] TX_EMPTY = 4'h0;
  localparam logic [3:0] TX_COMPLETION = 4'h1;
  localparam logic [3:0] TX_CREDIT_RETURN = 4'h2;
  localparam logic [3:0] TX_CREDIT_INIT = 4'h3;
  localparam logic [3:0] TX_WB_HEADER = 4'h4;

  // Completion report types on cmp_data
  localparam logic [3:0] CMP_WB_DONE = 4'h1;
  localparam logic [3:0] CMP_GRANT_INSTALLED = 4'h2;
  localparam logic [3:0] CMP_GRANT_REFUSED = 4'h3;
  localparam logic [3:0] CMP_RESET_DONE = 4'h4;

  // Tag states
  localparam int STATE_SHARED = 1;
  localparam int STATE_EXCLUSIVE = 2;

  // Sizes
  localparam int QUEUE_CREDITS = 16;
  localparam int IFT_ENTRIES = 64;
  localparam longint SWEEP_CYCLES = 256;
  localparam int WAYS = 4;

  // CSR map
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_STATUS = 12'h004;
  localparam logic [11:0] CSR_ERROR = 12'h008;
  localparam logic [11:0] CSR_CONFIG = 12'h00C;
  localparam logic [11:0] CSR_FORWARDS = 12'h010;
  localparam logic [11:0] CSR_SNOOPS = 12'h014;
  localparam logic [11:0] CSR_TRACKER_HITS = 12'h018;
  localparam logic [11:0] CSR_WRITEBACKS = 12'h01C;
  localparam logic [11:0] CSR_PROTOCOL_ERRORS = 12'h020;
  localparam logic [11:0] CSR_IFT_INDEX = 12'h040;
  localparam logic [11:0] CSR_IFT_DATA0 = 12'h044;
  localparam logic [11:0] CSR_IFT_DATA1 = 12'h048;
  localparam logic [11:0] CSR_IFT_DATA2 = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h4846_4701;
  localparam int CREDIT_BATCH_RESET = 2;

  // ERROR bits
  localparam int ERROR_RESERVED = 0;
  localparam int ERROR_FULL_SET = 1;
  localparam int ERROR_BAD_WBACK = 2;
  localparam int ERROR_BAD_SNOOP = 3;
  localparam int ERROR_EARLY = 4;

  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // One RX slot
  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
  } rx_message_t;

  // Ownership requests from the device to home
  typedef struct {
    logic [9:0]  tag;
    logic [39:0] line;
    bit          exclusive;
  } grant_request_t;

  grant_request_t grant_requests[$];

  // Grants on their way through the gateway, by device tag, until the device takes their report
  grant_request_t grants_open[int];

  // Simulation state shared by every model
  real    period_ns = 0.941;
  longint cycle = 0;
  bit     failed = 0;
  longint progress_cycle = 0;

  function automatic string stamp();
    return $sformatf("%0.3f ns, cycle %0d", $realtime, cycle);
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", stamp(), text);
  endfunction

  // Stop at the first mismatch so that a failing run ends quickly
  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      $display("[%s] ERROR %s", stamp(), text);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void progress();
    progress_cycle = cycle;
  endfunction

  // Line address fields
  function automatic logic [1:0] bank_of(logic [39:0] line);
    return line[1:0];
  endfunction

  function automatic logic [9:0] set_of(logic [39:0] line);
    return line[9:0];
  endfunction

  function automatic logic [39:0] make_line(int bank, int row, logic [29:0] tag);
    return {tag, row[7:0], bank[1:0]};
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // RX message builders
  function automatic rx_message_t forward_message(logic [1:0] op, logic [9:0] tag, logic [11:0] requester,
                                                  logic [39:0] line);
    rx_message_t message;
    message.kind = RX_FORWARD;
    message.data = {op, tag, requester, line};
    return message;
  endfunction

  function automatic rx_message_t grant_message(bit exclusive, logic [9:0] tag, logic [39:0] line);
    rx_message_t message;
    message.kind = RX_HOME;
    message.data = '0;
    message.data[63:61] = exclusive ? HOME_GNTE : HOME_GNTS;
    message.data[57:48] = tag;
    message.data[39:0] = line;
    return message;
  endfunction

  function automatic rx_message_t wback_message(logic [4:0] id, logic [39:0] line);
    rx_message_t message;
    message.kind = RX_HOME;
    message.data = '0;
    message.data[63:61] = HOME_WBACK;
    message.data[44:40] = id;
    message.data[39:0] = line;
    return message;
  endfunction

  function automatic rx_message_t credit_message(logic [3:0] kind, logic [7:0] count);
    rx_message_t message;
    message.kind = RX_CREDIT;
    message.data = '0;
    message.data[63:60] = kind;
    message.data[7:0] = count;
    return message;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_RDSHARED: return "RdShared";
      OP_RDOWN: return "RdOwn";
      OP_INV: return "Inv";
      default: return "reserved";
    endcase
  endfunction

endpackage
