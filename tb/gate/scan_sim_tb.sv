// ============================================================================
// scan_sim_tb.sv  Gate-level scan shift and MBIST testbench
// ============================================================================

`timescale 1ns/1ps

module scan_sim_tb;

  import bench_pkg::*;
  import sram_fault_pkg::*;
  import tap_agent_pkg::*;

`ifdef TILE_LEVEL
  localparam int CHANNELS = 4;
`else
  localparam int CHANNELS = 36;
`endif

  // random, zero and one runs, then an alternating run
  localparam int  PATTERN    = 512;
  localparam int  SLACK      = 256;
  localparam int  MAX_CYCLES = 8192;
  localparam real SETTLE_NS  = 0.01;

  trg_bench_if bus ();

  // ==========================================================================
  // Port drivers
  // ==========================================================================
  // Inputs reach the netlist through a short delay, as in the RTL testbench,
  // so that Verilator's DFG pass sees each of them change after time 0.
  logic          rst_n      = 1'b0;
  logic          tap_tms    = 1'b1;
  logic          tap_tdi    = 1'b0;
  logic          tap_trst_n = 1'b1;
  logic          scan_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic [35:0]   scan_in    = '0;
  logic [1023:0] probe_in   = '0;

  always @(bus.rst_n)      rst_n      <= #(SETTLE_NS) bus.rst_n;
  always @(bus.tap_tms)    tap_tms    <= #(SETTLE_NS) bus.tap_tms;
  always @(bus.tap_tdi)    tap_tdi    <= #(SETTLE_NS) bus.tap_tdi;
  always @(bus.tap_trst_n) tap_trst_n <= #(SETTLE_NS) bus.tap_trst_n;
  always @(bus.scan_mode)  scan_mode  <= #(SETTLE_NS) bus.scan_mode;
  always @(bus.scan_en)    scan_en    <= #(SETTLE_NS) bus.scan_en;
  always @(bus.scan_in)    scan_in    <= #(SETTLE_NS) bus.scan_in;
  always @(bus.probe_in)   probe_in   <= #(SETTLE_NS) bus.probe_in;

  // ==========================================================================
  // Design
  // ==========================================================================
`ifdef TILE_LEVEL
  wire [15:0] event_out;
  wire [31:0] cfg_rdata;

  trg_tile dut (
    .clk       (bus.clk),
    .rst       (~rst_n),
    .probe_in  (probe_in[127:0]),
    .event_out (event_out),
    .cfg_wr    (1'b0),
    .cfg_rd    (1'b0),
    .cfg_addr  (8'h00),
    .cfg_wdata (32'h0),
    .cfg_rdata (cfg_rdata),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (bus.scan_out[3:0])
  );

  assign bus.tap_tdo = 1'b0;
`else
  trg_top dut (
    .clk           (bus.clk),
    .rst_n         (rst_n),
    .probe_in      (probe_in),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (bus.cfg_req_ready),
    .cfg_req_data  (32'h0),
    .cfg_rsp_valid (bus.cfg_rsp_valid),
    .cfg_rsp_ready (1'b1),
    .cfg_rsp_data  (bus.cfg_rsp_data),
    .trig_out      (bus.trig_out),
    .tap_tck       (bus.tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (bus.tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (bus.scan_out)
  );
`endif

  // ==========================================================================
  // Scan shift
  // ==========================================================================
  // Fixed arrays, because Verilator 5.046 left an array of dynamic arrays
  // empty after new[] in the 36-channel build.
  int expected_length [CHANNELS];
  bit stream          [CHANNELS][MAX_CYCLES];
  bit observed        [CHANNELS][MAX_CYCLES];

  // One LFSR a channel, with its own seed, so that crossed channels show.
  function automatic void make_streams(int cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] lfsr;

      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));
      for (int t = 0; t < cycles; t++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (t >= 256 && t < 320)
          stream[c][t] = 1'b0;
        else if (t >= 320 && t < 384)
          stream[c][t] = 1'b1;
        else if (t >= 384 && t < 448)
          stream[c][t] = t[0];
        else
          stream[c][t] = lfsr[0];
      end
    end
  endfunction

  // A bit driven after edge k is taken at edge k+1. The output is read in
  // the low phase before edge k+1, after any lockup latch has opened, so a
  // chain of L flops returns bit k in read k+L.
  task automatic shift_test();
    int longest;
    int cycles;

    longest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected_length[c]))
        fatal($sformatf("no +length%0d given", c));
      if (expected_length[c] > longest)
        longest = expected_length[c];
    end
    cycles = PATTERN + longest + SLACK;
    if (cycles > MAX_CYCLES)
      fatal($sformatf("a chain of %0d flops needs more than %0d shift cycles", longest, MAX_CYCLES));
    make_streams(cycles);

    bus.clk_period = 5.0;
    bus.scan_mode  = 1'b1;
    bus.scan_en    = 1'b1;
    bus.rst_n      = 1'b1;
    repeat (4)
      @(posedge bus.clk);

    for (int k = 0; k < cycles; k++) begin
      logic [35:0] word;

      @(posedge bus.clk);
      #(0.1 * bus.clk_period);
      word = '0;
      for (int c = 0; c < CHANNELS; c++)
        word[c] = stream[c][k];
      bus.scan_in = word;

      @(negedge bus.clk);
      #(0.4 * bus.clk_period);
      for (int c = 0; c < CHANNELS; c++)
        observed[c][k] = (bus.scan_out[c] === 1'b1);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      int measured;
      int inverted;
      int ones;

      measured = -1;
      inverted = -1;
      for (int d = 0; d + PATTERN <= cycles && measured < 0; d++)
        for (int p = 0; p < 2 && measured < 0; p++) begin
          bit same;

          same = 1;
          for (int t = 0; t < PATTERN && same; t++)
            if (observed[c][t + d] != (stream[c][t] ^ p[0]))
              same = 0;
          if (same) begin
            measured = d;
            inverted = p;
          end
        end

      ones = 0;
      for (int k = 0; k < cycles; k++)
        ones += observed[c][k];

      $display("SHIFT channel %0d expected %0d measured %0d inverted %0d expected_inverted %0d ones %0d of %0d",
               c, expected_length[c], measured, inverted, expected_length[c] % 2, ones, cycles);
      if (measured != expected_length[c] || inverted != expected_length[c] % 2)
        errors++;
    end

`ifndef TILE_LEVEL
    // scan_out must be 0 with scan_en low
    bus.scan_en = 1'b0;
    repeat (3)
      @(posedge bus.clk);
    #(0.1 * bus.clk_period);
    $display("SHIFT gated scan_out %09h with scan_en low", bus.scan_out[CHANNELS-1:0]);
    if (bus.scan_out[CHANNELS-1:0] !== '0)
      errors++;
`endif
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
`ifndef TILE_LEVEL
  tap_agent tap;

  task automatic mbist_test();
    mbist_status_t status;
    bit            saw_busy;
    int            cycles;
    string         text;
    int            bank;
    int            address;
    int            bit_index;
    int            value;
    int            count;

    tap = new(bus);
    bus.clk_period = 1.0;
    bus.scan_mode  = 1'b0;
    bus.scan_en    = 1'b0;

    // stuck-at faults, +stuckN=BANK,ADDRESS(hex),BIT,VALUE
    clear_faults();
    count = 0;
    while ($value$plusargs($sformatf("stuck%0d=%%s", count), text)) begin
      if ($sscanf(text, "%d,%h,%d,%d", bank, address, bit_index, value) != 4 ||
          bank < 0 || bank > 15 || address < 0 || address > 255 ||
          bit_index < 0 || bit_index > 31 || value < 0 || value > 1)
        fatal($sformatf("+stuck%0d=%s not understood", count, text));
      add_stuck(bank, address, bit_index, value[0]);
      $display("MBIST stuck bank %0d address %02h bit %0d at %0d", bank, address, bit_index, value);
      count++;
    end

    @(negedge bus.clk);
    bus.rst_n      = 1'b0;
    bus.tap_trst_n = 1'b0;
    repeat (8)
      @(negedge bus.clk);
    #(0.3 * bus.clk_period);
    bus.tap_trst_n = 1'b1;
    bus.rst_n      = 1'b1;

    cycles = 0;
    while (bus.cfg_req_ready !== 1'b1) begin
      @(negedge bus.clk);
      cycles++;
      if (cycles > 200)
        fatal("cfg_req_ready still low 200 cycles after rst_n");
    end
    $display("MBIST reset done after %0d cycles", cycles);

    for (int b = 0; b < 16; b++)
      if (models_per_bank[b] != 1) begin
        $display("MBIST %0d SRAM models found bank %0d in their instance path", models_per_bank[b], b);
        errors++;
      end

    // The result fields are compared by scan_sim.py, which placed the faults.
    tap.move(1'b0);
    tap.mbist_request(16'hFFFF);
    tap.mbist_wait_ack(status, saw_busy, "mbist");
    $display("MBIST faults %0d saw_busy %0d %s", faults.size(), saw_busy, status_text(status));

    tap.mbist_release(16'hFFFF, "mbist", 1'b1);
  endtask
`endif

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    int watchdog_us;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 200;

    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog after %0d us", watchdog_us));
      end
    join_none

    // The port processes must be waiting before the first input change.
    #1;

    case (test_name)
      "shift": shift_test();
`ifndef TILE_LEVEL
      "mbist": mbist_test();
`endif
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0)
      $display("GATE PASS %s", test_name);
    else
      $display("GATE FAIL %s: %0d checks failed", test_name, errors);
    $finish;
  end

endmodule
