// Age of the taps in every pass total that the peak search takes, for mutant 20.
module mutant_20_check (
  input logic        clk,
  input logic        rst,
  input logic        read_pending,     // tap store read register loads at the next edge
  input logic        load_busy,        // the rotator takes FFT load points instead of taps
  input logic        restart,          // lane 0; every lane has its own copy of the same flop
  input logic        snap_valid,
  input logic        search_start,
  input logic        load_start,

  // SEQUENCER, FOR THE LEMMAS
  input logic        running,
  input logic        prologue,
  input logic [7:0]  step,
  input logic        final_pass,
  input logic        final_group,
  input logic [10:0] lag,
  input logic [10:0] last_lag,
  input logic [1:0]  snap_ending,
  input logic        tap_valid,
  input logic [7:0]  tap_index
);

  // The proof runs the three region clocks as one. In a search every edge of clk_corr is
  // also an edge of clk_tap and clk_ring, because their requests contain the search's own.
  // The design's check that taps and loads never meet, which every bench run holds, is taken
  // as an assumption (prove_20.sby).

  // FRESH PRODUCTS
  // A lane product in cycle c comes from the broadcast copy of c - 1, the rounded value of
  // c - 2, the partial sums of c - 3, the rotator input of c - 4 and the tap store read
  // register of c - 5, taken as a tap when load_busy was low in c - 5. The read register
  // holds the macro's answer to a request of this copy when read_pending was high in c - 6.
  // The mutant reads the macro in every cycle, so its read register differs only where it
  // holds an old word here. Such a product must never reach a pass total that is snapped.
  logic [7:1] pending_history;
  logic [6:1] busy_history;
  logic       fresh;
  logic       clean = 1'b0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    pending_history <= {pending_history[6:1], read_pending};
    busy_history <= {busy_history[5:1], load_busy};
  end

`ifdef LATE_TAP
  assign fresh = pending_history[7] && !busy_history[6];
`else
  assign fresh = pending_history[6] && !busy_history[5];
`endif

  // clean: every product added since the last restart was fresh
  always_ff @(posedge clk) begin
    clean <= restart ? fresh : clean && fresh;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The window controller starts a search only after the last search and load have ended, and
  // a load only after the search. The sequencer runs within the search (search_busy), and the
  // last snapshot tag leaves it at least six cycles before the next search_start, which gives
  // the weaker form assumed here.
  always_comb begin
    if (!reset_seen)
      assume (rst);
    if (search_start)
      assume (!running && snap_ending == 2'b00 && !load_busy);
    if (load_start)
      assume (!running && !search_start);
    if (reset_seen && !rst && snap_valid) begin
      assert (restart);
      assert (clean);
    end
    cover (reset_seen && !rst && snap_valid);
  end

  // LEMMAS
  // Facts of the sequencer that make the check inductive. They are proved with it. The group
  // of eight lags is that of 16 lanes.
  logic counted;

  assign counted = running && !prologue
                && (step >= 8'd2 || (step == 8'd0 && snap_ending[0]) || (step == 8'd1 && snap_ending[1]));

  always_comb begin
    if (reset_seen) begin
      assert (!running || !load_busy);
      assert (running || !tap_valid);
      assert (!(running && prologue) || step >= 8'd239);
      assert (!tap_valid || tap_index == step + 8'd7);
      assert (!(running && prologue) || tap_valid == (step >= 8'd249));
      assert (!(running && !prologue) || tap_valid == !(final_pass && step >= 8'd249));
      assert (!snap_ending[0] || step == 8'd0);
      assert (!(snap_ending[1] && running) || step == 8'd1);
      assert (!(snap_ending[1] && !running) || step == 8'd0);
      assert (!(running && step != 8'd0 && !(prologue && step == 8'd239))
              || final_group == (12'(lag) + 12'd8 > 12'(last_lag)));
      assert (!counted || clean);
      assert (running || !snap_ending[0] || clean);
      assert (running || !snap_ending[1] || clean);
    end
  end

endmodule

bind search_engine mutant_20_check mutant_20 (
  .clk          (clk_corr),
  .rst          (rst),
  .read_pending (taps.read_pending),
  .load_busy    (load_busy),
  .restart      (lanes[0].correlator.restart),
  .snap_valid   (snap_valid),
  .search_start (search_start),
  .load_start   (load_start),
  .running      (sequencer.running),
  .prologue     (sequencer.prologue),
  .step         (sequencer.step),
  .final_pass   (sequencer.final_pass),
  .final_group  (sequencer.final_group),
  .lag          (sequencer.lag),
  .last_lag     (sequencer.last_lag),
  .snap_ending  (sequencer.snap_ending),
  .tap_valid    (tap_valid),
  .tap_index    (tap_index)
);
