`timescale 1ns/1ps

module hazard_tb;

  localparam int PACKET_DEPTH = 512;
  localparam int SAMPLE_DEPTH = 4096;
  localparam int REPORTS = 4;
  localparam int PHASES = 3;
  localparam int PHASE_PS [PHASES] = '{5, 20, 50};
  localparam int PULSE_CYCLES = 5;              // under 10, so no reset
  localparam real RESET_NS = 40.0;
  localparam real CORE_PERIOD_NS = 0.889;
  localparam int RESET_HOLD_NS = 60;
  localparam int RECOVER_FAB_CYCLES = 100;
  localparam int RECOVER_SMP_CYCLES = 20;
  localparam int REQUEST_SMP_CYCLES = 100;
  localparam int DELAY_AFTER_FALL_CYCLES = 200;

  // CLOCKS
  // The same phases as the top-level testbench
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    #0.317;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    #3.701;
    forever begin
      smp_clk = 1'b1;
      #8.138;
      smp_clk = 1'b0;
      #8.138;
    end
  end

  initial begin
    #1.093;
    forever begin
      fab_clk = 1'b1;
      #1.25;
      fab_clk = 1'b0;
      #1.25;
    end
  end

  // $realtime is copied into a real first, because inside an expression Verilator takes it as
  // a whole number of ns
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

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

  // RUN SETTINGS
  string run;
  string cases;
  string tear;            // gray_ahead, gray_behind or none
  string delayed_path;    // pointer or rf_on
  int    window_ps;
  int    errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, text);
  endtask

  // REPORT SIDE
  logic [63:0] report [REPORTS][6];
  int          order [REPORTS];
  int          reports;
  int          partial;
  int          lost;
  int          extra_words;
  int          monitor_errors;
  int          ready_percent = 70;

  report_monitor #(.REPORTS(REPORTS)) monitor (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .fab_out_valid(fab_out_valid),
    .fab_out_data (fab_out_data),
    .ready_percent(ready_percent),
    .fab_out_ready(fab_out_ready),
    .report       (report),
    .order        (order),
    .reports      (reports),
    .partial      (partial),
    .lost         (lost),
    .extra_words  (extra_words),
    .errors       (monitor_errors)
  );

  // PACKET SOURCE
  // The L1 controller offers the case's words in order and holds each until it moves. After a
  // core reset it sends the rest of the cut packet and then the whole stream again.
  logic [63:0] packets [PACKET_DEPTH];
  int          packet_words;
  int          next_word = 0;
  int          word_limit = 0;
  int          restart_at = -1;
  int          passes = 0;
  int          gap_percent = 30;

  initial begin
    fab_in_data = '0;
    fab_in_valid = 1'b0;
  end

  function automatic void word_taken();
    next_word++;
    if (next_word == restart_at) begin
      next_word = 0;
      restart_at = -1;
      passes++;
    end
  endfunction

  always @(posedge fab_clk) begin
    if (fab_in_valid && fab_in_ready) begin
      word_taken();
      fab_in_valid <= 1'b0;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_rst_n && !fab_in_valid && next_word < word_limit && next_word < packet_words
        && $urandom_range(99) >= gap_percent) begin
      fab_in_data <= packets[next_word];
      fab_in_valid <= 1'b1;
    end
  end

  function automatic int packet_end(int index);
    int position;
    position = 0;
    while (position + 1 + int'(packets[position][55:48]) <= index)
      position = position + 1 + int'(packets[position][55:48]);
    return position + 1 + int'(packets[position][55:48]);
  endfunction

  // DFE
  // A sample is taken at an edge where the DFE sees smp_valid and smp_rf_on high, which is the
  // port rule as the far side sees it.
  logic [63:0] samples [SAMPLE_DEPTH];
  int          spacing = 1;
  int          position = 0;
  int          taken = 0;
  int          pace = 0;
  logic        offer_next = 1'b0;   // offer a sample at the next edge whatever the pace
  longint      take_ps = -1;
  longint      fall_ps = -1;
  logic        fall_sample = 1'b0;  // a sample was taken at the edge where smp_rf_on fell

  initial begin
    smp_data = '0;
    smp_valid = 1'b0;
  end

  always @(posedge smp_clk) begin
    if (smp_valid && smp_rf_on && smp_rst_n) begin
      taken++;
      position++;
      take_ps = now_ps();
    end
  end

  always @(negedge smp_rf_on) begin
    fall_ps = now_ps();
    fall_sample = fall_ps == take_ps;
  end

  always @(negedge smp_clk) begin
    pace = offer_next ? 0 : (pace + 1) % spacing;
    offer_next = 1'b0;
    smp_valid <= pace == 0;
    smp_data <= position < SAMPLE_DEPTH ? samples[position] : {$urandom, $urandom};
  end

  // CASE FILES
  logic [63:0] expected [6];
  logic [32:0] info [16];
  int          least_captured;

  task automatic read_hex(input string suffix, output int file);
    string path;
    path = {"tests/cases/", cases, suffix};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "HAZARD FAIL: cannot read %s", path);
    $fclose(file);
  endtask

  task automatic read_case();
    int          file;
    logic [64:0] words [PACKET_DEPTH];

    read_hex("_packets.hex", file);
    foreach (words[i])
      words[i] = {1'b1, 64'd0};
    $readmemh({"tests/cases/", cases, "_packets.hex"}, words);
    packet_words = 0;
    while (packet_words < PACKET_DEPTH && !words[packet_words][64]) begin
      packets[packet_words] = words[packet_words][63:0];
      packet_words++;
    end

    read_hex("_samples.hex", file);
    foreach (samples[i])
      samples[i] = '0;
    $readmemh({"tests/cases/", cases, "_samples.hex"}, samples);

    read_hex("_expect.hex", file);
    $readmemh({"tests/cases/", cases, "_expect.hex"}, expected);

    read_hex("_info.hex", file);
    foreach (info[i])
      info[i] = {1'b1, 32'd0};
    $readmemh({"tests/cases/", cases, "_info.hex"}, info);
    if (info[12][32] || info[0][31:0] != 1 || info[3][31:0] != 1 || int'(info[1][31:0]) != packet_words)
      $fatal(1, "HAZARD FAIL: %s is not a case of one wake-up and one report", cases);
    least_captured = int'(info[8][31:0]);
    spacing = int'(info[12][31:0]);
  endtask

  // LATE CHANGES
  // Each net below decides a push or the port handshake at its own clock's rising edge. A change
  // inside the window before an edge, and not at an edge, is what an asynchronous clear does
  // when it reaches the flops behind the net around their setup time.
  localparam int NETS = 4;
  function automatic string net_name(input string domain, input int index);
    if (domain == "fab")
      case (index)
        0: return "u_packet_rx.push";
        1: return "u_packet_rx.accept";
        2: return "u_packet_rx.ready_clear";
        default: return "u_packet_rx.fab_in_ready";
      endcase
    case (index)
      0: return "u_capture_smp.push";
      1: return "u_capture_smp.closed";
      2: return "u_capture_smp.rf_on_clear";
      default: return "u_capture_smp.smp_rf_on";
    endcase
  endfunction

  logic [NETS-1:0] fab_nets;
  logic [NETS-1:0] smp_nets;

  assign fab_nets = {dut.u_packet_rx.fab_in_ready, dut.u_packet_rx.ready_clear, dut.u_packet_rx.accept,
                     dut.u_packet_rx.push};
  assign smp_nets = {dut.u_capture_smp.smp_rf_on, dut.u_capture_smp.rf_on_clear, dut.u_capture_smp.closed,
                     dut.u_capture_smp.push};

  logic            armed = 1'b0;
  logic [NETS-1:0] fab_last;
  logic [NETS-1:0] fab_before;      // each net's value before its last change
  longint          fab_change_ps [NETS];
  logic [NETS-1:0] smp_last;
  logic [NETS-1:0] smp_before;
  longint          smp_change_ps [NETS];
  int              late_edges = 0;
  int              forced = 0;

  initial begin
    foreach (fab_change_ps[i]) begin
      fab_change_ps[i] = -1;
      smp_change_ps[i] = -1;
    end
  end

  always @(fab_nets) begin
    for (int i = 0; i < NETS; i++)
      if (fab_nets[i] !== fab_last[i]) begin
        fab_change_ps[i] = now_ps();
        fab_before[i] = fab_last[i];
      end
    fab_last = fab_nets;
  end

  always @(smp_nets) begin
    for (int i = 0; i < NETS; i++)
      if (smp_nets[i] !== smp_last[i]) begin
        smp_change_ps[i] = now_ps();
        smp_before[i] = smp_last[i];
      end
    smp_last = smp_nets;
  end

  function automatic string late_list(input string domain, input longint edge_ps, output logic [NETS-1:0] late);
    string  text;
    longint change_ps;
    text = "";
    late = '0;
    for (int i = 0; i < NETS; i++) begin
      change_ps = domain == "fab" ? fab_change_ps[i] : smp_change_ps[i];
      if (change_ps >= 0 && edge_ps - change_ps > 0 && edge_ps - change_ps <= window_ps) begin
        late[i] = 1'b1;
        text = {text, $sformatf(" %s (%0d ps before)", net_name(domain, i), edge_ps - change_ps)};
      end
    end
    return text;
  endfunction

  // The nets are read in the edge's active region, before the design's flops take the edge. A
  // torn state is deposited 1 ps after the edge, and the flops run on from it.
  always @(posedge fab_clk) begin
    logic [NETS-1:0] late;
    string           text;
    logic [63:0]     word;
    if (armed) begin
      text = late_list("fab", now_ps(), late);
      if (late != '0) begin
        late_edges++;
        $display("LATE %0t: fab_clk edge, changed inside the window:%s", $realtime, text);
        // A word was moving when accept fell inside the window
        if (late[1] && fab_before[1] && !fab_nets[1]) begin
          word = fab_in_data;
          if (tear != "none") begin
            #0.001;
            tear_packet(word);
          end else
            $display("LATE %0t: a word was moving, nothing forced (tear none)", $realtime);
        end else begin
          $display("LATE %0t: no word was moving at this edge, nothing forced", $realtime);
        end
      end
    end
  end

  always @(posedge smp_clk) begin
    logic [NETS-1:0] late;
    string           text;
    logic [64:0]     word;
    if (armed) begin
      text = late_list("smp", now_ps(), late);
      if (late != '0) begin
        late_edges++;
        $display("LATE %0t: smp_clk edge, changed inside the window:%s", $realtime, text);
        if (late[0] && smp_before[0] && !smp_nets[0]) begin
          word = dut.u_capture_smp.push_data;
          if (tear != "none") begin
            #0.001;
            tear_samples(word);
          end else
            $display("LATE %0t: a sample was moving, nothing forced (tear none)", $realtime);
        end else begin
          $display("LATE %0t: no sample was moving at this edge, nothing forced", $realtime);
        end
      end
    end
  end

  // STATE LEFT BY A LATE EDGE
  // The far side saw the transfer taken. The memory took the word, and the pointer flops split:
  // gray_ahead publishes the word while write_pointer keeps its value, gray_behind steps
  // write_pointer without publishing. The packet tracker steps with gray_ahead and keeps its
  // count with gray_behind.
  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic tear_packet(input logic [63:0] word);
    logic [3:0] pointer;
    logic [7:0] remaining;
    pointer = dut.u_packet_fifo.write_pointer;
    remaining = dut.u_packet_rx.remaining;
    dut.u_packet_fifo.memory[pointer[2:0]] = word;
    if (tear == "gray_ahead") begin
      dut.u_packet_fifo.publish_gray = to_gray(pointer + 4'd1);
      dut.u_packet_rx.remaining = remaining == 8'd0 ? word[55:48] : remaining - 8'd1;
    end else begin
      dut.u_packet_fifo.write_pointer = pointer + 4'd1;
    end
    $display("FORCED %0t: packet word %0d taken by the controller, %s: write_pointer %0d, publish_gray %b, remaining %0d",
             $realtime, next_word, tear, dut.u_packet_fifo.write_pointer, dut.u_packet_fifo.publish_gray,
             dut.u_packet_rx.remaining);
    word_taken();
    fab_in_valid = 1'b0;
    forced++;
  endtask

  task automatic tear_samples(input logic [64:0] word);
    logic [3:0] pointer;
    pointer = dut.u_sample_fifo.write_pointer;
    dut.u_sample_fifo.memory[pointer[2:0]] = word;
    if (tear == "gray_ahead")
      dut.u_sample_fifo.publish_gray = to_gray(pointer + 4'd1);
    else
      dut.u_sample_fifo.write_pointer = pointer + 4'd1;
    $display("FORCED %0t: sample %0d taken by the DFE, %s: write_pointer %0d, publish_gray %b",
             $realtime, position, tear, dut.u_sample_fifo.write_pointer, dut.u_sample_fifo.publish_gray);
    taken++;
    position++;
    forced++;
  endtask

  // SYNCHRONIZER DELAY
  // One path of the capture's end is held back by one more core_clk cycle. The forced value is
  // the synchronizer output of the cycle before, rebuilt from its first stage, and it is forced
  // again just after each edge.
  logic       delaying = 1'b0;
  logic [3:0] pointer_natural;
  logic [3:0] pointer_delayed;
  logic       rf_on_natural;
  logic       rf_on_delayed;
  int         held_back = 0;        // edges after the fall of smp_rf_on where the path was held back

  always @(posedge core_clk) begin
    pointer_delayed <= pointer_natural;
    pointer_natural <= dut.u_sample_fifo.write_pointer_sync.meta;
    rf_on_delayed <= rf_on_natural;
    rf_on_natural <= dut.u_capture.rf_on_sync.meta;
    if (delaying) begin
      #0.001;
      if (delayed_path == "pointer") begin
        force dut.u_sample_fifo.write_pointer_sync.q = pointer_delayed;
        if (fall_ps >= 0 && pointer_delayed != pointer_natural) begin
          held_back++;
          $display("FORCED %0t: write_pointer_sync output held at %b, its own value is %b", $realtime,
                   pointer_delayed, pointer_natural);
        end
      end else begin
        force dut.u_capture.rf_on_sync.q = rf_on_delayed;
        if (fall_ps >= 0 && rf_on_delayed != rf_on_natural) begin
          held_back++;
          $display("FORCED %0t: rf_on_sync output held at %b, its own value is %b", $realtime, rf_on_delayed,
                   rf_on_natural);
        end
      end
    end
  end

  // PHASES
  logic [PHASES-1:0] reached = '0;

  // Lower core_rst_n the given ps before a rising edge of the clock at which a word or a sample
  // moves, and confirm the edge when it comes.
  longint fall_at_ps;

  task automatic fall_before_edge(input string domain, input int phase);
    int    tries;
    logic  moving;
    string what;
    int    index;

    tries = 0;
    moving = 1'b0;
    while (!moving && tries < 200) begin
      if (domain == "fab") begin
        @(negedge fab_clk);
        #(1.25 - phase / 1000.0);
        moving = fab_in_valid && fab_in_ready;
      end else begin
        @(negedge smp_clk);
        #(8.138 - phase / 1000.0);
        moving = smp_valid && smp_rf_on;
      end
      tries++;
    end
    if (!moving) begin
      fail($sformatf("no %s_clk edge with a transfer was found for the %0d ps phase", domain, phase));
      finish_run();
    end

    core_rst_n = 1'b0;
    fall_at_ps = now_ps();
    what = domain == "fab" ? "packet word" : "sample";
    index = domain == "fab" ? next_word : position;
    $display("PHASE %0t: core_rst_n fell %0d ps before the %s_clk edge at which %s %0d moves", $realtime, phase,
             domain, what, index);
    if (domain == "fab")
      @(posedge fab_clk);
    else
      @(posedge smp_clk);
    if (now_ps() - fall_at_ps == phase) begin
      for (int p = 0; p < PHASES; p++)
        if (PHASE_PS[p] == phase)
          reached[p] = 1'b1;
    end else begin
      fail($sformatf("the %s_clk edge came %0d ps after the fall, not %0d", domain, now_ps() - fall_at_ps, phase));
    end
  endtask

  // LINK RECOVERY
  // The port may close some cycles after the fall, so each check first waits for it to close.
  // A link that does not recover ends the run at once.
  localparam int CLOSE_CYCLES = 10;
  int phases_needed;

  task automatic word_moves_again(input string after);
    int closing;
    int cycles;
    int start_count;
    closing = 0;
    while (fab_in_ready && closing < CLOSE_CYCLES) begin
      @(posedge fab_clk);
      #0.01;
      closing++;
    end
    start_count = next_word + 1000 * passes;
    cycles = 0;
    while (next_word + 1000 * passes == start_count && cycles < RECOVER_FAB_CYCLES) begin
      @(posedge fab_clk);
      #0.01;
      cycles++;
    end
    if (next_word + 1000 * passes == start_count) begin
      fail($sformatf("no packet word moved within %0d fab_clk cycles after the %s (word %0d offered, fab_in_ready %b, write_level %0d)",
                     RECOVER_FAB_CYCLES, after, next_word, fab_in_ready, dut.packet_level));
      finish_run();
    end
    $display("RECOVER %0t: fab_in_ready fell within %0d fab_clk cycles after the %s ended, and a word moved %0d cycles later",
             $realtime, closing, after, cycles);
  endtask

  task automatic rf_on_again(input string after);
    int closing;
    int cycles;
    closing = 0;
    while (smp_rf_on && closing < CLOSE_CYCLES) begin
      @(posedge smp_clk);
      #0.01;
      closing++;
    end
    cycles = 0;
    while (!smp_rf_on && cycles < RECOVER_SMP_CYCLES) begin
      @(posedge smp_clk);
      #0.01;
      cycles++;
    end
    if (!smp_rf_on) begin
      fail($sformatf("smp_rf_on did not rise within %0d smp_clk cycles after the %s", RECOVER_SMP_CYCLES, after));
      finish_run();
    end
    $display("RECOVER %0t: smp_rf_on fell within %0d smp_clk cycles after the %s ended, and rose %0d cycles later",
             $realtime, closing, after, cycles);
  endtask

  task automatic release_after(input real length_ns);
    #(length_ns - (now_ps() - fall_at_ps) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  // RUNS
  task automatic fab_pulse_run();
    word_limit = packet_words;
    for (int p = 0; p < PHASES; p++) begin
      while (next_word < 30 + 35 * p)
        @(posedge fab_clk);
      gap_percent = 0;
      fall_before_edge("fab", PHASE_PS[p]);
      release_after(PULSE_CYCLES * CORE_PERIOD_NS);
      gap_percent = 30;
      word_moves_again("pulse");
      #150;
    end
    start_runs();
  endtask

  // The start packet is the last word of the stream, and smp_rf_on is low until it moves
  task automatic start_runs();
    int cycles;
    while (next_word < packet_words)
      @(posedge fab_clk);
    cycles = 0;
    while (!smp_rf_on && cycles < REQUEST_SMP_CYCLES) begin
      @(posedge smp_clk);
      #0.01;
      cycles++;
    end
    if (!smp_rf_on) begin
      fail($sformatf("smp_rf_on did not rise within %0d smp_clk cycles after the start packet moved", REQUEST_SMP_CYCLES));
      finish_run();
    end
  endtask

  // Each reset cuts the taps packet of one pass of the stream, and the next pass begins behind
  // the rest of the cut packet. Only the last pass sends the start packet.
  task automatic fab_reset_run();
    word_limit = packet_words - 1;
    for (int p = 0; p < PHASES; p++) begin
      while (!(passes == p && next_word >= 40))
        @(posedge fab_clk);
      gap_percent = 0;
      fall_before_edge("fab", PHASE_PS[p]);
      restart_at = packet_end(next_word);
      release_after(RESET_NS);
      gap_percent = 30;
      word_moves_again("core reset");
      while (passes == p)
        @(posedge fab_clk);
    end
    word_limit = packet_words;
    start_runs();
  endtask

  task automatic smp_pulse_run();
    word_limit = packet_words;
    for (int p = 0; p < PHASES; p++) begin
      while (taken < 200 + 300 * p)
        @(posedge smp_clk);
      fall_before_edge("smp", PHASE_PS[p]);
      release_after(PULSE_CYCLES * CORE_PERIOD_NS);
      rf_on_again("pulse");
      #500;
    end
  endtask

  // Each reset ends a wake-up without a report. The DFE starts again from sample 0 and the
  // controller sends the whole stream again, so the last wake-up runs as the case expects.
  task automatic smp_reset_run();
    word_limit = packet_words;
    for (int p = 0; p < PHASES; p++) begin
      while (!(smp_rf_on && taken >= 200))
        @(posedge smp_clk);
      fall_before_edge("smp", PHASE_PS[p]);
      release_after(RESET_NS);
      #500;
      if (smp_rf_on)
        fail("smp_rf_on is high 500 ns after a core reset");
      position = 0;
      taken = 0;
      next_word = 0;
      start_runs();
    end
  endtask

  // The delay runs from the fall of the capture's request until well after smp_rf_on falls. At
  // 7.68 Msps a sample is offered on the third smp_clk edge after the request falls, where
  // smp_rf_on falls.
  task automatic delay_run();
    longint start_ps;
    string  delayed_name;
    string  with_sample;
    delayed_name = delayed_path == "pointer" ? "u_sample_fifo.write_pointer_sync" : "u_capture.rf_on_sync";
    word_limit = packet_words;
    @(negedge dut.u_capture.request);
    @(posedge core_clk);
    delaying = 1'b1;
    start_ps = now_ps();
    fall_ps = -1;
    fall_sample = 1'b0;
    $display("DELAY %0t: the %s synchronizer output held back by one core_clk cycle", $realtime,
             delayed_name);
    if (spacing > 1) begin
      @(posedge smp_clk);
      @(posedge smp_clk);
      offer_next = 1'b1;
    end
    while (fall_ps < 0)
      @(posedge core_clk);
    repeat (DELAY_AFTER_FALL_CYCLES)
      @(posedge core_clk);
    #0.01;
    delaying = 1'b0;
    if (delayed_path == "pointer")
      release dut.u_sample_fifo.write_pointer_sync.q;
    else
      release dut.u_capture.rf_on_sync.q;
    with_sample = fall_sample ? "with" : "without";
    $display("DELAY %0t: released; smp_rf_on fell at %0.3f ns %s a sample, path held back at %0d edges after the fall",
             $realtime, fall_ps / 1000.0, with_sample, held_back);
    if (fall_ps > start_ps && fall_sample && held_back > 0)
      reached[0] = 1'b1;
    else
      fail("the delay did not cover a sample on the edge where smp_rf_on fell");
  endtask

  // CHECKS
  task automatic check_report();
    logic [63:0] got [6];
    int          captured;
    int          dropped;

    for (int w = 0; w < 6; w++)
      got[w] = report[0][w];
    for (int w = 0; w < 5; w++)
      if (got[w] !== expected[w])
        fail($sformatf("report word %0d is %h, expected %h", w, got[w], expected[w]));
    captured = int'(got[5][11:0]);
    dropped = int'(got[5][27:16]);
    if (captured + dropped != taken)
      fail($sformatf("captured %0d plus dropped %0d is not the %0d samples taken", captured, dropped, taken));
    if (captured < least_captured)
      fail($sformatf("captured %0d, at least %0d are needed", captured, least_captured));
    $display("report tag %h lag %0d metric %0d captured %0d dropped %0d, %0d samples taken", got[0][47:32],
             got[1][10:0], got[1][63:32], captured, dropped, taken);
  endtask

  task automatic finish_run();
    if (reports == 1)
      check_report();
    else
      fail($sformatf("%0d reports arrived, 1 expected", reports));
    if (extra_words != 0 || partial != 0)
      fail($sformatf("%0d words beyond the report and %0d of an unfinished one", extra_words, partial));
    if (next_word != packet_words || restart_at >= 0)
      fail($sformatf("the controller stopped at word %0d of %0d", next_word, packet_words));
    if (smp_rf_on)
      fail("smp_rf_on is still high at the end");
    errors += monitor_errors;
    for (int p = 0; p < phases_needed; p++)
      if (!reached[p])
        fail(phases_needed == 1 ? "the delay never met the end of a capture"
                                : $sformatf("the %0d ps phase was never reached", PHASE_PS[p]));
    if (phases_needed > 1 && forced == 0)
      $display("nothing forced: no push or handshake net changed inside the %0d ps window before an edge", window_ps);
    else if (phases_needed > 1)
      $display("forced %0d torn states at %0d edges with a late change inside the %0d ps window", forced, late_edges,
               window_ps);
    else if (late_edges > 0)
      fail($sformatf("%0d edges with a late change inside the %0d ps window", late_edges, window_ps));
    if (errors == 0)
      $display("HAZARD PASS");
    else
      $display("HAZARD FAIL: %0d errors", errors);
    $finish;
  endtask

  // MAIN
  int watchdog_us;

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

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("run=%s", run))
      run = "fab_pulse";
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 100;
    cases = run.substr(run.len() - 4, run.len() - 1) == "7m68" ? "workload" : "clean";
    tear = run == "fab_reset" ? "gray_behind" : "gray_ahead";
    void'($value$plusargs("tear=%s", tear));
    delayed_path = run.substr(0, 6) == "pointer" ? "pointer" : "rf_on";
    read_case();
    $display("run %s: case %s, %0d packet words, a sample every %0d smp_clk cycles, window %0d ps, tear %s",
             run, cases, packet_words, spacing, window_ps, tear);

    power_up();
    #20;
    armed = 1'b1;
    phases_needed = run.substr(0, 3) == "fab_" || run.substr(0, 3) == "smp_" ? PHASES : 1;
    watchdog_us = spacing > 1 ? 400 : 200;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog, %0d reports after %0d us (word %0d, %0d samples taken)", reports, watchdog_us,
                       next_word, taken));
        finish_run();
      end
    join_none

    case (run)
      "fab_pulse": fab_pulse_run();
      "fab_reset": fab_reset_run();
      "smp_pulse": smp_pulse_run();
      "smp_reset": smp_reset_run();
      "pointer_delay_61m44", "pointer_delay_7m68", "rf_on_delay_61m44", "rf_on_delay_7m68": delay_run();
      default: $fatal(1, "HAZARD FAIL: no run %s", run);
    endcase

    // The report must come, and nothing after it
    while (reports < 1 && errors == 0)
      @(posedge fab_clk);
    #3000;
    finish_run();
  end

endmodule
