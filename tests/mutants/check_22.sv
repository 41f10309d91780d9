// Report encoder and report FIFO with the slots that mutant 22 writes during a fabric reset.
module mutant_22_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_reset,
  input  logic        drained,
  input  logic        start,
  input  logic [63:0] fields,
  input  logic        read_reset,
  input  logic        read_pop
);

  // REPORT PATH
  // One clock serves both sides of the FIFO. The read side is free and only sets the level.
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_commit;
  logic [3:0]  write_level;
  logic        done;
  logic        active;
  logic        read_valid;
  logic [63:0] read_data;

  report_encoder encoder (
    .clk            (clk),
    .rst            (rst),
    .fab_reset      (fab_reset),
    .drained        (drained),
    .start          (start),
    .done           (done),
    .active         (active),
    .tag            (fields[15:0]),
    .rejected       (fields[23:16]),
    .miss           (fields[24]),
    .aborted        (fields[25]),
    .retriggered    (fields[26]),
    .searched       (fields[27]),
    .decision_valid (fields[28]),
    .in_sync        (fields[29]),
    .out_of_sync    (fields[30]),
    .peak_lag       (fields[42:32]),
    .peak_hyp       (fields[44:43]),
    .peak_metric    (fields[63:32]),
    .signal_sum     ({fields[47:0]}),
    .noise_sum      ({fields[63:16]}),
    .sinr           (fields[7:0]),
    .bler_index     (fields[13:8]),
    .bler           (fields[25:16]),
    .filtered       (fields[48:32]),
    .captured       (fields[11:0]),
    .dropped        (fields[27:16]),
    .search_cycles  (fields[63:32]),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_commit   (write_commit),
    .write_level    (write_level)
  );

  async_fifo #(
    .WIDTH (64),
    .COMMIT(1'b1)
  ) fifo (
    .write_clk    (clk),
    .memory_clk   (clk),
    .write_reset  (fab_reset),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_commit (write_commit),
    .write_discard(rst),
    .write_level  (write_level),
    .read_clk     (clk),
    .read_reset   (read_reset),
    .read_pop     (read_pop),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // STALE SLOTS
  // The mutant adds a write in the WRITE cycle where the synchronized fabric reset clears the
  // write side, and changes nothing else, since the reset holds the pointers. A slot is stale
  // from such a write until the next write by the encoder, and must never be published while
  // stale.
  logic [3:0] write_pointer;
  logic [3:0] commit_pointer;
  logic [3:0] publish_pointer;
  logic       extra_write;
  logic       publish;
  logic [7:0] stale = '0;
  logic [7:0] cleaned = '0;
  logic       reset_seen = 1'b0;

  assign write_pointer = fifo.write_pointer;
  assign commit_pointer = fifo.g_commit.commit_pointer;
  assign publish_pointer = fifo.g_commit.publish_pointer;
  assign extra_write = encoder.state == 2'd2 && fab_reset;
  assign publish = !fab_reset && publish_pointer != commit_pointer;

  always_ff @(posedge clk) begin
    if (extra_write)
      stale[write_pointer[2:0]] <= 1'b1;
`ifdef ANY_WRITE
    else if (write_valid)
      stale[write_pointer[2:0]] <= 1'b1;
`else
    else if (write_valid)
      stale[write_pointer[2:0]] <= 1'b0;
`endif
    if (write_valid && stale[write_pointer[2:0]])
      cleaned[write_pointer[2:0]] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (fab_reset && rst)
      reset_seen <= 1'b1;
  end

  // Both resets begin the run. After that, rst and fab_reset are free.
  always_comb begin
    if (!reset_seen)
      assume (fab_reset && rst);
    if (reset_seen && publish)
      assert (!stale[publish_pointer[2:0]]);
    cover (reset_seen && publish && cleaned[publish_pointer[2:0]]);
  end

endmodule
