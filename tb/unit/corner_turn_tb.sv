// Corner-turn unit testbench
module corner_turn_tb;
  import recife_pkg::*;

  // a port handshake reaches wht_valid six cycles later, and the bank a cycle after that
  localparam int WRITE_DELAY = 5;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          wht_valid = 1'b0;
  logic [31:0]   wht_data = '0;
  logic [7:0]    wht_index = '0;
  dwell_tag_t    dwell_tag = '0;
  logic [1:0]    bank_ready;
  logic          psd_open = 1'b1;
  spectrum_cfg_t gate_spectrum_cfg;
  logic          ct_valid;
  logic [31:0]   ct_data;
  logic [5:0]    ct_pulse;
  logic [1:0]    ct_sub;
  logic [1:0]    ct_window;
  logic          busy;

  // gated clock
  logic front_clock_on = 1'b0;
  logic enable_latch;
  logic front_clk;

  always #5 clk = ~clk;

  always_latch begin
    if (!clk) enable_latch = front_clock_on;
  end

  assign front_clk = clk & enable_latch;

  corner_turn dut (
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
    .busy              (busy)
  );

  // vectors
  typedef struct {
    int          length;
    dwell_tag_t  tag;
    logic [31:0] sample [256];
    logic [31:0] frame_order [256];
  } dwell_t;

  dwell_t dwells [$];

  task automatic load_vectors(string path);
    int fd;
    int count;
    int status;
    int window;
    int notch_on;
    int half;
    longint noise;
    dwell_t dwell;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "corner_turn_tb: cannot open %s", path);
    status = $fscanf(fd, "%d", count);
    for (int d = 0; d < count; d++) begin
      status = $fscanf(fd, "%d %d %d %d %d", dwell.length, window, notch_on, half, noise);
      dwell.tag.window            = 2'(window);
      dwell.tag.spectrum.notch_on = 1'(notch_on);
      dwell.tag.spectrum.notch_half = 3'(half);
      dwell.tag.spectrum.noise    = 32'(noise);
      for (int n = 0; n < 256; n++) begin
        status = $fscanf(fd, "%h %h", dwell.sample[n], dwell.frame_order[n]);
      end
      if (status != 2) $fatal(1, "corner_turn_tb: short vector file %s", path);
      dwells.push_back(dwell);
    end
    $fclose(fd);
  endtask

  // scoreboard of gates in commit order
  typedef struct {
    int     dwell;
    longint last_write;
  } gate_t;

  gate_t  gates [$];
  longint cycle = 0;
  int     errors = 0;
  int     outputs = 0;
  int     output_gates = 0;
  int     gate_position = 0;
  int     current_gate = -1;
  longint previous_output = -1;
  int     output_gaps = 0;
  int     late_starts = 0;
  logic   counting = 1'b0;

  task automatic fail(string message);
    if (errors < 12) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // source: port handshakes decided from bank_ready, then a fixed delay to the write
  int   psd_permille = 1000;
  int   valid_percent = 100;
  int   source_dwell = 0;
  int   source_sample = 0;
  logic source_bank = 1'b0;
  logic running = 1'b0;
  int   bank_waits = 0;
  logic [WRITE_DELAY-1:0] line_valid = '0;
  logic [31:0] line_data [WRITE_DELAY];
  logic [7:0]  line_index [WRITE_DELAY];
  int          line_dwell [WRITE_DELAY];
  logic        accept_next = 1'b0;
  int          wht_dwell = 0;
  int          source_limit = 0;
  logic        psd_history [longint];

  always @(posedge clk) begin
    logic handshake;
    logic first_next;
    logic fits;

    // check the frames of the cycle that ends now
    if (rst_n && ct_valid && front_clock_on) begin
      if (gates.size() == 0) begin
        fail("frame data with no gate complete");
      end else begin
        int expected_sub;
        int expected_pulse;
        if (gate_position == 0) begin
          current_gate = gates[0].dwell;
          if (gate_spectrum_cfg !== dwells[current_gate].tag.spectrum) fail("gate spectrum settings differ");
          // the read starts in the cycle after the last write when the periodogram is open
          if (counting && psd_history[gates[0].last_write] && cycle != gates[0].last_write + 3) begin
            late_starts++;
          end
        end
        expected_sub   = gate_position / 64;
        expected_pulse = gate_position % 64;
        if (ct_data !== dwells[current_gate].frame_order[gate_position] || ct_sub !== 2'(expected_sub)
            || ct_pulse !== 6'(expected_pulse) || ct_window !== dwells[current_gate].tag.window) begin
          fail($sformatf("gate %0d position %0d: data %h sub %0d pulse %0d window %0d, expected %h %0d %0d %0d",
                         current_gate, gate_position, ct_data, ct_sub, ct_pulse, ct_window,
                         dwells[current_gate].frame_order[gate_position], expected_sub, expected_pulse,
                         dwells[current_gate].tag.window));
        end
        if (gate_position < 254 && gate_spectrum_cfg !== dwells[current_gate].tag.spectrum) begin
          fail("gate spectrum settings changed during the gate");
        end
        if (counting && previous_output >= 0 && cycle != previous_output + 1) output_gaps++;
        previous_output = cycle;
        outputs++;
        gate_position++;
        if (gate_position == 256) begin
          gate_position = 0;
          output_gates++;
          void'(gates.pop_front());
        end
      end
    end

    // the macro port is idle whenever no access is presented
    for (int bank = 0; bank < 2; bank++) begin
      if (dut.bank_enable[bank] && !front_clock_on) fail("macro enabled while its clock is stopped");
    end

    // the write presented now, counted from the cycle it reaches the macro
    if (rst_n && wht_valid && front_clock_on && wht_index == 8'd255) begin
      gates.push_back('{dwell: wht_dwell, last_write: cycle + 1});
    end
    psd_history[cycle] = psd_open;

    // port handshake of this cycle
    handshake = running && accept_next && source_dwell < source_limit;
    line_valid <= {line_valid[WRITE_DELAY-2:0], handshake};
    for (int stage = WRITE_DELAY - 1; stage > 0; stage--) begin
      line_data[stage]  <= line_data[stage - 1];
      line_index[stage] <= line_index[stage - 1];
      line_dwell[stage] <= line_dwell[stage - 1];
    end
    if (handshake) begin
      line_data[0]  <= dwells[source_dwell].sample[source_sample];
      line_index[0] <= 8'(source_sample);
      line_dwell[0] <= source_dwell;
      if (source_sample == 0) dwell_tag <= dwells[source_dwell].tag;
      if (source_sample == dwells[source_dwell].length - 1) begin
        if (dwells[source_dwell].length == 256) source_bank = ~source_bank;
        source_dwell++;
        source_sample = 0;
      end else begin
        source_sample++;
      end
    end
    wht_valid <= line_valid[WRITE_DELAY-1];
    wht_data  <= line_data[WRITE_DELAY-1];
    wht_index <= line_index[WRITE_DELAY-1];
    wht_dwell <= line_dwell[WRITE_DELAY-1];

    // accept in the next cycle, with a sample 0 only into a ready bank
    first_next = source_sample == 0;
    fits = !first_next || bank_ready[source_bank];
    if (running && source_dwell < source_limit && first_next && !fits) bank_waits++;
    accept_next <= fits && $urandom_range(99) < valid_percent;

    // clock control and periodogram
    front_clock_on <= rst_n && (busy || line_valid != '0 || handshake || wht_valid);
    psd_open <= $urandom_range(999) < psd_permille;
    cycle <= cycle + 1;
  end

  int seed = 1;

  initial begin
    string path;
    int    phase_dwells;
    int    expected_gates;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "corner_turn_tb: +vectors=FILE missing");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_vectors(path);
    $display("corner_turn_tb: %0d dwells", dwells.size());

    // assert the reset with an edge, as the asynchronous clear needs one
    #1 rst_n = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // continuous input with the periodogram open: one gate every 256 cycles
    $display("corner_turn_tb: continuous input");
    phase_dwells = 8;
    source_limit = phase_dwells;
    counting = 1'b1;
    running = 1'b1;
    while (source_dwell < phase_dwells || gates.size() != 0 || busy) @(negedge clk);
    counting = 1'b0;
    $display("corner_turn_tb: %0d output gaps, %0d late read starts, %0d bank waits",
             output_gaps, late_starts, bank_waits);
    if (output_gaps != 0 || late_starts != 0) fail("continuous input did not give one gate every 256 cycles");
    if (bank_waits != 0) fail("the source waited for a bank during continuous input");

    // gaps, dropped dwells and a periodogram that holds the banks
    $display("corner_turn_tb: gaps and back-pressure");
    valid_percent = 80;
    psd_permille  = 2;
    source_limit  = dwells.size();
    while (source_dwell < dwells.size()) @(negedge clk);
    psd_permille = 600;
    while (line_valid != '0 || wht_valid || gates.size() != 0 || busy) @(negedge clk);
    repeat (10) @(negedge clk);
    if (busy) fail("busy after the last gate");
    expected_gates = 0;
    foreach (dwells[d]) expected_gates += dwells[d].length == 256;
    if (output_gates != expected_gates) fail($sformatf("%0d gates read, expected %0d", output_gates, expected_gates));

    $display("corner_turn_tb: %0d gates, %0d samples read, %0d bank waits", output_gates, outputs, bank_waits);
    if (errors == 0) $display("PASS corner_turn_tb");
    else $display("FAIL corner_turn_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL corner_turn_tb: watchdog, source at dwell %0d sample %0d, %0d gates waiting, %0d read",
             source_dwell, source_sample, gates.size(), output_gates);
    $finish;
  end

endmodule
