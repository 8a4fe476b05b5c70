// Recife-SME top level
module recife_sme
  import recife_pkg::*;
#(
  parameter int WHITEN_MULTIPLIERS = 5
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // sample stream
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [31:0] s_data,
  input  logic        s_last,
  input  logic [1:0]  s_window,

  // moment stream
  output logic        m_valid,
  input  logic        m_ready,
  output logic [63:0] m_data,

  // APB3 slave
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n)
  );

  // gated clocks and their enables
  logic front_clk;
  logic fft_clk;
  logic spectrum_clk;
  logic apb_register_clk;
  logic front_clock_on;
  logic front_wake;
  logic front_busy;
  logic fft_wake;
  logic fft_busy;
  logic spectrum_busy;
  logic whitener_busy;
  logic corner_turn_busy;
  logic window_busy;
  logic periodogram_busy;
  logic moment_busy;

  assign front_busy    = whitener_busy | corner_turn_busy | window_busy;
  assign spectrum_busy = periodogram_busy | moment_busy;

  clock_control u_clock_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (scan_en),
    .front_wake       (front_wake),
    .front_busy       (front_busy),
    .fft_wake         (fft_wake),
    .fft_busy         (fft_busy),
    .spectrum_busy    (spectrum_busy),
    .apb_psel         (apb_psel),
    .front_clock_on   (front_clock_on),
    .front_clk        (front_clk),
    .fft_clk          (fft_clk),
    .spectrum_clk     (spectrum_clk),
    .apb_register_clk (apb_register_clk)
  );

  // configuration and status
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
  logic          between_dwells;
  logic          framing_error;
  logic          word_sent;
  logic          marker_sent;

  apb_regs u_apb_regs (
    .apb_pclk          (apb_pclk),
    .register_clk      (apb_register_clk),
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

  config_core u_config (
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

  // sample port
  logic [1:0]  bank_ready;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic [7:0]  smp_index;
  coef_set_t   dwell_coef;
  dwell_tag_t  dwell_tag;
  logic        marker_room;
  logic        dwell_commit;
  logic        dwell_drop;

  sample_in u_sample_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // front end on the front clock
  logic          wht_valid;
  logic [31:0]   wht_data;
  logic [7:0]    wht_index;
  logic          psd_open;
  spectrum_cfg_t gate_spectrum_cfg;
  logic          ct_valid;
  logic [31:0]   ct_data;
  logic [5:0]    ct_pulse;
  logic [1:0]    ct_sub;
  logic [1:0]    ct_window;
  logic          win_valid;
  logic [31:0]   win_data;
  logic          win_frame_first;
  logic [1:0]    win_sub;

  whitener #(
    .WHITEN_MULTIPLIERS (WHITEN_MULTIPLIERS)
  ) u_whitener (
    .clk        (front_clk),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index),
    .dwell_coef (dwell_coef),
    .wht_valid  (wht_valid),
    .wht_data   (wht_data),
    .wht_index  (wht_index),
    .busy       (whitener_busy)
  );

  corner_turn u_corner_turn (
    .clk               (front_clk),
    .rst_n             (core_rst_n),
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
    .busy              (corner_turn_busy)
  );

  window u_window (
    .clk             (front_clk),
    .rst_n           (core_rst_n),
    .ct_valid        (ct_valid),
    .ct_data         (ct_data),
    .ct_pulse        (ct_pulse),
    .ct_sub          (ct_sub),
    .ct_window       (ct_window),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .win_frame_first (win_frame_first),
    .win_sub         (win_sub),
    .busy            (window_busy),
    .fft_wake        (fft_wake)
  );

  // FFT on its own clock
  logic        fft_valid;
  logic [19:0] fft_re;
  logic [19:0] fft_im;
  logic [5:0]  fft_bin;
  logic [1:0]  fft_sub;

  fft64 u_fft (
    .clk            (fft_clk),
    .rst_n          (core_rst_n),
    .in_valid       (win_valid),
    .in_data        (win_data),
    .in_frame_first (win_frame_first),
    .in_sub         (win_sub),
    .out_valid      (fft_valid),
    .out_re         (fft_re),
    .out_im         (fft_im),
    .out_bin        (fft_bin),
    .out_sub        (fft_sub),
    .busy           (fft_busy)
  );

  // spectrum units on the spectrum clock
  logic          bank_done;
  logic [5:0]    bank_peak;
  spectrum_cfg_t bank_cfg;
  logic          bank_release;
  logic          bank_read_enable;
  logic [5:0]    bank_read_address;
  logic [31:0]   bank_read_data;
  logic          result_valid;
  logic [63:0]   result_data;
  logic          result_ready;

  periodogram u_periodogram (
    .clk               (spectrum_clk),
    .rst_n             (core_rst_n),
    .fft_valid         (fft_valid),
    .fft_re            (fft_re),
    .fft_im            (fft_im),
    .fft_bin           (fft_bin),
    .fft_sub           (fft_sub),
    .gate_spectrum_cfg (gate_spectrum_cfg),
    .psd_open          (psd_open),
    .busy              (periodogram_busy),
    .bank_done         (bank_done),
    .bank_peak         (bank_peak),
    .bank_cfg          (bank_cfg),
    .bank_release      (bank_release),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data)
  );

  moment u_moment (
    .clk               (spectrum_clk),
    .rst_n             (core_rst_n),
    .bank_done         (bank_done),
    .bank_peak         (bank_peak),
    .bank_cfg          (bank_cfg),
    .bank_release      (bank_release),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_ready      (result_ready),
    .busy              (moment_busy)
  );

  // moment port on the free-running clock
  moment_stream u_moment_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .dwell_commit (dwell_commit),
    .dwell_drop   (dwell_drop),
    .marker_room  (marker_room),
    .m_valid      (m_valid),
    .m_data       (m_data),
    .m_ready      (m_ready),
    .word_sent    (word_sent),
    .marker_sent  (marker_sent)
  );

  // Scan chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = 8'h00;

endmodule
