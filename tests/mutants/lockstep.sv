// Release and mutated copies of the block on one stimulus, compared at every port.
module marimba_rlm_pair (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_rf_on,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [63:0] fab_in_data,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  output logic [63:0] fab_out_data,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // EXTRA RESET
  // +sweep_event picks an event of the release copy. The reset named by +sweep_reset (core or
  // fab) of both copies is then held low for +sweep_cycles core_clk cycles, from +sweep_delay
  // cycles after its occurrence number +sweep_occurrence (1 for the first).
  string sweep_event;
  string sweep_reset;
  int    sweep_delay;
  int    sweep_occurrence;
  int    sweep_cycles;
  int    stop_us;
  logic  sweep_low = 1'b0;
  logic  sweep_fab = 1'b0;
  int    event_code;
  logic  event_seen;
  real   sweep_ns = 0.0;

  initial begin
    if (!$value$plusargs("sweep_event=%s", sweep_event))
      sweep_event = "none";
    if (!$value$plusargs("sweep_reset=%s", sweep_reset))
      sweep_reset = "core";
    if (!$value$plusargs("sweep_delay=%d", sweep_delay))
      sweep_delay = 0;
    if (!$value$plusargs("sweep_occurrence=%d", sweep_occurrence))
      sweep_occurrence = 1;
    if (!$value$plusargs("sweep_cycles=%d", sweep_cycles))
      sweep_cycles = 20;
    if (!$value$plusargs("stop_us=%d", stop_us))
      stop_us = 0;
    event_code = sweep_event == "symbol3" ? 1 : sweep_event == "transform" ? 2 : sweep_event == "bins" ? 3
               : sweep_event == "report" ? 4 : sweep_event == "search" ? 5 : sweep_event == "load" ? 6 : 0;
    if (sweep_reset != "core" && sweep_reset != "fab")
      $fatal(1, "LOCKSTEP +sweep_reset=%s is neither core nor fab", sweep_reset);
    sweep_fab = sweep_reset == "fab";
  end

  always_comb begin
    case (event_code)
      1: event_seen = release_copy.u_symbol_engine.quality.transform_done
                   && release_copy.u_symbol_engine.quality.current_symbol == 2'd3;
      2: event_seen = release_copy.u_symbol_engine.fft.issue;
      3: event_seen = release_copy.u_symbol_engine.fft.transform_done;
      4: event_seen = release_copy.u_report_encoder.start;
      5: event_seen = release_copy.search_start;
      6: event_seen = release_copy.symbol_go;
      default: event_seen = 1'b0;
    endcase
  end

  initial begin
    @(negedge core_clk);
    for (int seen = 0; seen < sweep_occurrence; seen++) begin
      @(negedge core_clk);
      while (!(event_seen && core_rst_n && fab_rst_n))
        @(negedge core_clk);
    end
    repeat (sweep_delay)
      @(negedge core_clk);
    sweep_ns = $realtime;
    sweep_low = 1'b1;
    repeat (sweep_cycles)
      @(negedge core_clk);
    sweep_low = 1'b0;
    if (stop_us > 0) begin
      #(stop_us * 1000.0);
      $display("LOCKSTEP stop %0d us after the extra reset", stop_us);
      $finish;
    end
  end

  logic core_rst_n_both;
  logic fab_rst_n_both;

  assign core_rst_n_both = core_rst_n && !(sweep_low && !sweep_fab);
  assign fab_rst_n_both = fab_rst_n && !(sweep_low && sweep_fab);

  // COPIES
  logic        mutant_smp_rf_on;
  logic        mutant_fab_in_ready;
  logic [63:0] mutant_fab_out_data;
  logic        mutant_fab_out_valid;
  logic [9:0]  mutant_scan_out;

  marimba_rlm release_copy (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_both),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_rf_on     (smp_rf_on),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n_both),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  marimba_rlm_mutant mutant_copy (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_both),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_rf_on     (mutant_smp_rf_on),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n_both),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (mutant_fab_in_ready),
    .fab_out_data  (mutant_fab_out_data),
    .fab_out_valid (mutant_fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  // PORT COMPARISON
  // Every output is compared at every falling core_clk edge, which is finer than the fabric
  // and sample clocks.
  int port_mismatches = 0;

  always @(negedge core_clk) begin
    if ({smp_rf_on, fab_in_ready, fab_out_valid, fab_out_data, scan_out}
        !== {mutant_smp_rf_on, mutant_fab_in_ready, mutant_fab_out_valid, mutant_fab_out_data, mutant_scan_out}) begin
      port_mismatches++;
      if (port_mismatches <= 5)
        $display("LOCKSTEP port mismatch at %0t: rf_on %b/%b in_ready %b/%b out_valid %b/%b out_data %h/%h",
                 $realtime, smp_rf_on, mutant_smp_rf_on, fab_in_ready, mutant_fab_in_ready,
                 fab_out_valid, mutant_fab_out_valid, fab_out_data, mutant_fab_out_data);
    end
  end

  // INTERNAL DIFFERENCES
  // Cycles in which a register on the mutated path differs, to show that the change is exercised.
  localparam int PROBES = 16;
  int differ [PROBES];

  initial
    foreach (differ[p])
      differ[p] = 0;

  // The probes are sampled in the falling-edge block. Verilator counted no difference at all
  // when the fourteen of them were in an always_comb.
  logic [PROBES - 1:0] probe;
  logic [8 * 64 - 1:0] release_report_words;
  logic [8 * 64 - 1:0] mutant_report_words;

  always @(negedge core_clk) begin
    for (int w = 0; w < 8; w++) begin
      release_report_words[64 * w +: 64] = release_copy.u_report_fifo.memory[w];
      mutant_report_words[64 * w +: 64] = mutant_copy.u_report_fifo.memory[w];
    end
    probe[0] = release_copy.u_symbol_engine.quality.square_valid !== mutant_copy.u_symbol_engine.quality.square_valid;
    probe[1] = {release_copy.u_symbol_engine.quality.signal_sum, release_copy.u_symbol_engine.quality.noise_sum}
           !== {mutant_copy.u_symbol_engine.quality.signal_sum, mutant_copy.u_symbol_engine.quality.noise_sum};
    probe[2] = release_copy.u_symbol_engine.quality.result_valid !== mutant_copy.u_symbol_engine.quality.result_valid;
    probe[3] = {release_copy.u_symbol_engine.quality.sinr_hdb, release_copy.u_symbol_engine.quality.bler}
           !== {mutant_copy.u_symbol_engine.quality.sinr_hdb, mutant_copy.u_symbol_engine.quality.bler};
    probe[4] = release_copy.u_symbol_engine.fft.banks[1].bank.read_data !== mutant_copy.u_symbol_engine.fft.banks[1].bank.read_data;
    probe[5] = release_copy.u_symbol_engine.fft.bin_data !== mutant_copy.u_symbol_engine.fft.bin_data;
    probe[6] = release_copy.u_symbol_engine.fft.write_data !== mutant_copy.u_symbol_engine.fft.write_data;
    probe[7] = release_copy.u_symbol_engine.quality.first_held !== mutant_copy.u_symbol_engine.quality.first_held;
    probe[8] = release_copy.u_symbol_engine.quality.pair_first !== mutant_copy.u_symbol_engine.quality.pair_first;
    probe[9] = release_copy.u_search_engine.taps.read_data !== mutant_copy.u_search_engine.taps.read_data;
    probe[10] = release_copy.u_search_engine.tap_digits !== mutant_copy.u_search_engine.tap_digits;
    probe[11] = {release_copy.u_search_engine.total_i, release_copy.u_search_engine.total_q}
            !== {mutant_copy.u_search_engine.total_i, mutant_copy.u_search_engine.total_q};
    probe[12] = release_copy.u_search_engine.tap.load_i !== mutant_copy.u_search_engine.tap.load_i;
    probe[13] = release_report_words !== mutant_report_words;
    probe[14] = (release_copy.u_search_engine.snap_valid || mutant_copy.u_search_engine.snap_valid) && probe[11];
    probe[15] = {release_copy.u_search_engine.load_valid, mutant_copy.u_search_engine.load_valid} != 2'b00
             && {release_copy.u_search_engine.load_valid, release_copy.u_search_engine.load_index,
                 release_copy.u_search_engine.load_antenna, release_copy.u_search_engine.load_i, release_copy.u_search_engine.load_q}
            !== {mutant_copy.u_search_engine.load_valid, mutant_copy.u_search_engine.load_index,
                 mutant_copy.u_search_engine.load_antenna, mutant_copy.u_search_engine.load_i, mutant_copy.u_search_engine.load_q};
    for (int p = 0; p < PROBES; p++)
      if (probe[p])
        differ[p]++;
  end

  // TIMES AFTER THE EXTRA RESET
  // Core cycles from the first edge after the release copy's rst falls to its first wake_start,
  // and to the first rise of the mutated copy's result_valid.
  int after_reset = -1;
  int wake_after = -1;
  int result_after = -1;

  always @(posedge core_clk) begin
    if (sweep_ns > 0.0 && release_copy.u_clock_control.rst)
      after_reset = 0;
    else if (after_reset >= 0)
      after_reset++;
    if (after_reset > 0 && wake_after < 0 && release_copy.wake_start)
      wake_after = after_reset;
    if (after_reset > 0 && result_after < 0 && mutant_copy.u_symbol_engine.quality.result_valid)
      result_after = after_reset;
  end

  // REPORT COMMIT MEETING A CORE RESET
  // Cycles in which the release copy's report FIFO is told to commit and to discard at once.
  int commit_discard = 0;

  always @(negedge core_clk)
    if (release_copy.u_report_fifo.write_commit && release_copy.u_report_fifo.write_discard)
      commit_discard++;

  final begin
    $display("LOCKSTEP report commit and discard together in %0d cycles", commit_discard);
    $display("LOCKSTEP release report FIFO at the end: write %0d, commit %0d, publish %0d, read %0d, level %0d, encoder state %0d",
             release_copy.u_report_fifo.write_pointer, release_copy.u_report_fifo.g_commit.commit_pointer,
             release_copy.u_report_fifo.g_commit.publish_pointer, release_copy.u_report_fifo.read_pointer,
             release_copy.u_report_fifo.write_level, release_copy.u_report_encoder.state);
    $display("LOCKSTEP after the extra reset: wake_start at cycle %0d, mutant result_valid at cycle %0d",
             wake_after, result_after);
    $display("LOCKSTEP extra %s reset after %s %0d delay %0d at %0.1f ns", sweep_reset, sweep_event, sweep_occurrence,
             sweep_delay, sweep_ns);
    $display("LOCKSTEP differing cycles: square_valid %0d, sums %0d, result_valid %0d, sinr_bler %0d, bank1_read_data %0d, bin_data %0d, fft_write_data %0d, first_held %0d, pair_first %0d, tap_read_data %0d, tap_digits %0d, lane_totals %0d, load_points %0d, report_words %0d, snapped_totals %0d, loads_taken %0d",
             differ[0], differ[1], differ[2], differ[3], differ[4], differ[5], differ[6], differ[7], differ[8],
             differ[9], differ[10], differ[11], differ[12], differ[13], differ[14], differ[15]);
    $display("LOCKSTEP ports %0d mismatching cycles", port_mismatches);
  end

endmodule
