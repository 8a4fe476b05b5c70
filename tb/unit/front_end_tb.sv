// Front-end chain testbench
module front_end_tb;
  import recife_pkg::*;

  parameter int WHITEN_MULTIPLIERS = 8;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;

  // sample stream
  logic          s_valid = 1'b0;
  logic          s_ready;
  logic [31:0]   s_data = '0;
  logic          s_last = 1'b0;
  logic [1:0]    s_window = '0;

  // configuration, clock control and the units downstream
  coef_set_t     working_coef = COEF_IDENTITY;
  spectrum_cfg_t working_spectrum = '0;
  logic          between_dwells;
  logic          front_clock_on = 1'b0;
  logic          front_wake;
  logic          front_busy;
  logic          marker_room = 1'b1;
  logic          dwell_commit;
  logic          dwell_drop;
  logic          framing_error;
  logic          psd_open = 1'b1;
  spectrum_cfg_t gate_spectrum_cfg;
  logic          win_valid;
  logic [31:0]   win_data;
  logic          win_frame_first;
  logic [1:0]    win_sub;
  logic          fft_wake;

  // internal links
  logic          smp_valid;
  logic [31:0]   smp_data;
  logic [7:0]    smp_index;
  coef_set_t     dwell_coef;
  dwell_tag_t    dwell_tag;
  logic [1:0]    bank_ready;
  logic          wht_valid;
  logic [31:0]   wht_data;
  logic [7:0]    wht_index;
  logic          wht_busy;
  logic          ct_valid;
  logic [31:0]   ct_data;
  logic [5:0]    ct_pulse;
  logic [1:0]    ct_sub;
  logic [1:0]    ct_window;
  logic          ct_busy;
  logic          win_busy;

  // front-end clock gate
  logic enable_latch;
  logic front_clk;

  always #5 clk = ~clk;

  always_latch begin
    if (!clk) enable_latch = front_clock_on;
  end

  assign front_clk  = clk & enable_latch;
  assign front_busy = wht_busy | ct_busy | win_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) front_clock_on <= 1'b0;
    else        front_clock_on <= front_wake | front_busy;
  end

  sample_in port (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_data           (s_data),
    .s_last           (s_last),
    .s_window         (s_window),
    .working_coef     (working_coef),
    .working_spectrum (working_spectrum),
    .between_dwells   (between_dwells),
    .front_clock_on   (front_clock_on),
    .front_wake       (front_wake),
    .bank_ready       (bank_ready),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_index        (smp_index),
    .dwell_coef       (dwell_coef),
    .dwell_tag        (dwell_tag),
    .marker_room      (marker_room),
    .dwell_commit     (dwell_commit),
    .dwell_drop       (dwell_drop),
    .framing_error    (framing_error)
  );

  whitener #(
    .WHITEN_MULTIPLIERS (WHITEN_MULTIPLIERS)
  ) whiten (
    .clk        (front_clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index),
    .dwell_coef (dwell_coef),
    .wht_valid  (wht_valid),
    .wht_data   (wht_data),
    .wht_index  (wht_index),
    .busy       (wht_busy)
  );

  corner_turn turn (
    .clk               (front_clk),
    .rst_n             (rst_n),
    .wht_valid         (wht_valid),
    .wht_data          (wht_data),
    .wht_index         (wht_index),
    .dwell_tag         (dwell_tag),
    .bank_ready        (bank_ready),
    .psd_open          (psd_open),
    .gate_spectrum_cfg (gate_spectrum_cfg),
    .ct_valid          (ct_valid),
    .ct_data           (ct_data),
    .ct_pulse          (ct_pulse),
    .ct_sub            (ct_sub),
    .ct_window         (ct_window),
    .busy              (ct_busy)
  );

  window scale (
    .clk             (front_clk),
    .rst_n           (rst_n),
    .ct_valid        (ct_valid),
    .ct_data         (ct_data),
    .ct_pulse        (ct_pulse),
    .ct_sub          (ct_sub),
    .ct_window       (ct_window),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .win_frame_first (win_frame_first),
    .win_sub         (win_sub),
    .busy            (win_busy),
    .fft_wake        (fft_wake)
  );

  // vectors: port items of each dwell, and the windowed frames of each processed dwell
  typedef struct {
    int            count;
    int            last_at;
    int            run;
    logic [1:0]    window;
    coef_set_t     coef;
    spectrum_cfg_t spectrum;
    logic [31:0]   sample [256];
    logic [31:0]   expected [256];
  } dwell_t;

  dwell_t dwells [$];

  task automatic load_vectors(string path);
    int fd;
    int count;
    int status;
    int value;
    int notch_on;
    int half;
    longint noise;
    dwell_t dwell;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "front_end_tb: cannot open %s", path);
    status = $fscanf(fd, "%d", count);
    for (int d = 0; d < count; d++) begin
      status = $fscanf(fd, "%d %d %d %d %d %d %d", dwell.count, dwell.last_at, dwell.run, value,
                       notch_on, half, noise);
      dwell.window = 2'(value);
      dwell.spectrum.notch_on   = 1'(notch_on);
      dwell.spectrum.notch_half = 3'(half);
      dwell.spectrum.noise      = 32'(noise);
      for (int k = 0; k < COEF_COUNT; k++) begin
        status = $fscanf(fd, "%d", value);
        dwell.coef[COEF_WIDTH * k +: COEF_WIDTH] = value[COEF_WIDTH-1:0];
      end
      for (int n = 0; n < 256; n++) begin
        status = $fscanf(fd, "%h %h", dwell.sample[n], dwell.expected[n]);
      end
      if (status != 2) $fatal(1, "front_end_tb: short vector file %s", path);
      dwells.push_back(dwell);
    end
    $fclose(fd);
  endtask

  // port items, built from the dwells
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic [1:0]  window;
    int          dwell;
    int          position;
  } item_t;

  item_t items [$];

  task automatic add_items(int d);
    for (int n = 0; n < dwells[d].count; n++) begin
      items.push_back('{data: dwells[d].sample[n], last: n == dwells[d].last_at,
                        window: n == 0 ? dwells[d].window : 2'($urandom), dwell: d, position: n});
    end
    for (int n = 0; n < dwells[d].run; n++) begin
      items.push_back('{data: $urandom, last: n == dwells[d].run - 1, window: 2'($urandom), dwell: d,
                        position: 256 + n});
    end
  endtask

  // scoreboard
  int     gates [$];
  int     processed [$];
  longint processed_handshake [$];
  int     gate_position = 0;
  longint cycle = 0;
  int     errors = 0;
  int     gate_count = 0;
  int     worst_latency = 0;
  longint gate_start [$];
  int     worst_interval = 0;
  int     s_ready_low = 0;
  logic   streaming = 1'b0;
  logic   counting = 1'b0;
  int     valid_percent = 100;
  int     psd_permille = 1000;
  logic   running = 1'b0;
  int     closest_read = 0;
  int     closest_margin = 1000;
  logic   inject_error = 1'b0;

  task automatic fail(string message);
    if (errors < 12) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    item_t item;

    // windowed frames of the cycle that ends now
    if (rst_n && front_clock_on && win_valid) begin
      if (gates.size() == 0) begin
        fail("window output with no gate expected");
      end else begin
        int d;
        logic [31:0] want;
        d = gates[0];
        want = dwells[d].expected[gate_position];
        if (inject_error && gate_count == 1 && gate_position == 100) want = ~want;
        if (win_data !== want || win_sub !== 2'(gate_position / 64)
            || win_frame_first !== (gate_position % 64 == 0)) begin
          fail($sformatf("dwell %0d position %0d: %h sub %0d first %b, expected %h", d, gate_position,
                         win_data, win_sub, win_frame_first, want));
        end
        if (gate_position == 0) begin
          if (gate_start.size() > 0 && counting) begin
            if (cycle - gate_start[$] > worst_interval) worst_interval = int'(cycle - gate_start[$]);
          end
          gate_start.push_back(cycle);
        end
        gate_position++;
        if (gate_position == 256) begin
          gate_position = 0;
          gate_count++;
          void'(gates.pop_front());
        end
      end
    end

    // a bank is never asked to read and write in one cycle
    if (rst_n && front_clock_on && (turn.bank_gen[0].read_here && turn.bank_gen[0].write_here
                                    || turn.bank_gen[1].read_here && turn.bank_gen[1].write_here)) begin
      fail($sformatf("a bank was asked to read and write in one cycle: write index %0d, next read count %0d", wht_index, turn.read_count_next));
    end
    if (rst_n && front_clock_on && wht_valid && wht_index == 8'd0) begin
      closest_read = turn.reading ? 255 - int'(turn.read_count) : -1;
      if (turn.reading && turn.read_bank == turn.write_bank && closest_read < closest_margin) begin
        closest_margin = closest_read;
      end
    end

    // last bank write of a processed dwell, in port order: latency from its last handshake
    for (int bank = 0; bank < 2; bank++) begin
      if (rst_n && front_clock_on && turn.bank_enable[bank] && turn.bank_write[bank]
          && turn.bank_address[bank] == 8'd255) begin
        if (processed.size() == 0) begin
          fail("last bank write of no processed dwell");
        end else begin
          gates.push_back(processed[0]);
          if (cycle - processed_handshake[0] > worst_latency) begin
            worst_latency = int'(cycle - processed_handshake[0]);
          end
          void'(processed.pop_front());
          void'(processed_handshake.pop_front());
        end
      end
    end

    // the port handshake of this cycle; the next dwell's configuration follows sample 0
    if (rst_n && s_valid && s_ready) begin
      item = items.pop_front();
      if (item.position == 0 && item.dwell + 1 < dwells.size()) begin
        working_coef     <= dwells[item.dwell + 1].coef;
        working_spectrum <= dwells[item.dwell + 1].spectrum;
      end
      if (item.position == 255) begin
        processed.push_back(item.dwell);
        processed_handshake.push_back(cycle);
      end
    end
    if (streaming && items.size() > 0 && !s_ready) s_ready_low++;

    // stream for the next cycle
    if (running && items.size() > 0 && $urandom_range(99) < valid_percent) begin
      s_valid  <= 1'b1;
      s_data   <= items[0].data;
      s_last   <= items[0].last;
      s_window <= items[0].window;
    end else begin
      s_valid  <= 1'b0;
      s_data   <= $urandom;
      s_last   <= 1'($urandom);
    end
    psd_open <= $urandom_range(999) < psd_permille;
    cycle <= cycle + 1;
  end

  task automatic run_dwells(int first, int last);
    for (int d = first; d <= last; d++) add_items(d);
    while (items.size() > 0) @(negedge clk);
    while (front_wake || front_busy || gates.size() != 0) @(negedge clk);
  endtask

  int seed = 1;

  initial begin
    string path;
    int    split;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "front_end_tb: +vectors=FILE missing");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    inject_error = $test$plusargs("inject_error");
    load_vectors(path);
    split = 8;
    $display("front_end_tb: %0d multipliers, %0d dwells", WHITEN_MULTIPLIERS, dwells.size());
    working_coef     = dwells[0].coef;
    working_spectrum = dwells[0].spectrum;

    // assert the reset with an edge, as the asynchronous clear needs one
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    running = 1'b1;

    // continuous input into an open periodogram: one gate every 256 cycles
    $display("front_end_tb: continuous input");
    streaming = 1'b1;
    counting  = 1'b1;
    run_dwells(0, split - 1);
    streaming = 1'b0;
    counting  = 1'b0;
    $display("front_end_tb: s_ready low %0d cycles, gate interval %0d cycles, latency %0d cycles",
             s_ready_low, worst_interval, worst_latency);
    if (s_ready_low != 0) fail("the sample port stalled during continuous input");
    if (worst_interval != 256) fail("gates did not leave every 256 cycles");
    if (worst_latency > 12) fail("last handshake to last bank write over 12 cycles");

    // gaps and framing errors, then a periodogram that holds the banks
    $display("front_end_tb: gaps and framing errors");
    valid_percent = 85;
    psd_permille  = 600;
    run_dwells(split, split + 7);
    $display("front_end_tb: back-pressure");
    valid_percent = 100;
    psd_permille  = 3;
    run_dwells(split + 8, dwells.size() - 1);
    $display("front_end_tb: %0d gates, worst latency %0d cycles", gate_count, worst_latency);
    if (worst_latency > 12) fail("last handshake to last bank write over 12 cycles");
    if (front_busy) fail("front end busy after the last gate");

    // core reset with gates in flight, then traffic from the first cycle after it
    $display("front_end_tb: reset in mid-traffic");
    valid_percent = 100;
    psd_permille  = 1000;
    working_coef     = dwells[0].coef;
    working_spectrum = dwells[0].spectrum;
    for (int d = 0; d < 3; d++) add_items(d);
    while (items.size() > 300) @(negedge clk);
    rst_n = 1'b0;
    items.delete();
    gates.delete();
    processed.delete();
    processed_handshake.delete();
    gate_position = 0;
    @(negedge clk);
    if (s_ready || win_valid || front_busy || front_clock_on) fail("front end active in reset");
    repeat (2) @(negedge clk);
    working_coef     = dwells[0].coef;
    working_spectrum = dwells[0].spectrum;
    rst_n = 1'b1;
    run_dwells(0, 2);
    $display("front_end_tb: %0d gates in all; closest first write came %0d reads before the bank's last",
             gate_count, closest_margin);

    if (errors == 0) $display("PASS front_end_tb");
    else $display("FAIL front_end_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL front_end_tb: watchdog, %0d items left, %0d gates waiting", items.size(), gates.size());
    $finish;
  end

endmodule
