// Port close synchronizer that holds a fall of the core's port release and acknowledges the close.
module close_sync (
  input  logic clk,
  input  logic open,        // asynchronous
  output logic close,
  output logic closed       // the port was cleared at the edge at which this rises
);

  logic [1:0] hold;         // reset synchronizer stages
  logic [1:0] stage;        // two-flop synchronizer

  // HOLD
  // A fall of open of any length is held until two edges after it ends.
  always_ff @(posedge clk or negedge open) begin
    if (!open)
      hold <= 2'b11;
    else
      hold <= {hold[0], 1'b0};
  end

  // SYNCHRONIZE
  always_ff @(posedge clk) begin
    stage <= {stage[0], hold[1]};
  end

  assign close = stage[1];

  // ACKNOWLEDGE
  // Every stage after the first must hold the close, so that a release on its way through them
  // drops the acknowledge two edges before it can reach the port. The first stage feeds only the
  // second, as a synchronizer's first stage must.
  always_ff @(posedge clk) begin
    closed <= hold[1] & stage[0] & stage[1];
  end

endmodule
