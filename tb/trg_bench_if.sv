// ============================================================================
// trg_bench_if.sv  Bench signals, clocks, port monitors and queued streams
// ============================================================================

`timescale 1ns/1ps

interface trg_bench_if;

  import bench_pkg::*;

  // ==========================================================================
  // Port signals
  // ==========================================================================
  logic          clk           = 1'b0;
  logic          rst_n         = 1'b0;
  logic [1023:0] probe_in      = '0;
  logic          cfg_req_valid = 1'b0;
  logic          cfg_req_ready;
  logic [31:0]   cfg_req_data  = '0;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready = 1'b0;
  logic [31:0]   cfg_rsp_data;
  logic          trig_out;
  logic          tap_tck       = 1'b0;
  logic          tap_tms       = 1'b1;
  logic          tap_tdi       = 1'b0;
  logic          tap_tdo;
  logic          tap_trst_n    = 1'b1;
  logic          scan_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [35:0]   scan_in       = '0;
  logic [35:0]   scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period  = 1.0;
  real tck_period  = 20.0;
  bit  tck_running = 1;

  // tck edges fall 0.37 ns off the clk grid, so the two never coincide.
  // A test that leaves the TAP alone may stop tck low, as 1149.1 allows.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #0.37;
        forever begin
          #(tck_period / 2.0);
          if (tck_running || tap_tck)
            tap_tck = ~tap_tck;
        end
      end
    join_none
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  bit trig_log [longint];
  bit ports_checked    = 0;
  bit trig_low         = 0;
  bit scan_reported    = 0;
  bit unknown_reported = 0;
  bit trig_reported    = 0;
  bit tdo_reported     = 0;

  // Each rising edge logs the trig_out of the edge before, so the log
  // holds every edge up to edge_count - 1 without racing the tests.
  always @(posedge clk)
    if (trig_out === 1'b1)
      trig_log[edge_count] = 1;

  always @(negedge clk)
    if (ports_checked) begin
      if (scan_out !== '0 && !scan_reported) begin
        scan_reported = 1;
        fail($sformatf("scan_out %09h with scan_en low", scan_out));
      end
      if ($isunknown({trig_out, cfg_req_ready, cfg_rsp_valid}) && !unknown_reported) begin
        unknown_reported = 1;
        fail("unknown value on trig_out, cfg_req_ready or cfg_rsp_valid");
      end
      if (trig_low && trig_out !== 1'b0 && !trig_reported) begin
        trig_reported = 1;
        fail("trig_out high while MBIST holds the SRAMs");
      end
    end

  // First rise of cfg_req_ready after each rst_n release. A short rst_n
  // reaches the packet engine only after its release, so ready can still be
  // high from before the reset, and only a rise after a low counts.
  bit     ready_seen       = 0;
  bit     ready_low        = 0;
  longint ready_first_edge = 0;

  always @(negedge clk)
    if (rst_n !== 1'b1) begin
      ready_seen = 0;
      ready_low  = (cfg_req_ready !== 1'b1);
    end
    else if (!ready_seen) begin
      if (cfg_req_ready !== 1'b1)
        ready_low = 1;
      else if (ready_low) begin
        ready_seen       = 1;
        ready_first_edge = edge_count + 1;
      end
    end

  always @(tap_tdo)
    if (tap_trst_n === 1'b1 && tap_tck !== 1'b0 && !tdo_reported) begin
      tdo_reported = 1;
      fail("tap_tdo changed while tap_tck was high");
    end

  // ==========================================================================
  // Queued request stream
  // ==========================================================================

  // Queued words go out back to back without waking a test process. The
  // processes below write a variable only when its value changes,
  // because every write that a class could observe costs Verilator another
  // evaluation of the whole design.
  logic [31:0] queued_requests [$];
  bit          queue_offered   = 0;
  bit          queue_ready     = 0;

  always @(negedge clk)
    if (queued_requests.size() > 0 || queue_offered) begin
      if (queue_offered && queue_ready)
        void'(queued_requests.pop_front());

      if (queued_requests.size() > 0) begin
        if (cfg_req_data !== queued_requests[0])
          cfg_req_data = queued_requests[0];
        if (!queue_offered) begin
          cfg_req_valid = 1'b1;
          queue_offered = 1;
        end
        if (queue_ready != (cfg_req_ready === 1'b1))
          queue_ready = (cfg_req_ready === 1'b1);
      end
      else begin
        cfg_req_valid = 1'b0;
        queue_offered = 0;
        queue_ready   = 0;
      end
    end

  // ==========================================================================
  // Response stream
  // ==========================================================================

  // The monitor runs at the falling edge, where the registered outputs are
  // settled. A word seen there with valid and ready is taken at the next
  // rising edge.
  ready_mode_t ready_mode     = READY_HIGH;
  int          take_limit     = -1;
  bit          stream_check   = 0;
  logic [31:0] responses      [$];
  longint      response_edges [$];
  int          taken_count    = 0;
  bit          pending_valid  = 0;
  logic [31:0] pending_data   = '0;
  bit          hold_reported  = 0;
  bit          ready_reported = 0;

  // queued expected words
  logic [31:0] expected_responses [$];
  int          checked_count      = 0;
  int          wrong_count        = 0;
  longint      last_checked_edge  = 0;

  // The design keeps its power-up state until rst_n has passed the reset
  // synchronizer and the reset register, so the response port is judged
  // only from the fourth rising edge with rst_n low.
  int reset_edges = 0;

  always @(posedge clk)
    if (rst_n === 1'b0 && reset_edges < 4)
      reset_edges <= reset_edges + 1;

  always @(negedge clk) begin
    bit next_ready;

    case (ready_mode)
      READY_HIGH:   next_ready = 1'b1;
      READY_RANDOM: next_ready = ($urandom_range(0, 2) != 0);
      default:      next_ready = 1'b0;
    endcase
    if (take_limit == 0)
      next_ready = 1'b0;
    if (cfg_rsp_ready !== next_ready)
      cfg_rsp_ready = next_ready;

    if (reset_edges >= 4)
      judge_response(next_ready);
  end

  task automatic judge_response(bit next_ready);
    if (stream_check && pending_valid && !hold_reported &&
        (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== pending_data)) begin
      hold_reported = 1;
      fail("response word withdrawn or changed before it was taken");
    end

    if (stream_check && cfg_rsp_valid === 1'b1 && cfg_req_ready === 1'b1 && !ready_reported) begin
      ready_reported = 1;
      fail("cfg_req_ready high while a response word waits to be taken");
    end

    if (cfg_rsp_valid === 1'b1 && next_ready && expected_responses.size() > 0) begin
      if (cfg_rsp_data !== expected_responses[0]) begin
        wrong_count++;
        if (wrong_count <= 5)
          fail($sformatf("response word %0d is %08h, expected %08h",
                         checked_count, cfg_rsp_data, expected_responses[0]));
      end
      void'(expected_responses.pop_front());
      checked_count++;
      last_checked_edge = edge_count + 1;
      taken_count++;
    end
    else if (cfg_rsp_valid === 1'b1 && next_ready) begin
      responses.push_back(cfg_rsp_data);
      response_edges.push_back(edge_count + 1);
      taken_count++;
      if (take_limit > 0)
        take_limit--;
    end

    if (pending_valid != ((cfg_rsp_valid === 1'b1) && !next_ready))
      pending_valid = (cfg_rsp_valid === 1'b1) && !next_ready;
    if (pending_valid && pending_data !== cfg_rsp_data)
      pending_data = cfg_rsp_data;
  endtask

  // ==========================================================================
  // Queued probe stream
  // ==========================================================================

  // Queued words start on the edge after the last checked response word.
  logic [1023:0] probe_words      [$];
  bit            probe_streaming  = 0;
  longint        probe_first_edge = 0;
  longint        probe_last_edge  = 0;

  always @(negedge clk)
    if (probe_words.size() > 0 &&
        (probe_streaming || (expected_responses.size() == 0 && edge_count >= last_checked_edge))) begin
      if (!probe_streaming)
        probe_first_edge = edge_count + 1;
      probe_streaming = 1;
      probe_in        = probe_words.pop_front();
    end
    else if (probe_streaming) begin
      probe_streaming = 0;
      probe_last_edge = edge_count;
      probe_in        = '0;
    end

  // ==========================================================================
  // Probe pattern
  // ==========================================================================

  // random words, bit 0 logged
  bit            pattern_on   = 0;
  logic [1023:0] pattern_zero = '0;
  logic [1023:0] pattern_one  = '0;
  bit            pattern_bit0 [longint];

  always @(negedge clk)
    if (pattern_on) begin
      logic [1023:0] word;

      for (int i = 0; i < 32; i++)
        word[32 * i +: 32] = $urandom;
      word     = (word & ~pattern_zero) | pattern_one;
      probe_in = word;
      pattern_bit0[edge_count + 1] = word[0];
    end

endinterface
