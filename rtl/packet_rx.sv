// Fab side of the input link, which drops the rest of a packet cut by a core reset.
module packet_rx (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        core_reset,      // synchronized copy of the core reset
  input  logic        core_close,      // synchronized copy of the core reset pin
  input  logic        ready_clear,     // asynchronous
  input  logic [7:0]  fab_in_count,    // payload count of a header word
  input  logic        fab_in_valid,
  output logic        fab_in_ready,

  // INPUT FIFO
  output logic        push,
  input  logic [3:0]  fifo_level
);

  logic       accept;
  logic [7:0] remaining;       // payload words still to come in this packet
  logic [7:0] remaining_next;
  logic       dropping;
  logic [3:0] level_next;

  assign accept = fab_in_valid & fab_in_ready;
  assign push = accept & !dropping & !fab_reset;

  // PACKET LENGTH
  always_comb begin
    remaining_next = remaining;
    if (accept && remaining == 8'd0)
      remaining_next = fab_in_count;
    else if (accept)
      remaining_next = remaining - 8'd1;
  end

  assign level_next = fifo_level + {3'd0, push};

  // READY
  always_ff @(posedge fab_clk or posedge ready_clear) begin
    if (ready_clear)
      fab_in_ready <= 1'b0;
    else
      fab_in_ready <= !fab_reset & !core_reset & !core_close & (level_next < 4'd8);
  end

  // PACKET TRACKER
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      remaining <= '0;
      dropping <= 1'b0;
    end else begin
      remaining <= remaining_next;
      if (remaining_next == 8'd0)
        dropping <= 1'b0;
      else if (core_reset)
        dropping <= 1'b1;
    end
  end

endmodule
