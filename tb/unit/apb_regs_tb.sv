// APB register file testbench
`timescale 1ns/1ps
module apb_regs_tb;
  import recife_pkg::*;

  localparam real CLK_HALF = 3.7035;
  localparam real APB_HALF = 10.0013;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_rst_n;
  logic        register_clk;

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
  logic          apply_request;
  logic          apply_acknowledge = 1'b0;
  logic          core_rst_n = 1'b1;
  logic [0:0]    event_request = 1'b0;
  logic [0:0]    event_acknowledge;
  logic          count_request;
  logic          count_acknowledge = 1'b0;
  logic [31:0]   count_snapshot = 32'd0;

  int errors = 0;
  int checks = 0;
  int seed = 7;

  // clocks with a drifting phase
  initial begin
    #3.1;
    forever #(CLK_HALF) clk = ~clk;
  end

  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // reset synchronizer and register clock gate as in the top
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

  apb_regs dut (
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

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %t: %s", $realtime, message);
    end
  endtask

  // core side of the apply handshake, with a programmable delay
  logic [1:0] request_pipe = 2'b00;
  int         acknowledge_delay = 4;
  int         acknowledge_wait = 0;
  bit         acknowledge_hold = 1'b0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_pipe      <= 2'b00;
      apply_acknowledge <= 1'b0;
      acknowledge_wait  <= 0;
    end else begin
      request_pipe <= {request_pipe[0], apply_request};
      if (!request_pipe[1]) begin
        apply_acknowledge <= 1'b0;
        acknowledge_wait  <= 0;
      end else if (!apply_acknowledge && !acknowledge_hold) begin
        if (acknowledge_wait >= acknowledge_delay) begin
          apply_acknowledge <= 1'b1;
        end else begin
          acknowledge_wait <= acknowledge_wait + 1;
        end
      end
    end
  end

  // core side of the counts: the two halves always differ by 0x5A5A in a consistent pair
  logic [1:0]  count_pipe = 2'b00;
  logic [15:0] model_words = 16'd0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_pipe        <= 2'b00;
      count_acknowledge <= 1'b0;
      model_words       <= 16'd0;
    end else begin
      count_pipe        <= {count_pipe[0], count_request};
      count_acknowledge <= count_pipe[1];
      if ($random(seed) % 3 == 0) begin
        model_words <= model_words + 16'd1;
      end
      if (count_pipe[1] && !count_acknowledge) begin
        count_snapshot <= {model_words + 16'h5A5A, model_words};
      end
    end
  end

  // configuration must hold while the request is up
  coef_set_t     held_coef;
  spectrum_cfg_t held_spectrum;
  int            hold_violations = 0;

  always @(posedge clk) begin
    if (apply_request && request_pipe[1]) begin
      if (next_coef !== held_coef || next_spectrum !== held_spectrum) begin
        hold_violations++;
      end
    end
    held_coef     <= next_coef;
    held_spectrum <= next_spectrum;
  end

  // check the one-wait-state protocol in every access phase
  logic setup_in_reset = 1'b1;
  logic first_access   = 1'b0;
  logic second_access  = 1'b0;

  always @(posedge apb_pclk) begin
    if (apb_psel && apb_penable) begin
      if (!apb_rst_n || setup_in_reset) begin
        check(apb_pready === 1'b0, "pready high in reset");
      end else if (first_access) begin
        check(apb_pready === 1'b0, "pready high in the first access cycle");
      end else if (second_access) begin
        check(apb_pready === 1'b1, "pready low in the second access cycle");
      end
    end else begin
      check(apb_pready === 1'b0, $sformatf("pready high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
    end
    setup_in_reset <= ~apb_rst_n;
    second_access  <= first_access & apb_psel & apb_penable;
    first_access   <= apb_psel & ~apb_penable & apb_rst_n;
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
    // a transfer in reset is abandoned after a few cycles
    for (int waits = 0; waits < 4 && apb_pready !== 1'b1; waits++) begin
      @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = $random(seed);
    apb_pwdata  = $random(seed);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit error);
    logic [31:0] read_data;
    logic        seen_error;
    transfer(1'b1, address, data, read_data, seen_error);
    check(seen_error === error,
          $sformatf("write 0x%03h: pslverr %b, expected %b", address, seen_error, error));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] data, input bit error);
    logic [31:0] read_data;
    logic        seen_error;
    transfer(1'b0, address, 32'd0, read_data, seen_error);
    check(seen_error === error,
          $sformatf("read 0x%03h: pslverr %b, expected %b", address, seen_error, error));
    check(read_data === data,
          $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, read_data, data));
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

  // expected register contents
  logic [11:0] model_coef [COEF_COUNT];
  logic        model_notch_on;
  logic [2:0]  model_notch_half;
  logic [31:0] model_noise;

  task automatic model_reset();
    for (int i = 0; i < COEF_COUNT; i++) begin
      model_coef[i] = COEF_IDENTITY[i*COEF_WIDTH +: COEF_WIDTH];
    end
    model_notch_on   = 1'b0;
    model_notch_half = 3'd0;
    model_noise      = 32'd0;
  endtask

  task automatic check_config_registers();
    for (int i = 0; i < COEF_COUNT; i++) begin
      read_expect(12'h010 + 12'(4 * i), {20'd0, model_coef[i]}, 1'b0);
      check(next_coef[i*COEF_WIDTH +: COEF_WIDTH] === model_coef[i],
            $sformatf("next_coef %0d differs from COEF%0d", i, i));
    end
    read_expect(12'h040, {23'd0, model_notch_on, 5'd0, model_notch_half}, 1'b0);
    read_expect(12'h044, model_noise, 1'b0);
    check(next_spectrum.notch_on === model_notch_on, "next_spectrum.notch_on");
    check(next_spectrum.notch_half === model_notch_half, "next_spectrum.notch_half");
    check(next_spectrum.noise === model_noise, "next_spectrum.noise");
  endtask

  task automatic write_config_random(input bit error);
    logic [31:0] data;
    for (int i = 0; i < COEF_COUNT; i++) begin
      data = $random(seed);
      write_expect(12'h010 + 12'(4 * i), data, error);
      if (!error) begin
        model_coef[i] = data[11:0];
      end
    end
    data = $random(seed);
    write_expect(12'h040, data, error);
    if (!error) begin
      model_notch_on   = data[8];
      model_notch_half = data[2:0];
    end
    data = $random(seed);
    write_expect(12'h044, data, error);
    if (!error) begin
      model_noise = data;
    end
  endtask

  task automatic wait_not_pending();
    logic [31:0] data;
    int          polls;
    polls = 0;
    data  = 32'd1;
    while (data[0] && polls < 100) begin
      read_value(12'h008, data);
      polls++;
    end
    check(!data[0], "apply still pending after 100 polls");
  endtask

  // raise one status event aligned to apb_pclk, as the core side does
  task automatic send_event(input int index);
    @(posedge apb_pclk);
    #1;
    event_request[index] = 1'b1;
    wait (event_acknowledge[index] === 1'b1);
    #2;
    event_request[index] = 1'b0;
    wait (event_acknowledge[index] === 1'b0);
  endtask

  // test sequence
  logic [31:0] value;
  int          waits;
  logic [31:0] status_read;
  logic [31:0] status_final;
  logic        error;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
        $timeformat(-9, 3, " ns", 12);
    model_reset();
    apb_presetn = 1'b0;

    // transfers during reset and its release never complete
    $display("step: transfers while in reset");
    #1;
    repeat (3) begin
      transfer(1'b1, 12'h044, 32'hDEAD_BEEF, value, error);
    end

    // release in a setup phase, so its access phase falls in the synchronizer
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'h044;
    apb_pwdata  = 32'hDEAD_BEEF;
    #1;
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    check(apb_pready === 1'b0, "transfer completed while the reset was released");
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    check(apb_rst_n === 1'b1, "reset not released after two edges");

    // access in the first cycle after reset
    $display("step: access in the first cycle after reset");
    read_expect(12'h000, 32'h534D_4501, 1'b0);

    // a transfer started in the reset release waits in its access phase
    $display("step: transfer started in the reset release");
    apb_idle(2);
    apb_presetn = 1'b0;
    #100;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;
    #1;
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < 8) begin
      waits++;
      @(posedge apb_pclk);
    end
    // one wait state for the second synchronizer stage, two for the response
    check(apb_pready === 1'b1 && waits == 3, $sformatf("transfer from the release took %0d wait states", waits));
    check(apb_prdata === 32'h534D_4501 && apb_pslverr === 1'b0, "transfer from the release read the wrong value");
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    read_expect(12'h000, 32'h534D_4501, 1'b0);

    // reset values
    $display("step: reset values");
    read_expect(12'h004, 32'd0, 1'b0);
    read_expect(12'h008, 32'd0, 1'b0);
    read_value(12'h00C, value);
    check(value == 32'd0 || value[31:16] == value[15:0] + 16'h5A5A, "COUNTS after reset");
    read_expect(12'h050, 32'h0000_0013, 1'b0);
    check_config_registers();

    // read back every configuration register
    $display("step: configuration read-back");
    repeat (4) begin
      write_config_random(1'b0);
      check_config_registers();
    end

    // writes to read-only registers
    $display("step: read-only registers");
    write_expect(12'h000, 32'hFFFF_FFFF, 1'b1);
    read_expect(12'h000, 32'h534D_4501, 1'b0);
    write_expect(12'h00C, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h050, 32'hFFFF_FFFF, 1'b1);
    read_expect(12'h050, 32'h0000_0013, 1'b0);
    write_expect(12'h050, 32'h0000_0000, 1'b1);
    read_expect(12'h050, 32'h0000_0013, 1'b0);
    write_expect(12'h008, 32'hFFFF_FFF0, 1'b0);
    read_expect(12'h008, 32'd0, 1'b0);

    // unmapped and unaligned addresses
    $display("step: unmapped and unaligned addresses");
    for (int i = 0; i < COEF_COUNT; i++) begin
      write_expect(12'h011 + 12'(4 * i), 32'h0000_0123, 1'b1);
      read_expect(12'h012 + 12'(4 * i), 32'd0, 1'b1);
    end
    for (int address = 0; address < 12'h058; address++) begin
      if (address[1:0] != 2'b00 || address == 12'h038 || address == 12'h03C
          || address == 12'h048 || address == 12'h04C || address == 12'h054) begin
        read_expect(12'(address), 32'd0, 1'b1);
        write_expect(12'(address), $random(seed), 1'b1);
      end
    end
    repeat (20) begin
      // draw again on REVISION, the one register at or above 0x050
      do begin
        value = 12'h050 + ($random(seed) & 12'hFAF);
      end while (value[11:0] == 12'h050);
      read_expect(value[11:0], 32'd0, 1'b1);
      write_expect(value[11:0], $random(seed), 1'b1);
    end
    read_expect(12'hFFC, 32'd0, 1'b1);
    write_expect(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    check_config_registers();

    // apply and every error while it is pending
    $display("step: apply and errors while pending");
    acknowledge_hold = 1'b1;
    write_expect(12'h004, 32'h0000_0000, 1'b0);
    read_expect(12'h004, 32'd0, 1'b0);
    write_expect(12'h004, 32'h0000_0001, 1'b0);
    read_expect(12'h004, 32'd1, 1'b0);
    read_expect(12'h008, 32'd1, 1'b0);
    check(apply_request === 1'b1, "apply_request not raised");
    write_config_random(1'b1);
    check_config_registers();
    write_expect(12'h004, 32'h0000_0001, 1'b1);
    write_expect(12'h004, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h004, 32'h0000_0000, 1'b0);
    write_expect(12'h004, 32'hFFFF_FFFE, 1'b0);
    write_expect(12'h008, 32'h0000_0006, 1'b0);
    write_expect(12'h000, 32'd0, 1'b1);
    write_expect(12'h00C, 32'd0, 1'b1);
    write_expect(12'h050, 32'd0, 1'b1);
    read_expect(12'h050, 32'h0000_0013, 1'b0);
    read_expect(12'h03C, 32'd0, 1'b1);
    acknowledge_hold = 1'b0;
    wait_not_pending();
    read_expect(12'h004, 32'd0, 1'b0);
    write_config_random(1'b0);
    check_config_registers();

    // apply pending until the acknowledge has fallen again
    $display("step: pending covers the whole handshake");
    for (int delay = 0; delay < 30; delay += 7) begin
      acknowledge_delay = delay;
      write_expect(12'h004, 32'd1, 1'b0);
      fork
        wait_not_pending();
        begin
          wait (apply_acknowledge === 1'b1);
          wait (apply_acknowledge === 1'b0);
        end
      join
      check(apply_acknowledge === 1'b0 && apply_request === 1'b0, "handshake not back at rest");
      write_config_random(1'b0);
    end
    check(hold_violations == 0, "configuration changed while an apply was pending");

    // core reset: apply refused, pending dropped, registers kept
    $display("step: core reset");
    apb_idle(2);
    core_rst_n = 1'b0;
    apb_idle(3);
    read_expect(12'h008, 32'h0000_0008, 1'b0);
    write_expect(12'h004, 32'd1, 1'b1);
    read_expect(12'h004, 32'd0, 1'b0);
    write_config_random(1'b0);
    check_config_registers();
    read_expect(12'h00C, 32'd0, 1'b0);
    core_rst_n = 1'b1;
    apb_idle(3);
    read_expect(12'h008, 32'h0000_0000, 1'b0);
    write_expect(12'h004, 32'd1, 1'b0);
    wait_not_pending();

    // core reset during a pending apply
    $display("step: core reset during a pending apply");
    acknowledge_hold = 1'b1;
    write_expect(12'h004, 32'd1, 1'b0);
    read_expect(12'h008, 32'h0000_0001, 1'b0);
    core_rst_n = 1'b0;
    apb_idle(3);
    read_expect(12'h008, 32'h0000_0008, 1'b0);
    check(apply_request === 1'b0, "apply_request kept through a core reset");
    write_config_random(1'b0);
    core_rst_n = 1'b1;
    apb_idle(3);
    read_expect(12'h008, 32'h0000_0000, 1'b0);
    acknowledge_hold = 1'b0;
    write_expect(12'h004, 32'd1, 1'b0);
    wait_not_pending();
    check_config_registers();

    // framing event, write 1 to clear, and bit 2 deaf to writes
    $display("step: status event and write 1 to clear");
    send_event(0);
    apb_idle(1);
    read_expect(12'h008, 32'h0000_0002, 1'b0);
    write_expect(12'h008, 32'h0000_0004, 1'b0);
    read_expect(12'h008, 32'h0000_0002, 1'b0);
    write_expect(12'h008, 32'h0000_0002, 1'b0);
    read_expect(12'h008, 32'h0000_0000, 1'b0);
    write_expect(12'h008, 32'h0000_0004, 1'b0);
    read_expect(12'h008, 32'h0000_0000, 1'b0);

    // The request is raised 1 ns after edge E0, seen after E2 and sets the bit at E3. A transfer
    // whose setup phase starts 1 ns after E0 + k ends its setup phase at edge E0 + k + 1 and is
    // decoded at edge E0 + k + 2.
    $display("step: event against a status read and a clear");
    for (int k = 0; k < 5; k++) begin
      read_value(12'h008, status_read);
      check(status_read[2:1] == 2'b00, "status not clear before the race");
      @(posedge apb_pclk);
      #1;
      event_request[0] = 1'b1;
      repeat (k) @(posedge apb_pclk);
      #0.5;
      transfer(1'b0, 12'h008, 32'd0, status_read, error);
      if (k + 2 <= 3) begin
        check(status_read[1] === 1'b0, $sformatf("read at edge %0d saw the event early", k + 2));
      end else begin
        check(status_read[1] === 1'b1, $sformatf("read at edge %0d missed the event", k + 2));
      end
      check(status_read[2] === 1'b0, "STATUS bit 2 set by a framing event");
      wait (event_acknowledge[0] === 1'b1);
      #1;
      event_request[0] = 1'b0;
      wait (event_acknowledge[0] === 1'b0);
      read_value(12'h008, status_final);
      check(status_final[1] === 1'b1, "event lost");
      write_expect(12'h008, 32'h0000_0006, 1'b0);

      // clear in the same edge as the set, or one edge either side
      @(posedge apb_pclk);
      #1;
      event_request[0] = 1'b1;
      repeat (k) @(posedge apb_pclk);
      #0.5;
      write_expect(12'h008, 32'h0000_0006, 1'b0);
      wait (event_acknowledge[0] === 1'b1);
      #1;
      event_request[0] = 1'b0;
      wait (event_acknowledge[0] === 1'b0);
      read_value(12'h008, status_final);
      if (k + 2 < 3) begin
        check(status_final[1] === 1'b1, $sformatf("clear before the set at k=%0d lost the event", k));
      end else if (k + 2 == 3) begin
        check(status_final[1] === 1'b1, "clear in the set edge won over the set");
      end else begin
        check(status_final[1] === 1'b0, $sformatf("clear after the set at k=%0d kept the bit", k));
      end
      check(status_final[2] === 1'b0, "STATUS bit 2 set by a framing event");
      write_expect(12'h008, 32'h0000_0006, 1'b0);
    end

    // counts arrive as consistent pairs
    $display("step: counts");
    repeat (60) begin
      read_value(12'h00C, value);
      check(value[31:16] == value[15:0] + 16'h5A5A,
            $sformatf("COUNTS 0x%08h is not one snapshot", value));
      apb_idle($random(seed) & 7);
    end

    // APB reset returns the registers and sticky bits
    $display("step: APB reset");
    send_event(0);
    write_config_random(1'b0);
    acknowledge_hold = 1'b1;
    write_expect(12'h004, 32'd1, 1'b0);
    apb_presetn = 1'b0;
    #100;
    apb_presetn = 1'b1;
    @(posedge apb_rst_n);
    #1;
    model_reset();
    read_expect(12'h008, 32'h0000_0000, 1'b0);
    read_expect(12'h050, 32'h0000_0013, 1'b0);
    check_config_registers();
    check(apply_request === 1'b0, "apply_request kept through an APB reset");
    acknowledge_hold = 1'b0;
    apb_idle(10);
    write_expect(12'h004, 32'd1, 1'b0);
    wait_not_pending();

    // APB reset during a transfer
    $display("step: APB reset during a transfer");
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'h044;
    apb_pwdata  = 32'h1234_5678;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    check(apb_pready === 1'b0, "transfer completed in reset");
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #100;
    apb_presetn = 1'b1;
    @(posedge apb_rst_n);
    #1;
    read_expect(12'h044, 32'd0, 1'b0);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
