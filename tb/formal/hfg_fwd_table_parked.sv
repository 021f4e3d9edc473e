// Parked answer hold proof

// Check every cycle in the proof, and between clock edges in a simulation, where the table's signals have settled
`ifdef FORMAL
`define PARKED_CHECK always_comb
`else
`define PARKED_CHECK always @(negedge clk)
`endif

module hfg_fwd_table_parked_check
  import hfg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   free_valid,
  input  logic [5:0]             free_index,
  input  logic                   allocate,
  input  logic                   decide_valid,
  input  logic [5:0]             decide_entry,
  input  logic                   decide_snoop,
  input  logic                   decide_from_wb,
  input  logic                   answer_valid,
  input  logic [5:0]             answer_entry,
  input  logic                   answer_present,
  input  logic [IFT_ENTRIES-1:0] snoop_outstanding,
  input  logic                   written_valid,
  input  logic [5:0]             written_entry,
  input  logic                   absent_valid,
  input  logic [5:0]             absent_entry,
  input  logic                   absent_take,
  input  logic [IFT_ENTRIES-1:0] data_ready,
  input  logic [5:0]             pick_entry,
  input  logic                   take_valid,
  input  logic [3:0]             release_valid,
  input  logic [3:0][5:0]        release_entry,
  input  logic                   data_release,
  input  logic [5:0]             data_release_entry
);

  logic                   started = 1'b0;
  logic                   l1_valid;
  logic                   l1_absent;
  logic [5:0]             l1_entry;
  logic                   l2_valid;
  logic                   l2_absent;
  logic [5:0]             l2_entry;
  logic [IFT_ENTRIES-1:0] line_pending;
  logic [IFT_ENTRIES-1:0] completion_pending;
  logic [IFT_ENTRIES-1:0] data_taken;

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Follow each forward and absent answer from L0 to its decision in L2
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= allocate || absent_take;
      l2_valid <= l1_valid;
    end
    l1_absent <= absent_take;
    l1_entry <= absent_take ? absent_entry : free_index;
    l2_absent <= l1_absent;
    l2_entry <= l1_entry;
  end

  // Follow the answers that each entry owes to TX
  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_owed
    logic present_here;
    logic written_here;
    logic completion_here;
    logic released_here;
    logic taken_here;
    logic allocated_here;

    assign present_here = answer_valid && answer_present && (answer_entry == 6'(entry)) && snoop_outstanding[entry];
    assign written_here = written_valid && (written_entry == 6'(entry));
    assign completion_here = decide_valid && (decide_entry == 6'(entry)) && !decide_snoop && !decide_from_wb;
    assign released_here = (release_valid[0] && (release_entry[0] == 6'(entry)))
                           || (release_valid[1] && (release_entry[1] == 6'(entry)))
                           || (release_valid[2] && (release_entry[2] == 6'(entry)))
                           || (release_valid[3] && (release_entry[3] == 6'(entry)));
    assign taken_here = take_valid && (pick_entry == 6'(entry));
    assign allocated_here = allocate && (free_index == 6'(entry));

    always_ff @(posedge clk) begin
      if (rst) begin
        line_pending[entry]       <= 1'b0;
        completion_pending[entry] <= 1'b0;
        data_taken[entry]         <= 1'b0;
      end else begin
        line_pending[entry]       <= present_here || (line_pending[entry] && !written_here);
        completion_pending[entry] <= completion_here || (completion_pending[entry] && !released_here);
        data_taken[entry]         <= taken_here || (data_taken[entry] && !allocated_here);
      end
    end
  end

  // Keep the neighbours to the rules of the lookup pipeline, the snoop answers and the TX scheduler
  `PARKED_CHECK begin
    assume (started || rst);
`ifndef SCAN_OPEN
    assume (!scan_en);
`endif
    if (!rst) begin
      assume (!allocate || free_valid);
      assume (!absent_take || absent_valid);
      assume (!(allocate && absent_take));
      assume (!decide_valid || (l2_valid && (decide_entry == l2_entry)));
      assume (!(decide_valid && decide_snoop && decide_from_wb));
      assume (!(decide_valid && l2_absent && decide_snoop));
      assume (!written_valid || line_pending[written_entry]);
      assume (!take_valid || data_ready[pick_entry]);
      for (int lane = 0; lane < 4; lane++) begin
        assume (!release_valid[lane] || completion_pending[release_entry[lane]]);
      end
      assume (!data_release || data_taken[data_release_entry]);
    end
  end

  // Hold the free list and the read of parked answers to one entry each
  `PARKED_CHECK begin
    if (!rst) begin
      assert (!hfg_fwd_table.offer_valid
              || ((hfg_fwd_table.offered != '0)
                  && ((hfg_fwd_table.offered & (hfg_fwd_table.offered - 1'b1)) == '0)
                  && ((hfg_fwd_table.offered & hfg_fwd_table.busy) == '0)
                  && !(hfg_fwd_table.taken && (hfg_fwd_table.taken_onehot == hfg_fwd_table.offered))));
      assert (hfg_fwd_table.taken == (l1_valid && !l1_absent));
      assert (!hfg_fwd_table.taken || (hfg_fwd_table.taken_onehot == (IFT_ENTRIES'(1) << l1_entry)));
      assert (!hfg_fwd_table.parked_valid
              || ((hfg_fwd_table.parked_onehot == (IFT_ENTRIES'(1) << hfg_fwd_table.parked_entry))
                  && hfg_fwd_table.parked[hfg_fwd_table.parked_entry]));
      assert (!(hfg_fwd_table.absent_in_flight && absent_valid));
    end
  end

  // Keep each entry in one step of its life at a time, every step after L1 on a busy entry
  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_life
    logic [12:0] steps;

    assign steps = {l1_valid && !l1_absent && (l1_entry == 6'(entry)),
                    l2_valid && !l2_absent && (l2_entry == 6'(entry)),
                    snoop_outstanding[entry],
                    line_pending[entry],
                    hfg_fwd_table.parked[entry],
                    hfg_fwd_table.absent_in_flight && (hfg_fwd_table.absent_read_entry == 6'(entry)),
                    absent_valid && (absent_entry == 6'(entry)),
                    l1_valid && l1_absent && (l1_entry == 6'(entry)),
                    l2_valid && l2_absent && (l2_entry == 6'(entry)),
                    data_ready[entry],
                    hfg_fwd_table.g_entry[entry].entry_waiting,
                    data_taken[entry] && hfg_fwd_table.busy[entry],
                    completion_pending[entry]};

    `PARKED_CHECK begin
      if (!rst) begin
        assert ((steps & (steps - 1'b1)) == '0);
        assert ((steps[11:0] == '0) || hfg_fwd_table.busy[entry]);
      end
    end
  end

  // Check that an entry's clock never runs while its answer is parked, other than for the table read that
  // takes the answer, so the hold term of the parked flag is zero at every edge that the flag sees
  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_entry_check
    logic events;
    logic hold;

    assign events = hfg_fwd_table.g_entry[entry].allocate_here || hfg_fwd_table.g_entry[entry].decide_here
                    || hfg_fwd_table.g_entry[entry].answer_here || hfg_fwd_table.g_entry[entry].read_here
                    || hfg_fwd_table.g_entry[entry].written_here || hfg_fwd_table.g_entry[entry].wake_here
                    || hfg_fwd_table.g_entry[entry].start_here || hfg_fwd_table.g_entry[entry].release_here;
    assign hold = hfg_fwd_table.g_entry[entry].entry_parked && !hfg_fwd_table.g_entry[entry].read_here;

    `PARKED_CHECK begin
      if (!rst && (events || scan_en)) begin
        assert (!hold);
      end
    end
  end

  // Show that an answer can park and be read
  `PARKED_CHECK begin
    cover (!rst && hfg_fwd_table.g_entry[0].entry_parked && hfg_fwd_table.g_entry[0].read_here);
  end

endmodule

bind hfg_fwd_table hfg_fwd_table_parked_check u_parked_check (.*);

`undef PARKED_CHECK
