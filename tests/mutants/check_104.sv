// Arrival order of link_quality's RE pairs, on which mutant 104 of run 017 depends.
module mutant_104_check (
  input logic             clk,
  input logic             rst,
  input logic             bin_valid,
  input logic             tag_due,          // tag_valid[5], the bin due in this cycle
  input logic             arrival_valid,
  input logic             arrival_second,
  input logic             pair_complete
);

  // ARRIVAL ORDER
  // With no arrival in the cycle before a pair completes, the mutant loads descrambled in that
  // cycle. arrival_data and arrival_tag change only at an arrival, so that value is the one of
  // the last arrival, which must then be the first RE of the pair, the one first_held took.
  logic previous_arrival;
  logic first_waiting;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    previous_arrival <= arrival_valid;
    if (rst)
      first_waiting <= 1'b0;
    else if (arrival_valid)
      first_waiting <= !arrival_second;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The FFT returns each bin five cycles after the request register, which link_quality's own
  // check holds in every bench run.
  always_comb begin
    if (!reset_seen)
      assume (rst);
`ifndef ANY_BIN_TIME
    assume (bin_valid == tag_due);
`endif
    if (reset_seen && pair_complete) begin
      assert (!previous_arrival);
      assert (first_waiting);
    end
    cover (reset_seen && pair_complete && first_waiting);
  end

endmodule

bind link_quality mutant_104_check mutant_104 (
  .clk            (clk),
  .rst            (rst),
  .bin_valid      (bin_valid),
  .tag_due        (tag_valid[5]),
  .arrival_valid  (arrival_valid),
  .arrival_second (arrival_tag.second),
  .pair_complete  (pair_complete)
);
