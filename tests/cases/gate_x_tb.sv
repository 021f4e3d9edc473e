// Four-state workload run of the netlist

module gate_x_tb;

  localparam int RESET_EDGES = 8;
  localparam int SHOWN = 10;

  hfg_tb bench ();

  // Hold the epoch flop's D input low until core_rst_n first rises. The flop has no reset, and its clock
  // runs throughout a core reset, so it leaves the reset with a known epoch.
  initial begin
    if (!$test$plusargs("no_epoch_init")) begin
      force bench.dut.\u_snoop_if.epoch$_DFFE_PP_ .D = 1'b0;
      wait (bench.dut.core_rst_n === 1'b1);
      release bench.dut.\u_snoop_if.epoch$_DFFE_PP_ .D;
    end else begin
      $display("GATEX epoch flop left uninitialized");
    end
  end

  // Count the edges of each clock with its reset asserted
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int rx_reset_edges = 0;
  always @(posedge bench.core_clk) if (bench.core_rst_n === 1'b0) core_reset_edges++;
  always @(posedge bench.cfg_clk) if (bench.cfg_rst_n === 1'b0) cfg_reset_edges++;
  always @(posedge bench.rx_fclk) if (bench.rx_rst_n === 1'b0) rx_reset_edges++;

  bit checking = 1'b0;
  longint cycles = 0;
  longint samples = 0;
  longint unknown = 0;
  int unknown_by_port[string];
  realtime first_by_port[string];

  task automatic check_port(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_by_port.exists(name)) begin
        unknown_by_port[name] = 0;
        first_by_port[name] = $realtime;
      end
      unknown_by_port[name]++;
      if (unknown <= SHOWN)
        $display("GATEX unknown %s = %h at %0.3f ns, cycle %0d", name, value, $realtime, hfg_tb_pkg::cycle);
    end
  endtask

  // Sample every output in the middle of each core cycle once all three resets have acted
  always @(negedge bench.core_clk) begin
    if (!checking && core_reset_edges >= RESET_EDGES && cfg_reset_edges >= RESET_EDGES &&
        rx_reset_edges >= RESET_EDGES) begin
      checking = 1'b1;
      $display("GATEX sampling from %0.3f ns", $realtime);
    end
    if (checking) begin
      cycles++;
      check_port("tx_fclk", bench.dut.tx_fclk);
      check_port("scan_out", bench.dut.scan_out);
      check_port("tx_lane0_data", bench.dut.tx_lane0_data);
      check_port("tx_lane0_ctl", bench.dut.tx_lane0_ctl);
      check_port("tx_lane1_data", bench.dut.tx_lane1_data);
      check_port("tx_lane1_ctl", bench.dut.tx_lane1_ctl);
      check_port("tx_lane2_data", bench.dut.tx_lane2_data);
      check_port("tx_lane2_ctl", bench.dut.tx_lane2_ctl);
      check_port("tx_lane3_data", bench.dut.tx_lane3_data);
      check_port("tx_lane3_ctl", bench.dut.tx_lane3_ctl);
      check_port("snpreq_valid", bench.dut.snpreq_valid);
      check_port("snpreq_data", bench.dut.snpreq_data);
      check_port("snprsp_ready", bench.dut.snprsp_ready);
      check_port("wb_ready", bench.dut.wb_ready);
      check_port("cmp_valid", bench.dut.cmp_valid);
      check_port("cmp_data", bench.dut.cmp_data);
      check_port("axi_awready", bench.dut.axi_awready);
      check_port("axi_wready", bench.dut.axi_wready);
      check_port("axi_bvalid", bench.dut.axi_bvalid);
      check_port("axi_bresp", bench.dut.axi_bresp);
      check_port("axi_arready", bench.dut.axi_arready);
      check_port("axi_rvalid", bench.dut.axi_rvalid);
      check_port("axi_rdata", bench.dut.axi_rdata);
      check_port("axi_rresp", bench.dut.axi_rresp);
    end
  end

  final begin
    foreach (unknown_by_port[name])
      $display("GATEX port %s unknown in %0d cycles from %0.3f ns", name, unknown_by_port[name], first_by_port[name]);
    $display("GATEX checked %0d cycles, %0d samples, %0d unknown", cycles, samples, unknown);
  end

endmodule
