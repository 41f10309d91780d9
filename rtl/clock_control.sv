// Regional clock gates and the reset sequencing of the three clock domains.
module clock_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic scan_en,

  // REGION REQUESTS, ONE CYCLE AHEAD
  input  logic corr_request,
  input  logic ring_request,
  input  logic tap_request,
  input  logic fft_request,
  input  logic lq_request,
  input  logic cfg_request,
  input  logic cap_request,

  // GATED CLOCKS
  output logic clk_corr,
  output logic clk_ring,
  output logic clk_tap,
  output logic clk_fft,
  output logic clk_lq,
  output logic clk_cfg,
  output logic clk_cap,

  // CORE DOMAIN
  output logic rst,
  output logic smp_reset_core,      // sample domain reset seen in the core
  output logic fab_reset_core,      // fabric domain reset seen in the core
  output logic sample_read_reset,

  // SAMPLE DOMAIN
  output logic smp_reset,
  output logic smp_pointer_reset,
  output logic core_reset_smp,      // closes the sample port
  output logic rf_on_clear,         // asynchronous, clears smp_rf_on

  // FABRIC DOMAIN
  output logic fab_reset,
  output logic fab_pointer_reset,
  output logic core_reset_fab,
  output logic core_close_fab,      // closes the input port
  output logic fab_in_clear,        // asynchronous, clears fab_in_ready
  output logic fab_out_clear        // asynchronous, clears fab_out_valid
);

  // CORE RESET
  logic        core_reset_async;
  logic        core_reset_seen;
  logic [13:0] core_reset_delay;
  logic        gate_force;

  reset_sync core_reset_sync (
    .clk    (core_clk),
    .reset_n(core_rst_n),
    .reset  (core_reset_async)
  );

  bit_sync core_reset_seen_sync (
    .clk(core_clk),
    .d  (core_reset_async),
    .q  (core_reset_seen)
  );

  // The core takes a pulse as a reset once it has seen it for 15 cycles, and a shorter pulse
  // leaves it running. It enters reset only when both ports have closed, so that no word or
  // sample is taken while it is in reset, and the sample port needs up to four smp_clk edges.
  // Once entered, rst is held for at least eight cycles to empty the input FIFO and to reach the
  // fabric side, also when two close pulses started it.
  logic       reset_decided;
  logic       ports_closed;
  logic [6:0] reset_age;

  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[12:0], core_reset_seen};
    reset_decided <= (core_reset_seen & core_reset_delay[13]) | (reset_decided & !rst);
    rst <= (reset_decided & ports_closed) | (rst & (|core_reset_delay[6:0] | !reset_age[6]));
    reset_age <= rst ? {reset_age[5:0], 1'b1} : '0;
  end

  // Gates open as soon as the reset is seen, well before rst, so every gated flop takes it.
  assign gate_force = core_reset_seen | reset_decided | rst;

  // PORT RELEASE
  // The sample and fabric ports reopen only after the core has let the pulse pass or has left
  // its reset. scan_en holds the flop high in shift, where rst carries chain data and would
  // otherwise pulse the port clears.
  logic core_open;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_open <= 1'b0;
    else
      core_open <= scan_en | !(core_reset_async | gate_force);
  end

  // ENABLE FLOPS
  logic [6:0] request;
  logic [6:0] request_last;
  logic [6:0] enable;

  assign request = {cap_request, cfg_request, lq_request, fft_request, tap_request, ring_request, corr_request};

  // Each region keeps its clock one cycle past its request, for the done pulses to clear.
  always_ff @(posedge core_clk) begin
    request_last <= request;
    enable <= request | request_last | {7{gate_force}};
  end

  // REGIONAL GATES
  clock_gate cg_corr (
    .clk        (core_clk),
    .enable     (enable[0]),
    .scan_enable(scan_en),
    .gated_clk  (clk_corr)
  );

  clock_gate cg_ring (
    .clk        (core_clk),
    .enable     (enable[1]),
    .scan_enable(scan_en),
    .gated_clk  (clk_ring)
  );

  clock_gate cg_tap (
    .clk        (core_clk),
    .enable     (enable[2]),
    .scan_enable(scan_en),
    .gated_clk  (clk_tap)
  );

  clock_gate cg_fft (
    .clk        (core_clk),
    .enable     (enable[3]),
    .scan_enable(scan_en),
    .gated_clk  (clk_fft)
  );

  clock_gate cg_lq (
    .clk        (core_clk),
    .enable     (enable[4]),
    .scan_enable(scan_en),
    .gated_clk  (clk_lq)
  );

  clock_gate cg_cfg (
    .clk        (core_clk),
    .enable     (enable[5]),
    .scan_enable(scan_en),
    .gated_clk  (clk_cfg)
  );

  clock_gate cg_cap (
    .clk        (core_clk),
    .enable     (enable[6]),
    .scan_enable(scan_en),
    .gated_clk  (clk_cap)
  );

  // OTHER DOMAINS SEEN IN THE CORE
  logic [3:0] smp_reset_delay;
  logic [1:0] smp_reset_stage;

  bit_sync smp_reset_core_sync (
    .clk(core_clk),
    .d  (~smp_rst_n),
    .q  (smp_reset_core)
  );

  bit_sync fab_reset_core_sync (
    .clk(core_clk),
    .d  (~fab_rst_n),
    .q  (fab_reset_core)
  );

  // The sample FIFO read pointer is cleared a few cycles late, so samples pushed just before
  // the reset are still read and counted as dropped. It is held until the end of the write
  // side's pointer reset has been seen, because a read side that left its reset earlier would
  // compare its cleared pointer with the old write pointer and read stale words.
  logic pointer_reset_seen;
  logic pointer_reset_taken;

  bit_sync smp_pointer_reset_core_sync (
    .clk(core_clk),
    .d  (smp_reset_stage[1]),
    .q  (pointer_reset_seen)
  );

  always_ff @(posedge core_clk) begin
    smp_reset_delay <= {smp_reset_delay[2:0], smp_reset_core};
    if (smp_reset_core && smp_reset_delay[3]) begin
      sample_read_reset <= 1'b1;
      if (pointer_reset_seen)
        pointer_reset_taken <= 1'b1;
    end else if (pointer_reset_seen) begin
      pointer_reset_taken <= 1'b1;
    end else if (pointer_reset_taken) begin
      sample_read_reset <= 1'b0;
      pointer_reset_taken <= 1'b0;
    end
  end

  // SAMPLE DOMAIN
  logic       smp_reset_async;

  reset_sync smp_reset_sync (
    .clk    (smp_clk),
    .reset_n(smp_rst_n),
    .reset  (smp_reset_async)
  );

  // The write pointer is cleared two edges late, after the core has seen the reset and stopped
  // reading, so the core never samples the pointer while it jumps.
  always_ff @(posedge smp_clk) begin
    smp_reset_stage <= {smp_reset_stage[0], smp_reset_async};
  end

  assign smp_pointer_reset = smp_reset_stage[1];
  assign smp_reset = smp_reset_async | smp_reset_stage[1];

  // A core reset closes the sample port through a synchronizer, so smp_rf_on and the push that
  // it gates change only at smp_clk edges and the FIFO pointers step together.
  logic smp_close_done;
  logic smp_close_seen;

  close_sync smp_close (
    .clk   (smp_clk),
    .open  (core_open),
    .close (core_reset_smp),
    .closed(smp_close_done)
  );

  assign rf_on_clear = smp_reset_async;

  bit_sync smp_close_core_sync (
    .clk(core_clk),
    .d  (smp_close_done),
    .q  (smp_close_seen)
  );

  // FABRIC DOMAIN
  logic       fab_reset_async;
  logic [1:0] fab_reset_stage;

  reset_sync fab_reset_sync (
    .clk    (fab_clk),
    .reset_n(fab_rst_n),
    .reset  (fab_reset_async)
  );

  always_ff @(posedge fab_clk) begin
    fab_reset_stage <= {fab_reset_stage[0], fab_reset_async};
  end

  assign fab_pointer_reset = fab_reset_stage[1];
  assign fab_reset = fab_reset_async | fab_reset_stage[1];

  // The fabric side drops a cut packet and flushes waiting reports only when the core itself is
  // reset, never for a pulse that the core lets pass.
  bit_sync core_reset_fab_sync (
    .clk(fab_clk),
    .d  (rst),
    .q  (core_reset_fab)
  );

  // A fabric reset clears the link port registers the moment it is asserted. A core reset closes
  // the input port through a synchronizer instead, so fab_in_ready and the push change at the
  // same fab_clk edge, because the packet FIFO's pointers are not cleared behind it.
  logic fab_port_reset;
  logic fab_close_done;
  logic fab_close_seen;

  reset_sync fab_port_reset_sync (
    .clk    (fab_clk),
    .reset_n(fab_rst_n),
    .reset  (fab_port_reset)
  );

  close_sync fab_close (
    .clk   (fab_clk),
    .open  (core_open),
    .close (core_close_fab),
    .closed(fab_close_done)
  );

  assign fab_in_clear = fab_port_reset;
  assign fab_out_clear = fab_port_reset;

  bit_sync fab_close_core_sync (
    .clk(core_clk),
    .d  (fab_close_done),
    .q  (fab_close_seen)
  );

  assign ports_closed = smp_close_seen & fab_close_seen;

endmodule
