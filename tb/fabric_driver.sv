`timescale 1ns/1ps

module fabric_driver #(
  parameter int DEPTH = 4096
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_in_ready,
  input  int          limit,        // words that may be sent so far
  input  int          resume_at,    // next word after a fabric reset
  input  int          gap_percent,  // chance of an idle cycle before a word
  output logic [63:0] fab_in_data,
  output logic        fab_in_valid,
  output int          sent,
  output int          words,
  output int          starts_sent
);

  logic [64:0] packets [DEPTH]; // bit 64 marks a line past the end of the file

  // PACKET FILE
  initial begin
    fab_in_data = '0;
    fab_in_valid = 1'b0;
    sent = 0;
    starts_sent = 0;
    words = 0;
  end

  task automatic read_file(input string cases);
    string path;
    int    file;

    path = {"tests/cases/", cases, "_packets.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL: cannot read %s", path);
    $fclose(file);
    foreach (packets[i])
      packets[i] = {1'b1, 64'd0};
    $readmemh(path, packets);

    words = 0;
    while (words < DEPTH && !packets[words][64])
      words = words + 1;
  endtask

  // HANDSHAKE
  always @(posedge fab_clk) begin
    if (fab_in_valid && fab_in_ready) begin
      if (is_start(sent))
        starts_sent = starts_sent + 1;
      sent = sent + 1;
      fab_in_valid <= 1'b0;
    end
  end

  // The sender sits in the fabric domain, so its own reset drops the word at once and the
  // packet in flight is abandoned.
  always @(negedge fab_rst_n) begin
    fab_in_valid <= 1'b0;
    if (resume_at > sent)
      sent = resume_at;
  end

  // OFFER THE NEXT WORD
  // A word offered is held until it moves, whatever the block does with its ready.
  always @(negedge fab_clk) begin
    if (fab_rst_n && !fab_in_valid && sent < limit && sent < words) begin
      if ($urandom_range(99) >= gap_percent) begin
        fab_in_data <= packets[sent][63:0];
        fab_in_valid <= 1'b1;
      end
    end
  end

  // The first word after a fabric reset goes out at once, so it meets the first edge.
  always @(posedge fab_rst_n) begin
    if (sent < limit && sent < words) begin
      fab_in_data <= packets[sent][63:0];
      fab_in_valid <= 1'b1;
    end
  end

  // Start packets are counted by their position, so a payload word that looks like a start
  // header is not mistaken for one.
  function automatic logic is_start(int index);
    int position;
    position = 0;
    while (position < index)
      position = position + 1 + int'(packets[position][55:48]);
    return position == index && packets[index][63:56] == 8'h10;
  endfunction

endmodule
