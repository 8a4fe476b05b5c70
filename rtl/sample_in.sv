// Sample port and dwell framing
module sample_in
  import recife_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // sample stream
  input  logic          s_valid,
  output logic          s_ready,
  input  logic [31:0]   s_data,
  input  logic          s_last,
  input  logic [1:0]    s_window,

  // working configuration
  input  coef_set_t     working_coef,
  input  spectrum_cfg_t working_spectrum,
  output logic          between_dwells,

  // front end
  input  logic          front_clock_on,
  output logic          front_wake,
  input  logic [1:0]    bank_ready,
  output logic          smp_valid,
  output logic [31:0]   smp_data,
  output logic [7:0]    smp_index,
  output coef_set_t     dwell_coef,
  output dwell_tag_t    dwell_tag,

  // moment stream and status
  input  logic          marker_room,
  output logic          dwell_commit,
  output logic          dwell_drop,
  output logic          framing_error
);

  // The port register, head and second entry hold three samples in all. A sample always passes
  // through the head, so it reaches the whitener a fixed two cycles after its handshake while
  // the front clock runs.
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_last;
  logic [1:0]  port_window;
  logic        head_valid;
  logic [31:0] head_data;
  logic [7:0]  head_index;
  logic        second_valid;
  logic [31:0] second_data;
  logic [7:0]  second_index;
  logic        port_held;
  logic        moving;
  logic        push;
  logic        pop;

  // framing state
  logic [7:0]  count;
  logic        discarding;
  logic        port_bank;
  logic        passing;
  logic        in_dwell;
  logic        at_first;
  logic        at_final;
  logic        early_last;
  logic        final_sample;
  logic        pass;
  logic        in_run;
  logic        run_marker;
  logic [7:0]  count_next;
  logic        discarding_next;
  logic        port_bank_next;

  // a passing sample stays in the port register while both entries are full
  assign passing   = port_valid & ~discarding & (~port_last | at_final);
  assign pop       = front_clock_on & head_valid;
  assign port_held = passing & second_valid & ~pop;
  assign moving    = port_valid & ~port_held;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) port_valid <= 1'b0;
    else        port_valid <= port_held | (s_valid & s_ready);
  end

  always_ff @(posedge clk) begin
    if (!port_held) begin
      port_data   <= s_data;
      port_last   <= s_last;
      port_window <= s_window;
    end
  end

  // framing of the sample leaving the port register
  assign in_dwell     = moving & ~discarding;
  assign at_first     = count == 8'd0;
  assign at_final     = count == 8'd255;
  assign early_last   = in_dwell & port_last & ~at_final;
  assign final_sample = in_dwell & at_final;
  assign pass         = in_dwell & ~early_last;
  assign in_run       = moving & discarding;
  assign run_marker   = in_run & at_final;

  always_comb begin
    count_next      = count;
    discarding_next = discarding;
    port_bank_next  = port_bank;
    if (in_dwell) begin
      count_next = (early_last | final_sample) ? 8'd0 : count + 8'd1;
    end
    if (final_sample) begin
      discarding_next = ~port_last;
      port_bank_next  = ~port_bank;
    end
    if (in_run) begin
      count_next      = port_last ? 8'd0 : count + 8'd1;
      discarding_next = ~port_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 8'd0;
      discarding <= 1'b0;
      port_bank  <= 1'b0;
    end else begin
      count      <= count_next;
      discarding <= discarding_next;
      port_bank  <= port_bank_next;
    end
  end

  // Framing events leave in the cycle after the handshake. The marker queue counts on that: it
  // holds the two markers that can still arrive once marker_room has fallen.
  assign dwell_commit    = final_sample;
  assign dwell_drop      = early_last | run_marker;
  assign framing_error   = early_last | (final_sample & ~port_last);

  // Snapshot the configuration in every cycle that can accept sample 0, so that the copy
  // taken is the one in force at the handshake, even if the working copy changes then.
  assign between_dwells = discarding_next | count_next == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_coef         <= COEF_IDENTITY;
      dwell_tag.spectrum <= '0;
    end else if (between_dwells) begin
      dwell_coef         <= working_coef;
      dwell_tag.spectrum <= working_spectrum;
    end
  end

  // capture the window code with sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_tag.window <= 2'd0;
    end else if (in_dwell & at_first) begin
      dwell_tag.window <= port_window;
    end
  end

  // skid buffer: head and second entry
  assign push = pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= (head_valid & ~pop) | second_valid | push;
      second_valid <= (head_valid & ~pop & push) | (second_valid & (~pop | push));
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      head_data  <= second_valid ? second_data : port_data;
      head_index <= second_valid ? second_index : count;
    end
    if (push & (second_valid | (head_valid & ~pop))) begin
      second_data  <= port_data;
      second_index <= count;
    end
  end

  assign smp_valid  = pop;
  assign smp_data   = head_data;
  assign smp_index  = head_index;
  assign front_wake = port_valid | head_valid;

  // Samples accepted in this and the next cycle must fit even if the front end takes none.
  // The occupancy counts what stays after this cycle, without this cycle's handshake.
  logic [1:0] occupancy;
  logic       room;

  assign occupancy = 2'(port_held) + 2'(head_valid & ~pop) + 2'(second_valid) + 2'(push);
  assign room      = {1'b0, occupancy} + {2'b00, s_ready} <= 3'd2;

  // A sample 0 accepted in the next cycle is written to its bank at least seven cycles later,
  // and bank_ready says whether the bank's last read comes before that. The framing state after
  // this cycle has not yet seen the sample taken in this cycle. The next sample is a sample 0
  // when none is taken and the dwell waits for its first, when the sample taken ends a dwell
  // early or ends a discarded run, and, in the other bank, when it is sample 255 with s_last.
  // A port register that holds leaves no room, so s_ready falls then anyway.
  logic taken;
  logic taken_last;
  logic first_this_bank;
  logic first_other_bank;
  logic bank_blocked;

  assign taken            = s_valid & s_ready;
  assign taken_last       = taken & s_last;
  assign first_this_bank  = (~taken & ~discarding_next & count_next == 8'd0)
                          | (taken_last & (discarding_next | count_next != 8'd255));
  assign first_other_bank = taken_last & ~discarding_next & count_next == 8'd255;
  assign bank_blocked     = (first_this_bank & ~bank_ready[port_bank_next])
                          | (first_other_bank & ~bank_ready[~port_bank_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s_ready <= 1'b0;
    else        s_ready <= room & marker_room & ~bank_blocked;
  end

endmodule
