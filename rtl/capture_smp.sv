// Sample side of the capture, which raises smp_rf_on and pushes the samples taken.
module capture_smp (
  input  logic        smp_clk,
  input  logic        smp_reset,
  input  logic        core_reset,     // synchronized copy of the core reset pin
  input  logic        rf_on_clear,    // asynchronous copy of the sample reset
  input  logic        request,        // from the core, asynchronous
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_rf_on,
  output logic        rf_on_echo,     // request or smp_rf_on still high

  // SAMPLE FIFO
  output logic        push,
  output logic [64:0] push_data,
  input  logic [3:0]  fifo_level
);

  logic request_seen;
  logic closed;
  logic first_pending;

  bit_sync request_sync (
    .clk(smp_clk),
    .d  (request),
    .q  (request_seen)
  );

  // A sample reset blocks the push the moment it is asserted, as the port rule asks. The write
  // pointers are cleared two edges later, so an assertion at an edge that leaves them apart is
  // repaired before the next push. A core reset acts only through smp_rf_on.
  assign closed = smp_reset | core_reset;
  assign push = smp_valid & smp_rf_on & !smp_reset & (fifo_level != 4'd8);

  // Bit 64 marks sample 0 of a wake-up
  assign push_data = {first_pending, smp_data};

  always_ff @(posedge smp_clk or posedge rf_on_clear) begin
    if (rf_on_clear)
      smp_rf_on <= 1'b0;
    else if (closed)
      smp_rf_on <= 1'b0;
    else
      smp_rf_on <= request_seen;
  end

  // ECHO
  // smp_rf_on can rise once more when a close ends while the request's fall is still in the
  // synchronizer, so the core waits for both to be low here.
  always_ff @(posedge smp_clk) begin
    rf_on_echo <= request_seen | smp_rf_on;
  end

  always_ff @(posedge smp_clk) begin
    if (closed) begin
      first_pending <= 1'b0;
    end else begin
      if (request_seen && !smp_rf_on)
        first_pending <= 1'b1;
      else if (push)
        first_pending <= 1'b0;
    end
  end

endmodule
