// Core side of the capture, which packs samples into pairs and writes each ring address once.
module capture (
  input  logic         clk,
  input  logic         clk_cap,
  input  logic         rst,
  input  logic         smp_reset,       // synchronized sample domain reset, ends the capture
  input  logic         rf_on_echo,      // from the sample side, asynchronous
  input  logic         start,
  input  logic [11:0]  limit,
  output logic         request,
  output logic         busy,
  output logic [11:0]  captured,
  output logic [11:0]  dropped,

  // SAMPLE FIFO
  input  logic         sample_valid,
  input  logic [64:0]  sample_data,
  output logic         sample_pop,

  // RING WRITE
  output logic         ring_wr_valid,
  output logic [9:0]   ring_wr_pair,
  output logic [127:0] ring_wr_data,
  input  logic         ring_wr_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FIRST,
    RUN,
    STOPPED
  } state_t;

  state_t       state;
  logic         rf_on_seen;
  logic         stop;
  logic         take;
  logic         write_accept;
  logic         pair_half;
  logic [63:0]  pair_first;
  logic         buffer_full;
  logic [127:0] buffer_data;

  bit_sync rf_on_sync (
    .clk(clk),
    .d  (rf_on_echo),
    .q  (rf_on_seen)
  );

  // STOP AND TAKE
  assign stop = smp_reset | (captured >= limit);
  assign take = sample_valid & ((state == WAIT_FIRST & sample_data[64]) | (state == RUN & !stop & !(pair_half & buffer_full)));

  // Outside RUN every sample is read at once. It is discarded while idle or waiting for
  // sample 0, and counted as dropped once the capture has stopped.
  assign sample_pop = (state == RUN) ? take : sample_valid;

  assign busy = state != IDLE;

  // RING WRITE
  assign ring_wr_valid = buffer_full & (state == RUN) & !stop;
  assign ring_wr_pair = captured[10:1];
  assign ring_wr_data = buffer_data;
  assign write_accept = ring_wr_valid & ring_wr_ready;

  // STATE AND COUNTS
  always_ff @(posedge clk_cap) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      pair_half <= 1'b0;
      buffer_full <= 1'b0;
      captured <= '0;
      dropped <= '0;
    end else begin
      case (state)
        // A wake-up that is aborted before its start arrives stops at once, without a request
        IDLE: begin
          if (start && (smp_reset || limit == '0)) begin
            state <= STOPPED;
            captured <= '0;
            dropped <= '0;
          end else if (start) begin
            state <= WAIT_FIRST;
            request <= 1'b1;
            pair_half <= 1'b0;
            buffer_full <= 1'b0;
            captured <= '0;
            dropped <= '0;
          end
        end

        WAIT_FIRST: begin
          if (stop) begin
            state <= STOPPED;
            request <= 1'b0;
            dropped <= {11'd0, take};
          end else if (take) begin
            state <= RUN;
            pair_first <= sample_data[63:0];
            pair_half <= 1'b1;
          end
        end

        RUN: begin
          if (stop) begin
            state <= STOPPED;
            request <= 1'b0;
            dropped <= {10'd0, buffer_full, pair_half};
            pair_half <= 1'b0;
            buffer_full <= 1'b0;
          end else begin
            if (write_accept) begin
              buffer_full <= 1'b0;
              captured <= captured + 12'd2;
            end
            if (take && !pair_half) begin
              pair_first <= sample_data[63:0];
              pair_half <= 1'b1;
            end
            if (take && pair_half) begin
              buffer_data <= {sample_data[63:0], pair_first};
              buffer_full <= 1'b1;
              pair_half <= 1'b0;
            end
          end
        end

        // The echo falls at least one smp_clk edge after the last push, so the last sample's
        // pointer has crossed by the time its fall is seen.
        STOPPED: begin
          if (sample_pop && dropped != 12'hfff)
            dropped <= dropped + 12'd1;
          if (!sample_valid && !rf_on_seen)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
