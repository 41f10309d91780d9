// Scan shift testbench that flushes every chain of the gate netlist.
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 10;
  localparam int MAX_SHIFTS = 4096;
  localparam int ORDER_SHIFTS = 32;    // final shifts at which every flop is read back
  localparam int MIN_MATCH = 64;       // shortest output stream accepted as a seen length

  logic       core_clk = 0;
  logic       smp_clk = 0;
  logic       fab_clk = 0;
  logic       scan_en = 1;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // Resets stay asserted so that the unscanned synchronizers hold a known
  // value. No reset reaches a clock, SE or SI pin of a scan flop or clock gate.
  marimba_rlm dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .smp_clk       (smp_clk),
    .smp_rst_n     (1'b0),
    .smp_data      (64'd0),
    .smp_valid     (1'b0),
    .smp_rf_on     (),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b0),
    .fab_in_data   (64'd0),
    .fab_in_valid  (1'b0),
    .fab_in_ready  (),
    .fab_out_data  (),
    .fab_out_valid (),
    .fab_out_ready (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Icarus 13 gives $isunknown of 1 for any bit select of an array element,
  // so bits are copied to a scalar before they are tested.
  logic [MAX_SHIFTS-1:0] stream_in [CHAINS];
  logic [MAX_SHIFTS:0]   stream_out [CHAINS];  // bit k is scan_out after k shifts
  int                    order_errors [CHAINS];
  int                    order_first [CHAINS];
  int                    order_shift [CHAINS];
  int                    seen_delay [CHAINS];
  logic                  seen_inverted [CHAINS];
  int                    passed;

  `include "chains.svh"

  // CLOCKS
  // Chains 0 to 7 shift on scan_clk, which enters on the core_clk pin.
  function automatic real half_period(input int clock);
    case (clock)
      0: return 5.0;
      1: return 8.138;
      default: return 1.25;
    endcase
  endfunction

  function automatic string clock_name(input int clock);
    case (clock)
      0: return "core_clk";
      1: return "smp_clk";
      default: return "fab_clk";
    endcase
  endfunction

  task automatic set_clock(input int clock, input logic value);
    case (clock)
      0: core_clk = value;
      1: smp_clk = value;
      default: fab_clk = value;
    endcase
  endtask

  // Each clock flushes 0011 through its longest chain, then a pseudo-random
  // stream long enough to pass that chain and leave it full of random bits.
  function automatic int flush_shifts(input int clock);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock(chain) == clock && chain_length(chain) > longest)
        longest = chain_length(chain);
    return 4 * ((longest + 3) / 4);
  endfunction

  function automatic int clock_shifts(input int clock);
    return 2 * flush_shifts(clock) + ORDER_SHIFTS + MIN_MATCH;
  endfunction

  // PATTERNS
  task automatic make_stream(input int chain);
    logic [31:0] lfsr;
    int          flush;
    lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    flush = flush_shifts(chain_clock(chain));
    for (int k = 0; k < MAX_SHIFTS; k++) begin
      if (k < flush) begin
        stream_in[chain][k] = (k % 4) >= 2;
      end else begin
        stream_in[chain][k] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // SHIFT
  // After k shifts the flop at position i holds input bit k - 1 - i, inverted
  // once for each of the i + 1 flops it has passed.
  task automatic order_bit(input int chain, input int position, input int shifts, input logic value);
    logic expected;
    expected = stream_in[chain][shifts - 1 - position];
    expected = expected ^ (position % 2 == 0);
    if (value !== expected) begin
      if (order_errors[chain] == 0) begin
        order_first[chain] = position;
        order_shift[chain] = shifts;
      end
      order_errors[chain]++;
    end
  endtask

  task automatic run_clock(input int clock);
    int shifts;
    shifts = clock_shifts(clock);
    for (int k = 0; k < shifts; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_clock(chain) == clock)
          scan_in[chain] = stream_in[chain][k];
      #(half_period(clock));
      set_clock(clock, 1);
      #(half_period(clock));
      set_clock(clock, 0);

      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_clock(chain) == clock)
          stream_out[chain][k + 1] = scan_out[chain];
      if (k + 1 > shifts - ORDER_SHIFTS)
        check_order(clock, k + 1);
    end
  endtask

  // JUDGEMENT
  // The seen length is the smallest delay from which on the output follows
  // the input, in either polarity. It stays -1 when there is none.
  task automatic find_seen_length(input int chain);
    int   shifts;
    int   k;
    logic polarity;
    logic output_bit;
    logic input_bit;
    bit   matched;
    shifts = clock_shifts(chain_clock(chain));
    seen_delay[chain] = -1;
    seen_inverted[chain] = 1'bx;
    for (int delay = 1; delay <= shifts - MIN_MATCH && seen_delay[chain] < 0; delay++) begin
      output_bit = stream_out[chain][delay];
      input_bit = stream_in[chain][0];
      polarity = output_bit ^ input_bit;
      if (polarity === 1'b0 || polarity === 1'b1) begin
        k = delay;
        matched = 1;
        while (k <= shifts && matched) begin
          output_bit = stream_out[chain][k];
          input_bit = stream_in[chain][k - delay];
          matched = output_bit === (input_bit ^ polarity);
          if (matched)
            k++;
        end
        if (k > shifts) begin
          seen_delay[chain] = delay;
          seen_inverted[chain] = polarity;
        end
      end
    end
  endtask

  task automatic judge(input int chain);
    int    length;
    int    shifts;
    logic  inverted;
    logic  expected;
    logic  output_bit;
    string seen_text;
    string reason;

    length = chain_length(chain);
    shifts = clock_shifts(chain_clock(chain));
    inverted = length % 2;
    find_seen_length(chain);
    seen_text = "none";
    if (seen_delay[chain] > 0 && seen_inverted[chain])
      seen_text = $sformatf("%0d inverted", seen_delay[chain]);
    else if (seen_delay[chain] > 0)
      seen_text = $sformatf("%0d true", seen_delay[chain]);

    reason = "";
    if (seen_delay[chain] > 0 && (seen_delay[chain] != length || seen_inverted[chain] !== inverted))
      reason = $sformatf("%0d flops listed, %s seen", length, seen_text);
    for (int k = length; k <= shifts && reason == ""; k++) begin
      expected = stream_in[chain][k - length];
      expected = expected ^ inverted;
      output_bit = stream_out[chain][k];
      if (output_bit !== 1'b0 && output_bit !== 1'b1)
        reason = $sformatf("X on scan_out after shift %0d", k);
      else if (output_bit !== expected)
        reason = $sformatf("scan_out %b after shift %0d, %b expected", output_bit, k, expected);
    end
    if (reason == "" && seen_delay[chain] != length)
      reason = $sformatf("%0d flops listed, %s seen", length, seen_text);
    if (reason == "" && order_errors[chain] != 0)
      reason = $sformatf("%0d order errors, first %s (position %0d) after shift %0d",
                         order_errors[chain], flop_name(chain, order_first[chain]),
                         order_first[chain], order_shift[chain]);

    if (reason == "") begin
      reason = "PASS";
      passed++;
    end else begin
      reason = {"FAIL  ", reason};
    end
    $display("chain %0d  %-8s  length %4d  seen %-13s  %s", chain, clock_name(chain_clock(chain)),
             length, seen_text, reason);
  endtask

  initial begin
    for (int clock = 0; clock < 3; clock++)
      if (clock_shifts(clock) >= MAX_SHIFTS)
        $fatal(1, "scan: %s needs %0d shifts, more than %0d", clock_name(clock), clock_shifts(clock), MAX_SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain);
      order_errors[chain] = 0;
      stream_out[chain] = 'x;
    end

    fork
      run_clock(0);
      run_clock(1);
      run_clock(2);
    join

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (passed == CHAINS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
