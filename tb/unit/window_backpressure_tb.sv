// Window code 3 under back-pressure
`timescale 1ns/1ps
module window_backpressure_tb;
  import recife_tb_pkg::*;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_valid = 1'b0;
  logic        s_ready;
  logic [31:0] s_data = '0;
  logic        s_last = 1'b0;
  logic [1:0]  s_window = '0;
  logic        m_valid;
  logic        m_ready = 1'b0;
  logic [63:0] m_data;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  recife_sme dut (.*);

  localparam int MARKER_CODE = 15;
  localparam int PIPELINE_DWELLS = 6;
  localparam int CYCLE_LIMIT = 400_000;
  localparam int ERROR_LIMIT = 20;

  int    seed = 1;
  real   period_ns = 6.667;
  string case_folder = "tests/cases/window_backpressure/";
  int    wrong_word = -1;

  bench_random traffic_random;
  bench_random ready_random;
  bench_random junk_random;

  // clocks
  longint cycle = 0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #13.3;
    forever begin
      apb_pclk = ~apb_pclk;
      #10.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reporting
  int checks = 0;
  int errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
      if (errors >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors);
        finish_run();
      end
    end
  endfunction

  function automatic void finish_run();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endfunction

  // a run that cannot go on ends failed
  function automatic void abandon(string message);
    errors++;
    $display("FAIL: %s", message);
    finish_run();
  endfunction

  // Case files start with their entry count. A file that cannot be read or runs short ends the
  // run, which Verilator does at the end of the time step, so each step returns at once.
  logic [63:0] file_entries[$];

  task automatic read_case_file(string name);
    int          file;
    int          count;
    logic [63:0] value;
    file_entries.delete();
    file = $fopen({case_folder, name}, "r");
    if (file == 0) begin
      abandon($sformatf("cannot open %s%s", case_folder, name));
      return;
    end
    if ($fscanf(file, "%h", value) != 1) begin
      abandon($sformatf("%s%s has no entry count", case_folder, name));
      return;
    end
    count = int'(value);
    while ($fscanf(file, "%h", value) == 1) begin
      file_entries.push_back(value);
    end
    $fclose(file);
    if (file_entries.size() != count || count == 0) begin
      abandon($sformatf("%s%s gives %0d entries and holds %0d", case_folder, name, count, file_entries.size()));
    end
  endtask

  logic [34:0] samples[$];
  logic [43:0] config_writes[2][$];
  int          apply_sample[$];
  int          apply_config[$];
  logic [63:0] expected_words[$];
  int          expected_codes[$];

  task automatic load_case();
    read_case_file("samples.hex");
    if (errors != 0) return;
    foreach (file_entries[index]) samples.push_back(file_entries[index][34:0]);
    for (int number = 0; number < 2; number++) begin
      read_case_file($sformatf("config%0d.hex", number));
      if (errors != 0) return;
      foreach (file_entries[index]) config_writes[number].push_back(file_entries[index][43:0]);
    end
    read_case_file("applies.hex");
    if (errors != 0) return;
    foreach (file_entries[index]) begin
      apply_sample.push_back(int'(file_entries[index][31:4]));
      apply_config.push_back(int'(file_entries[index][3:0]));
    end
    read_case_file("expect.hex");
    if (errors != 0) return;
    foreach (file_entries[index]) expected_words.push_back(file_entries[index]);
    read_case_file("codes.hex");
    if (errors != 0) return;
    foreach (file_entries[index]) expected_codes.push_back(int'(file_entries[index]));
    if (expected_codes.size() != expected_words.size()) begin
      abandon($sformatf("%0d window codes for %0d words", expected_codes.size(), expected_words.size()));
      return;
    end

    // alter one expected word on request
    if (wrong_word >= 0) begin
      if (wrong_word >= expected_words.size() || expected_codes[wrong_word] != 3) begin
        abandon($sformatf("word %0d is not a code 3 result", wrong_word));
        return;
      end
      expected_words[wrong_word] ^= 64'h1;
      $display("step: expected word %0d altered in bit 0", wrong_word);
    end
  endtask

  // APB master, which takes the response at the falling edge before the completing rising edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    check(apb_pready === 1'b1, $sformatf("APB transfer to 0x%03h does not complete", address));
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    check(error === 1'b0, $sformatf("write 0x%08h to 0x%03h: pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(error === 1'b0, $sformatf("read of 0x%03h: pslverr", address));
  endtask

  task automatic apply_configuration(int number);
    logic [31:0] status;
    int          polls;
    foreach (config_writes[number][index]) begin
      apb_write(config_writes[number][index][43:32], config_writes[number][index][31:0]);
    end
    apb_write(ADDR_CONTROL, 32'd1);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_APPLY_PENDING] && polls < 100);
    check(!status[STATUS_APPLY_PENDING], "apply still pending after 100 polls");
  endtask

  // traffic settings, changed by phase
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;

  bit traffic_on = 1'b0;
  int valid_percent = 100;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_burst = 0;

  // Inputs change a fifth of a period after each rising edge. Data lines carry junk while
  // s_valid is low, since the block may only take them with a handshake.
  int next_sample = 0;

  always @(posedge clk) begin
    #(period_ns / 5.0);
    drive_stream();
    drive_ready();
  end

  // Input stops at a dwell start that needs an apply, so the apply lands with the sample count
  // at 0 and every dwell's configuration is known.
  int next_apply = 0;

  function automatic bit apply_due();
    return next_apply < apply_sample.size() && next_sample == apply_sample[next_apply];
  endfunction

  task automatic serve_applies();
    int applies_held = 0;
    while (next_apply < apply_sample.size()) begin
      wait (apply_due());
      if (committed - results_taken >= 4) begin
        applies_held++;
      end
      apply_configuration(apply_config[next_apply]);
      next_apply++;
    end
    $display("step: %0d applies made, %0d with four or more complete dwells inside", apply_sample.size(), applies_held);
  endtask

  function automatic void drive_stream();
    bit offer;
    offer = traffic_on && next_sample < samples.size() && !apply_due() && traffic_random.chance(valid_percent);
    s_valid = offer;
    if (offer) begin
      {s_last, s_window, s_data} = samples[next_sample];
    end else begin
      s_last   = junk_random.chance(50);
      s_window = 2'(junk_random.next());
      s_data   = junk_random.next();
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: m_ready = 1'b1;
      READY_LOW: m_ready = 1'b0;
      READY_ALTERNATE: m_ready = ~m_ready;
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
          m_ready = 1'b0;
        end else if (ready_random.chance(1)) begin
          ready_burst = ready_random.range(50, 700);
          m_ready = 1'b0;
        end else begin
          m_ready = ready_random.chance(ready_percent);
        end
      end
    endcase
  endfunction

  // dwells by the framing rules, for the count of dwells inside the block
  int frame_count = 0;
  bit frame_discarding = 1'b0;
  int committed = 0;

  function automatic void track_framing(logic last);
    if (frame_discarding) begin
      if (last) begin
        frame_discarding = 1'b0;
      end
      return;
    end
    if (frame_count == DWELL_SAMPLES - 1) begin
      committed++;
      frame_count = 0;
      frame_discarding = !last;
    end else if (last) begin
      frame_count = 0;
    end else begin
      frame_count++;
    end
  endfunction

  // Ports are judged at the falling edge, where they hold what the next rising edge takes.
  int          words_taken = 0;
  int          results_taken = 0;
  int          markers_taken = 0;
  bit          word_waited = 1'b0;
  int          held_by_code[16];
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  int          s_ready_low_run = 0;
  int          longest_s_ready_low = 0;
  int          most_inside = 0;

  always @(negedge clk) begin
    if (traffic_on) begin
      watch_ports();
    end
  end

  function automatic void watch_ports();
    // a presented word holds until it transfers
    if (hold_pending) begin
      check(m_valid === 1'b1, $sformatf("m_valid fell before word %0d (%h) transferred", words_taken, hold_data));
      check(m_data === hold_data, $sformatf("word %0d changed from %h to %h before it transferred", words_taken,
                                            hold_data, m_data));
    end
    hold_pending = m_valid && !m_ready;
    hold_data = m_data;
    if (m_valid && !m_ready) begin
      word_waited = 1'b1;
    end

    if (s_valid && s_ready) begin
      track_framing(samples[next_sample][34]);
      next_sample++;
    end
    if (m_valid && m_ready) begin
      take_word();
    end

    // dwells taken in full and not yet sent as results
    if (committed - results_taken > most_inside) begin
      most_inside = committed - results_taken;
    end
    check(committed - results_taken <= PIPELINE_DWELLS,
          $sformatf("%0d complete dwells inside the block, at most %0d fit", committed - results_taken,
                    PIPELINE_DWELLS));

    if (s_ready === 1'b0) begin
      s_ready_low_run++;
      if (s_ready_low_run > longest_s_ready_low) begin
        longest_s_ready_low = s_ready_low_run;
      end
    end else begin
      s_ready_low_run = 0;
    end
  endfunction

  function automatic void take_word();
    int code;
    if (words_taken >= expected_words.size()) begin
      check(1'b0, $sformatf("word %0d (%h) after the last expected word", words_taken, m_data));
      return;
    end
    code = expected_codes[words_taken];
    check(m_data === expected_words[words_taken],
          $sformatf("word %0d code %0h data %h, expected %h", words_taken, code, m_data,
                    expected_words[words_taken]));
    if (word_waited) begin
      held_by_code[code]++;
    end
    word_waited = 1'b0;
    if (code == MARKER_CODE) begin
      markers_taken++;
    end else begin
      results_taken++;
    end
    words_taken++;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // one phase of random traffic
  task automatic random_phase();
    int kind;
    int length;
    kind = traffic_random.range(0, 9);
    valid_percent = traffic_random.range(30, 100);
    ready_percent = traffic_random.range(10, 90);
    if (kind < 5) begin
      ready_mode = READY_RANDOM;
      length = traffic_random.range(300, 2500);
    end else if (kind < 7) begin
      ready_mode = READY_ALTERNATE;
      length = traffic_random.range(200, 1500);
    end else if (kind < 9) begin
      ready_mode = READY_LOW;
      length = traffic_random.range(100, 2000);
    end else begin
      ready_mode = READY_HIGH;
      length = traffic_random.range(200, 1000);
    end
    core_cycles(length);
  endtask

  // test sequence
  logic [31:0] value;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("wrong_word=%d", wrong_word));
    traffic_random = new(seed * 7919 + 3);
    ready_random = new(seed * 104729 + 5);
    junk_random = new(seed * 15485863 + 7);
    $display("step: seed %0d, clk period %0.3f ns, case %s", seed, period_ns, case_folder);

    load_case();
    $display("step: %0d samples, %0d expected words", samples.size(), expected_words.size());

    // both resets for 200 ns
    #200;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_cycles(10);

    // random traffic until four dwells are in
    $display("step: random s_valid and m_ready, applies between dwells");
    fork
      serve_applies();
    join_none
    traffic_on = 1'b1;
    ready_mode = READY_RANDOM;
    valid_percent = traffic_random.range(40, 90);
    ready_percent = traffic_random.range(20, 80);
    wait (committed >= 4);

    // hold m_ready low with continuous input until the block is full back to its input
    $display("step: m_ready held low for 4000 cycles");
    ready_mode = READY_LOW;
    valid_percent = 100;
    core_cycles(4000);
    check(s_ready_low_run >= 1000, $sformatf("s_ready low for only the last %0d of 4000 cycles with m_ready low",
                                           s_ready_low_run));
    $display("step: %0d complete dwells inside the block with m_ready low", committed - results_taken);

    // random phases until every sample is in, then drain
    $display("step: random phases");
    while (next_sample < samples.size() && cycle < CYCLE_LIMIT) begin
      random_phase();
    end
    $display("step: draining with random m_ready");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    while (words_taken < expected_words.size() && cycle < CYCLE_LIMIT) begin
      core_cycles(100);
    end
    check(next_sample == samples.size(), $sformatf("%0d of %0d samples taken by cycle %0d", next_sample,
                                                   samples.size(), cycle));
    check(words_taken == expected_words.size(), $sformatf("%0d of %0d words arrived by cycle %0d", words_taken,
                                                          expected_words.size(), cycle));

    // no word after the last, and the counts agree with the port
    ready_mode = READY_HIGH;
    core_cycles(200);
    apb_read(ADDR_COUNTS, value);
    check(value == {16'(markers_taken), 16'(results_taken)},
          $sformatf("COUNTS 0x%08h, expected %0d markers and %0d results", value, markers_taken, results_taken));

    // words of code 3 and of the other codes must have waited
    $display("step: words that waited on m_ready, by window code: 0:%0d 1:%0d 2:%0d 3:%0d marker:%0d",
             held_by_code[0], held_by_code[1], held_by_code[2], held_by_code[3], held_by_code[MARKER_CODE]);
    $display("step: longest s_ready low %0d cycles, at most %0d complete dwells inside, %0d cycles",
             longest_s_ready_low, most_inside, cycle);
    check(held_by_code[3] >= 3, "fewer than three code 3 results waited on m_ready");
    check(held_by_code[0] + held_by_code[1] + held_by_code[2] >= 1, "no code 0 to 2 result waited on m_ready");
    finish_run();
  end

  // watchdog
  initial begin
    #(period_ns * 1.2 * CYCLE_LIMIT);
    abandon($sformatf("watchdog at cycle %0d", cycle));
  end

endmodule
