// Working configuration and status, core side
module config_core
  import recife_pkg::*;
(
  // free-running core clock and synchronized core reset
  input  logic          clk,
  input  logic          rst_n,

  // synchronized APB reset, from the apb_pclk domain
  input  logic          apb_rst_n,

  // next configuration from the APB registers
  input  coef_set_t     next_coef,
  input  spectrum_cfg_t next_spectrum,

  // apply handshake, core half
  input  logic          apply_request,
  output logic          apply_acknowledge,

  // working configuration
  input  logic          between_dwells,
  output coef_set_t     working_coef,
  output spectrum_cfg_t working_spectrum,

  // status sources
  input  logic          word_sent,
  input  logic          marker_sent,
  input  logic          framing_error,

  // status toward the APB side
  output logic [0:0]    event_request,
  input  logic [0:0]    event_acknowledge,
  input  logic          count_request,
  output logic          count_acknowledge,
  output logic [31:0]   count_snapshot
);

  logic          request_seen;
  logic          staged;
  logic [1:0]    settle_count;
  logic          discard;
  logic          stage;
  logic          commit;
  coef_set_t     staging_coef;
  spectrum_cfg_t staging_spectrum;

  logic          apb_running;
  logic [0:0]    event_pulse;
  logic [0:0]    event_waiting;
  logic [0:0]    event_seen;
  logic [0:0]    event_launch;

  logic          count_seen;
  logic [15:0]   words;
  logic [15:0]   markers;

  // synchronize the apply request
  sync_cell request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apply_request),
    .sync_out (request_seen)
  );

  // A copy is staged as soon as the request arrives and committed no earlier than the third
  // edge after it. An APB reset clears the request at once, so a reset that may have corrupted
  // the staged copy has reached request_seen by then and the copy is discarded.
  assign discard = ~request_seen;
  assign stage   = request_seen & ~staged & ~apply_acknowledge;
  assign commit  = staged & (settle_count == 2'd2) & between_dwells & request_seen;

  // stage the APB registers
  always_ff @(posedge clk) begin
    if (stage) begin
      staging_coef     <= next_coef;
      staging_spectrum <= next_spectrum;
    end
  end

  // track the staged copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged       <= 1'b0;
      settle_count <= 2'd0;
    end else if (stage) begin
      staged       <= 1'b1;
      settle_count <= 2'd0;
    end else if (commit | discard) begin
      staged       <= 1'b0;
      settle_count <= 2'd0;
    end else if (staged & (settle_count != 2'd2)) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // acknowledge a commit until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_acknowledge <= 1'b0;
    end else if (discard) begin
      apply_acknowledge <= 1'b0;
    end else if (commit) begin
      apply_acknowledge <= 1'b1;
    end
  end

  // commit to the working copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working_coef     <= COEF_IDENTITY;
      working_spectrum <= '0;
    end else if (commit) begin
      working_coef     <= staging_coef;
      working_spectrum <= staging_spectrum;
    end
  end

  // synchronize the APB reset state and the status acknowledges
  sync_cell apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_running)
  );

  for (genvar i = 0; i < 1; i++) begin : event_crossing
    sync_cell event_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (event_acknowledge[i]),
      .sync_out (event_seen[i])
    );
  end

  sync_cell count_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (count_request),
    .sync_out (count_seen)
  );

  // Send status events by four-phase handshake. Events are dropped while the APB side is in
  // reset, so none from before an APB reset reaches the cleared sticky bit.
  assign event_pulse  = framing_error;
  assign event_launch = event_waiting & ~event_request & ~event_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_waiting <= 1'b0;
      event_request <= 1'b0;
    end else if (!apb_running) begin
      event_waiting <= 1'b0;
      event_request <= 1'b0;
    end else begin
      event_waiting <= (event_waiting & ~event_launch) | event_pulse;
      event_request <= (event_request & ~event_seen) | event_launch;
    end
  end

  // count words and markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words   <= 16'd0;
      markers <= 16'd0;
    end else begin
      words   <= words + {15'd0, word_sent};
      markers <= markers + {15'd0, marker_sent};
    end
  end

  // snapshot both counts in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_acknowledge <= 1'b0;
    end else begin
      count_acknowledge <= count_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (count_seen & ~count_acknowledge) begin
      count_snapshot <= {markers, words};
    end
  end

endmodule
