`timescale 1ns/1ps

module marimba_rlm_tb;

  localparam int WAKES = 64;
  localparam int REPORTS = 24;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int RECORD = 11;
  localparam int INFO_WORDS = 4 + RECORD * WAKES;

  // kinds in the info file
  localparam int FULL = 0;
  localparam int ABORTED = 1;
  localparam int NO_REPORT = 2;
  localparam int LOST = 3;
  localparam int CUT = 4;
  localparam int OPTIONAL = 5;
  localparam int EITHER = 6;
  localparam int NO_RESET = 0;
  localparam int CORE_RESET = 1;
  localparam int SMP_RESET = 2;
  localparam int FAB_RESET = 3;
  localparam int FAB_RESET_HELD = 4;
  localparam int CORE_PULSE = 5;
  localparam int PULSE_IN_PACKET = 6;
  localparam int PULSE_REPORT_WAITING = 7;
  localparam int PULSE_IN_WAKEUP = 8;
  localparam int PULSE_IN_SYMBOLS = 9;
  localparam int PULSE_PAIR_IN_PACKET = 10;
  localparam int WORDS_DURING_WRITE = 11;
  localparam int FAB_RESET_DURING_WRITE = 12;
  localparam int SMP_RESET_TIMED = 13;
  localparam int SMP_RESET_AT_START = 14;
  localparam int SMP_RESET_AFTER_CAPTURE = 15;
  localparam int START_AT_RELEASE = 16;
  localparam int PULSE_NEAR_STOP = 17;
  localparam int PULSE_NEAR_STOP_QUEUED = 18;
  localparam int CORE_RESET_TIMED = 19;
  localparam int CORE_PULSE_PAIR = 20;
  localparam int START_BETWEEN_PULSES = 21;

  // core_rst_n pulse lengths in core_clk cycles
  localparam int PULSE_MAY_RESET = 10;
  localparam int PULSE_RESETS = 14;
  localparam int PAIR_SPACING = 14;
  localparam int PULSE_SAMPLES = 600;
  localparam real PULSE_AFTER_CAPTURE_NS = 1000.0;

  localparam int RING_SAMPLES = 2048;
  localparam int LAST_LAG = 970;
  localparam int MAX_HALF_WIDTH = 383;
  localparam int TAIL_SAMPLES = 1078;
  localparam int WINDOW_TAIL = 280;
  localparam int RESET_HOLD_NS = 60;
  localparam int RESET_MIN_NS = 40;
  localparam real SMP_PERIOD_NS = 16.276;

  // A report is written about 10 us after its capture stops, so a fabric reset that is held
  // past the end of a wake-up ends 30 us after smp_rf_on falls.
  localparam real HELD_PAST_CAPTURE_NS = 30000.0;

  // A report is written about 10,500 core_clk cycles after smp_rf_on falls when its search is over.
  localparam int REPORT_DUE_CYCLES = 28000;

  // CLOCKS
  logic core_clk;
  logic smp_clk;
  logic fab_clk;
  real  core_period_ns;
  real  core_high_ns;
  real  core_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_clk = 1'b0;
    #0.317;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    smp_clk = 1'b0;
    #3.701;
    forever begin
      smp_clk = 1'b1;
      #8.138;
      smp_clk = 1'b0;
      #8.138;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #1.093;
    forever begin
      fab_clk = 1'b1;
      #1.25;
      fab_clk = 1'b0;
      #1.25;
    end
  end

  // DESIGN
  logic        core_rst_n;
  logic        smp_rst_n;
  logic        fab_rst_n;
  logic [63:0] smp_data;
  logic        smp_valid;
  logic        smp_rf_on;
  logic [63:0] fab_in_data;
  logic        fab_in_valid;
  logic        fab_in_ready;
  logic [63:0] fab_out_data;
  logic        fab_out_valid;
  logic        fab_out_ready;
  logic [9:0]  scan_out;

  marimba_rlm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_rf_on     (smp_rf_on),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // DFE, FABRIC AND REPORT SIDE
  int          spacing [WAKES];
  int          first_sample [WAKES];
  int          wakeups;
  int          taken [WAKES];
  int          overruns;
  logic        skip [WAKES];          // wake-ups that ended without raising smp_rf_on
  int          limit;
  int          resume_at;
  int          gap_percent;
  int          sent;
  int          packet_words;
  int          starts_sent;
  int          ready_percent;
  logic [63:0] report [REPORTS][6];
  int          order [REPORTS];
  int          reports;
  int          partial;
  int          lost;
  int          extra_words;
  int          monitor_errors;
  logic        rf_on_resumes = 1'b0;

  dfe_driver #(.DEPTH(SAMPLE_DEPTH), .WAKES(WAKES)) dfe (
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .core_rst_n   (core_rst_n),
    .smp_rf_on    (smp_rf_on),
    .rf_on_resumes(rf_on_resumes),
    .skip         (skip),
    .spacing      (spacing),
    .first_sample (first_sample),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .wakeups      (wakeups),
    .taken        (taken),
    .overruns     (overruns)
  );

  fabric_driver fabric (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .fab_in_ready (fab_in_ready),
    .limit        (limit),
    .resume_at    (resume_at),
    .gap_percent  (gap_percent),
    .fab_in_data  (fab_in_data),
    .fab_in_valid (fab_in_valid),
    .sent         (sent),
    .words        (packet_words),
    .starts_sent  (starts_sent)
  );

  report_monitor #(.REPORTS(REPORTS)) monitor (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data),
    .ready_percent (ready_percent),
    .fab_out_ready (fab_out_ready),
    .report        (report),
    .order      (order),
    .reports       (reports),
    .partial       (partial),
    .lost          (lost),
    .extra_words   (extra_words),
    .errors        (monitor_errors)
  );

  // CASE FILES
  string       test;
  string       cases;
  logic [32:0] info [INFO_WORDS];
  logic [64:0] expected [(REPORTS + WAKES) * 6];
  int          wake_count;
  int          sample_words;
  int          report_count;
  int          start_word [WAKES];
  int          wake_kind [WAKES];
  int          reset_kind [WAKES];
  int          reset_point [WAKES];
  int          resume_word [WAKES];
  int          reset_length_ps [WAKES];
  int          reset_time_ps [WAKES];
  int          edge_sample [WAKES];    // kind 19: field 9
  int          alternative_of [WAKES]; // report kind 6: its aborted report, after the last report
  logic        reported [WAKES];
  logic        ended_aborted [WAKES];
  int          reporting_wake [REPORTS];
  int          begun_wake [WAKES];     // wake-ups whose reports begin at the port, in order
  int          report_of_wake [WAKES];
  int          cut_count;
  int          optional_count;
  int          missing;                // optional reports that did not arrive
  int          next_position;          // in begun_wake, after the last report checked
  int          cuts_passed;
  int          drift_of [WAKES];
  int          widening_of [WAKES];
  int          errors;
  int          checked;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, text);
  endtask

  task automatic read_case();
    string path;
    int    file;
    int    count;

    fabric.read_file(cases);
    dfe.read_file(cases);

    path = {"tests/cases/", cases, "_info.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL: cannot read %s", path);
    $fclose(file);
    foreach (info[i])
      info[i] = {1'b1, 32'd0};
    $readmemh(path, info);

    path = {"tests/cases/", cases, "_expect.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL: cannot read %s", path);
    $fclose(file);
    foreach (expected[i])
      expected[i] = {1'b1, 64'd0};
    $readmemh(path, expected);

    for (int i = 0; i < 4; i++)
      if (info[i][32])
        $fatal(1, "BENCH FAIL: %s_info.hex is shorter than its header", cases);
    wake_count = int'(info[0][31:0]);
    sample_words = int'(info[2][31:0]);
    report_count = int'(info[3][31:0]);
    if (wake_count < 1 || wake_count > WAKES || report_count > REPORTS || sample_words > SAMPLE_DEPTH)
      $fatal(1, "BENCH FAIL: %s needs more room than the bench has (%0d wake-ups, %0d reports, %0d samples)",
             test, wake_count, report_count, sample_words);
    if (int'(info[1][31:0]) != packet_words)
      $fatal(1, "BENCH FAIL: %s_packets.hex holds %0d words, the info file says %0d",
             cases, packet_words, info[1][31:0]);

    for (int w = 0; w < wake_count; w++) begin
      if (info[4 + RECORD * w + RECORD - 1][32])
        $fatal(1, "BENCH FAIL: %s_info.hex lacks wake-up %0d", cases, w);
      first_sample[w] = int'(info[4 + RECORD * w][31:0]);
      start_word[w] = int'(info[4 + RECORD * w + 2][31:0]);
      wake_kind[w] = int'(info[4 + RECORD * w + 3][31:0]);
      reset_kind[w] = int'(info[4 + RECORD * w + 5][31:0]);
      reset_point[w] = int'(info[4 + RECORD * w + 6][31:0]);
      resume_word[w] = int'(info[4 + RECORD * w + 7][31:0]);
      spacing[w] = int'(info[4 + RECORD * w + 8][31:0]);
      reset_length_ps[w] = int'(info[4 + RECORD * w + 9][31:0]);
      reset_time_ps[w] = int'(info[4 + RECORD * w + 10][31:0]);
      edge_sample[w] = reset_length_ps[w];
      if ((reset_kind[w] == CORE_PULSE || reset_kind[w] == PULSE_REPORT_WAITING) && resume_word[w] != start_word[w])
        $fatal(1, "BENCH FAIL: %s_info.hex resumes wake-up %0d off its start after the pulse", cases, w);
      if ((reset_kind[w] == PULSE_IN_PACKET || reset_kind[w] == PULSE_PAIR_IN_PACKET) && resume_word[w] >= start_word[w])
        $fatal(1, "BENCH FAIL: %s_info.hex cuts no packet ahead of wake-up %0d", cases, w);
      if (reset_kind[w] == PULSE_IN_WAKEUP && !(reset_point[w] < PULSE_MAY_RESET && wake_kind[w] == FULL)
          && !(reset_point[w] >= PULSE_RESETS && wake_kind[w] == NO_REPORT))
        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", cases, w);
      if (reset_kind[w] == PULSE_IN_SYMBOLS && !(reset_point[w] < PULSE_MAY_RESET && wake_kind[w] == FULL))
        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", cases, w);
    end

    // A start at the release of a sample reset follows a timed one. A start during a sample
    // reset is aborted, and one just before the release may also run.
    for (int w = 0; w < wake_count; w++) begin
      if (reset_kind[w] == START_AT_RELEASE && !(w > 0 && reset_kind[w - 1] == SMP_RESET_TIMED))
        $fatal(1, "BENCH FAIL: %s_info.hex times the start of wake-up %0d to no sample reset", cases, w);
      if (reset_kind[w] == SMP_RESET_AT_START && wake_kind[w] != ABORTED)
        $fatal(1, "BENCH FAIL: %s_info.hex lets wake-up %0d run with its start during a sample reset", cases, w);
      if (wake_kind[w] == EITHER && !(reset_kind[w] == START_AT_RELEASE && reset_time_ps[w] <= 0))
        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d two outcomes without a start before the release", cases, w);
    end

    // A pulse near the stop is timed by the first wake-up, which runs alone at the peak rate. A
    // timed core reset ends its wake-up and hands the port to the next start.
    for (int w = 0; w < wake_count; w++) begin
      if (near_stop(reset_kind[w])) begin
        if (!(w > 0 && reset_kind[0] == NO_RESET && wake_kind[0] == FULL && spacing[0] == 1 && spacing[w] == 1))
          $fatal(1, "BENCH FAIL: %s_info.hex times the pulse of wake-up %0d by no plain first wake-up at the peak rate", cases, w);
        if (reset_point[w] >= PULSE_MAY_RESET || wake_kind[w] != FULL)
          $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", cases, w);
        if (reset_time_ps[w] <= 0 || reset_time_ps[w] >= STOP_LEAD_SAMPLES * SMP_PERIOD_NS * 1000.0)
          $fatal(1, "BENCH FAIL: %s_info.hex places the pulse of wake-up %0d out of reach", cases, w);
        if (reset_kind[w] == PULSE_NEAR_STOP && wake_kind[w - 1] != FULL)
          $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d no report ahead to wait behind", cases, w);
        if (reset_kind[w] == PULSE_NEAR_STOP_QUEUED && w + 1 >= wake_count)
          $fatal(1, "BENCH FAIL: %s_info.hex queues no start behind wake-up %0d", cases, w);
      end
      if (reset_kind[w] == CORE_RESET_TIMED && !(reset_point[w] >= PULSE_RESETS && wake_kind[w] == NO_REPORT
          && w + 1 < wake_count && resume_word[w] == start_word[w + 1]))
        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a timed core reset that does not hand over to the next start", cases, w);
    end

    // A pair of pulses ends its wake-up, and after a first pulse that resets the core also the
    // wake-up started between the two. The start behind them moves after the second.
    for (int w = 0; w < wake_count; w++) begin
      if (reset_kind[w] == CORE_PULSE_PAIR) begin
        if (!(reset_point[w] >= PULSE_RESETS && wake_kind[w] == NO_REPORT && spacing[w] == 1
            && (pair_first_resets(w) || edge_sample[w] > 0 && edge_sample[w] < PULSE_MAY_RESET)))
          $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pair of pulses whose outcome is not stated", cases, w);
        if (!(pair_next(w) < wake_count && resume_word[w] == start_word[w + 1] && (!pair_first_resets(w)
            || reset_kind[w + 1] == START_BETWEEN_PULSES && wake_kind[w + 1] == NO_REPORT && resume_word[w + 1] == start_word[w + 2])))
          $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pair of pulses that does not hand over to the next start", cases, w);
        if (reset_time_ps[w] <= -SMP_PERIOD_NS * 1000.0 || reset_time_ps[w] >= 2.0 * SMP_PERIOD_NS * 1000.0)
          $fatal(1, "BENCH FAIL: %s_info.hex places the second pulse of wake-up %0d out of reach", cases, w);
      end
      if (reset_kind[w] == START_BETWEEN_PULSES && !(w > 0 && reset_kind[w - 1] == CORE_PULSE_PAIR && pair_first_resets(w - 1)))
        $fatal(1, "BENCH FAIL: %s_info.hex starts wake-up %0d between the pulses of no pair", cases, w);
    end

    // Kind 12 cuts the report ahead of it and meets its own report in flight, and kind 11 waits
    // behind a delivered one. A report that may be lost needs a sure one behind it, which shows
    // whether it arrived.
    for (int w = 0; w < wake_count; w++) begin
      if ((wake_kind[w] == CUT) != (w + 1 < wake_count && reset_kind[w + 1] == FAB_RESET_DURING_WRITE))
        $fatal(1, "BENCH FAIL: %s_info.hex does not pair the cut report of wake-up %0d with a fabric reset in the next", cases, w);
      if ((wake_kind[w] == OPTIONAL) != (reset_kind[w] == FAB_RESET_DURING_WRITE))
        $fatal(1, "BENCH FAIL: %s_info.hex does not pair the optional report of wake-up %0d with a fabric reset during its write", cases, w);
      if (reset_kind[w] == WORDS_DURING_WRITE && !(w > 0 && (wake_kind[w - 1] == FULL || wake_kind[w - 1] == ABORTED)))
        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d no report ahead to wait behind", cases, w);
      if (reset_kind[w] == FAB_RESET_DURING_WRITE && resume_word[w] != start_word[w] + 1)
        $fatal(1, "BENCH FAIL: %s_info.hex resumes wake-up %0d off the word behind its start", cases, w);
    end

    count = 0;
    cut_count = 0;
    optional_count = 0;
    for (int w = 0; w < wake_count; w++) begin
      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED || wake_kind[w] == OPTIONAL || wake_kind[w] == EITHER) begin
        begun_wake[count + cut_count] = w;
        reporting_wake[count] = w;
        report_of_wake[w] = count;
        count++;
        if (wake_kind[w] == OPTIONAL)
          optional_count++;
      end else if (wake_kind[w] == CUT) begin
        begun_wake[count + cut_count] = w;
        cut_count++;
      end
    end
    if (count > 0 && wake_kind[reporting_wake[count - 1]] == OPTIONAL)
      $fatal(1, "BENCH FAIL: %s_info.hex ends on a report that may be lost", cases);
    if (count != report_count)
      $fatal(1, "BENCH FAIL: %s_info.hex lists %0d reporting wake-ups and %0d reports", cases, count, report_count);
    count = report_count;
    for (int w = 0; w < wake_count; w++)
      if (wake_kind[w] == EITHER)
        alternative_of[w] = count++;
    for (int i = 0; i < count * 6; i++)
      if (expected[i][64])
        $fatal(1, "BENCH FAIL: %s_expect.hex holds fewer than %0d words", cases, count * 6);
  endtask

  // SEARCH CONFIGURATION OF EACH WAKE-UP
  // Packets between a reset wake-up's start and the next start are lost to the reset, and a core
  // reset also returns D and W to 0. The rest is taken in order, and a packet with a wrong count
  // is rejected.
  task automatic scan_packets();
    int          position;
    int          wake;
    int          drift;
    int          widening;
    int          lost_from;
    int          lost_to;
    logic [63:0] header;
    logic [63:0] payload;

    position = 0;
    wake = 0;
    drift = 0;
    widening = 0;
    lost_from = packet_words;
    lost_to = packet_words;
    while (position < packet_words) begin
      header = fabric.packets[position][63:0];

      // A pulse that may reset the core cuts the packet in flight, and the runs send the search
      // configuration again behind it.
      if (wake < wake_count && (reset_kind[wake] == PULSE_IN_PACKET && reset_point[wake] >= PULSE_MAY_RESET
          || reset_kind[wake] == PULSE_PAIR_IN_PACKET) && position <= resume_word[wake] && resume_word[wake] <= position + int'(header[55:48])) begin
        drift = 0;
        widening = 0;
      end

      if (wake < wake_count && position == start_word[wake]) begin
        if (wake > 0 && (reset_kind[wake - 1] == CORE_RESET || resets_in_wakeup(wake - 1))) begin
          drift = 0;
          widening = 0;
        end
        drift_of[wake] = drift;
        widening_of[wake] = widening;
        if (reset_kind[wake] == CORE_RESET || reset_kind[wake] == FAB_RESET
            || reset_kind[wake] == FAB_RESET_HELD || resets_in_wakeup(wake)) begin
          lost_from = position + 1;
          lost_to = wake + 1 < wake_count ? start_word[wake + 1] : packet_words;
        end
        wake++;
      end else if (position < lost_from || position >= lost_to) begin
        if (header[63:56] == 8'h01 && header[55:48] == 8'd1) begin
          payload = fabric.packets[position + 1][63:0];
          drift = int'(payload[40:32]);
          widening = int'(payload[56:48]);
        end
      end
      position = position + 1 + int'(header[55:48]);
    end
    if (wake != wake_count)
      $fatal(1, "BENCH FAIL: %s_info.hex places a start packet off a packet boundary", test);
  endtask

  // First and last lag of the first or the wider window of a wake-up.
  function automatic void window_of(input int wake, input logic wider, output int first, output int last);
    int centre;
    int half;
    centre = int'(fabric.packets[start_word[wake]][10:0]);
    centre = centre < LAST_LAG ? centre : LAST_LAG;
    half = wider ? drift_of[wake] + widening_of[wake] : drift_of[wake];
    half = half < MAX_HALF_WIDTH ? half : MAX_HALF_WIDTH;
    first = centre - half > 0 ? centre - half : 0;
    last = centre + half < LAST_LAG ? centre + half : LAST_LAG;
  endfunction

  // REPORT FIELDS
  localparam int FIELDS = 23;

  function automatic void field_of(input int f, output int word, output int msb, output int lsb, output string name);
    case (f)
      0:  begin word = 0; msb = 63; lsb = 56; name = "report type"; end
      1:  begin word = 0; msb = 55; lsb = 48; name = "payload count"; end
      2:  begin word = 0; msb = 47; lsb = 32; name = "tag"; end
      3:  begin word = 0; msb = 23; lsb = 16; name = "rejected-packet count"; end
      4:  begin word = 0; msb = 0;  lsb = 0;  name = "miss"; end
      5:  begin word = 0; msb = 1;  lsb = 1;  name = "aborted"; end
      6:  begin word = 0; msb = 2;  lsb = 2;  name = "retriggered"; end
      7:  begin word = 0; msb = 3;  lsb = 3;  name = "decision valid"; end
      8:  begin word = 0; msb = 4;  lsb = 4;  name = "in sync"; end
      9:  begin word = 0; msb = 5;  lsb = 5;  name = "out of sync"; end
      10: begin word = 1; msb = 10; lsb = 0;  name = "peak lag"; end
      11: begin word = 1; msb = 17; lsb = 16; name = "peak hypothesis"; end
      12: begin word = 1; msb = 28; lsb = 24; name = "lanes"; end
      13: begin word = 1; msb = 63; lsb = 32; name = "peak metric"; end
      14: begin word = 2; msb = 47; lsb = 0;  name = "signal sum"; end
      15: begin word = 3; msb = 47; lsb = 0;  name = "noise sum"; end
      16: begin word = 4; msb = 7;  lsb = 0;  name = "SINR"; end
      17: begin word = 4; msb = 13; lsb = 8;  name = "BLER table index"; end
      18: begin word = 4; msb = 25; lsb = 16; name = "BLER table entry"; end
      19: begin word = 4; msb = 48; lsb = 32; name = "filtered BLER"; end
      20: begin word = 5; msb = 11; lsb = 0;  name = "captured"; end
      21: begin word = 5; msb = 27; lsb = 16; name = "dropped"; end
      default: begin word = 5; msb = 63; lsb = 32; name = "search cycles"; end
    endcase
  endfunction

  function automatic longint unsigned bits(logic [63:0] value, int msb, int lsb);
    return longint'(value >> lsb) & ((longint'(1) << (msb - lsb + 1)) - 1);
  endfunction

  // REPORT CHECK
  // Lanes, captured, dropped and search cycles depend on the build and on timing, so they are
  // held to rules instead of the expected words.
  int lanes_seen;
  int lag_cycles_tenths;
  int first_search_cycles;

  task automatic check_report(int stored);
    logic [63:0]     got [6];
    logic [63:0]     want [6];
    logic [63:0]     listed [6];
    int              index;
    int              position;
    int              cuts_seen;
    int              wake;
    int              word;
    int              msb;
    int              lsb;
    string           name;
    longint unsigned value;
    longint unsigned target;
    int              lanes;
    int              captured;
    int              dropped;
    int              cycles;
    int              first;
    int              last;
    int              groups;
    int              least;
    int              tail;
    logic            is_miss;
    logic            is_aborted;
    logic            is_retriggered;
    logic            alternative;
    int              errors_before;
    string           verdict;

    errors_before = errors;

    // Walk on from the last report checked. The cut reports seen at the port since then are
    // passed, and an optional report that did not arrive has this one's tag in its place.
    cuts_seen = order[stored] - stored - cuts_passed;
    position = next_position;
    while (position < report_count + cut_count) begin
      wake = begun_wake[position];
      if (wake_kind[wake] == CUT && cuts_seen > 0) begin
        cuts_seen--;
        cuts_passed++;
      end else if (wake_kind[wake] == OPTIONAL && report[stored][0][47:32] != expected[6 * report_of_wake[wake]][47:32]) begin
        $display("NOTE %0t: report %0d (tag %h) of wake-up %0d did not arrive after the fabric reset", $realtime,
                 report_of_wake[wake], expected[6 * report_of_wake[wake]][47:32], wake);
        missing++;
      end else begin
        break;
      end
      position++;
    end
    if (position >= report_count + cut_count) begin
      fail($sformatf("a report with tag %h arrived after the last one expected", report[stored][0][47:32]));
      return;
    end
    next_position = position + 1;
    wake = begun_wake[position];
    if (wake_kind[wake] == CUT) begin
      fail($sformatf("the report of wake-up %0d arrived whole, the fabric reset was to cut it", wake));
      return;
    end
    index = report_of_wake[wake];
    alternative = wake_kind[wake] == EITHER && report[stored][0][1];
    for (int w = 0; w < 6; w++) begin
      got[w] = report[stored][w];
      want[w] = expected[6 * (alternative ? alternative_of[wake] : index) + w][63:0];
      listed[w] = '0;
    end
    if (wake_kind[wake] == EITHER && alternative)
      $display("wake-up %0d, whose start came just before the release, ended aborted", wake);
    else if (wake_kind[wake] == EITHER)
      $display("wake-up %0d, whose start came just before the release, ran", wake);

    for (int f = 0; f < FIELDS; f++) begin
      field_of(f, word, msb, lsb, name);
      for (int b = lsb; b <= msb; b++)
        listed[word][b] = 1'b1;
      if (f == 12 || f == 20 || f == 21 || f == 22)
        continue;
      value = bits(got[word], msb, lsb);
      target = bits(want[word], msb, lsb);
      if (value != target)
        fail($sformatf("report %0d (tag %h) %s is %0d, expected %0d", index, want[0][47:32], name, value, target));
    end
    for (int w = 0; w < 6; w++)
      if ((got[w] & ~listed[w]) != 0)
        fail($sformatf("report %0d word %0d has bits set outside its fields: %h", index, w, got[w] & ~listed[w]));

    lanes = int'(bits(got[1], 28, 24));
    if (lanes < 12 || lanes > 16 || lanes % 2 != 0)
      fail($sformatf("report %0d lanes is %0d, not an even number from 12 to 16", index, lanes));
    else if (lanes_seen != 0 && lanes != lanes_seen)
      fail($sformatf("report %0d lanes is %0d, an earlier report gave %0d", index, lanes, lanes_seen));
    else
      lanes_seen = lanes;

    // Timing rules use the expected flags, which were compared above.
    is_miss = want[0][0];
    is_aborted = want[0][1];
    is_retriggered = want[0][2];
    captured = int'(bits(got[5], 11, 0));
    dropped = int'(bits(got[5], 27, 16));
    cycles = int'(bits(got[5], 63, 32));

    if (captured + dropped != taken[wake])
      fail($sformatf("report %0d captured %0d plus dropped %0d is not the %0d samples taken", index, captured, dropped, taken[wake]));
    if (captured > RING_SAMPLES)
      fail($sformatf("report %0d captured %0d exceeds the ring", index, captured));

    if (!is_aborted) begin
      window_of(wake, is_retriggered, first, last);
      least = last + WINDOW_TAIL;
      if (!is_miss) begin
        tail = int'(bits(want[1], 10, 0)) + TAIL_SAMPLES;
        tail = tail + tail % 2;
        least = tail > least ? tail : least;
      end
      least = least < RING_SAMPLES ? least : RING_SAMPLES;
      if (captured < least)
        fail($sformatf("report %0d captured %0d, at least %0d are needed", index, captured, least));
      if (lanes >= 12) begin
        groups = (last - first + 1 + lanes / 2 - 1) / (lanes / 2);
        if (cycles != 768 * groups)
          fail($sformatf("report %0d search cycles is %0d, expected 768 x %0d groups (lags %0d to %0d)",
                         index, cycles, groups, first, last));
        lag_cycles_tenths = (cycles * 10 + (last - first + 1) / 2) / (last - first + 1);
        if (index == 0)
          first_search_cycles = cycles;
      end
    end

    reported[wake] = 1'b1;
    ended_aborted[wake] = got[0][1];
    verdict = errors == errors_before ? "ok" : "mismatch";
    $display("report %0d tag %h lag %0d hyp %0d sinr %0d captured %0d dropped %0d cycles %0d, %s",
             index, got[0][47:32], got[1][10:0], got[1][17:16], $signed(got[4][7:0]),
             captured, dropped, cycles, verdict);
  endtask

  // RESET RULES AT THE PORTS
  // A fabric or sample reset clears its port at once, so fab_in_ready, fab_out_valid and
  // smp_rf_on are checked at every edge of that reset, the first one included. A core reset
  // closes fab_in_ready and smp_rf_on through two-flop synchronizers instead. Each may be high
  // at the first three edges of its clock after core_rst_n falls, and at a fourth when the fall
  // meets an edge, and must be low at the next edge for a pulse of any length.
  localparam int CLOSE_EDGES = 3;

  int   fab_cycles_after_reset;
  logic request_quiet;
  logic rf_on_low_seen;          // smp_rf_on seen low since the last reset
  int   starts_seen;
  real  core_fall_ns = -1.0;
  real  fab_edge_ns = -1.0;
  real  smp_edge_ns = -1.0;
  int   fab_edges_after_fall = 0;
  int   smp_edges_after_fall = 0;
  logic fab_fall_on_edge = 1'b0;
  logic smp_fall_on_edge = 1'b0;
  real  smp_close_ns = -1.0;     // the edge that closes the sample port after the last fall
  logic fab_port_closed = 1'b0;  // fab_in_ready seen low since the last core_rst_n fall
  logic smp_port_closed = 1'b0;
  int   fab_open_edges = 0;      // edges with fab_in_ready high after the last fall
  int   smp_open_edges = 0;
  int   fab_open_most = 0;
  int   smp_open_most = 0;
  int   fab_closes = 0;
  int   smp_closes = 0;

  always @(negedge core_rst_n) begin
    core_fall_ns = $realtime;
    fab_fall_on_edge = fab_edge_ns == $realtime;
    smp_fall_on_edge = smp_edge_ns == $realtime;
    fab_edges_after_fall = 0;
    smp_edges_after_fall = 0;
    smp_close_ns = -1.0;
    fab_port_closed = 1'b0;
    smp_port_closed = 1'b0;
    fab_open_edges = 0;
    smp_open_edges = 0;
  end

  always @(posedge fab_clk) begin
    fab_edge_ns = $realtime;
    if (core_fall_ns == $realtime)
      fab_fall_on_edge = 1'b1;
    else if (fab_edges_after_fall < 1000000)
      fab_edges_after_fall = fab_edges_after_fall + 1;

    if (!fab_rst_n && fab_in_valid && fab_in_ready)
      fail("a word moved on fab_in_data while a fabric reset was asserted");
    if (!fab_rst_n && fab_in_ready)
      fail("fab_in_ready is high during a fabric reset");
    if (core_fall_ns >= 0.0 && fab_rst_n && fab_in_ready && fab_edges_after_fall > CLOSE_EDGES + fab_fall_on_edge
        && (!core_rst_n || fab_edges_after_fall == CLOSE_EDGES + fab_fall_on_edge + 1))
      fail($sformatf("fab_in_ready is high at fab_clk edge %0d after core_rst_n fell", fab_edges_after_fall));

    // Close figures count only the falls that found the port open
    if (core_fall_ns >= 0.0 && !fab_port_closed && fab_edges_after_fall > 0) begin
      if (fab_in_ready) begin
        fab_open_edges = fab_edges_after_fall;
      end else begin
        fab_port_closed = 1'b1;
        if (fab_open_edges > 0) begin
          fab_closes = fab_closes + 1;
          fab_open_most = fab_open_edges > fab_open_most ? fab_open_edges : fab_open_most;
        end
      end
    end

    if (!fab_rst_n && fab_out_valid)
      fail("fab_out_valid is high during a fabric reset");
    if (fab_rst_n && fab_cycles_after_reset < 2 && fab_out_valid)
      fail("fab_out_valid rose in the first cycles after a fabric reset");
    fab_cycles_after_reset = fab_rst_n ? fab_cycles_after_reset + 1 : 0;

    // A start taken during a sample reset may run, so only a core reset holds it back
    if (starts_sent != starts_seen && core_rst_n)
      request_quiet = 1'b0;
    starts_seen = starts_sent;
  end

  always @(posedge smp_clk) begin
    smp_edge_ns = $realtime;
    if (core_fall_ns == $realtime)
      smp_fall_on_edge = 1'b1;
    else if (smp_edges_after_fall < 1000000)
      smp_edges_after_fall = smp_edges_after_fall + 1;
    if (core_fall_ns >= 0.0 && smp_close_ns < 0.0 && smp_edges_after_fall >= CLOSE_EDGES + smp_fall_on_edge)
      smp_close_ns = $realtime;

    if (!smp_rst_n && smp_rf_on)
      fail("smp_rf_on is high during a sample reset");
    if (core_fall_ns >= 0.0 && smp_rst_n && smp_rf_on && smp_edges_after_fall > CLOSE_EDGES + smp_fall_on_edge
        && (!core_rst_n || smp_edges_after_fall == CLOSE_EDGES + smp_fall_on_edge + 1))
      fail($sformatf("smp_rf_on is high at smp_clk edge %0d after core_rst_n fell", smp_edges_after_fall));

    if (core_fall_ns >= 0.0 && !smp_port_closed && smp_edges_after_fall > 0) begin
      if (smp_rf_on) begin
        smp_open_edges = smp_edges_after_fall;
      end else begin
        smp_port_closed = 1'b1;
        if (smp_open_edges > 0) begin
          smp_closes = smp_closes + 1;
          smp_open_most = smp_open_edges > smp_open_most ? smp_open_edges : smp_open_most;
        end
      end
    end

    // After a core reset smp_rf_on may still be high for a few edges, so only a rise counts. A
    // start decoded just before the fall may raise it until the port closes.
    if (core_rst_n && smp_rst_n && request_quiet && rf_on_low_seen && smp_rf_on
        && !(core_fall_ns >= 0.0 && smp_edges_after_fall <= CLOSE_EDGES + smp_fall_on_edge))
      fail("smp_rf_on rose after a reset before a start packet was sent");
    if (!smp_rf_on)
      rf_on_low_seen = 1'b1;
  end

  // RESET ORDER
  // The core enters reset only once both ports have closed, and the input port reopens only
  // after the core has left it. So after a core_rst_n pulse that must reset the core, with the
  // other resets released, fab_in_ready may rise again only after the smp_clk edge that closes
  // the sample port, and with smp_rf_on low. The close shows at the ports only when smp_rf_on
  // was high at the fall or rose after it, so an idle pulse is not held to it.
  logic core_alone = 1'b0;
  logic rf_on_after_fall = 1'b0;
  logic reopen_seen = 1'b0;
  real  core_rise_ns = -1.0;
  real  order_least_ns = -1.0;   // from the closing edge to the rise of fab_in_ready
  int   order_checks = 0;
  logic pair_second = 1'b0;      // the second pulse of a pair, which its own task checks

  always @(negedge core_rst_n) begin
    core_alone = smp_rst_n && fab_rst_n;
    rf_on_after_fall = smp_rf_on;
    reopen_seen = 1'b0;
  end

  always @(posedge smp_rf_on)
    rf_on_after_fall = 1'b1;

  always @(posedge core_rst_n)
    core_rise_ns = $realtime;

  function automatic logic pulse_resets();
    real length_ns;
    length_ns = (core_rst_n ? core_rise_ns : $realtime) - core_fall_ns;
    return length_ns > PULSE_RESETS * core_period_ns - 0.001;
  endfunction

  always @(posedge fab_clk) begin
    if (core_fall_ns >= 0.0 && fab_rst_n && fab_port_closed && fab_in_ready && !reopen_seen) begin
      reopen_seen = 1'b1;
      if (core_alone && rf_on_after_fall && pulse_resets() && !pair_second) begin
        if (smp_close_ns < 0.0 || smp_rf_on) begin
          fail($sformatf("fab_in_ready rose again %0.1f ns after core_rst_n fell, before the sample port had closed (smp_rf_on %b)",
                         $realtime - core_fall_ns, smp_rf_on));
        end else begin
          order_checks++;
          if (order_least_ns < 0.0 || $realtime - smp_close_ns < order_least_ns)
            order_least_ns = $realtime - smp_close_ns;
        end
      end
    end
  end

  // A sample reset leaves the input FIFO, so a start queued behind the running wake-up may still
  // raise smp_rf_on after it
  always @(negedge core_rst_n) begin
    request_quiet = 1'b1;
    rf_on_low_seen = !smp_rf_on;
  end

  always @(negedge smp_rst_n) begin
    if (starts_sent <= wakeups)
      request_quiet = 1'b1;
    rf_on_low_seen = !smp_rf_on;
  end

  // The first start of a run meets an idle block, so its request must rise in time.
  localparam int REQUEST_RISE_CYCLES = 40;
  int cycles_since_start = 0;

  always @(posedge smp_clk) begin
    if (starts_sent > 0 && wakeups == 0) begin
      cycles_since_start = cycles_since_start + 1;
      if (cycles_since_start == REQUEST_RISE_CYCLES + 1)
        fail($sformatf("smp_rf_on did not rise within %0d smp_clk cycles of the first start packet", REQUEST_RISE_CYCLES));
    end
  end

  // POWER WINDOW
  // The search is not seen at the ports. It may start once samples 0 to l + 279 are taken, and
  // the block takes about 120 ns more to start it, so the window opens 250 ns after that sample
  // and closes at the earliest possible end of the search.
  localparam real SEARCH_LATENCY_NS = 250.0;
  real search_ready_ns = 0.0;
  int  search_needs = 0;

  always @(posedge smp_clk) begin
    if (search_ready_ns == 0.0 && search_needs > 0 && wakeups == 1 && taken[0] >= search_needs)
      search_ready_ns = $realtime;
  end

  // SYMBOL WINDOW
  // The four symbols are in the ring once the first request falls, and the FFT and link quality
  // run from then until the first report word is offered.
  real symbols_ready_ns = 0.0;
  real report_ready_ns = 0.0;

  always @(negedge smp_rf_on) begin
    if (symbols_ready_ns == 0.0 && wakeups == 1 && core_rst_n && smp_rst_n)
      symbols_ready_ns = $realtime;
  end

  always @(posedge fab_clk) begin
    if (report_ready_ns == 0.0 && symbols_ready_ns != 0.0 && fab_out_valid)
      report_ready_ns = $realtime;
  end

  // RESETS
  task automatic power_up();
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.05;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_HOLD_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // One reset alone, once the wake-up has taken its given number of samples. It is held for the
  // least time allowed, or past the end of the wake-up for FAB_RESET_HELD. Words after the next
  // start stay back until the reset ends, and are then offered in its first cycle.
  task automatic reset_in_traffic(int wake);
    int point;

    if (timed_sample_reset(reset_kind[wake])) begin
      sample_reset(wake);
      reset_over = 1'b1;
      return;
    end
    if (near_stop(reset_kind[wake])) begin
      pulse_near_stop(wake);
      reset_over = 1'b1;
      return;
    end
    if (reset_kind[wake] == CORE_RESET_TIMED) begin
      timed_core_reset(wake);
      reset_over = 1'b1;
      return;
    end
    if (reset_kind[wake] == CORE_PULSE_PAIR) begin
      core_pulse_pair(wake);
      reset_over = 1'b1;
      return;
    end

    point = reset_kind[wake] == PULSE_IN_WAKEUP ? PULSE_SAMPLES
          : reset_kind[wake] == PULSE_IN_SYMBOLS || waits_for_room(reset_kind[wake]) ? 1 : reset_point[wake];
    reset_samples = point;
    reset_wake = wake;
    reset_pending = 1'b1;
    while (!(wakeups > wake && taken[wake] >= point))
      @(negedge smp_clk);
    reset_pending = 1'b0;
    case (reset_kind[wake])
      PULSE_IN_WAKEUP: begin
        gap_percent = 0;

        // Started just after an smp_clk edge, so a pulse of 14 cycles holds no smp_clk edge
        @(posedge smp_clk);
        #0.2;
        @(negedge core_clk);
        $display("core reset pulse of %0d core_clk cycles at %0t, %0d samples into wake-up %0d, %0d words sent",
                 reset_point[wake], $realtime, taken[wake], wake, sent);
        if (!resets_in_wakeup(wake))
          rf_on_resumes = 1'b1;
        core_rst_n = 1'b0;
        #(reset_point[wake] * core_period_ns);
        core_rst_n = 1'b1;
        limit = packet_words;
        fork
          first_word_after_pulse(sent, 0);
          if (!resets_in_wakeup(wake))
            capture_after_pulse();
        join
        gap_percent = 30;
      end
      CORE_RESET: begin
        @(negedge fab_clk);
        #0.113;
        $display("core reset at %0t, %0d samples into wake-up %0d, %0d words sent", $realtime, taken[wake], wake, sent);
        core_rst_n = 1'b0;
        #(RESET_MIN_NS);
        @(negedge fab_clk);
        #0.1;
        limit = packet_words;
        core_rst_n = 1'b1;
      end
      PULSE_IN_SYMBOLS: begin
        gap_percent = 0;
        while (smp_rf_on)
          @(posedge smp_clk);
        #(PULSE_AFTER_CAPTURE_NS);
        @(negedge core_clk);
        $display("core reset pulse of %0d core_clk cycles at %0t, after the capture of wake-up %0d, %0d words sent",
                 reset_point[wake], $realtime, wake, sent);
        core_rst_n = 1'b0;
        #(reset_point[wake] * core_period_ns);
        core_rst_n = 1'b1;
        limit = packet_words;
        first_word_after_pulse(sent, 0);
        gap_percent = 30;
      end
      WORDS_DURING_WRITE, FAB_RESET_DURING_WRITE:
        room_for_report(wake);
      SMP_RESET: begin
        @(negedge smp_clk);
        $display("sample reset at %0t, %0d samples into wake-up %0d", $realtime, taken[wake], wake);
        smp_rst_n = 1'b0;
        #(RESET_MIN_NS);
        @(negedge smp_clk);
        smp_rst_n = 1'b1;
        limit = packet_words;
      end
      default: begin
        @(negedge fab_clk);
        $display("fabric reset at %0t, %0d samples into wake-up %0d, %0d words sent", $realtime, taken[wake], wake, sent);
        resume_at = resume_word[wake] < packet_words ? resume_word[wake] : packet_words;
        fab_rst_n = 1'b0;
        limit = packet_words;
        #(RESET_MIN_NS);
        if (reset_kind[wake] == FAB_RESET_HELD) begin
          while (smp_rf_on)
            @(posedge smp_clk);
          #(HELD_PAST_CAPTURE_NS);
        end
        @(negedge fab_clk);
        #0.1;
        fab_rst_n = 1'b1;
      end
    endcase
    reset_over = 1'b1;
  endtask

  task automatic run_resets();
    int next;

    for (int w = 0; w < wake_count; w++) begin
      if (reset_kind[w] != NO_RESET && !pulse_before_start(reset_kind[w]) && reset_kind[w] != START_AT_RELEASE
          && reset_kind[w] != START_BETWEEN_PULSES) begin
        next = w + 1;
        if (reset_kind[w] == SMP_RESET_AFTER_CAPTURE)
          while (next < wake_count && reset_kind[next] == NO_RESET)
            next++;
        if (reset_kind[w] == PULSE_NEAR_STOP_QUEUED)
          next = w + 2;
        if (waits_for_room(reset_kind[w]))
          limit = start_word[w] + 1;
        else if (reset_kind[w] == SMP_RESET_AT_START || reset_kind[w] == CORE_RESET_TIMED && edge_sample[w] == 0
                 || reset_kind[w] == CORE_PULSE_PAIR)
          limit = start_word[w];
        else
          limit = next < wake_count ? start_word[next] : packet_words;
        reset_in_traffic(w);
      end
    end
    limit = packet_words;
  endtask

  // TIMED SAMPLE RESETS
  // Kind 13 asserts smp_rst_n field 10 ps after the smp_clk edge that took sample field 6 - 1.
  // When the next start is of kind 16, the assertion is moved later by up to one fab_clk period,
  // so that this start moves on a fab_clk edge exactly field 10 ps of its own from the release.
  // Kind 14 asserts smp_rst_n with the block idle and offers the start during it, and the
  // release comes field 10 ps after the start moved. Kind 15 asserts smp_rst_n field 10 ps after
  // smp_rf_on falls, and the starts queued behind it are offered during the wake-up. Each is held
  // for field 9 ps, or 40 ns for 0.
  function automatic logic timed_sample_reset(int kind);
    return kind == SMP_RESET_TIMED || kind == SMP_RESET_AT_START || kind == SMP_RESET_AFTER_CAPTURE;
  endfunction

  function automatic longint ps_of(real ns);
    return longint'(ns * 1000.0 + 0.5);
  endfunction

  task automatic sample_reset(int wake);
    real     length_ns;
    real     edge_ns;
    real     assert_ns;
    real     move_ns;
    real     offset_ns;
    longint  periods;
    logic    timed_start;
    int      earlier;

    length_ns = reset_length_ps[wake] > 0 ? reset_length_ps[wake] / 1000.0 : RESET_MIN_NS;
    timed_start = wake + 1 < wake_count && reset_kind[wake + 1] == START_AT_RELEASE;
    case (reset_kind[wake])
      SMP_RESET_TIMED: begin
        reset_samples = reset_point[wake];
        reset_wake = wake;
        reset_pending = 1'b1;
        wait (wakeups > wake && taken[wake] >= reset_point[wake]);
        reset_pending = 1'b0;
        edge_ns = $realtime;
        assert_ns = edge_ns + reset_time_ps[wake] / 1000.0;
        if (timed_start) begin
          offset_ns = reset_time_ps[wake + 1] / 1000.0;
          periods = (ps_of(assert_ns + length_ns + offset_ns) - ps_of(fab_edge_ns) + 2499) / 2500;
          move_ns = (ps_of(fab_edge_ns) + 2500 * periods) / 1000.0;
          assert_ns = move_ns - offset_ns - length_ns;
        end
        #(assert_ns - $realtime);
        $display("sample reset at %0t for %0.3f ns, %0.3f ns after the smp_clk edge that took sample %0d of wake-up %0d",
                 $realtime, length_ns, $realtime - edge_ns, taken[wake] - 1, wake);
        smp_rst_n = 1'b0;
        fork
          begin
            #(length_ns);
            smp_rst_n = 1'b1;
          end
          if (timed_start)
            start_at(wake + 1, move_ns);
        join
        if (timed_start && wake_kind[wake + 1] == EITHER)
          outcome_of(wake + 1);
      end

      SMP_RESET_AT_START: begin
        earlier = 0;
        for (int w = 0; w < wake; w++)
          if (wake_kind[w] == FULL || wake_kind[w] == ABORTED || wake_kind[w] == EITHER)
            earlier++;
        while (!(sent >= start_word[wake] && checked >= earlier && !smp_rf_on))
          @(posedge fab_clk);
        #(PULSE_IDLE_NS);
        $display("sample reset at %0t, with wake-up %0d's start offered during it", $realtime, wake);
        smp_rst_n = 1'b0;
        #(RESET_MIN_NS / 2);
        gap_percent = 0;
        limit = start_word[wake] + 1;
        while (sent <= start_word[wake])
          @(posedge fab_clk);
        gap_percent = 30;
        #(reset_time_ps[wake] / 1000.0);
        smp_rst_n = 1'b1;
        $display("sample reset released at %0t, %0.3f ns after the start moved", $realtime, reset_time_ps[wake] / 1000.0);
        outcome_of(wake);
      end

      default: begin
        while (wakeups <= wake)
          @(posedge smp_clk);
        @(negedge smp_rf_on);
        edge_ns = $realtime;
        #(reset_time_ps[wake] / 1000.0);
        $display("sample reset at %0t for %0.3f ns, %0.3f ns after smp_rf_on fell for wake-up %0d",
                 $realtime, length_ns, $realtime - edge_ns, wake);
        smp_rst_n = 1'b0;
        #(length_ns);
        smp_rst_n = 1'b1;
      end
    endcase
    limit = packet_words;
  endtask

  // The start moves on the fab_clk edge at move_ns. Words behind it stay back, and for report
  // kind 6 until its report has been checked, so that a rise of smp_rf_on before then is its own.
  task automatic start_at(int wake, real move_ns);
    #(move_ns - 1.3 - $realtime);
    if (sent != start_word[wake])
      fail($sformatf("%0d words were sent before the start of wake-up %0d was due, not %0d", sent, wake, start_word[wake]));
    gap_percent = 0;
    limit = start_word[wake] + 1;
    #1.31;
    gap_percent = 30;
    if (sent != start_word[wake] + 1)
      fail($sformatf("the start of wake-up %0d did not move at %0.3f ns", wake, move_ns));
    else
      $display("start of wake-up %0d moved at %0t, %0.3f ns from the release", wake, move_ns,
               reset_time_ps[wake] / 1000.0);
  endtask

  // A wake-up that may end aborted without smp_rf_on rising holds the words behind its start
  // until its report has been checked, so that no later wake-up can raise smp_rf_on before then.
  task automatic outcome_of(int wake);
    limit = start_word[wake] + 1;
    while (!reported[wake])
      @(posedge fab_clk);
    if (ended_aborted[wake]) begin
      if (wakeups > wake)
        fail($sformatf("smp_rf_on rose for wake-up %0d, which then ended aborted", wake));
      skip[wake] = 1'b1;
    end
  endtask

  // SHORT CORE RESET PULSE
  // A pulse of kind 5 comes while the block is idle, with every word before the start decoded
  // and every earlier report taken. Kind 6 comes the same way but in mid-packet, and kind 7
  // comes while the report before the last is held at its last word and the last one waits
  // whole behind it. The word offered after the pulse waits on fab_in_data through it and must
  // move on the first edge at which fab_in_ready is high again.
  localparam real PULSE_IDLE_NS = 1000.0;

  function automatic logic resets_in_wakeup(int wake);
    return reset_kind[wake] == PULSE_IN_WAKEUP && reset_point[wake] >= PULSE_RESETS || reset_kind[wake] == CORE_RESET_TIMED
        || reset_kind[wake] == CORE_PULSE_PAIR || reset_kind[wake] == START_BETWEEN_PULSES;
  endfunction

  // A pulse that leaves the core running lets the capture go on. smp_rf_on falls for the pulse
  // as for any other, and must be high again within 6 smp_clk cycles after it ends, with no new
  // start.
  localparam int RF_ON_BACK_CYCLES = 6;
  int rf_on_back_most = 0;

  task automatic capture_after_pulse();
    int   cycles;
    logic fell;

    request_quiet = 1'b0;
    cycles = 0;
    fell = smp_port_closed;
    while (!(fell && smp_rf_on) && cycles < RF_ON_BACK_CYCLES) begin
      @(posedge smp_clk);
      #0.01;
      cycles++;
      if (!smp_rf_on)
        fell = 1'b1;
    end
    if (!(fell && smp_rf_on)) begin
      fail($sformatf("smp_rf_on did not fall and rise again within %0d smp_clk cycles after a pulse that left the core running",
                     RF_ON_BACK_CYCLES));
    end else begin
      $display("smp_rf_on high again %0d smp_clk cycles after the pulse", cycles);
      rf_on_back_most = cycles > rf_on_back_most ? cycles : rf_on_back_most;
    end
    @(negedge smp_clk);
    #0.01;
    rf_on_resumes = 1'b0;
  endtask

  function automatic logic pulse_before_start(int kind);
    return kind == CORE_PULSE || kind == PULSE_IN_PACKET || kind == PULSE_REPORT_WAITING
        || kind == PULSE_PAIR_IN_PACKET;
  endfunction

  // The word offered after a pulse may still move on an edge before the port closes. Otherwise
  // it must move on the first edge at which fab_in_ready is high again. With the input FIFO
  // empty, fab_in_ready must rise within the given fab_clk cycles after the pulse ends (0 for
  // no bound). After a reset the core leaves it only once the sample port has closed, so the
  // bound is also counted from the fall, and the later of the two applies.
  localparam int REOPEN_CYCLES = 8;
  localparam int REOPEN_CYCLES_RESET = 11;
  localparam int REOPEN_CYCLES_RESET_FALL = 38;
  localparam real FAB_PERIOD_NS = 2.5;
  int reopen_most = 0;
  int reopen_reset_most = 0;

  function automatic int reopen_bound(real fall_ns);
    int since_fall;
    since_fall = int'($floor(($realtime - fall_ns) / FAB_PERIOD_NS));
    return REOPEN_CYCLES_RESET_FALL - since_fall > REOPEN_CYCLES_RESET ? REOPEN_CYCLES_RESET_FALL - since_fall : REOPEN_CYCLES_RESET;
  endfunction

  task automatic first_word_after_pulse(int index, int allowed);
    logic moved;
    logic closed;
    logic open_again;
    int   cycles;

    moved = 1'b0;
    closed = fab_port_closed;
    open_again = 1'b0;
    cycles = 0;
    while (!(moved && (open_again || allowed == 0 || cycles > allowed))) begin
      @(posedge fab_clk);
      cycles++;
      if (!fab_in_ready) begin
        closed = 1'b1;
      end else if (!closed) begin
        if (fab_in_valid && !moved) begin
          if (fab_in_data != fabric.packets[index][63:0])
            fail($sformatf("a word other than packet word %0d moved before the port closed for the core reset pulse", index));
          moved = 1'b1;
        end
      end else if (!open_again) begin
        open_again = 1'b1;
        if (allowed > 0) begin
          $display("fab_in_ready high again %0d fab_clk cycles after the core reset pulse (limit %0d)", cycles - 1, allowed);
          if (allowed == REOPEN_CYCLES)
            reopen_most = cycles - 1 > reopen_most ? cycles - 1 : reopen_most;
          else
            reopen_reset_most = cycles - 1 > reopen_reset_most ? cycles - 1 : reopen_reset_most;
        end
        if (!moved && !(fab_in_valid && fab_in_data == fabric.packets[index][63:0]))
          fail($sformatf("packet word %0d did not move in the first cycle after the core reset pulse", index));
        moved = 1'b1;
      end
      if (allowed > 0 && cycles == allowed + 1 && !open_again)
        fail($sformatf("fab_in_ready was not back within %0d fab_clk cycles after the core reset pulse", allowed));
    end
  endtask

  task automatic core_pulse(int wake);
    int  earlier;
    int  allowed;
    real pulse_fall_ns;

    earlier = 0;
    for (int w = 0; w < wake; w++)
      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED)
        earlier++;
    limit = resume_word[wake];

    // Sampled just after each edge, so the last word is caught before it can move
    if (reset_kind[wake] == PULSE_REPORT_WAITING) begin
      do begin
        @(posedge fab_clk);
        #0.01;
      end while (!(reports == earlier - 2 && partial == 5));
      ready_percent = 0;
      while (!(sent >= start_word[wake] && wakeups >= wake && !smp_rf_on))
        @(posedge fab_clk);
      #(REPORT_DUE_CYCLES * core_period_ns);
    end else begin
      while (!(sent >= resume_word[wake] && reports == earlier && partial == 0 && !smp_rf_on))
        @(posedge fab_clk);
      #(PULSE_IDLE_NS);
    end

    gap_percent = 0;
    @(negedge core_clk);
    $display("core reset pulse of %0d core_clk cycles at %0t, %0d words sent", reset_point[wake], $realtime, sent);
    pulse_fall_ns = $realtime;
    core_rst_n = 1'b0;
    #(reset_point[wake] * core_period_ns);
    core_rst_n = 1'b1;

    // The second pulse of a pair falls PAIR_SPACING cycles after the first, and the word waits
    // until it has begun.
    if (reset_kind[wake] == PULSE_PAIR_IN_PACKET) begin
      #((PAIR_SPACING - reset_point[wake]) * core_period_ns);
      core_rst_n = 1'b0;
      #(reset_point[wake] * core_period_ns);
      core_rst_n = 1'b1;
    end
    limit = resume_word[wake] + 1;

    allowed = reset_point[wake] < PULSE_MAY_RESET && reset_kind[wake] != PULSE_PAIR_IN_PACKET
            ? REOPEN_CYCLES : reopen_bound(pulse_fall_ns);
    first_word_after_pulse(resume_word[wake], allowed);
    gap_percent = 30;
    if (reset_kind[wake] == PULSE_REPORT_WAITING)
      ready_percent = 70;
    limit = packet_words;
  endtask

  // PULSE NEAR THE STOP OF A CAPTURE
  // The first wake-up runs alone, and the samples it takes time the stop of every later
  // wake-up with the same capture. A pulse of kind 17 or 18 begins field 10 ps before the
  // smp_clk edge at which its wake-up would take that many, so it meets the stop. smp_rf_on
  // may rise once more after the close even when the capture has stopped, and the samples
  // taken then count for this wake-up. The next start cannot raise smp_rf_on that early,
  // because it waits until the block has seen smp_rf_on low.
  localparam int STOP_LEAD_SAMPLES = 12;
  int stop_samples = 0;
  int rises_after_close = 0;

  function automatic logic near_stop(int kind);
    return kind == PULSE_NEAR_STOP || kind == PULSE_NEAR_STOP_QUEUED;
  endfunction

  function automatic int reports_ahead(int wake);
    int count;
    count = 0;
    for (int w = 0; w < wake; w++)
      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED)
        count++;
    return count;
  endfunction

  task automatic pulse_near_stop(int wake);
    real  edge_ns;
    int   cycles;
    logic fell;

    if (stop_samples == 0) begin
      while (wakeups == 0)
        @(posedge smp_clk);
      while (smp_rf_on)
        @(posedge smp_clk);
      stop_samples = taken[0];
      $display("the first wake-up took %0d samples", stop_samples);
    end

    wait (wakeups > wake && taken[wake] >= stop_samples - STOP_LEAD_SAMPLES);
    edge_ns = $realtime;
    #(edge_ns + STOP_LEAD_SAMPLES * SMP_PERIOD_NS - reset_time_ps[wake] / 1000.0 - $realtime);
    $display("core reset pulse of %0d core_clk cycles at %0t, %0.3f ns before the edge of sample %0d of wake-up %0d",
             reset_point[wake], $realtime, reset_time_ps[wake] / 1000.0, stop_samples, wake);
    rf_on_resumes = 1'b1;
    core_rst_n = 1'b0;
    #(reset_point[wake] * core_period_ns);
    core_rst_n = 1'b1;
    request_quiet = 1'b0;

    cycles = 0;
    fell = smp_port_closed || !smp_rf_on;
    while (!(fell && smp_rf_on) && cycles < RF_ON_BACK_CYCLES) begin
      @(posedge smp_clk);
      #0.01;
      cycles++;
      if (!smp_rf_on)
        fell = 1'b1;
    end
    if (fell && smp_rf_on) begin
      rises_after_close++;
      $display("smp_rf_on high again %0d smp_clk cycles after the pulse", cycles);
      @(negedge smp_clk);
      #0.01;
    end
    rf_on_resumes = 1'b0;

    // The report ahead has waited whole at the port, so this one had no room until now
    if (reset_kind[wake] == PULSE_NEAR_STOP) begin
      while (smp_rf_on)
        @(posedge smp_clk);
      #(PULSE_IDLE_NS);
      if (!(fab_out_valid && partial == 0 && reports == reports_ahead(wake - 1)))
        fail($sformatf("the report ahead of wake-up %0d is not waiting whole at the port", wake));
      ready_percent = 100;
    end
  endtask

  // TIMED CORE RESET
  // Kind 19 holds core_rst_n low for field 6 core_clk cycles from field 10 ps after the smp_clk
  // edge at which the wake-up took its sample field 9 (counting from 1). For field 9 = 0 the
  // start is held until the block is idle and every earlier report has been checked. It then
  // moves on the first fab_clk edge at least 2.5 ns after an smp_clk edge, and the time counts
  // from that smp_clk edge. A start moved there raises smp_rf_on at the third smp_clk edge after
  // it, so that a reset can be placed against the rise or against sample 0. The next start is
  // offered once fab_in_ready has fallen and must move on the first edge at which it is high
  // again.
  localparam real START_IDLE_NS = 200.0;
  localparam real START_PHASE_NS = 2.5;

  task automatic timed_core_reset(int wake);
    real    edge_ns;
    real    fall_ns;
    real    move_ns;
    longint periods;

    reset_wake = wake;
    reset_samples = edge_sample[wake];
    reset_pending = 1'b1;
    if (edge_sample[wake] == 0) begin
      while (!(sent >= start_word[wake] && checked >= reports_ahead(wake) && !smp_rf_on))
        @(posedge fab_clk);
      #(START_IDLE_NS);
      @(posedge smp_clk);
      edge_ns = $realtime;
      periods = (ps_of(edge_ns + START_PHASE_NS) - ps_of(fab_edge_ns) + 2499) / 2500;
      move_ns = (ps_of(fab_edge_ns) + 2500 * periods) / 1000.0;
      #(move_ns - 1.3 - $realtime);
      limit = start_word[wake] + 1;
      #1.31;
      if (sent != start_word[wake] + 1)
        fail($sformatf("the start of wake-up %0d did not move at %0.3f ns", wake, move_ns));
    end else begin
      wait (wakeups > wake && taken[wake] >= edge_sample[wake]);
      edge_ns = $realtime;
    end
    reset_pending = 1'b0;
    if (edge_ns + reset_time_ps[wake] / 1000.0 < $realtime)
      $fatal(1, "BENCH FAIL: the core reset of wake-up %0d was due before its edge was seen", wake);
    #(edge_ns + reset_time_ps[wake] / 1000.0 - $realtime);
    $display("core reset of %0d core_clk cycles at %0t, %0.3f ns after the edge that %s of wake-up %0d",
             reset_point[wake], $realtime, reset_time_ps[wake] / 1000.0,
             edge_sample[wake] == 0 ? "moved the start" : $sformatf("took sample %0d", edge_sample[wake] - 1), wake);
    fall_ns = $realtime;
    core_rst_n = 1'b0;
    #(reset_point[wake] * core_period_ns);
    core_rst_n = 1'b1;

    while (!fab_port_closed) begin
      @(posedge fab_clk);
      #0.01;
    end
    limit = resume_word[wake] + 1;
    first_word_after_pulse(resume_word[wake], reopen_bound(fall_ns));

    // A reset that meets the start may come before smp_rf_on has risen for it. Any rise of this
    // wake-up comes by the third smp_clk edge after the fall, and the next start's at least two
    // edges after it moved, so one period after the move shows which it was.
    #(SMP_PERIOD_NS);
    if (wakeups <= wake) begin
      $display("smp_rf_on did not rise for wake-up %0d before its reset", wake);
      skip[wake] = 1'b1;
    end
  endtask

  // PAIR OF CORE RESET PULSES
  // Kind 20 starts its wake-up on an idle block, with every earlier report checked, and holds
  // core_rst_n low for field 9 core_clk cycles from 1 ns after the smp_clk edge at which the
  // wake-up took its twentieth sample. A second pulse of field 6 cycles, a reset, falls field 10
  // ps after the second smp_clk edge behind the first fab_clk edge at which fab_in_ready is high
  // again.
  // The sample side lets the first close go from its synchronizer at that edge, so a second pulse
  // from there to about 18 ns later meets a sample port that is about to reopen for a cycle.
  // After a first pulse that is a reset, the next start (kind 21) is offered once fab_in_ready
  // has fallen and must move on the first edge at which it is high again, and the second pulse
  // ends it. The start behind the pair is offered the same way after the second pulse. The pulses
  // begin less than 90 core_clk cycles apart, so the reopen limits hold only for the first.
  localparam int PAIR_FIRST_SAMPLE = 20;
  localparam real PAIR_FIRST_DELAY_NS = 1.0;
  localparam int PAIR_ANCHOR_EDGES = 2;
  real  pair_rise_ns = -1.0;
  real  pair_fall_ns = -1.0;
  real  pair_least_ns = -1.0;     // from the fall of smp_rf_on to the reopen
  int   pair_order_checks = 0;

  always @(posedge smp_rf_on)
    pair_rise_ns = $realtime;

  always @(negedge smp_rf_on)
    pair_fall_ns = $realtime;

  function automatic logic pair_first_resets(int wake);
    return edge_sample[wake] >= PULSE_RESETS;
  endfunction

  function automatic int pair_next(int wake);
    return pair_first_resets(wake) ? wake + 2 : wake + 1;
  endfunction

  task automatic core_pulse_pair(int wake);
    real  first_fall_ns;
    real  reopen_ns;
    real  anchor_ns;
    real  move_ns;
    int   next;
    int   cycles;
    int   errors_before;
    logic closed;

    next = pair_next(wake);
    while (!(sent >= start_word[wake] && checked >= reports_ahead(wake) && !smp_rf_on))
      @(posedge fab_clk);
    #(START_IDLE_NS);
    limit = start_word[wake] + 1;

    reset_wake = wake;
    reset_samples = PAIR_FIRST_SAMPLE;
    reset_pending = 1'b1;
    wait (wakeups > wake && taken[wake] >= PAIR_FIRST_SAMPLE);
    reset_pending = 1'b0;
    #(PAIR_FIRST_DELAY_NS);

    // First pulse
    $display("core reset pulse pair at %0t: %0d then %0d core_clk cycles, the second %0.3f ns after the anchor edge, wake-up %0d",
             $realtime, edge_sample[wake], reset_point[wake], reset_time_ps[wake] / 1000.0, wake);
    if (!pair_first_resets(wake))
      rf_on_resumes = 1'b1;
    first_fall_ns = $realtime;
    core_rst_n = 1'b0;
    #(edge_sample[wake] * core_period_ns);
    core_rst_n = 1'b1;
    if (!pair_first_resets(wake))
      request_quiet = 1'b0;

    // Reopen after the first pulse
    if (pair_first_resets(wake)) begin
      while (!fab_port_closed) begin
        @(posedge fab_clk);
        #0.01;
      end
      limit = start_word[wake + 1] + 1;
      first_word_after_pulse(start_word[wake + 1], reopen_bound(first_fall_ns));
    end else begin
      closed = 1'b0;
      cycles = 0;
      do begin
        @(posedge fab_clk);
        cycles++;
        if (!fab_in_ready)
          closed = 1'b1;
        if (cycles == REOPEN_CYCLES + 1 && !(closed && fab_in_ready))
          fail($sformatf("fab_in_ready was not back within %0d fab_clk cycles after the first pulse of a pair", REOPEN_CYCLES));
      end while (!(closed && fab_in_ready));
      reopen_most = cycles - 1 > reopen_most ? cycles - 1 : reopen_most;
    end
    reopen_ns = $realtime;

    // Second pulse, timed from the anchor edge. A negative time counts back from it.
    @(posedge smp_clk);
    anchor_ns = $realtime + (PAIR_ANCHOR_EDGES - 1) * SMP_PERIOD_NS;
    #(anchor_ns + reset_time_ps[wake] / 1000.0 - $realtime);
    $display("second pulse at %0t, %0.3f ns after the anchor edge %0t, fab_in_ready high again at %0t",
             $realtime, $realtime - anchor_ns, anchor_ns, reopen_ns);
    pair_second = 1'b1;
    core_rst_n = 1'b0;
    #(reset_point[wake] * core_period_ns);
    core_rst_n = 1'b1;

    while (!fab_port_closed) begin
      @(posedge fab_clk);
      #0.01;
    end
    limit = start_word[next] + 1;
    first_word_after_pulse(start_word[next], 0);
    move_ns = $realtime;
    errors_before = errors;

    // The sample port may still hold the first pulse's close when the second begins, so it can
    // close before the third smp_clk edge after the second fall. fab_in_ready must then reopen
    // with smp_rf_on low, and smp_rf_on must not rise again for the wake-ups ahead. A rise of
    // smp_rf_on up to one smp_clk period after the move belongs to them, because the moved
    // start raises it two edges later at the earliest.
    if (smp_rf_on)
      fail($sformatf("fab_in_ready rose again %0.1f ns after the second pulse of a pair began, with smp_rf_on high",
                     move_ns - core_fall_ns));
    #(SMP_PERIOD_NS);
    if (pair_rise_ns >= move_ns)
      fail($sformatf("smp_rf_on rose at %0t for the wake-ups ahead, after fab_in_ready had reopened at %0t",
                     pair_rise_ns, move_ns));
    if (errors == errors_before) begin
      pair_order_checks++;
      if (pair_least_ns < 0.0 || move_ns - pair_fall_ns < pair_least_ns)
        pair_least_ns = move_ns - pair_fall_ns;
    end
    pair_second = 1'b0;
    rf_on_resumes = 1'b0;
    if (pair_first_resets(wake) && wakeups <= wake + 1) begin
      $display("smp_rf_on did not rise for wake-up %0d between the pulses", wake + 1);
      skip[wake + 1] = 1'b1;
    end
    $display("start of wake-up %0d moved at %0t, %0.1f ns after the second pulse began, %0d samples taken by the wake-ups ahead",
             next, move_ns, move_ns - core_fall_ns, taken[wake] + (pair_first_resets(wake) ? taken[wake + 1] : 0));
  endtask

  // LOST REPORTS
  // Such a report waits at the port, never taken, until the fabric reset that drops it. A cut
  // report, or a full one that the next report waits behind, is also held whole until the next
  // wake-up's own task takes its first words. An optional report ahead may never come, so then
  // the hold also waits for the end of this wake-up's capture, long after the optional report
  // was written again or lost and long before this one is due.
  task automatic hold_lost_reports();
    int earlier;
    int optional;
    earlier = 0;
    optional = 0;
    for (int w = 0; w < wake_count; w++) begin
      if (wake_kind[w] == LOST || wake_kind[w] == CUT
          || w + 1 < wake_count && (reset_kind[w + 1] == WORDS_DURING_WRITE || reset_kind[w + 1] == PULSE_NEAR_STOP)) begin
        while (!(reports >= earlier && partial == 0 && (optional == 0 || wakeups > w && !smp_rf_on)))
          @(posedge fab_clk);
        ready_percent = 0;
        if (wake_kind[w] == LOST || wake_kind[w] == CUT) begin
          @(negedge fab_rst_n);
          ready_percent = 70;
        end else begin
          while (reports == earlier)
            @(posedge fab_clk);
        end
      end
      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED)
        earlier++;
      if (wake_kind[w] == OPTIONAL)
        optional++;
    end
  endtask

  // REPORT WAITING FOR ROOM
  // The report FIFO holds eight words, so while the report ahead waits whole at the port, the
  // report of this wake-up has no room for its six words. Taking four words of the report ahead
  // makes that room. The words behind this start are held back until then. For kind 11 they are
  // offered so that the first moves on the edge of the fourth word, and the rest of the report
  // ahead is then taken. For kind 12 a fabric reset follows the fourth word by field 6 in ps,
  // and the words are offered from the first cycle after that reset.
  localparam int ROOM_WORDS = 4;

  function automatic logic waits_for_room(int kind);
    return kind == WORDS_DURING_WRITE || kind == FAB_RESET_DURING_WRITE;
  endfunction

  task automatic room_for_report(int wake);
    real fourth_ns;

    while (smp_rf_on)
      @(posedge smp_clk);
    #(REPORT_DUE_CYCLES * core_period_ns);
    @(negedge fab_clk);
    if (!(fab_out_valid && partial == 0))
      fail($sformatf("the report ahead of wake-up %0d is not waiting whole at the port", wake));

    // Sampled just after each edge, so that the held words meet the edge of the fourth word, or
    // ready falls before a fifth word can move
    ready_percent = 100;
    do begin
      @(posedge fab_clk);
      #0.01;
      if (partial == ROOM_WORDS - 1 && reset_kind[wake] == WORDS_DURING_WRITE) begin
        gap_percent = 0;
        limit = wake + 1 < wake_count ? start_word[wake + 1] : packet_words;
      end
    end while (partial < ROOM_WORDS);
    fourth_ns = $realtime - 0.01;

    if (reset_kind[wake] == WORDS_DURING_WRITE) begin
      $display("word %0d of the report ahead of wake-up %0d taken at %0t, packet words behind its start taken by then: %0d",
               ROOM_WORDS, wake, fourth_ns, sent - start_word[wake] - 1);
      while (partial != 0)
        @(posedge fab_clk);
      ready_percent = 70;
      gap_percent = 30;
    end else begin
      ready_percent = 0;
      #(reset_point[wake] / 1000.0 - 0.01);
      $display("fabric reset at %0t, %0.1f ns after word %0d of the report ahead of wake-up %0d was taken",
               $realtime, $realtime - fourth_ns, ROOM_WORDS, wake);
      resume_at = resume_word[wake];
      fab_rst_n = 1'b0;
      limit = wake + 1 < wake_count ? start_word[wake + 1] : packet_words;
      #(RESET_MIN_NS);
      @(negedge fab_clk);
      #0.1;
      fab_rst_n = 1'b1;
    end
  endtask

  // RUN
  logic reset_pending = 1'b0;
  logic steady = 1'b0;
  logic reset_over = 1'b0;
  int   watchdog_us = 0;
  int   reset_wake;
  int   reset_samples;
  int   first_reset;

  initial begin
    errors = 0;
    checked = 0;
    missing = 0;
    next_position = 0;
    cuts_passed = 0;
    lanes_seen = 0;
    lag_cycles_tenths = 0;
    first_search_cycles = 0;
    limit = 0;
    resume_at = 0;
    gap_percent = 30;
    ready_percent = 70;
    fab_cycles_after_reset = 0;
    request_quiet = 1'b1;
    rf_on_low_seen = 1'b0;
    starts_seen = 0;
    reset_wake = -1;
    first_reset = -1;
    foreach (first_sample[w]) begin
      first_sample[w] = 0;
      spacing[w] = 1;
      skip[w] = 1'b0;
      reported[w] = 1'b0;
      ended_aborted[w] = 1'b0;
    end

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "clean";

    // The new count changes the reports of back_to_back, so its files are written again under
    // a new name.
    cases = test == "back_to_back" ? "back_to_back_rejects" : test;
    #0.01;
    read_case();
    scan_packets();
    for (int w = 0; w < wake_count; w++)
      if (reset_kind[w] != NO_RESET && !pulse_before_start(reset_kind[w]) && first_reset < 0)
        first_reset = w;
    for (int w = 0; w < wake_count; w++)
      if (pulse_before_start(reset_kind[w]) && first_reset >= 0 && w > first_reset)
        $fatal(1, "BENCH FAIL: %s has a core reset pulse after its first reset in traffic", test);
    begin
      int first;
      int last;
      window_of(0, 1'b0, first, last);
      search_needs = last + WINDOW_TAIL;
    end
    watchdog_us = 50;
    for (int w = 0; w < wake_count; w++) begin
      watchdog_us += spacing[w] > 1 ? 250 : 60;
      if (reset_kind[w] == FAB_RESET_HELD || reset_kind[w] == PULSE_REPORT_WAITING || waits_for_room(reset_kind[w]))
        watchdog_us += 40;
    end
    $display("test %s: %0d wake-ups, %0d reports, %0d packet words, core period %0.4f ns",
             test, wake_count, report_count, packet_words, core_period_ns);

    // Pulses timed to a few ns need the same timing for every seed, so these runs offer every
    // word at once and take every report word at once.
    for (int w = 0; w < wake_count; w++)
      if (near_stop(reset_kind[w]) || reset_kind[w] == CORE_RESET_TIMED || reset_kind[w] == CORE_PULSE_PAIR)
        steady = 1'b1;
    if (steady) begin
      gap_percent = 0;
      ready_percent = 100;
    end

    power_up();
    #20;

    if (test == "workload")
      ready_percent = 100;
    if (test == "back_to_back")
      ready_percent = 0;

    fork
      hold_lost_reports();
    join_none

    for (int w = 0; w < wake_count; w++)
      if (pulse_before_start(reset_kind[w]))
        core_pulse(w);

    if (first_reset >= 0) begin
      fork
        run_resets();
      join_none
    end else if (test == "config_during") begin
      limit = start_word[0] + 1;
      while (wakeups == 0)
        @(posedge fab_clk);
      limit = packet_words;
      while (smp_rf_on)
        @(posedge fab_clk);
      if (sent >= start_word[1])
        fail($sformatf("all %0d words up to the second start were taken during the first wake-up", sent));
    end else begin
      limit = packet_words;
    end

    // A begun report must survive a core reset, and the next wake-up must not write over its
    // unsent words. The rest is held back until well after that wake-up's report would have
    // been written into an empty FIFO.
    if (first_reset >= 0 && reset_kind[first_reset] == CORE_RESET) begin
      while (!(reports == 0 && partial >= 2))
        @(posedge fab_clk);
      ready_percent = 0;
      while (!reset_over)
        @(posedge fab_clk);
      if (first_reset + 1 < wake_count) begin
        while (!(wakeups > first_reset + 1 && !smp_rf_on))
          @(posedge fab_clk);
        #(REPORT_DUE_CYCLES * core_period_ns);
      end
      $display("fab_out_ready released at %0t, %0d words of report 0 taken", $realtime, partial);
      ready_percent = 70;
    end

    // Reports stay in the FIFO until the second wake-up has to wait for room.
    if (test == "back_to_back") begin
      while (wakeups < 2 || smp_rf_on)
        @(posedge fab_clk);
      #5000;
      ready_percent = 50;
      while (!(reports == 1 && partial >= 1))
        @(posedge fab_clk);
      ready_percent = 0;
      #2000;
      ready_percent = 50;
    end

    while (reports + lost + missing < report_count + cut_count)
      @(posedge fab_clk);
    #3000;
    finish_run();
  end

  always @(posedge fab_clk) begin
    if (checked < reports) begin
      check_report(checked);
      checked = checked + 1;
    end
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("ERROR %0t: watchdog, %0d of %0d reports after %0d us (%0d words sent, %0d wake-ups seen)",
             $realtime, reports, report_count, watchdog_us, sent, wakeups);
    if (reset_pending)
      $display("ERROR: wake-up %0d took %0d samples, the reset waits for %0d", reset_wake, taken[reset_wake], reset_samples);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    if (lost != cut_count)
      fail($sformatf("%0d reports were cut by a fabric reset, %0d were to be", lost, cut_count));
    if (optional_count > 0)
      $display("reports in flight at a fabric reset: %0d arrived whole, %0d lost", optional_count - missing, missing);
    if (extra_words != 0)
      fail($sformatf("%0d words arrived after the last report", extra_words));
    if (partial != 0)
      fail($sformatf("%0d words of an unfinished report", partial));
    if (smp_rf_on)
      fail("smp_rf_on is still high at the end");
    if (overruns != 0)
      fail("the DFE ran past the end of its sample file");
    begin
      int seen;
      seen = wakeups;
      while (seen < wake_count && skip[seen])
        seen++;
      if (seen != wake_count)
        fail($sformatf("smp_rf_on rose for %0d of %0d wake-ups", seen, wake_count));
    end
    if (sent != packet_words)
      fail($sformatf("%0d of %0d packet words were taken", sent, packet_words));
    errors = errors + monitor_errors;

    // Port figures of the core resets, for the record
    if (fab_closes > 0)
      $display("core reset close: fab_in_ready high for at most %0d fab_clk edges after %0d falls", fab_open_most, fab_closes);
    if (smp_closes > 0)
      $display("core reset close: smp_rf_on high for at most %0d smp_clk edges after %0d falls", smp_open_most, smp_closes);
    if (reopen_most > 0)
      $display("core reset reopen: fab_in_ready high again after at most %0d fab_clk cycles (pulses under %0d cycles)",
               reopen_most, PULSE_MAY_RESET);
    if (reopen_reset_most > 0)
      $display("core reset reopen: fab_in_ready high again after at most %0d fab_clk cycles (other pulses)", reopen_reset_most);
    if (rf_on_back_most > 0)
      $display("core reset reopen: smp_rf_on high again after at most %0d smp_clk cycles", rf_on_back_most);
    if (order_checks > 0)
      $display("core reset order: fab_in_ready high again at least %0.1f ns after the sample port closed, %0d resets",
               order_least_ns, order_checks);
    if (stop_samples > 0)
      $display("pulses near the stop: smp_rf_on high again after %0d of them", rises_after_close);
    if (pair_order_checks > 0)
      $display("pulse pairs: fab_in_ready high again at least %0.1f ns after smp_rf_on fell, and smp_rf_on low behind it, after %0d second pulses",
               pair_least_ns, pair_order_checks);

    if (test == "workload" && search_ready_ns == 0.0)
      fail("the workload never took the samples that its search needs");
    if (test == "workload" && lanes_seen != 0) begin
      $display("FIGURE lanes %0d", lanes_seen);
      $display("FIGURE lag_cycles %0d.%0d", lag_cycles_tenths / 10, lag_cycles_tenths % 10);
      $display("FIGURE search_start_ns %0.1f", search_ready_ns + SEARCH_LATENCY_NS);
      $display("FIGURE search_end_ns %0.1f", search_ready_ns + first_search_cycles * core_period_ns);
      $display("FIGURE symbols_start_ns %0.1f", symbols_ready_ns);
      $display("FIGURE symbols_end_ns %0.1f", report_ready_ns);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
