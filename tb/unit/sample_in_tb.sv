// Sample port unit testbench
module sample_in_tb;
  import recife_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          s_valid = 1'b0;
  logic          s_ready;
  logic [31:0]   s_data = '0;
  logic          s_last = 1'b0;
  logic [1:0]    s_window = '0;
  coef_set_t     working_coef = COEF_IDENTITY;
  spectrum_cfg_t working_spectrum = '0;
  logic          between_dwells;
  logic          front_clock_on = 1'b0;
  logic          front_wake;
  logic [1:0]    bank_ready = 2'b11;
  logic          smp_valid;
  logic [31:0]   smp_data;
  logic [7:0]    smp_index;
  coef_set_t     dwell_coef;
  dwell_tag_t    dwell_tag;
  logic          marker_room = 1'b1;
  logic          dwell_commit;
  logic          dwell_drop;
  logic          framing_error;

  always #5 clk = ~clk;

  sample_in dut (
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

  // port items
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic [1:0]  window;
    int          gap;
  } item_t;

  item_t items [$];

  // a dwell of count samples with s_last on sample last_at (-1: none) and its window code on
  // sample 0; the other samples carry random codes, which must be ignored
  task automatic add_dwell(int count, int last_at, logic [1:0] window);
    for (int n = 0; n < count; n++) begin
      items.push_back('{data: $urandom, last: n == last_at, window: n == 0 ? window : 2'($urandom),
                        gap: 0});
    end
  endtask

  task automatic add_run(int count);
    for (int n = 0; n < count; n++) begin
      items.push_back('{data: $urandom, last: n == count - 1, window: 2'($urandom), gap: 0});
    end
  endtask

  // expectations
  typedef struct {
    logic [31:0] data;
    logic [7:0]  index;
  } sample_t;

  typedef struct {
    int            dwell;
    coef_set_t     coef;
    spectrum_cfg_t spectrum;
    logic [1:0]    window;
  } snapshot_t;

  sample_t   passed [$];
  snapshot_t snapshots [$];
  logic [2:0] events [$];

  int        model_count = 0;
  logic      model_discarding = 1'b0;
  logic      model_bank = 1'b0;
  logic      model_between = 1'b1;
  int        model_dwell = 0;
  longint    drop_cycle = -10;
  logic      snapshot_bad [int];
  logic      committed [int];

  longint    cycle = 0;
  int        errors = 0;
  int        handshakes = 0;
  logic      inject_error = 1'b0;
  int        commits = 0;
  int        drops = 0;

  task automatic fail(string message);
    if (errors < 12) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic void add_event(int bit_number);
    events[$][bit_number] = 1'b1;
  endfunction

  // framing rules, applied to each accepted sample; bits: commit, drop, error
  task automatic model_handshake(item_t item, logic [1:0] ready_before);
    events.push_back(3'b000);
    if (!model_discarding) begin
      if (model_count == 0) begin
        // the bank is not checked again right after a dropped dwell, which had it checked
        if (!ready_before[model_bank] && drop_cycle != cycle - 1) begin
          fail($sformatf("sample 0 accepted while bank %0d was not ready", model_bank));
        end
        model_dwell++;
        if (!item.last) begin
          snapshots.push_back('{dwell: model_dwell, coef: working_coef, spectrum: working_spectrum,
                                window: item.window});
        end
      end
      if (item.last && model_count != 255) begin
        add_event(1);
        add_event(2);
        drops++;
        if (model_count != 0) drop_cycle = cycle;
        model_count = 0;
      end else if (model_count == 255) begin
        passed.push_back('{data: item.data, index: 8'(model_count)});
        add_event(0);
        commits++;
        committed[model_dwell] = 1'b1;
        if (!item.last) begin
          add_event(2);
          model_discarding = 1'b1;
        end
        model_count = 0;
        model_bank  = ~model_bank;
      end else begin
        passed.push_back('{data: item.data, index: 8'(model_count)});
        // a deliberately wrong expectation shows that the check can fail
        if (inject_error && handshakes == 1000) passed[$].data = ~item.data;
        model_count++;
      end
    end else begin
      if (model_count == 255) begin
        add_event(1);
        drops++;
      end
      model_count = (model_count + 1) % 256;
      if (item.last) begin
        model_discarding = 1'b0;
        model_count = 0;
      end
    end
    model_between = model_discarding || model_count == 0;
  endtask

  // environment
  int   valid_percent = 100;
  int   ready_percent = 100;
  int   room_percent = 100;
  int   config_percent = 0;
  int   stall_percent = 0;
  logic random_environment = 1'b0;
  int   stall = 0;
  int   busy_cycles = 0;
  int   s_ready_low = 0;
  logic counting_stalls = 1'b0;
  snapshot_t current_snapshot;
  int   snapshot_hold = 0;
  int   held_cycles = 0;
  logic [1:0] ready_before = 2'b11;
  logic [1:0] bank_setting = 2'b11;
  logic       marker_room_before = 1'b1;

  always @(posedge clk) begin
    item_t item;
    logic  clock_next;

    // reset: the port accepts nothing
    if (!rst_n && s_ready) fail("s_ready high in reset");

    // outputs of the cycle that ends now
    if (rst_n) begin
      if (smp_valid && !front_clock_on) fail("sample handed while the front clock is off");
      if (smp_valid) begin
        if (passed.size() == 0) begin
          fail("unexpected sample");
        end else begin
          sample_t want;
          want = passed.pop_front();
          if (smp_data !== want.data || smp_index !== want.index) begin
            fail($sformatf("sample %h index %0d, expected %h index %0d", smp_data, smp_index,
                           want.data, want.index));
          end
        end
        // the snapshot must hold until the dwell's first bank write
        if (smp_index == 8'd0) begin
          if (snapshots.size() == 0) begin
            fail("sample 0 with no snapshot expected");
          end else begin
            current_snapshot = snapshots.pop_front();
            snapshot_bad[current_snapshot.dwell] = 1'b0;
            snapshot_hold = 7;
          end
        end
      end
      // the whitener reads it from the cycle after the hand-off, the bank tag six cycles later
      if (snapshot_hold > 0 && !(smp_valid && smp_index == 8'd0)) begin
        if (dwell_coef !== current_snapshot.coef || dwell_tag.spectrum !== current_snapshot.spectrum
            || dwell_tag.window !== current_snapshot.window) begin
          snapshot_bad[current_snapshot.dwell] = 1'b1;
        end
        snapshot_hold--;
      end
      // events come as a sample leaves the port register, in the cycle after its handshake
      // unless the buffer is full
      if (dut.moving) begin
        logic [2:0] want;
        want = events.size() > 0 ? events.pop_front() : 3'bxxx;
        if ({framing_error, dwell_drop, dwell_commit} !== want) begin
          fail($sformatf("events %b, expected %b", {framing_error, dwell_drop, dwell_commit}, want));
        end
      end else if ({framing_error, dwell_drop, dwell_commit} != 3'b000) begin
        fail("framing event with no sample leaving the port register");
      end
      if (dut.port_held) held_cycles++;
      if (between_dwells !== model_between) fail("between_dwells differs");
      if (counting_stalls && items.size() > 0 && !s_ready) s_ready_low++;
    end

    // the handshake of this cycle
    if (rst_n && s_valid && s_ready) begin
      item = items.pop_front();
      handshakes++;
      if (!marker_room_before) fail("sample accepted although marker_room was low");
      model_handshake(item, ready_before);
    end
    ready_before       <= bank_ready;
    marker_room_before <= marker_room;

    // stream for the next cycle, with an item's idle cycles before it is offered
    if (items.size() > 0 && items[0].gap > 0) begin
      items[0].gap--;
      s_valid  <= 1'b0;
      s_data   <= $urandom;
      s_last   <= 1'($urandom);
      s_window <= 2'($urandom);
    end else if (items.size() > 0 && $urandom_range(99) < valid_percent) begin
      s_valid  <= 1'b1;
      s_data   <= items[0].data;
      s_last   <= items[0].last;
      s_window <= items[0].window;
    end else begin
      s_valid  <= 1'b0;
      s_data   <= $urandom;
      s_last   <= 1'($urandom);
      s_window <= 2'($urandom);
    end

    // front-end clock: woken by the buffer, kept on while the pipeline holds samples
    if (smp_valid) busy_cycles = 6;
    else if (busy_cycles > 0) busy_cycles--;
    if (stall > 0) stall--;
    else if ($urandom_range(999) < stall_percent) stall = $urandom_range(6, 1);
    clock_next = rst_n && (front_wake || busy_cycles > 0) && stall == 0;
    front_clock_on <= clock_next;

    // bank flags, marker room and the working configuration
    if (random_environment) begin
      bank_ready[0] <= $urandom_range(99) < ready_percent;
      bank_ready[1] <= $urandom_range(99) < ready_percent;
      marker_room   <= $urandom_range(99) < room_percent;
    end else begin
      bank_ready  <= bank_setting;
      marker_room <= 1'b1;
    end
    if ($urandom_range(99) < config_percent) begin
      working_coef     <= {$urandom, $urandom, $urandom, $urandom};
      working_spectrum <= {$urandom, $urandom};
    end

    cycle <= cycle + 1;
  end

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      if (items.size() == 0 && !s_valid && !smp_valid) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic reset_model();
    model_count      = 0;
    model_discarding = 1'b0;
    model_bank       = 1'b0;
    model_between    = 1'b1;
    drop_cycle       = -10;
    passed.delete();
    snapshots.delete();
    events.delete();
    snapshot_hold = 0;
  endtask

  // Dwell boundary with no bank free. An earlier dwell and samples 0 to 128 of the boundary dwell
  // are taken with both banks ready, and bank_ready is 2'b00 from then on. Sample 255 of the
  // boundary dwell comes gap idle cycles after sample 254. With surplus samples it has no s_last,
  // and the surplus run ends with one. The next dwell is offered at once and its bank is freed
  // 20 cycles after the s_last, the other bank 8 cycles before it.
  task automatic boundary_case(string name, int gap, int surplus);
    int   base;
    int   final_item;
    int   next;
    int   low_cycles;
    int   wait_cycles;
    int   releases;
    int   held_item;
    logic next_bank;
    logic stuck;
    logic early;

    base       = handshakes;
    final_item = 511 + surplus;
    add_dwell(256, 255, 2'($urandom));
    add_dwell(256, surplus == 0 ? 255 : -1, 2'($urandom));
    items[$].gap = gap;
    add_run(surplus);
    add_dwell(256, 255, 2'($urandom));

    // free no bank from sample 128 of the boundary dwell on
    while (handshakes - base < 385) @(negedge clk);
    bank_setting = 2'b00;

    // Take the rest of the dwell, sample 255 and the surplus at once. After 32 cycles of a
    // stopped stream both banks are freed until the next sample is taken, and after a second stop
    // for the rest of the case, so that the later cases still run.
    releases   = 0;
    held_item  = 0;
    low_cycles = 0;
    while (handshakes - base <= final_item && releases < 2) begin
      @(negedge clk);
      next = handshakes - base;
      if (bank_setting == 2'b11 && next > held_item) bank_setting = 2'b00;
      if (!s_ready && next <= final_item && bank_setting == 2'b00) begin
        if (low_cycles == 0 && next < 512) begin
          fail($sformatf("%s: s_ready low with sample %0d next, bank_ready %b", name, next - 256,
                         bank_ready));
        end else if (low_cycles == 0) begin
          fail($sformatf("%s: s_ready low with surplus sample %0d next, bank_ready %b", name,
                         next - 512, bank_ready));
        end
        low_cycles++;
        if (low_cycles == 32) begin
          bank_setting = 2'b11;
          held_item    = next;
          low_cycles   = 0;
          releases++;
        end
      end
    end
    stuck = releases > 0;

    // hold sample 0 off while neither bank, then only the other bank, is free
    wait_cycles = 0;
    next_bank   = model_bank;
    early       = 1'b0;
    for (int n = 1; n <= 20 && !stuck && !early; n++) begin
      if (s_ready) begin
        fail($sformatf("%s: s_ready high %0d cycles after the s_last, bank_ready %b, next bank %0d",
                       name, n, bank_ready, next_bank));
        early = 1'b1;
      end
      if (n == 12) bank_setting = next_bank ? 2'b01 : 2'b10;
      @(negedge clk);
      wait_cycles++;
    end
    stuck = stuck | early;

    // free the next dwell's bank: sample 0 must follow bank_ready within two cycles
    if (!stuck) bank_setting = next_bank ? 2'b10 : 2'b01;
    for (int n = 0; n < 8 && !stuck && handshakes - base == final_item + 1; n++) begin
      if (n < 2 && s_ready) begin
        fail($sformatf("%s: s_ready high before bank %0d was ready", name, next_bank));
      end
      @(negedge clk);
      wait_cycles++;
    end
    if (!stuck && handshakes - base == final_item + 1) begin
      fail($sformatf("%s: sample 0 not taken within 7 cycles after bank %0d became ready", name,
                     next_bank));
    end else if (!stuck && wait_cycles > 24) begin
      fail($sformatf("%s: sample 0 taken %0d cycles after bank %0d became ready", name,
                     wait_cycles - 22, next_bank));
    end
    bank_setting = 2'b11;
    drain();

    if (early) begin
      $display("sample_in_tb: %s: s_ready rose before bank %0d was ready", name, next_bank);
    end else if (stuck) begin
      $display("sample_in_tb: %s: stream stopped before the s_last, banks released", name);
    end else begin
      $display("sample_in_tb: %s: s_ready low for %0d cycles after the s_last, sample 0 taken %0d %s",
               name, wait_cycles - 1, wait_cycles - 22,
               $sformatf("cycle(s) after bank %0d became ready", next_bank));
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    inject_error = $test$plusargs("inject_error");
    void'($urandom(seed));

    // assert the reset with an edge, as the asynchronous clear needs one
    #1 rst_n = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // continuous stream: after the front end wakes, one sample every cycle
    $display("sample_in_tb: continuous stream");
    counting_stalls = 1'b1;
    for (int d = 0; d < 6; d++) add_dwell(256, 255, 2'(d % 4));
    drain();
    counting_stalls = 1'b0;
    $display("sample_in_tb: s_ready low for %0d cycles of the stream", s_ready_low);
    if (s_ready_low != 0) fail($sformatf("stream stalled for %0d cycles", s_ready_low));

    // framing cases with a random environment
    $display("sample_in_tb: framing cases");
    random_environment = 1'b1;
    valid_percent  = 70;
    ready_percent  = 80;
    room_percent   = 85;
    config_percent = 20;
    stall_percent  = 20;
    add_dwell(256, 255, 2'd3);
    add_dwell(1, 0, 2'd1);
    add_dwell(17, 16, 2'd2);
    add_dwell(256, 255, 2'd1);
    add_dwell(255, 254, 2'd0);
    add_dwell(256, -1, 2'd2);
    add_run(5);
    add_dwell(256, 255, 2'd1);
    add_dwell(256, -1, 2'd3);
    add_run(256);
    add_dwell(256, -1, 2'd0);
    add_run(600);
    add_dwell(256, -1, 2'd1);
    add_run(255);
    for (int d = 0; d < 12; d++) begin
      int kind;
      kind = $urandom_range(3);
      if (kind == 0) add_dwell(256, 255, 2'($urandom));
      if (kind == 1) begin
        int length;
        length = $urandom_range(256, 1);
        add_dwell(length, length - 1, 2'($urandom));
      end
      if (kind == 2) begin
        add_dwell(256, -1, 2'($urandom));
        add_run($urandom_range(40, 1));
      end
      if (kind == 3) add_dwell(256, 255, 2'd3);
    end
    drain();

    // dwell boundaries with no bank free, sample 255 after 0, 1 and 12 idle cycles
    random_environment = 1'b0;
    valid_percent      = 100;
    stall_percent      = 0;
    boundary_case("complete dwell, gap 0", 0, 0);
    boundary_case("complete dwell, gap 1", 1, 0);
    boundary_case("complete dwell, gap 12", 12, 0);
    boundary_case("discarded run, gap 0", 0, 200);
    boundary_case("discarded run, gap 1", 1, 200);
    boundary_case("discarded run, gap 12", 12, 200);

    // core reset in mid-traffic, then traffic again
    $display("sample_in_tb: reset in mid-traffic");
    add_dwell(256, 255, 2'd2);
    add_dwell(256, 255, 2'd1);
    while (items.size() >= 300) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    items.delete();
    repeat (2) @(negedge clk);
    if (s_ready || smp_valid || dwell_commit || dwell_drop) fail("outputs active in reset");
    reset_model();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    add_dwell(256, 255, 2'd0);
    add_dwell(40, 39, 2'd3);
    add_dwell(256, 255, 2'd2);
    drain();

    if (passed.size() != 0) fail($sformatf("%0d samples never handed on", passed.size()));
    if (snapshots.size() != 0) fail($sformatf("%0d snapshots never used", snapshots.size()));
    if (events.size() != 0) fail($sformatf("%0d framing events never seen", events.size()));
    foreach (committed[dwell]) begin
      if (!snapshot_bad.exists(dwell)) fail($sformatf("dwell %0d: snapshot never checked", dwell));
      else if (snapshot_bad[dwell]) fail($sformatf("dwell %0d: snapshot changed before its first write", dwell));
    end
    $display("sample_in_tb: %0d handshakes, %0d commits, %0d drops, %0d samples held in the port register",
             handshakes, commits, drops, held_cycles);
    if (errors == 0) $display("PASS sample_in_tb");
    else $display("FAIL sample_in_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL sample_in_tb: watchdog");
    $finish;
  end

endmodule
