// Window controller that runs each wake-up from its start packet to its report.
module window_controller (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_reset,          // synchronized sample domain reset

  // START
  input  logic        start,
  input  logic [10:0] start_position,
  input  logic        start_restart,
  input  logic [15:0] start_tag,
  output logic        idle,

  // CONFIGURATION
  input  logic [31:0] threshold,
  input  logic [8:0]  drift,
  input  logic [8:0]  widening,
  input  logic [15:0] qin,
  input  logic [15:0] qout,
  input  logic [2:0]  filter_shift,
  input  logic [3:0]  period,

  // CAPTURE
  output logic        capture_start,
  output logic [11:0] capture_limit,
  input  logic        capture_busy,
  input  logic [11:0] captured,

  // SEARCH
  output logic        search_start,
  output logic [10:0] search_first,
  output logic [10:0] search_last,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic [10:0] peak_lag,
  input  logic [31:0] peak_metric,

  // SYMBOLS
  output logic        wake_start,
  output logic        symbol_start,       // also the FFT load start
  output logic [1:0]  symbol_index,
  output logic [10:0] load_base,
  input  logic        load_busy,
  input  logic        symbol_busy,
  input  logic        symbol_done,
  input  logic        result_valid,
  input  logic        lq_busy,
  input  logic [9:0]  bler,

  // REPORT
  output logic        report_start,
  input  logic        report_done,
  output logic [15:0] tag,
  output logic        miss,
  output logic        aborted,
  output logic        retriggered,
  output logic        searched,
  output logic        decision_valid,
  output logic        in_sync,
  output logic        out_of_sync,
  output logic [16:0] filtered,

  // REGION REQUESTS
  input  logic        config_request,
  input  logic        tap_write_request,
  output logic        corr_request,
  output logic        ring_request,
  output logic        tap_request,
  output logic        fft_request,
  output logic        lq_request,
  output logic        cfg_request,
  output logic        cap_request
);

  typedef enum logic [4:0] {
    IDLE,
    WAKE_ARM,
    WINDOW_CLAMP,
    WINDOW_EDGES,
    WINDOW_NEED,
    FILL_WAIT,
    SEARCH_ARM,
    SEARCH_WAIT,
    SEARCH_CHECK,
    SEARCH_DECIDE,
    SYMBOL_NEED,
    SYMBOL_FILL,
    SYMBOL_ARM,
    SYMBOL_WAIT,
    RESULT_WAIT,
    DRAIN,
    FILTER_BASE,
    FILTER_STEP,
    FILTER_UPDATE,
    DECISION,
    REPORT,
    REPORT_WAIT
  } state_t;

  localparam logic [10:0] LAST_LAG = 11'd970;
  localparam logic [8:0]  WIDEST = 9'd383;

  state_t       state;
  logic [10:0]  position;         // E
  logic [10:0]  centre;           // E limited to the last lag
  logic [9:0]   width_sum;
  logic [8:0]   half_width;
  logic [11:0]  fill_need;
  logic         peak_valid;
  logic         peak_edge;
  logic [10:0]  symbol_base;      // P + 274 k
  logic [11:0]  load_need;
  logic         estimating;
  logic         abort_window;

  logic [16:0]  target;
  logic [3:0]   count;
  logic signed [17:0] difference;
  logic signed [17:0] step;
  logic [3:0]   period_floor;

  assign idle = state == IDLE;
  assign load_base = symbol_base;

  // WAKE-UP SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      capture_start <= 1'b0;
      capture_limit <= 12'd2048;
      search_start <= 1'b0;
      wake_start <= 1'b0;
      symbol_start <= 1'b0;
      symbol_index <= '0;
      report_start <= 1'b0;
      miss <= 1'b0;
      aborted <= 1'b0;
      retriggered <= 1'b0;
      searched <= 1'b0;
      estimating <= 1'b0;
      abort_window <= 1'b0;
      tag <= '0;
    end else begin
      capture_start <= 1'b0;
      search_start <= 1'b0;
      wake_start <= 1'b0;
      symbol_start <= 1'b0;
      report_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= WAKE_ARM;
            position <= start_position;
            tag <= start_tag;
            miss <= 1'b0;
            aborted <= 1'b0;
            retriggered <= 1'b0;
            searched <= 1'b0;
            capture_limit <= 12'd2048;
            abort_window <= 1'b1;
          end
        end

        // Capture and link quality get their clocks in this cycle and their start next
        WAKE_ARM: begin
          state <= WINDOW_CLAMP;
          capture_start <= 1'b1;
          wake_start <= 1'b1;
          estimating <= 1'b1;
          width_sum <= {1'b0, drift};
        end

        WINDOW_CLAMP: begin
          state <= WINDOW_EDGES;
          centre <= (position > LAST_LAG) ? LAST_LAG : position;
          half_width <= (width_sum > {1'b0, WIDEST}) ? WIDEST : width_sum[8:0];
        end

        WINDOW_EDGES: begin
          state <= WINDOW_NEED;
          search_first <= (centre > {2'b0, half_width}) ? centre - {2'b0, half_width} : 11'd0;
          search_last <= (centre + {2'b0, half_width} > LAST_LAG) ? LAST_LAG : centre + {2'b0, half_width};
        end

        WINDOW_NEED: begin
          state <= FILL_WAIT;
          fill_need <= {1'b0, search_last} + 12'd280;
        end

        FILL_WAIT: begin
          if (aborted)
            state <= DRAIN;
          else if (captured >= fill_need)
            state <= SEARCH_ARM;
        end

        SEARCH_ARM: begin
          state <= SEARCH_WAIT;
          search_start <= 1'b1;
          searched <= 1'b1;
        end

        SEARCH_WAIT: begin
          if (search_done)
            state <= SEARCH_CHECK;
        end

        SEARCH_CHECK: begin
          state <= SEARCH_DECIDE;
          peak_valid <= peak_metric >= threshold;
          peak_edge <= (peak_lag == search_first) | (peak_lag == search_last);
        end

        // Retrigger once on a weak or edge peak
        SEARCH_DECIDE: begin
          if (aborted) begin
            state <= DRAIN;
          end else if (!retriggered && (!peak_valid || peak_edge)) begin
            state <= WINDOW_CLAMP;
            retriggered <= 1'b1;
            width_sum <= {1'b0, drift} + {1'b0, widening};
          end else if (!peak_valid) begin
            state <= DRAIN;
            miss <= 1'b1;
            capture_limit <= '0;
          end else begin
            state <= SYMBOL_NEED;
            capture_limit <= {1'b0, peak_lag} + 12'd1078;
            symbol_base <= peak_lag;
            symbol_index <= '0;
          end
        end

        SYMBOL_NEED: begin
          state <= SYMBOL_FILL;
          load_need <= {1'b0, symbol_base} + 12'd256;
        end

        SYMBOL_FILL: begin
          if (aborted)
            state <= DRAIN;
          else if (captured >= load_need)
            state <= SYMBOL_ARM;
        end

        SYMBOL_ARM: begin
          state <= SYMBOL_WAIT;
          symbol_start <= 1'b1;
        end

        SYMBOL_WAIT: begin
          if (symbol_done) begin
            symbol_index <= symbol_index + 2'd1;
            symbol_base <= symbol_base + 11'd274;
            if (aborted)
              state <= DRAIN;
            else if (symbol_index == 2'd3)
              state <= RESULT_WAIT;
            else
              state <= SYMBOL_NEED;
          end
        end

        RESULT_WAIT: begin
          if (result_valid)
            state <= DRAIN;
        end

        // The report waits until every sample taken has been counted and link quality has
        // finished, because its result stays valid into the next wake-up
        DRAIN: begin
          estimating <= 1'b0;
          if (!capture_busy && !lq_busy) begin
            abort_window <= 1'b0;
            if (aborted || (smp_reset && abort_window)) begin
              state <= REPORT;
              miss <= 1'b0;
              retriggered <= 1'b0;
            end else begin
              state <= FILTER_BASE;
            end
          end
        end

        FILTER_BASE: begin
          state <= FILTER_STEP;
        end

        FILTER_STEP: begin
          state <= FILTER_UPDATE;
        end

        FILTER_UPDATE: begin
          state <= DECISION;
        end

        DECISION: begin
          state <= REPORT;
        end

        REPORT: begin
          state <= REPORT_WAIT;
          report_start <= 1'b1;
        end

        REPORT_WAIT: begin
          if (report_done)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // An abort also stops the capture, which may not have seen the reset
      if (abort_window && smp_reset) begin
        aborted <= 1'b1;
        capture_limit <= '0;
      end
    end
  end

  // FILTER
  assign period_floor = (period == 4'd0) ? 4'd1 : period;
  assign step = difference >>> filter_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      filtered <= '0;
      count <= '0;
      decision_valid <= 1'b0;
      in_sync <= 1'b0;
      out_of_sync <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && start_restart) begin
            filtered <= '0;
            count <= '0;
          end
        end

        FILTER_BASE: begin
          target <= miss ? 17'h10000 : {1'b0, bler, 6'd0};
        end

        FILTER_STEP: begin
          difference <= $signed({1'b0, target}) - $signed({1'b0, filtered});
        end

        FILTER_UPDATE: begin
          filtered <= 17'($signed({1'b0, filtered}) + step);
          count <= (count == 4'd15) ? 4'd15 : count + 4'd1;
        end

        DECISION: begin
          decision_valid <= count >= period_floor;
          in_sync <= (count >= period_floor) & (filtered < {1'b0, qin});
          out_of_sync <= (count >= period_floor) & (filtered > {1'b0, qout});
        end

        default: begin
        end
      endcase
    end
  end

  // REGION REQUESTS
  // Each request leads the clock it opens by one cycle, so every start pulse is preceded by
  // an ARM state.
  logic load_request;

  assign cap_request = (state == WAKE_ARM) | capture_start | capture_busy;
  assign corr_request = (state == SEARCH_ARM) | search_start | search_busy | search_done;
  assign load_request = (state == SYMBOL_ARM) | symbol_start | load_busy;
  assign ring_request = cap_request | corr_request | load_request;
  assign tap_request = corr_request | load_request | tap_write_request;
  assign fft_request = (state == WAKE_ARM) | wake_start | (state == SYMBOL_ARM) | symbol_start | symbol_busy | symbol_done | lq_busy;
  assign lq_request = (state == WAKE_ARM) | wake_start | estimating | lq_busy;
  assign cfg_request = config_request;

endmodule
