// Marimba-RLM, the SSB detector and SINR estimator of the modem.
module marimba_rlm #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // DFE
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_rf_on,

  // FABRIC
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [63:0] fab_in_data,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  output logic [63:0] fab_out_data,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,

  // SCAN
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_corr;
  logic clk_ring;
  logic clk_tap;
  logic clk_fft;
  logic clk_lq;
  logic clk_cfg;
  logic clk_cap;
  logic rst;
  logic smp_reset_core;
  logic fab_reset_core;
  logic sample_read_reset;
  logic smp_reset;
  logic smp_pointer_reset;
  logic core_reset_smp;
  logic rf_on_clear;
  logic fab_reset;
  logic fab_pointer_reset;
  logic core_reset_fab;
  logic core_close_fab;
  logic fab_in_clear;
  logic fab_out_clear;
  logic corr_request;
  logic ring_request;
  logic tap_request;
  logic fft_request;
  logic lq_request;
  logic cfg_request;
  logic cap_request;

  clock_control u_clock_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .scan_en          (scan_en),
    .corr_request     (corr_request),
    .ring_request     (ring_request),
    .tap_request      (tap_request),
    .fft_request      (fft_request),
    .lq_request       (lq_request),
    .cfg_request      (cfg_request),
    .cap_request      (cap_request),
    .clk_corr         (clk_corr),
    .clk_ring         (clk_ring),
    .clk_tap          (clk_tap),
    .clk_fft          (clk_fft),
    .clk_lq           (clk_lq),
    .clk_cfg          (clk_cfg),
    .clk_cap          (clk_cap),
    .rst              (rst),
    .smp_reset_core   (smp_reset_core),
    .fab_reset_core   (fab_reset_core),
    .sample_read_reset(sample_read_reset),
    .smp_reset        (smp_reset),
    .smp_pointer_reset(smp_pointer_reset),
    .core_reset_smp   (core_reset_smp),
    .rf_on_clear      (rf_on_clear),
    .fab_reset        (fab_reset),
    .fab_pointer_reset(fab_pointer_reset),
    .core_reset_fab   (core_reset_fab),
    .core_close_fab   (core_close_fab),
    .fab_in_clear     (fab_in_clear),
    .fab_out_clear    (fab_out_clear)
  );

  // CAPTURE
  logic         capture_request;
  logic         rf_on_echo;
  logic         sample_push;
  logic [64:0]  sample_push_data;
  logic [3:0]   sample_level;
  logic         sample_valid;
  logic [64:0]  sample_data;
  logic         sample_pop;
  logic         capture_start;
  logic [11:0]  capture_limit;
  logic         capture_busy;
  logic [11:0]  captured;
  logic [11:0]  dropped;
  logic         ring_wr_valid;
  logic [9:0]   ring_wr_pair;
  logic [127:0] ring_wr_data;
  logic         ring_wr_ready;

  capture_smp u_capture_smp (
    .smp_clk   (smp_clk),
    .smp_reset (smp_reset),
    .core_reset(core_reset_smp),
    .rf_on_clear(rf_on_clear),
    .request   (capture_request),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_rf_on (smp_rf_on),
    .rf_on_echo(rf_on_echo),
    .push      (sample_push),
    .push_data (sample_push_data),
    .fifo_level(sample_level)
  );

  async_fifo #(
    .WIDTH(65)
  ) u_sample_fifo (
    .write_clk    (smp_clk),
    .memory_clk   (smp_clk),
    .write_reset  (smp_pointer_reset),
    .write_valid  (sample_push),
    .write_data   (sample_push_data),
    .write_commit (1'b0),
    .write_discard(1'b0),
    .write_level  (sample_level),
    .read_clk     (core_clk),
    .read_reset   (sample_read_reset),
    .read_pop     (sample_pop),
    .read_valid   (sample_valid),
    .read_data    (sample_data)
  );

  capture u_capture (
    .clk          (core_clk),
    .clk_cap      (clk_cap),
    .rst          (rst),
    .smp_reset    (smp_reset_core),
    .rf_on_echo   (rf_on_echo),
    .start        (capture_start),
    .limit        (capture_limit),
    .request      (capture_request),
    .busy         (capture_busy),
    .captured     (captured),
    .dropped      (dropped),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_pop   (sample_pop),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_pair (ring_wr_pair),
    .ring_wr_data (ring_wr_data),
    .ring_wr_ready(ring_wr_ready)
  );

  // PACKETS IN
  logic        packet_push;
  logic [3:0]  packet_level;
  logic        packet_valid;
  logic [63:0] packet_data;
  logic        packet_pop;
  logic        controller_idle;
  logic        start;
  logic [10:0] start_position;
  logic        start_restart;
  logic [15:0] start_tag;
  logic        search_write;
  logic        link_write;
  logic        table_write;
  logic [3:0]  table_word;
  logic        decoder_config_request;
  logic        tap_wr_valid;
  logic [7:0]  tap_wr_addr;
  logic [31:0] tap_wr_data;
  logic        tap_wr_ready;
  logic        tap_write_request;
  logic [7:0]  rejected;
  logic        report_done;

  packet_rx u_packet_rx (
    .fab_clk     (fab_clk),
    .fab_reset   (fab_reset),
    .core_reset  (core_reset_fab),
    .core_close  (core_close_fab),
    .ready_clear (fab_in_clear),
    .fab_in_count(fab_in_data[55:48]),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .push        (packet_push),
    .fifo_level  (packet_level)
  );

  async_fifo #(
    .WIDTH(64)
  ) u_packet_fifo (
    .write_clk    (fab_clk),
    .memory_clk   (fab_clk),
    .write_reset  (fab_pointer_reset),
    .write_valid  (packet_push),
    .write_data   (fab_in_data),
    .write_commit (1'b0),
    .write_discard(1'b0),
    .write_level  (packet_level),
    .read_clk     (core_clk),
    .read_reset   (fab_reset_core),
    .read_pop     (packet_pop),
    .read_valid   (packet_valid),
    .read_data    (packet_data)
  );

  packet_decoder u_packet_decoder (
    .clk            (core_clk),
    .rst            (rst),
    .fab_reset      (fab_reset_core),
    .report_done    (report_done),
    .in_valid       (packet_valid),
    .in_data        (packet_data),
    .in_pop         (packet_pop),
    .controller_idle(controller_idle),
    .start          (start),
    .start_position (start_position),
    .start_restart  (start_restart),
    .start_tag      (start_tag),
    .search_write   (search_write),
    .link_write     (link_write),
    .table_write    (table_write),
    .table_word     (table_word),
    .config_request (decoder_config_request),
    .tap_wr_valid   (tap_wr_valid),
    .tap_wr_addr    (tap_wr_addr),
    .tap_wr_data    (tap_wr_data),
    .tap_wr_ready   (tap_wr_ready),
    .tap_request    (tap_write_request),
    .rejected       (rejected)
  );

  // CONFIGURATION
  logic [31:0] threshold;
  logic [8:0]  drift;
  logic [8:0]  widening;
  logic [15:0] qin;
  logic [15:0] qout;
  logic [2:0]  filter_shift;
  logic [3:0]  period;
  logic [8:0]  n_id1;
  logic [1:0]  n_id2;
  logic [2:0]  i_ssb;
  logic [5:0]  table_index;
  logic [9:0]  table_entry;

  config_regs u_config_regs (
    .clk_cfg     (clk_cfg),
    .rst         (rst),
    .search_write(search_write),
    .link_write  (link_write),
    .table_write (table_write),
    .table_word  (table_word),
    .data        (packet_data),
    .threshold   (threshold),
    .drift       (drift),
    .widening    (widening),
    .qin         (qin),
    .qout        (qout),
    .filter_shift(filter_shift),
    .period      (period),
    .n_id1       (n_id1),
    .n_id2       (n_id2),
    .i_ssb       (i_ssb),
    .table_index (table_index),
    .table_entry (table_entry)
  );

  // SEARCH
  logic        search_start;
  logic [10:0] search_first;
  logic [10:0] search_last;
  logic        search_busy;
  logic        search_done;
  logic [10:0] peak_lag;
  logic [1:0]  peak_hyp;
  logic [31:0] peak_metric;
  logic [31:0] search_cycles;
  logic        symbol_go;
  logic [10:0] load_base;
  logic        load_busy;
  logic        load_valid;
  logic [7:0]  load_index;
  logic        load_antenna;
  logic [15:0] load_i;
  logic [15:0] load_q;

  search_engine #(
    .LANES(LANES)
  ) u_search_engine (
    .clk_corr     (clk_corr),
    .clk_ring     (clk_ring),
    .clk_tap      (clk_tap),
    .rst          (rst),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_pair (ring_wr_pair),
    .ring_wr_data (ring_wr_data),
    .ring_wr_ready(ring_wr_ready),
    .tap_wr_valid (tap_wr_valid),
    .tap_wr_addr  (tap_wr_addr),
    .tap_wr_data  (tap_wr_data),
    .tap_wr_ready (tap_wr_ready),
    .search_start (search_start),
    .search_first (search_first),
    .search_last  (search_last),
    .search_busy  (search_busy),
    .search_done  (search_done),
    .peak_lag     (peak_lag),
    .peak_hyp     (peak_hyp),
    .peak_metric  (peak_metric),
    .search_cycles(search_cycles),
    .load_start   (symbol_go),
    .load_base    (load_base),
    .load_hyp     (peak_hyp),
    .load_busy    (load_busy),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_antenna (load_antenna),
    .load_i       (load_i),
    .load_q       (load_q)
  );

  // SYMBOLS AND LINK QUALITY
  logic        wake_start;
  logic [1:0]  symbol_index;
  logic        symbol_busy;
  logic        symbol_done;
  logic        result_valid;
  logic        lq_busy;
  logic [47:0] signal_sum;
  logic [47:0] noise_sum;
  logic [7:0]  sinr_hdb;
  logic [5:0]  bler_index;
  logic [9:0]  bler;

  symbol_engine u_symbol_engine (
    .clk_fft     (clk_fft),
    .clk_lq      (clk_lq),
    .rst         (rst),
    .wake_start  (wake_start),
    .n_id1       (n_id1),
    .n_id2       (n_id2),
    .i_ssb       (i_ssb),
    .symbol_start(symbol_go),
    .symbol_index(symbol_index),
    .symbol_busy (symbol_busy),
    .symbol_done (symbol_done),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_antenna(load_antenna),
    .load_i      (load_i),
    .load_q      (load_q),
    .table_index (table_index),
    .table_entry (table_entry),
    .result_valid(result_valid),
    .lq_busy     (lq_busy),
    .signal_sum  (signal_sum),
    .noise_sum   (noise_sum),
    .sinr_hdb    (sinr_hdb),
    .bler_index  (bler_index),
    .bler        (bler)
  );

  // WINDOW CONTROLLER
  logic        report_start;
  logic        report_active;
  logic [15:0] tag;
  logic        miss;
  logic        aborted;
  logic        retriggered;
  logic        searched;
  logic        decision_valid;
  logic        in_sync;
  logic        out_of_sync;
  logic [16:0] filtered;

  window_controller u_window_controller (
    .clk              (core_clk),
    .rst              (rst),
    .smp_reset        (smp_reset_core),
    .start            (start),
    .start_position   (start_position),
    .start_restart    (start_restart),
    .start_tag        (start_tag),
    .idle             (controller_idle),
    .threshold        (threshold),
    .drift            (drift),
    .widening         (widening),
    .qin              (qin),
    .qout             (qout),
    .filter_shift     (filter_shift),
    .period           (period),
    .capture_start    (capture_start),
    .capture_limit    (capture_limit),
    .capture_busy     (capture_busy),
    .captured         (captured),
    .search_start     (search_start),
    .search_first     (search_first),
    .search_last      (search_last),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .peak_lag         (peak_lag),
    .peak_metric      (peak_metric),
    .wake_start       (wake_start),
    .symbol_start     (symbol_go),
    .symbol_index     (symbol_index),
    .load_base        (load_base),
    .load_busy        (load_busy),
    .symbol_busy      (symbol_busy),
    .symbol_done      (symbol_done),
    .result_valid     (result_valid),
    .lq_busy          (lq_busy),
    .bler             (bler),
    .report_start     (report_start),
    .report_done      (report_done),
    .tag              (tag),
    .miss             (miss),
    .aborted          (aborted),
    .retriggered      (retriggered),
    .searched         (searched),
    .decision_valid   (decision_valid),
    .in_sync          (in_sync),
    .out_of_sync      (out_of_sync),
    .filtered         (filtered),
    .config_request   (decoder_config_request | report_active),
    .tap_write_request(tap_write_request),
    .corr_request     (corr_request),
    .ring_request     (ring_request),
    .tap_request      (tap_request),
    .fft_request      (fft_request),
    .lq_request       (lq_request),
    .cfg_request      (cfg_request),
    .cap_request      (cap_request)
  );

  // REPORTS OUT
  logic        report_write;
  logic [63:0] report_word;
  logic        report_commit;
  logic [3:0]  report_level;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_pop;
  logic        report_drained;

  report_encoder #(
    .LANES(LANES)
  ) u_report_encoder (
    .clk           (core_clk),
    .rst           (rst),
    .fab_reset     (fab_reset_core),
    .drained       (report_drained),
    .start         (report_start),
    .done          (report_done),
    .active        (report_active),
    .tag           (tag),
    .rejected      (rejected),
    .miss          (miss),
    .aborted       (aborted),
    .retriggered   (retriggered),
    .searched      (searched),
    .decision_valid(decision_valid),
    .in_sync       (in_sync),
    .out_of_sync   (out_of_sync),
    .peak_lag      (peak_lag),
    .peak_hyp      (peak_hyp),
    .peak_metric   (peak_metric),
    .signal_sum    (signal_sum),
    .noise_sum     (noise_sum),
    .sinr          (sinr_hdb),
    .bler_index    (bler_index),
    .bler          (bler),
    .filtered      (filtered),
    .captured      (captured),
    .dropped       (dropped),
    .search_cycles (search_cycles),
    .write_valid   (report_write),
    .write_data    (report_word),
    .write_commit  (report_commit),
    .write_level   (report_level)
  );

  // Report words are written on the configuration clock, and a core reset drops the words
  // of a report not yet committed.
  async_fifo #(
    .WIDTH (64),
    .COMMIT(1'b1)
  ) u_report_fifo (
    .write_clk    (core_clk),
    .memory_clk   (clk_cfg),
    .write_reset  (fab_reset_core),
    .write_valid  (report_write),
    .write_data   (report_word),
    .write_commit (report_commit),
    .write_discard(rst),
    .write_level  (report_level),
    .read_clk     (fab_clk),
    .read_reset   (fab_pointer_reset),
    .read_pop     (report_pop),
    .read_valid   (report_valid),
    .read_data    (report_data)
  );

  report_tx u_report_tx (
    .fab_clk      (fab_clk),
    .fab_reset    (fab_reset),
    .core_reset   (core_reset_fab),
    .valid_clear  (fab_out_clear),
    .read_valid   (report_valid),
    .read_data    (report_data),
    .read_pop     (report_pop),
    .fab_out_valid(fab_out_valid),
    .fab_out_data (fab_out_data),
    .fab_out_ready(fab_out_ready),
    .drained      (report_drained)
  );

endmodule
