`timescale 1ns/1ps

module dfe_driver #(
  parameter int DEPTH = 8192,
  parameter int WAKES = 8
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        core_rst_n,
  input  logic        smp_rf_on,
  input  logic        rf_on_resumes,        // the next rise of smp_rf_on continues the wake-up
  input  logic        skip [WAKES],         // wake-ups that ended without raising smp_rf_on
  input  int          spacing [WAKES],      // smp_clk cycles per offered sample
  input  int          first_sample [WAKES], // file index of sample 0 of each wake-up
  output logic [63:0] smp_data,
  output logic        smp_valid,
  output int          wakeups,
  output int          taken [WAKES],
  output int          overruns
);

  logic [64:0] samples [DEPTH]; // bit 64 marks a line past the end of the file
  int          position;
  int          phase;
  logic        request_seen;
  logic        armed;
  int          period;

  // SAMPLE FILE
  initial begin
    smp_data = '0;
    smp_valid = 1'b0;
    wakeups = 0;
    overruns = 0;
    position = 0;
    phase = 0;
    request_seen = 1'b0;
    armed = 1'b0;
    foreach (taken[i])
      taken[i] = 0;
  end

  task automatic read_file(input string cases);
    string path;
    int    file;

    path = {"tests/cases/", cases, "_samples.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL: cannot read %s", path);
    $fclose(file);
    foreach (samples[i])
      samples[i] = {1'b1, 64'd0};
    $readmemh(path, samples);
  endtask

  // SAMPLES TAKEN
  // A core reset lowers smp_rf_on only at the third edge after its fall, and the samples taken
  // until then count. A sample reset lowers it at once.
  always @(posedge smp_clk) begin
    if (smp_valid && smp_rf_on && smp_rst_n && wakeups > 0) begin
      taken[wakeups - 1] = taken[wakeups - 1] + 1;
      position = position + 1;
    end
  end

  // The request is read only once the first reset has been asserted, because a netlist's
  // flops may hold any value before it.
  always @(negedge core_rst_n)
    armed = 1'b1;

  // DRIVE ON THE FALLING EDGE
  // The request rises on a rising edge, so the new wake-up is seen here before its first sample is taken.
  always @(negedge smp_clk) begin
    if (armed && smp_rf_on && !request_seen && !rf_on_resumes && wakeups < WAKES) begin
      while (wakeups < WAKES - 1 && skip[wakeups])
        wakeups = wakeups + 1;
      position = first_sample[wakeups];
      wakeups = wakeups + 1;
    end
    request_seen = armed && smp_rf_on;

    // The pace follows the wake-up in progress, or the first one before it starts.
    period = spacing[wakeups > 0 ? wakeups - 1 : 0];
    period = period > 1 ? period : 1;
    phase = (phase + 1) % period;
    smp_valid <= phase == 0;

    if (smp_rf_on && position < DEPTH && !samples[position][64]) begin
      smp_data <= samples[position][63:0];
    end else begin
      if (armed && smp_rf_on)
        overruns = overruns + 1;
      smp_data <= {$urandom, $urandom};
    end
  end

endmodule
