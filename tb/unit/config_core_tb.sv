// Configuration crossing testbench
`timescale 1ns/1ps
module config_core_tb;
  import recife_pkg::*;

  localparam real CLK_HALF = 3.7035;
  localparam real APB_HALF = 10.0013;
  localparam real RESET_NS = 100.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic core_rst_n;
  logic apb_rst_n;
  logic register_clk;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  coef_set_t     next_coef;
  spectrum_cfg_t next_spectrum;
  coef_set_t     working_coef;
  spectrum_cfg_t working_spectrum;
  logic          apply_request;
  logic          apply_acknowledge;
  logic [0:0]    event_request;
  logic [0:0]    event_acknowledge;
  logic          count_request;
  logic          count_acknowledge;
  logic [31:0]   count_snapshot;

  logic between_dwells;
  logic word_sent = 1'b0;
  logic marker_sent = 1'b0;
  logic framing_error = 1'b0;

  int errors = 0;
  int checks = 0;
  int seed = 1;

  // clocks with a drifting phase
  real clk_start = 1.3;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
        clk_start = 0.5 + (($random(seed) & 32'hFFFF) % 6000) / 1000.0;
    #(clk_start);
    forever #(CLK_HALF) clk = ~clk;
  end

  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // reset synchronizers and register clock gate as in the top
  reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  reset_sync apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .scan_mode   (1'b0),
    .rst_n       (apb_rst_n)
  );

  sg13g2_slgcp_1 register_gate (
    .CLK  (apb_pclk),
    .GATE (apb_psel | ~apb_rst_n),
    .SCE  (1'b0),
    .GCLK (register_clk)
  );

  apb_regs dut_apb (
    .apb_pclk          (apb_pclk),
    .register_clk      (register_clk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .next_coef         (next_coef),
    .next_spectrum     (next_spectrum),
    .apply_request     (apply_request),
    .apply_acknowledge (apply_acknowledge),
    .core_rst_n        (core_rst_n),
    .event_request     (event_request),
    .event_acknowledge (event_acknowledge),
    .count_request     (count_request),
    .count_acknowledge (count_acknowledge),
    .count_snapshot    (count_snapshot)
  );

  config_core dut_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .next_coef         (next_coef),
    .next_spectrum     (next_spectrum),
    .apply_request     (apply_request),
    .apply_acknowledge (apply_acknowledge),
    .between_dwells    (between_dwells),
    .working_coef      (working_coef),
    .working_spectrum  (working_spectrum),
    .word_sent         (word_sent),
    .marker_sent       (marker_sent),
    .framing_error     (framing_error),
    .event_request     (event_request),
    .event_acknowledge (event_acknowledge),
    .count_request     (count_request),
    .count_acknowledge (count_acknowledge),
    .count_snapshot    (count_snapshot)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %t: %s", $realtime, message);
    end
  endtask

  // sample port model: 0 no traffic, 1 continuous, 2 random gaps
  int         traffic = 0;
  logic [7:0] sample_count = 8'd0;
  logic       accept;

  always @(negedge clk) begin
    accept <= (traffic == 1) || (traffic == 2 && ($random(seed) & 1));
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_count <= 8'd0;
    end else if (accept && (traffic != 0 || sample_count != 8'd0)) begin
      sample_count <= sample_count + 8'd1;
    end else if (traffic == 0 && sample_count != 8'd0) begin
      sample_count <= sample_count + 8'd1;
    end
  end

  assign between_dwells = sample_count == 8'd0;

  // configurations as whole values: coefficients, notch enable, half-width, noise
  typedef logic [COEF_COUNT*COEF_WIDTH+35:0] config_t;

  localparam config_t DEFAULTS = {COEF_IDENTITY, 36'd0};

  config_t expected_next;
  config_t working;
  int      commits = 0;

  assign working = {working_coef, working_spectrum};

  // The working copy may only change by a commit of the applied values at a dwell boundary,
  // or to its defaults by a core reset.
  config_t previous_working;
  logic    previous_between = 1'b1;
  bit      reset_since_sample = 1'b0;
  bit      monitor_on = 1'b0;

  always @(negedge core_rst_n) begin
    reset_since_sample = 1'b1;
  end

  always @(posedge clk) begin
    if (monitor_on && working !== previous_working) begin
      if (reset_since_sample || !core_rst_n) begin
        check(working === DEFAULTS, "core reset did not restore the defaults");
      end else begin
        check(working === expected_next, "working copy changed to a value that was never applied");
        check(previous_between === 1'b1, "working copy changed inside a dwell");
        commits++;
      end
    end
    previous_working   = working;
    previous_between   = between_dwells;
    reset_since_sample = !core_rst_n;
  end

  // dwells take the working copy as it stood before their first sample's edge
  int dwell_starts = 0;

  always @(posedge clk) begin
    if (core_rst_n && between_dwells && accept && traffic != 0) begin
      dwell_starts++;
    end
  end

  // APB transfers
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    check(apb_pready === 1'b0, $sformatf("pready high in the first access cycle to 0x%03h", address));
    @(posedge apb_pclk);
    check(apb_pready === 1'b1, $sformatf("pready low in the second access cycle to 0x%03h", address));
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit error);
    logic [31:0] read_data;
    logic        seen_error;
    transfer(1'b1, address, data, read_data, seen_error);
    check(seen_error === error,
          $sformatf("write 0x%03h: pslverr %b, expected %b", address, seen_error, error));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic seen_error;
    transfer(1'b0, address, 32'd0, data, seen_error);
    check(seen_error === 1'b0, $sformatf("read 0x%03h: unexpected pslverr", address));
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
    #1;
  endtask

  function automatic config_t random_config();
    config_t value;
    for (int i = 0; i < COEF_COUNT; i++) begin
      value[36 + i*COEF_WIDTH +: COEF_WIDTH] = 12'h801 + 12'($random(seed) & 12'h3FE);
    end
    value[35]    = 1'b1;
    value[34:32] = 3'($random(seed));
    value[31:0]  = 32'h8000_0001 | $random(seed);
    return value;
  endfunction

  function automatic config_t differing(input config_t base);
    config_t value;
    value = random_config();
    for (int i = 0; i < COEF_COUNT; i++) begin
      if (value[36 + i*COEF_WIDTH +: COEF_WIDTH] == base[36 + i*COEF_WIDTH +: COEF_WIDTH]) begin
        value[36 + i*COEF_WIDTH +: COEF_WIDTH] = value[36 + i*COEF_WIDTH +: COEF_WIDTH] ^ 12'h002;
      end
    end
    value[35] = ~base[35];
    if (value[34:32] == base[34:32]) begin
      value[34:32] = value[34:32] ^ 3'd1;
    end
    if (value[34:32] == 3'd0) begin
      value[34:32] = (base[34:32] == 3'd6) ? 3'd5 : 3'd6;
    end
    if (value[31:0] == base[31:0]) begin
      value[31:0] = value[31:0] ^ 32'h2;
    end
    return value;
  endfunction

  task automatic write_config(input config_t value);
    for (int i = 0; i < COEF_COUNT; i++) begin
      write_expect(12'h010 + 12'(4 * i), {20'd0, value[36 + i*COEF_WIDTH +: COEF_WIDTH]}, 1'b0);
    end
    write_expect(12'h040, {23'd0, value[35], 5'd0, value[34:32]}, 1'b0);
    write_expect(12'h044, value[31:0], 1'b0);
  endtask

  task automatic check_registers(input config_t value, input string when);
    logic [31:0] data;
    for (int i = 0; i < COEF_COUNT; i++) begin
      read_value(12'h010 + 12'(4 * i), data);
      check(data === {20'd0, value[36 + i*COEF_WIDTH +: COEF_WIDTH]},
            $sformatf("COEF%0d 0x%08h %s", i, data, when));
    end
    read_value(12'h040, data);
    check(data === {23'd0, value[35], 5'd0, value[34:32]}, $sformatf("NOTCH 0x%08h %s", data, when));
    read_value(12'h044, data);
    check(data === value[31:0], $sformatf("NOISE 0x%08h %s", data, when));
  endtask

  task automatic wait_not_pending(input int limit, output int polls);
    logic [31:0] data;
    polls = 0;
    data  = 32'd1;
    while (data[0] && polls < limit) begin
      read_value(12'h008, data);
      polls++;
    end
    check(!data[0], $sformatf("apply still pending after %0d polls", limit));
  endtask

  // apply a configuration and wait for it
  task automatic apply(input config_t value);
    int polls;
    write_config(value);
    expected_next = value;
    write_expect(12'h004, 32'd1, 1'b0);
    wait_not_pending(200, polls);
    check(working === value, "working copy differs after the apply completed");
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_apb_out_of_reset();
    wait (apb_rst_n === 1'b1);
    @(posedge apb_pclk);
    #1;
  endtask

  task automatic check_at_rest(input string when);
    check(apply_request === 1'b0 && apply_acknowledge === 1'b0 && dut_core.staged === 1'b0,
          $sformatf("apply handshake not at rest %s", when));
  endtask

  // apply latency, from the access edge of the APPLY write
  task automatic measure_latency(input int mode, input int rounds);
    real start;
    real commit_time;
    real done_time;
    real worst_commit;
    real worst_done;
    config_t value;
    traffic      = mode;
    worst_commit = 0.0;
    worst_done   = 0.0;
    repeat (rounds) begin
      value = differing(working);
      write_config(value);
      expected_next = value;
      apb_idle($random(seed) & 15);
      write_expect(12'h004, 32'd1, 1'b0);
      start = $realtime - 1.0;
      wait (working === value);
      commit_time = $realtime - start;
      wait (dut_apb.apply_pending === 1'b0);
      done_time = $realtime - start;
      if (commit_time > worst_commit) begin
        worst_commit = commit_time;
      end
      if (done_time > worst_done) begin
        worst_done = done_time;
      end
      apb_idle(2);
    end
    $display("latency traffic %0d: commit %0.1f ns (%0.1f clk), pending falls %0.1f ns (%0.1f clk, %0.1f apb_pclk), worst of %0d",
             mode, worst_commit, worst_commit / (2.0 * CLK_HALF), worst_done,
             worst_done / (2.0 * CLK_HALF), worst_done / (2.0 * APB_HALF), rounds);
  endtask

  // APPLY write without protocol checks, for resets that cut it short
  task automatic apply_write_raw();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'h004;
    apb_pwdata  = 32'd1;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // time of the last staging edge
  realtime stage_time = 0.0;

  always @(posedge clk) begin
    if (dut_core.stage === 1'b1) begin
      stage_time = $realtime;
    end
  end

  // Sweep an APB reset across an apply, from before its setup phase to after the acknowledge.
  // A reset asserted before the staging edge may have corrupted the staged copy, so that copy
  // must never be committed.
  task automatic sweep_apb_reset(input int mode, input real span, input real step);
    int      kept;
    int      taken;
    real     offset;
    realtime reset_time;
    config_t old_value;
    config_t new_value;
    logic [31:0] data;
    kept  = 0;
    taken = 0;
    traffic = mode;
    for (int i = 0; i * step < span; i++) begin
      offset = i * step;
      old_value = working;
      new_value = differing(old_value);
      write_config(new_value);
      expected_next = new_value;
      stage_time = 0.0;
      fork
        apply_write_raw();
        begin
          #(offset);
          reset_time = $realtime;
          apb_reset_pulse();
        end
      join
      wait_apb_out_of_reset();

      // registers back to reset values, nothing pending, no sticky bits
      read_value(12'h008, data);
      check(data === 32'd0, $sformatf("STATUS 0x%08h after an APB reset at %0.1f ns", data, offset));
      repeat (40) @(posedge clk);
      if (working === new_value) begin
        taken++;
        check(stage_time > 0.0 && reset_time > stage_time,
              $sformatf("committed a copy staged after an APB reset at %0.1f ns", offset));
      end else begin
        check(working === old_value,
              $sformatf("working copy is neither old nor new after an APB reset at %0.1f ns", offset));
        kept++;
      end
      check_at_rest($sformatf("after an APB reset at %0.1f ns", offset));
      check_registers(DEFAULTS, "after an APB reset");

      // the handshake works again
      apply(differing(working));
    end
    $display("APB reset sweep, traffic %0d: %0d offsets committed, %0d kept the old copy", mode, taken, kept);
    check(taken > 0 && kept > 0, "APB reset sweep did not reach both outcomes");
  endtask

  // sweep a core reset across an apply
  task automatic sweep_core_reset(input int mode, input real span, input real step);
    int      polls;
    real     offset;
    config_t value;
    logic [31:0] data;
    traffic = mode;
    for (int i = 0; i * step < span; i++) begin
      offset = i * step;
      value = differing(working);
      write_config(value);
      expected_next = value;
      fork
        apply_write_raw();
        begin
          #(offset);
          core_reset_pulse();
        end
      join
      repeat (4) @(posedge apb_pclk);
      #1;
      check(working === DEFAULTS, $sformatf("working copy not at defaults after a core reset at %0.1f ns", offset));
      read_value(12'h008, data);
      check(data === 32'd0, $sformatf("STATUS 0x%08h after a core reset at %0.1f ns", data, offset));
      check_at_rest($sformatf("after a core reset at %0.1f ns", offset));
      check_registers(value, "after a core reset");
      write_expect(12'h004, 32'd1, 1'b0);
      wait_not_pending(200, polls);
      check(working === value, "apply after a core reset did not take");
    end
    $display("core reset sweep, traffic %0d: done", mode);
  endtask

  // sweep both resets together across an apply
  task automatic sweep_both_resets(input real span, input real step);
    real     offset;
    config_t value;
    logic [31:0] data;
    traffic = 0;
    for (int i = 0; i * step < span; i++) begin
      offset = i * step;
      value = differing(working);
      write_config(value);
      expected_next = value;
      fork
        apply_write_raw();
        begin
          #(offset);
          fork
            core_reset_pulse();
            apb_reset_pulse();
          join
        end
      join
      wait_apb_out_of_reset();
      read_value(12'h008, data);
      check(data === 32'd0, $sformatf("STATUS 0x%08h after both resets at %0.1f ns", data, offset));
      check(working === DEFAULTS, "working copy not at defaults after both resets");
      check_at_rest("after both resets");
      check_registers(DEFAULTS, "after both resets");
      apply(differing(working));
    end
    $display("both resets sweep: done");
  endtask

  // pulse the framing error source for one clk cycle
  task automatic pulse_event();
    @(posedge clk);
    #0.5;
    framing_error = 1'b1;
    @(posedge clk);
    #0.5;
    framing_error = 1'b0;
  endtask

  task automatic pulse_counts(input bit words, input bit markers, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.5;
      word_sent   = words;
      marker_sent = markers;
      @(posedge clk);
      #0.5;
      word_sent   = 1'b0;
      marker_sent = 1'b0;
      repeat ($random(seed) & 3) @(posedge clk);
    end
  endtask

  // test sequence
  config_t     value;
  logic [31:0] data;
  int          polls;
  int          words_expected;
  int          markers_expected;
  real         offset;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #0.2;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    wait_apb_out_of_reset();
    previous_working = working;
    monitor_on       = 1'b1;
    check(working === DEFAULTS, "working copy not at defaults after reset");

    // apply without and with traffic
    $display("step: apply with no traffic");
    apply(differing(working));
    check(commits == 1, "first apply did not commit once");
    measure_latency(0, 40);

    $display("step: apply with continuous traffic");
    measure_latency(1, 12);
    $display("step: apply with random gaps");
    measure_latency(2, 12);
    check(dwell_starts > 20, "too few dwells in the traffic steps");

    // an apply waits for the dwell boundary
    $display("step: apply waits for a dwell boundary");
    traffic = 0;
    repeat (300) @(posedge clk);
    traffic = 1;
    repeat (40) @(posedge clk);
    value = differing(working);
    write_config(value);
    expected_next = value;
    traffic = 0;
    force dut_core.between_dwells = 1'b0;
    write_expect(12'h004, 32'd1, 1'b0);
    repeat (200) @(posedge clk);
    check(working !== value, "commit without a dwell boundary");
    read_value(12'h008, data);
    check(data === 32'd1, "apply not pending while waiting for a dwell boundary");
    release dut_core.between_dwells;
    wait_not_pending(50, polls);
    check(working === value, "commit missing at the dwell boundary");

    // resets after an even and an odd number of applies
    $display("step: resets after even and odd numbers of applies");
    for (int applies = 1; applies <= 4; applies++) begin
      repeat (applies) begin
        apply(differing(working));
      end
      if (applies % 2 == 0) begin
        core_reset_pulse();
      end else begin
        apb_reset_pulse();
      end
      wait_apb_out_of_reset();
      repeat (4) @(posedge apb_pclk);
      #1;
      check_at_rest($sformatf("after %0d applies and a reset", applies));
      read_value(12'h008, data);
      check(data === 32'd0, "STATUS after a reset");
      apply(differing(working));
    end
    for (int applies = 1; applies <= 4; applies++) begin
      repeat (applies) begin
        apply(differing(working));
      end
      if (applies % 2 == 1) begin
        core_reset_pulse();
      end else begin
        apb_reset_pulse();
      end
      wait_apb_out_of_reset();
      repeat (4) @(posedge apb_pclk);
      #1;
      check_at_rest($sformatf("after %0d applies and a reset", applies));
      apply(differing(working));
    end

    // resets in every cycle of the copy
    $display("step: APB reset across an apply, no traffic");
    sweep_apb_reset(0, 260.0, 0.97);
    $display("step: APB reset across an apply, continuous traffic");
    sweep_apb_reset(1, 2100.0, 11.3);
    $display("step: core reset across an apply, no traffic");
    sweep_core_reset(0, 260.0, 1.93);
    $display("step: core reset across an apply, continuous traffic");
    sweep_core_reset(1, 2100.0, 23.1);
    $display("step: both resets across an apply");
    sweep_both_resets(260.0, 2.9);

    // framing events reach the sticky bit, and bit 2 stays 0
    $display("step: status events");
    traffic = 1;
    repeat (5) begin
      repeat ($random(seed) & 63) @(posedge clk);
      pulse_event();
      repeat (3) begin
        pulse_event();
      end
      repeat (60) @(posedge clk);
      read_value(12'h008, data);
      check(data[2:1] === 2'b01, $sformatf("STATUS 0x%08h after framing events", data));
      write_expect(12'h008, 32'h4, 1'b0);
      read_value(12'h008, data);
      check(data[2:1] === 2'b01, $sformatf("STATUS 0x%08h after writing 1 to bit 2", data));
      write_expect(12'h008, 32'h2, 1'b0);
      read_value(12'h008, data);
      check(data[2:1] === 2'b00, "write 1 to clear failed");
    end

    // an event during the previous handshake is not lost
    $display("step: event during a handshake");
    for (int gap = 0; gap < 12; gap++) begin
      pulse_event();
      wait (dut_apb.sticky[0] === 1'b1);
      #1;
      fork
        write_expect(12'h008, 32'h2, 1'b0);
        begin
          repeat (gap) @(posedge clk);
          pulse_event();
        end
      join
      repeat (60) @(posedge clk);
      read_value(12'h008, data);
      check(data[1] === 1'b1, $sformatf("event %0d cycles into a handshake was lost", gap));
      write_expect(12'h008, 32'h2, 1'b0);
    end

    // core resets never set a sticky bit
    $display("step: core resets without events");
    for (int i = 0; i < 27; i++) begin
      #(i * 3.7);
      core_reset_pulse();
      repeat (8) @(posedge apb_pclk);
      read_value(12'h008, data);
      check(data === 32'd0, $sformatf("STATUS 0x%08h after a core reset without events", data));
    end

    // core reset during an event handshake sets the bit at most once
    $display("step: core reset during event handshakes");
    for (int i = 0; i < 30; i++) begin
      pulse_event();
      #(i * 4.1);
      core_reset_pulse();
      repeat (8) @(posedge apb_pclk);
      #1;
      write_expect(12'h008, 32'h6, 1'b0);
      repeat (8) @(posedge apb_pclk);
      read_value(12'h008, data);
      check(data === 32'd0, "sticky bit set after it was cleared");
    end

    // APB reset clears sticky bits, including events in flight
    $display("step: APB reset with events in flight");
    for (int i = 0; i < 31; i++) begin
      offset = i * 5.3;
      fork
        begin
          pulse_event();
          pulse_event();
        end
        begin
          #(offset);
          apb_reset_pulse();
        end
      join
      wait_apb_out_of_reset();
      repeat (6) @(posedge apb_pclk);
      read_value(12'h008, data);
      check(data === 32'd0, $sformatf("STATUS 0x%08h after an APB reset %0.1f ns into events", data, offset));
    end

    // counts come as consistent pairs and clear with the core
    $display("step: counts");
    core_reset_pulse();
    wait (core_rst_n === 1'b1);
    words_expected   = 0;
    markers_expected = 0;
    fork
      pulse_counts(1'b1, 1'b1, 300);
      repeat (200) begin
        read_value(12'h00C, data);
        check(data[31:16] == data[15:0], $sformatf("COUNTS 0x%08h is not one snapshot", data));
      end
    join
    pulse_counts(1'b0, 1'b1, 21);
    pulse_counts(1'b1, 1'b0, 5);
    repeat (10) @(posedge apb_pclk);
    read_value(12'h00C, data);
    check(data === {16'd321, 16'd305}, $sformatf("COUNTS 0x%08h, expected 0x%04h%04h", data, 16'd321, 16'd305));
    pulse_counts(1'b1, 1'b1, 70000 - 305);
    repeat (10) @(posedge apb_pclk);
    read_value(12'h00C, data);
    check(data === {16'(70016 - 65536), 16'(70000 - 65536)}, $sformatf("COUNTS 0x%08h after wrapping", data));
    core_reset_pulse();
    repeat (10) @(posedge apb_pclk);
    read_value(12'h00C, data);
    check(data === 32'd0, "COUNTS not cleared by a core reset");

    $display("%0d checks, %0d errors, %0d commits", checks, errors, commits);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
