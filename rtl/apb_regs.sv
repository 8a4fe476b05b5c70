// APB register file
module apb_regs
  import recife_pkg::*;
(
  // free-running and gated APB clocks, synchronized APB reset
  input  logic          apb_pclk,
  input  logic          register_clk,
  input  logic          rst_n,

  // APB3 slave
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // next configuration, held while an apply is pending
  output coef_set_t     next_coef,
  output spectrum_cfg_t next_spectrum,

  // apply handshake, APB half
  output logic          apply_request,
  input  logic          apply_acknowledge,

  // synchronized core reset, from the clk domain
  input  logic          core_rst_n,

  // status events: 0 framing error
  input  logic [0:0]    event_request,
  output logic [0:0]    event_acknowledge,

  // counter snapshot handshake
  output logic          count_request,
  input  logic          count_acknowledge,
  input  logic [31:0]   count_snapshot
);

  localparam logic [31:0] BLOCK_ID = 32'h534D_4501;
  localparam logic [7:0]  RELEASE  = 8'h13;

  logic        acknowledge_seen;
  logic        core_running;
  logic        core_in_reset;
  logic        apply_pending;
  logic [0:0]  event_seen;
  logic [0:0]  event_set;
  logic [0:0]  event_clear;
  logic [0:0]  sticky;
  logic        count_seen;
  logic [31:0] counts;

  logic        started;
  logic        respond;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [9:0]  word_index;
  logic        aligned;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_counts;
  logic        select_coef;
  logic        select_notch;
  logic        select_noise;
  logic        select_revision;
  logic [7:0]  revision;
  logic [3:0]  coef_index;
  logic        mapped;
  logic        config_select;
  logic        apply_write;
  logic        write_error;
  logic        transfer_error;
  logic        write_accepted;
  logic        apply_accepted;
  logic [31:0] read_value;

  logic [COEF_WIDTH-1:0] coef [COEF_COUNT];
  logic                  notch_on;
  logic [2:0]            notch_half;
  logic [31:0]           noise;

  // synchronize the clk-domain handshakes
  sync_cell acknowledge_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (apply_acknowledge),
    .sync_out (acknowledge_seen)
  );

  sync_cell count_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (count_acknowledge),
    .sync_out (count_seen)
  );

  for (genvar i = 0; i < 1; i++) begin : event_crossing
    sync_cell event_sync (
      .clk      (apb_pclk),
      .rst_n    (rst_n),
      .async_in (event_request[i]),
      .sync_out (event_seen[i])
    );
  end

  // The core reset state is tracked across APB resets, so the first access after an APB reset
  // already sees whether the core is in reset. Its synchronizer is therefore not reset.
  sync_cell core_reset_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  assign core_in_reset = ~core_running;
  assign apply_pending = apply_request | acknowledge_seen;

  // Register the bus on every edge of the gated clock, which runs only while apb_psel is high, so
  // that each input reaches a flip-flop directly. The transfer is decoded in its first access cycle
  // and answered in the second: one wait state.
  always_ff @(posedge register_clk) begin
    request_address <= apb_paddr;
    request_write   <= apb_pwrite;
    request_data    <= apb_pwdata;
  end

  // A transfer whose setup phase fell in the reset release is still waiting in its access phase
  // and starts from there.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= ~apb_penable | (~apb_pready & ~started);
    end
  end

  assign respond = started & ~apb_pready;

  // release number, set by metal
  metal_revision #(.WIDTH(8), .VALUE(RELEASE)) u_revision (
    .value (revision)
  );

  // decode the address
  assign word_index     = request_address[11:2];
  assign aligned        = request_address[1:0] == 2'b00;
  assign select_id      = aligned & (word_index == 10'd0);
  assign select_control = aligned & (word_index == 10'd1);
  assign select_status  = aligned & (word_index == 10'd2);
  assign select_counts  = aligned & (word_index == 10'd3);
  assign select_coef    = aligned & (word_index >= 10'd4) & (word_index <= 10'd13);
  assign select_notch   = aligned & (word_index == 10'd16);
  assign select_noise   = aligned & (word_index == 10'd17);
  assign select_revision = aligned & (word_index == 10'd20);
  assign coef_index     = word_index[3:0] - 4'd4;

  assign mapped = select_id | select_control | select_status | select_counts
                | select_coef | select_notch | select_noise | select_revision;

  // classify errors
  assign config_select  = select_coef | select_notch | select_noise;
  assign apply_write    = select_control & request_data[0];
  assign write_error    = select_id
                        | select_counts
                        | select_revision
                        | (config_select & apply_pending)
                        | (apply_write & (apply_pending | core_in_reset));
  assign transfer_error = ~mapped | (request_write & write_error);
  assign write_accepted = respond & request_write & ~transfer_error;
  assign apply_accepted = write_accepted & apply_write;

  // select read data
  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = BLOCK_ID;
    end
    if (select_control) begin
      read_value[0] = apply_pending;
    end
    if (select_status) begin
      read_value[3:0] = {core_in_reset, 1'b0, sticky, apply_pending};
    end
    if (select_counts) begin
      read_value = counts;
    end
    if (select_coef) begin
      read_value[COEF_WIDTH-1:0] = coef[coef_index];
    end
    if (select_notch) begin
      read_value[8]   = notch_on;
      read_value[2:0] = notch_half;
    end
    if (select_noise) begin
      read_value = noise;
    end
    if (select_revision) begin
      read_value[7:0] = revision;
    end
  end

  // respond in the second access cycle
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond & transfer_error;
      if (respond & ~request_write) begin
        apb_prdata <= read_value;
      end
    end
  end

  // write configuration registers
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COEF_COUNT; i++) begin
        coef[i] <= COEF_IDENTITY[i*COEF_WIDTH +: COEF_WIDTH];
      end
      notch_on   <= 1'b0;
      notch_half <= 3'd0;
      noise      <= 32'd0;
    end else if (write_accepted) begin
      if (select_coef) begin
        coef[coef_index] <= request_data[COEF_WIDTH-1:0];
      end
      if (select_notch) begin
        notch_on   <= request_data[8];
        notch_half <= request_data[2:0];
      end
      if (select_noise) begin
        noise <= request_data;
      end
    end
  end

  for (genvar i = 0; i < COEF_COUNT; i++) begin : coef_pack
    assign next_coef[i*COEF_WIDTH +: COEF_WIDTH] = coef[i];
  end

  assign next_spectrum.notch_on   = notch_on;
  assign next_spectrum.notch_half = notch_half;
  assign next_spectrum.noise      = noise;

  // raise the apply request, drop it on acknowledge or core reset
  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
    end else if (core_in_reset) begin
      apply_request <= 1'b0;
    end else if (apply_accepted) begin
      apply_request <= 1'b1;
    end else if (acknowledge_seen) begin
      apply_request <= 1'b0;
    end
  end

  // collect status events, setting wins over clearing
  assign event_set   = event_seen & ~event_acknowledge;
  assign event_clear = write_accepted & select_status & request_data[1];

  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      event_acknowledge <= 1'b0;
      sticky            <= 1'b0;
    end else begin
      event_acknowledge <= event_seen;
      sticky            <= (sticky & ~event_clear) | event_set;
    end
  end

  // copy counter snapshots
  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      count_request <= 1'b0;
      counts        <= 32'd0;
    end else begin
      count_request <= ~count_seen;
      if (core_in_reset) begin
        counts <= 32'd0;
      end else if (count_request & count_seen) begin
        counts <= count_snapshot;
      end
    end
  end

endmodule
