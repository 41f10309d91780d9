// Freshness of FFT bank 1's read register where it is used, for mutant 98 of run 017.
module mutant_98_check (
  input logic clk,
  input logic rst,
  input logic read_enable,      // bank 1
  input logic read_pending,     // bank 1
  input logic macro_valid,
  input logic data_valid,
  input logic bin_taken         // bin_pending[3] with bin_bank_data 1
);

  // FRESHNESS
  // The macro's read data changes only on an edge with read_enable high. current means that the
  // read register holds the macro's data of the cycle before, which is what the mutant's
  // register always holds. A read is taken as a change of data whatever it returns.
  logic read_last;
  logic current = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    read_last <= read_enable;
    current <= read_pending || (current && !read_last);
  end

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The self test moves the butterfly's use one cycle early, before the read register is loaded.
  logic butterfly_use;

`ifdef EARLY_USE
  assign butterfly_use = macro_valid;
`else
  assign butterfly_use = data_valid;
`endif

  always_comb begin
    if (!reset_seen)
      assume (rst);
    if (reset_seen && (butterfly_use || bin_taken))
      assert (current);
    cover (reset_seen && butterfly_use);
  end

endmodule

bind fft_unit mutant_98_check mutant_98 (
  .clk          (clk),
  .rst          (rst),
  .read_enable  (read_enable[1]),
  .read_pending (banks[1].bank.read_pending),
  .macro_valid  (macro_valid),
  .data_valid   (data_valid),
  .bin_taken    (bin_pending[3] && bin_bank_data == 2'd1)
);
