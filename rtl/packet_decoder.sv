// Packet decoder that checks each header and applies the payload of a legal packet.
module packet_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_reset,          // synchronized fabric domain reset
  input  logic        report_done,        // a report is committed

  // INPUT FIFO
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_pop,

  // WAKE-UP
  input  logic        controller_idle,
  output logic        start,
  output logic [10:0] start_position,
  output logic        start_restart,
  output logic [15:0] start_tag,

  // CONFIGURATION
  output logic        search_write,
  output logic        link_write,
  output logic        table_write,
  output logic [3:0]  table_word,
  output logic        config_request,

  // TAPS
  output logic        tap_wr_valid,
  output logic [7:0]  tap_wr_addr,
  output logic [31:0] tap_wr_data,
  input  logic        tap_wr_ready,
  output logic        tap_request,

  output logic [7:0]  rejected
);

  typedef enum logic [2:0] {
    REJECT,
    SEARCH,
    LINK,
    TABLE,
    TAPS
  } kind_t;

  kind_t      kind;
  kind_t      header_kind;
  logic [7:0] remaining;
  logic [6:0] word_index;
  logic       half;
  logic       arm;
  logic       in_header;
  logic       header_take;
  logic       header_legal;
  logic       header_start;
  logic       payload_take;
  logic [7:0] header_type;
  logic [7:0] header_count;

  // HEADER
  assign header_type = in_data[63:56];
  assign header_count = in_data[55:48];
  assign in_header = remaining == 8'd0;
  assign header_take = in_header & in_valid & controller_idle & !start;

  always_comb begin
    header_kind = REJECT;
    header_legal = 1'b1;
    header_start = 1'b0;
    case (header_type)
      8'h01: header_kind = SEARCH;
      8'h02: header_kind = LINK;
      8'h03: header_kind = TABLE;
      8'h04: header_kind = TAPS;
      8'h10: header_start = 1'b1;
      default: header_legal = 1'b0;
    endcase
    case (header_type)
      8'h01: header_legal = header_count == 8'd1;
      8'h02: header_legal = header_count == 8'd1;
      8'h03: header_legal = header_count == 8'd16;
      8'h04: header_legal = header_count == 8'd128;
      8'h10: header_legal = header_count == 8'd0;
      default: header_legal = 1'b0;
    endcase
    if (!header_legal) begin
      header_kind = REJECT;
      header_start = 1'b0;
    end
  end

  // PAYLOAD
  // A configuration or taps packet waits one cycle after its header while its region's
  // clock gate opens.
  assign tap_wr_valid = !in_header & !arm & (kind == TAPS) & in_valid;
  assign tap_wr_addr = {word_index, half};
  assign tap_wr_data = half ? in_data[63:32] : in_data[31:0];

  assign payload_take = !in_header & !arm & in_valid & ((kind != TAPS) | (half & tap_wr_ready));

  // The FIFO drains while the core is in reset
  assign in_pop = rst ? in_valid : (header_take | payload_take);

  assign search_write = payload_take & (kind == SEARCH);
  assign link_write = payload_take & (kind == LINK);
  assign table_write = payload_take & (kind == TABLE);
  assign table_word = word_index[3:0];

  assign config_request = !in_header & ((kind == SEARCH) | (kind == LINK) | (kind == TABLE));
  assign tap_request = !in_header & (kind == TAPS);

  // STATE
  always_ff @(posedge clk) begin
    if (rst || fab_reset) begin
      kind <= REJECT;
      remaining <= '0;
      word_index <= '0;
      half <= 1'b0;
      arm <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= header_take & header_start;
      arm <= 1'b0;

      if (header_take) begin
        kind <= header_kind;
        remaining <= header_count;
        word_index <= '0;
        half <= 1'b0;
        arm <= header_legal & (header_count != 8'd0);
        start_position <= in_data[10:0];
        start_restart <= in_data[12];
        start_tag <= in_data[47:32];
      end

      if (payload_take) begin
        remaining <= remaining - 8'd1;
        word_index <= word_index + 7'd1;
        half <= 1'b0;
      end else if (tap_wr_valid && tap_wr_ready) begin
        half <= 1'b1;
      end
    end
  end

  // REJECTED PACKETS
  // Each report takes the count in its header and clears it once committed. No header is taken
  // in between, because the controller is busy until the report is done.
  always_ff @(posedge clk) begin
    if (rst || report_done)
      rejected <= '0;
    else if (header_take && !header_legal && rejected != 8'hff)
      rejected <= rejected + 8'd1;
  end

  // CHECKS
  // A header taken in the cycle of report_done would be counted by no report.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(header_take && report_done));
  end

endmodule
