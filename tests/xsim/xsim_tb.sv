`timescale 1ns/1ps

module xsim_tb;

  localparam real RESET_HOLD_NS = 50.0;
  localparam real REPORT_WAIT_NS = 100000.0;
  localparam real RUN_LIMIT_NS = 600000.0;
  localparam int  SAMPLES_BEFORE_RESET = 150;
  localparam int  PULSE_CYCLES = 6;          // under the core's 15-cycle reset delay
  localparam int  SAMPLES_BEFORE_PULSE = 400;

  // CLOCKS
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

  // DESIGN
  // Every input is known from time 0, and every flop starts unknown.
  logic        core_rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_rf_on;
  logic [63:0] fab_in_data = '0;
  logic        fab_in_valid = 1'b0;
  logic        fab_in_ready;
  logic [63:0] fab_out_data;
  logic        fab_out_valid;
  logic        fab_out_ready = 1'b1;
  logic [9:0]  scan_out;

  marimba_rlm dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_rf_on    (smp_rf_on),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .fab_in_data  (fab_in_data),
    .fab_in_valid (fab_in_valid),
    .fab_in_ready (fab_in_ready),
    .fab_out_data (fab_out_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .scan_en      (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  // VERDICT
  string phase = "power-up";

  task automatic fail(input string text);
    $display("XSIM ERROR %0t: %s, in phase %s", $realtime, text, phase);
    $display("XSIM FAIL");
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("time-out after %0.0f ns", RUN_LIMIT_NS));
  end

  // Icarus 13 gives $isunknown of a concatenation as 1 whatever its bits, so every check goes
  // through this reduction instead.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // CONTROL OUTPUTS
  logic checking = 1'b0;

  always @(checking or fab_in_ready or fab_out_valid or smp_rf_on or scan_out) begin
    if (checking && unknown({fab_in_ready, fab_out_valid, smp_rf_on, scan_out}))
      fail($sformatf("unknown control output: fab_in_ready %b fab_out_valid %b smp_rf_on %b scan_out %b",
                     fab_in_ready, fab_out_valid, smp_rf_on, scan_out));
  end

  // NOISE SOURCE
  logic [63:0] noise = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] scramble(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // DFE
  // Samples run at the full smp_clk rate, so a wake-up needs about 18 us of capture. The taps
  // are planted at PEAK_LAG of every wake-up, and noise fills the rest.
  localparam int PEAK_LAG = 1;

  logic [31:0] taps [256];
  int          taken = 0;
  int          position = 0;   // sample index within the wake-up

  always @(negedge smp_clk) begin
    noise = scramble(noise);
    if (smp_rf_on !== 1'b1)
      position = 0;
    if (position >= PEAK_LAG && position < PEAK_LAG + 256)
      smp_data <= {2{taps[position - PEAK_LAG]}};
    else
      smp_data <= noise;
  end

  always @(posedge smp_clk) begin
    if (smp_valid && smp_rf_on === 1'b1 && smp_rst_n && core_rst_n) begin
      taken = taken + 1;
      position = position + 1;
    end
  end

  // PACKETS IN
  // A word is offered after a falling edge and moves on the first rising edge with ready high.
  task automatic offer_word(input logic [63:0] word);
    fab_in_data = word;
    fab_in_valid = 1'b1;
    @(posedge fab_clk);
    while (fab_in_ready !== 1'b1)
      @(posedge fab_clk);
    @(negedge fab_clk);
    fab_in_valid = 1'b0;
  endtask

  task automatic send_word(input logic [63:0] word);
    @(negedge fab_clk);
    offer_word(word);
  endtask

  function automatic logic [63:0] header(input logic [7:0] kind, input logic [7:0] count);
    return {kind, count, 48'd0};
  endfunction

  // E = 1 with D = 1 searches lags 0 to 2, so the planted peak lies inside the first window
  // and no wider window is searched.
  function automatic logic [63:0] start_word(input logic [15:0] tag, input logic restart);
    return {8'h10, 8'd0, tag, 19'd0, restart, 12'd1};
  endfunction

  localparam logic [63:0] SEARCH_PAYLOAD = {23'd0, 9'd1, 32'd0};

  task automatic configure();
    logic [63:0] word;

    send_word(header(8'h01, 8'd1));
    send_word(SEARCH_PAYLOAD);

    // Qin, Qout, k 1, period 1, N_ID1 17, N_ID2 1, i_SSB 2
    send_word(header(8'h02, 8'd1));
    send_word({9'd0, 3'd2, 1'b0, 2'd1, 9'd17, 4'd1, 1'b0, 3'd1, 16'hc000, 16'h4000});

    send_word(header(8'h03, 8'd16));
    for (int w = 0; w < 16; w++) begin
      word = '0;
      for (int i = 0; i < 4; i++)
        word[16 * i +: 10] = 10'(16 * (4 * w + i));
      send_word(word);
    end

    send_word(header(8'h04, 8'd128));
    for (int w = 0; w < 128; w++) begin
      noise = scramble(noise);
      taps[2 * w] = noise[31:0];
      taps[2 * w + 1] = noise[63:32];
      send_word(noise);
    end
  endtask

  task automatic start_wakeup(input logic [15:0] tag, input logic restart);
    send_word(start_word(tag, restart));
  endtask

  // REPORTS OUT
  localparam int FIELDS = 23;

  int    field_word [FIELDS];
  int    field_msb [FIELDS];
  int    field_lsb [FIELDS];
  string field_name [FIELDS];
  int    field_count = 0;

  task automatic add_field(input int word, input int msb, input int lsb, input string name);
    field_word[field_count] = word;
    field_msb[field_count] = msb;
    field_lsb[field_count] = lsb;
    field_name[field_count] = name;
    field_count = field_count + 1;
  endtask

  initial begin
    add_field(0, 63, 56, "report type");
    add_field(0, 55, 48, "payload count");
    add_field(0, 47, 32, "tag");
    add_field(0, 23, 16, "rejected-packet count");
    add_field(0, 0, 0, "miss");
    add_field(0, 1, 1, "aborted");
    add_field(0, 2, 2, "retriggered");
    add_field(0, 3, 3, "decision valid");
    add_field(0, 4, 4, "in sync");
    add_field(0, 5, 5, "out of sync");
    add_field(1, 10, 0, "peak lag");
    add_field(1, 17, 16, "peak hypothesis");
    add_field(1, 28, 24, "lanes");
    add_field(1, 63, 32, "peak metric");
    add_field(2, 47, 0, "signal sum");
    add_field(3, 47, 0, "noise sum");
    add_field(4, 7, 0, "SINR");
    add_field(4, 13, 8, "BLER table index");
    add_field(4, 25, 16, "BLER table entry");
    add_field(4, 48, 32, "filtered BLER");
    add_field(5, 11, 0, "captured");
    add_field(5, 27, 16, "dropped");
    add_field(5, 63, 32, "search cycles");
  end

  function automatic string append(input string list, input string name);
    if (list == "")
      return name;
    return {list, ", ", name};
  endfunction

  function automatic string unknown_fields(input int index, input logic [63:0] value);
    string       names;
    logic [63:0] listed;
    int          msb;
    int          lsb;

    names = "";
    listed = '0;
    for (int f = 0; f < FIELDS; f++) begin
      if (field_word[f] != index)
        continue;
      msb = field_msb[f];
      lsb = field_lsb[f];
      for (int b = lsb; b <= msb; b++)
        listed[b] = 1'b1;
      if (unknown((value >> lsb) & ((64'h1 << (msb - lsb + 1)) - 64'h1)))
        names = append(names, field_name[f]);
    end
    if (unknown(value & ~listed))
      names = append(names, "bits outside the fields");
    return names;
  endfunction

  localparam int REPORTS = 16;

  logic [63:0] report_words [6 * REPORTS];
  int          word_count = 0;
  int          report_count = 0;   // complete reports taken
  int          reports_checked = 0;
  int          last_checked = 0;

  // A fabric reset drops the report in flight
  always @(negedge fab_rst_n)
    word_count = 0;

  always @(posedge fab_clk) begin
    if (checking && fab_out_valid === 1'b1) begin
      if (unknown(fab_out_data))
        fail($sformatf("report word %0d is %h, unknown in %s", word_count, fab_out_data,
                       unknown_fields(word_count, fab_out_data)));
      if (word_count == 0 && fab_out_data[63:48] != 16'h8005)
        fail($sformatf("report header %h is not type 0x80 with 5 payload words", fab_out_data));
      if (fab_out_ready) begin
        if (report_count == REPORTS)
          fail($sformatf("more than %0d reports", REPORTS));
        report_words[6 * report_count + word_count] = fab_out_data;
        word_count = word_count + 1;
        if (word_count == 6) begin
          report_count = report_count + 1;
          word_count = 0;
        end
      end
    end
  end

  // Reports are checked in the order they leave the block, and one may arrive before the
  // testbench waits for it.
  task automatic wait_report(input logic [15:0] tag, input logic aborted);
    real         deadline;
    logic [63:0] header;
    logic [63:0] peak;

    deadline = $realtime + REPORT_WAIT_NS;
    while (report_count == reports_checked) begin
      @(posedge fab_clk);
      if ($realtime > deadline)
        fail($sformatf("no report for tag %h within %0.0f ns", tag, REPORT_WAIT_NS));
    end
    header = report_words[6 * reports_checked];
    if (header[47:32] != tag)
      fail($sformatf("report tag %h arrived, %h was expected", header[47:32], tag));
    if (header[1] != aborted)
      fail($sformatf("report %h has aborted %b, %b was expected", tag, header[1], aborted));
    peak = report_words[6 * reports_checked + 1];
    if (!aborted && (header[2:0] != 3'b000 || peak[10:0] != PEAK_LAG))
      fail($sformatf("report %h has lag %0d and flags %b, the planted peak is at lag %0d", tag, peak[10:0],
                     header[2:0], PEAK_LAG));
    last_checked = reports_checked;
    reports_checked = reports_checked + 1;
  endtask

  function automatic string summary(input int first);
    logic [63:0] header;
    logic [63:0] peak;
    logic [63:0] quality;
    logic [63:0] counts;

    header = report_words[6 * last_checked];
    peak = report_words[6 * last_checked + 1];
    quality = report_words[6 * last_checked + 4];
    counts = report_words[6 * last_checked + 5];
    return $sformatf("reports known %0d, last %h lag %0d sinr %0d captured %0d", reports_checked - first,
                     header[47:32], peak[10:0], $signed(quality[7:0]), counts[11:0]);
  endfunction

  // RESETS
  task automatic wait_samples(input int count);
    int  first;
    real deadline;

    deadline = $realtime + REPORT_WAIT_NS;
    while (smp_rf_on !== 1'b1) begin
      @(posedge smp_clk);
      if ($realtime > deadline)
        fail($sformatf("no capture within %0.0f ns", REPORT_WAIT_NS));
    end
    first = taken;
    while (taken - first < count)
      @(posedge smp_clk);
  endtask

  // One reset alone, asserted while a wake-up captures and a packet waits in the input FIFO.
  // The search configuration and the next start are offered from the first fab_clk cycle
  // after the release, because a core reset returns D to 0.
  task automatic reset_in_traffic(input string name, input logic [15:0] tag);
    start_wakeup(tag, 1'b0);
    send_word(header(8'h01, 8'd1));
    send_word(SEARCH_PAYLOAD);
    wait_samples(SAMPLES_BEFORE_RESET);

    @(negedge fab_clk);
    #0.113;
    if (name == "core")
      core_rst_n = 1'b0;
    else if (name == "smp")
      smp_rst_n = 1'b0;
    else
      fab_rst_n = 1'b0;
    #(RESET_HOLD_NS);

    @(negedge fab_clk);
    #0.1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    offer_word(header(8'h01, 8'd1));
    send_word(SEARCH_PAYLOAD);
    start_wakeup(tag + 16'd1, 1'b0);
  endtask

  // A core_rst_n pulse shorter than the reset delay leaves the core running, closes the fab and
  // sample ports while it lasts and reopens them afterwards.
  task automatic core_pulse();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (PULSE_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // One pulse cuts the search configuration after its header, a second comes during the capture
  // once the planted peak has been taken. The wake-up must report as usual.
  task automatic pulse_in_traffic(input logic [15:0] tag);
    send_word(header(8'h01, 8'd1));
    core_pulse();
    send_word(SEARCH_PAYLOAD);
    start_wakeup(tag, 1'b0);
    wait_samples(SAMPLES_BEFORE_PULSE);
    core_pulse();
  endtask

  // RUN
  int first_report;

  initial begin
    $timeformat(-9, 1, " ns", 0);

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
    checking = 1'b1;
    smp_valid = 1'b1;

    configure();
    start_wakeup(16'h0001, 1'b1);
    wait_report(16'h0001, 1'b0);
    $display("XSIM phase %-8s control outputs known, %s", phase, summary(0));

    // A core reset ends the wake-up without a report and drops the queued packet
    phase = "core";
    first_report = reports_checked;
    reset_in_traffic(phase, 16'h0010);
    wait_report(16'h0011, 1'b0);
    $display("XSIM phase %-8s control outputs known, %s", phase, summary(first_report));

    phase = "smp";
    first_report = reports_checked;
    reset_in_traffic(phase, 16'h0020);
    wait_report(16'h0020, 1'b1);
    wait_report(16'h0021, 1'b0);
    $display("XSIM phase %-8s control outputs known, %s", phase, summary(first_report));

    phase = "fab";
    first_report = reports_checked;
    reset_in_traffic(phase, 16'h0030);
    wait_report(16'h0030, 1'b0);
    wait_report(16'h0031, 1'b0);
    $display("XSIM phase %-8s control outputs known, %s", phase, summary(first_report));

    phase = "pulse";
    first_report = reports_checked;
    pulse_in_traffic(16'h0040);
    wait_report(16'h0040, 1'b0);
    $display("XSIM phase %-8s control outputs known, %s", phase, summary(first_report));

    #200;
    if (report_count != reports_checked)
      fail($sformatf("%0d reports arrived, %0d were expected", report_count, reports_checked));
    $display("XSIM PASS at %0t, %0d reports", $realtime, report_count);
    $finish;
  end

endmodule
