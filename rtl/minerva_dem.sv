// Minerva-DEM top level: equalizer and soft demapper between the sample port and the LLR port.
module minerva_dem
  import minerva_pkg::*;
#(
  parameter int MAC_LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  // WEST: SAMPLE PORT
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic [3:0]  sample_gain,
  input  logic        sample_valid,
  input  logic        sample_burst_start,

  // EAST: LLR PORT AND LINK CONTROL
  output logic [29:0] llr_data,
  output logic [1:0]  llr_mod,
  output logic        llr_valid,
  input  logic        llr_ready,
  input  logic        link_enable,
  input  logic        link_abort,

  // NORTH: REGISTER RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // SOUTH: SCAN
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int REPLAY_INTERVAL = (16 + MAC_LANES - 1) / MAC_LANES;

  // Scan chains are stitched after placement; the outputs stay low until then.
  assign scan_out = 8'd0;

  // CLOCKS
  logic clk_on_west;
  logic clk_on_east;
  logic clk_acquire;
  logic clk_symbol_buffer;
  logic clk_eq_west;
  logic clk_eq_east;
  logic clk_demap;
  logic clk_llr_buffer;
  logic clk_registers;
  logic clk_ring_root;

  logic enable_acquire;
  logic enable_symbol_buffer;
  logic enable_eq_west;
  logic enable_eq_east;
  logic enable_demap;
  logic enable_llr_buffer;
  logic enable_registers;

  minerva_clock_control u_clock_control (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_enable          (scan_enable),
    .enable_acquire       (enable_acquire),
    .enable_symbol_buffer (enable_symbol_buffer),
    .enable_eq_west       (enable_eq_west),
    .enable_eq_east       (enable_eq_east),
    .enable_demap         (enable_demap),
    .enable_llr_buffer    (enable_llr_buffer),
    .enable_registers     (enable_registers),
    .clk_on_west          (clk_on_west),
    .clk_on_east          (clk_on_east),
    .clk_acquire          (clk_acquire),
    .clk_symbol_buffer    (clk_symbol_buffer),
    .clk_eq_west          (clk_eq_west),
    .clk_eq_east          (clk_eq_east),
    .clk_demap            (clk_demap),
    .clk_llr_buffer       (clk_llr_buffer),
    .clk_registers        (clk_registers),
    .clk_ring_root        (clk_ring_root)
  );

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;
  logic core_rst_ring_n;

  minerva_reset_sync u_core_reset (
    .clk       (clk_on_east),
    .async_n   (rst_core_n),
    .scan_mode (scan_mode),
    .sync_n    (core_rst_n)
  );

  minerva_reset_sync u_ring_reset (
    .clk       (clk_ring_root),
    .async_n   (rst_ring_n),
    .scan_mode (scan_mode),
    .sync_n    (ring_rst_n)
  );

  // The ring node sees the core reset through its own synchronizer.
  minerva_reset_sync u_core_reset_in_ring (
    .clk       (clk_ring_root),
    .async_n   (rst_core_n),
    .scan_mode (scan_mode),
    .sync_n    (core_rst_ring_n)
  );

  // REGISTER RING
  logic       ring_request;
  logic       ring_write;
  logic [6:0] ring_address;
  logic [7:0] ring_write_data;
  logic       ring_acknowledge;
  logic [7:0] ring_read_data;

  minerva_ring_node u_ring_node (
    .clk             (clk_ring_root),
    .rst_n           (ring_rst_n),
    .core_rst_n      (core_rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .write           (ring_write),
    .address         (ring_address),
    .write_data      (ring_write_data),
    .acknowledge     (ring_acknowledge),
    .read_data       (ring_read_data)
  );

  // CONFIGURATION AND STATUS
  logic                                  burst_start;
  logic [1:0]                            modulation;
  logic [7:0]                            train_length;
  logic [2:0]                            train_passes;
  logic [7:0]                            timing_threshold;
  logic [3:0]                            mu_ffe;
  logic [3:0]                            mu_dfe;
  logic [3:0]                            phase_kp;
  logic [3:0]                            phase_ki;
  logic [7:0]                            llr_scale;
  logic [FFE_TAPS*2*PRESET_BITS-1:0]     ffe_preset;
  logic [DFE_TAPS*2*PRESET_BITS-1:0]     dfe_preset;
  logic [7:0]                            status;
  logic [PHASE_BITS-1:0]                 cfo;

  minerva_registers u_registers (
    .clk_on           (clk_on_east),
    .clk_bank         (clk_registers),
    .rst_n            (core_rst_n),
    .request          (ring_request),
    .write            (ring_write),
    .address          (ring_address),
    .write_data       (ring_write_data),
    .acknowledge      (ring_acknowledge),
    .read_data        (ring_read_data),
    .bank_enable      (enable_registers),
    .burst_start      (burst_start),
    .modulation       (modulation),
    .train_length     (train_length),
    .train_passes     (train_passes),
    .timing_threshold (timing_threshold),
    .mu_ffe           (mu_ffe),
    .mu_dfe           (mu_dfe),
    .phase_kp         (phase_kp),
    .phase_ki         (phase_ki),
    .llr_scale        (llr_scale),
    .ffe_preset       (ffe_preset),
    .dfe_preset       (dfe_preset),
    .status           (status),
    .cfo              (cfo)
  );

  // SAMPLE PORT
  logic [23:0] held_sample;
  logic        held_valid;
  logic        held_toggle;
  logic        held_burst_start;
  logic        pair_start;
  logic        pair_stop;
  logic [47:0] pair_word;
  logic        pair_strobe;

  minerva_sample_in u_sample_in (
    .clk                (clk_on_west),
    .rst_n              (core_rst_n),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_gain        (sample_gain),
    .sample_valid       (sample_valid),
    .sample_burst_start (sample_burst_start),
    .held_sample        (held_sample),
    .held_valid         (held_valid),
    .held_toggle        (held_toggle),
    .held_burst_start   (held_burst_start),
    .pair_start         (pair_start),
    .pair_stop          (pair_stop),
    .pair_word          (pair_word),
    .pair_strobe        (pair_strobe)
  );

  // ACQUISITION
  logic acquire_start;
  logic timing_found;
  logic acquire_timeout;

  minerva_acquire u_acquire (
    .clk              (clk_acquire),
    .rst_n            (core_rst_n),
    .start            (acquire_start),
    .held_sample      (held_sample),
    .held_toggle      (held_toggle),
    .timing_threshold (timing_threshold),
    .timing_found     (timing_found),
    .timeout          (acquire_timeout),
    .cfo              (cfo)
  );

  // BURST CONTROL
  logic              pipeline_clear;
  logic              load_presets;
  logic              read_request;
  logic              read_restart;
  symbol_tag_t       read_tag;
  logic [10:0]       symbols_waiting;
  logic              capture_overflow;
  logic              capture_enable;
  logic [9:0]        llr_free;

  minerva_burst_control #(
    .REPLAY_INTERVAL (REPLAY_INTERVAL)
  ) u_burst_control (
    .clk                  (clk_on_east),
    .rst_n                (core_rst_n),
    .link_enable          (link_enable),
    .link_abort           (link_abort),
    .held_valid           (held_valid),
    .held_burst_start     (held_burst_start),
    .pair_strobe          (pair_strobe),
    .timing_found         (timing_found),
    .acquire_timeout      (acquire_timeout),
    .train_length         (train_length),
    .train_passes         (train_passes),
    .symbols_waiting      (symbols_waiting),
    .capture_overflow     (capture_overflow),
    .llr_free             (llr_free),
    .burst_start          (burst_start),
    .acquire_start        (acquire_start),
    .pair_start           (pair_start),
    .pair_stop            (pair_stop),
    .capture_enable       (capture_enable),
    .read_request         (read_request),
    .read_restart         (read_restart),
    .read_tag             (read_tag),
    .pipeline_clear       (pipeline_clear),
    .load_presets         (load_presets),
    .enable_acquire       (enable_acquire),
    .enable_symbol_buffer (enable_symbol_buffer),
    .enable_eq_west       (enable_eq_west),
    .enable_eq_east       (enable_eq_east),
    .enable_demap         (enable_demap),
    .enable_llr_buffer    (enable_llr_buffer),
    .status               (status)
  );

  // SYMBOL BUFFER
  logic [47:0] symbol_data;
  symbol_tag_t symbol_tag;

  minerva_symbol_buffer u_symbol_buffer (
    .clk             (clk_symbol_buffer),
    .rst_n           (core_rst_n),
    .clear           (burst_start),
    .capture_enable  (capture_enable),
    .write_strobe    (pair_strobe),
    .write_data      (pair_word),
    .read_request    (read_request),
    .read_restart    (read_restart),
    .read_tag        (read_tag),
    .pipeline_clear  (pipeline_clear),
    .read_data       (symbol_data),
    .read_data_tag   (symbol_tag),
    .symbols_waiting (symbols_waiting),
    .overflow        (capture_overflow)
  );

  // DEROTATOR
  logic [X_BITS-1:0]           x_first_i;
  logic [X_BITS-1:0]           x_first_q;
  logic [X_BITS-1:0]           x_second_i;
  logic [X_BITS-1:0]           x_second_q;
  symbol_tag_t                 x_tag;
  logic [PHASE_ERROR_BITS-1:0] phase_error;
  logic                        phase_error_valid;

  minerva_derotate u_derotate (
    .clk               (clk_eq_west),
    .rst_n             (core_rst_n),
    .load              (load_presets),
    .pipeline_clear    (pipeline_clear),
    .symbol_data       (symbol_data),
    .symbol_tag        (symbol_tag),
    .cfo               (cfo),
    .phase_kp          (phase_kp),
    .phase_ki          (phase_ki),
    .phase_error       (phase_error),
    .phase_error_valid (phase_error_valid),
    .x_first_i         (x_first_i),
    .x_first_q         (x_first_q),
    .x_second_i        (x_second_i),
    .x_second_q        (x_second_q),
    .x_tag             (x_tag)
  );

  // EQUALIZER
  logic [Z_BITS-1:0] slicer_i;
  logic [Z_BITS-1:0] slicer_q;
  symbol_tag_t       slicer_tag;

  minerva_equalize #(
    .MAC_LANES (MAC_LANES)
  ) u_equalize (
    .clk_west          (clk_eq_west),
    .clk_east          (clk_eq_east),
    .rst_n             (core_rst_n),
    .load_presets      (load_presets),
    .ffe_preset        (ffe_preset),
    .dfe_preset        (dfe_preset),
    .pipeline_clear    (pipeline_clear),
    .modulation        (modulation),
    .mu_ffe            (mu_ffe),
    .mu_dfe            (mu_dfe),
    .x_first_i         (x_first_i),
    .x_first_q         (x_first_q),
    .x_second_i        (x_second_i),
    .x_second_q        (x_second_q),
    .x_tag             (x_tag),
    .slicer_i          (slicer_i),
    .slicer_q          (slicer_q),
    .slicer_tag        (slicer_tag),
    .phase_error       (phase_error),
    .phase_error_valid (phase_error_valid)
  );

  // DEMAPPER
  logic [LLR_WORD_BITS-1:0] llr_word;
  logic                     llr_word_valid;

  minerva_demap u_demap (
    .clk            (clk_demap),
    .rst_n          (core_rst_n),
    .pipeline_clear (pipeline_clear),
    .modulation     (modulation),
    .llr_scale      (llr_scale),
    .slicer_i       (slicer_i),
    .slicer_q       (slicer_q),
    .slicer_tag     (slicer_tag),
    .llr_word       (llr_word),
    .llr_word_valid (llr_word_valid)
  );

  // LLR BUFFER AND EAST PORT
  logic        llr_read_request;
  logic        llr_read_accept;
  logic [31:0] llr_read_word;
  logic        llr_read_valid;

  minerva_llr_buffer u_llr_buffer (
    .clk            (clk_llr_buffer),
    .rst_n          (core_rst_n),
    .flush          (pipeline_clear),
    .write          (llr_word_valid),
    .write_word     ({modulation, llr_word}),
    .read_request   (llr_read_request),
    .read_accept    (llr_read_accept),
    .read_word      (llr_read_word),
    .read_valid     (llr_read_valid),
    .free_entries   (llr_free)
  );

  minerva_east_port u_east_port (
    .clk            (clk_on_east),
    .rst_n          (core_rst_n),
    .flush          (pipeline_clear),
    .read_request   (llr_read_request),
    .read_accept    (llr_read_accept),
    .read_word      (llr_read_word),
    .read_valid     (llr_read_valid),
    .llr_data       (llr_data),
    .llr_mod        (llr_mod),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready)
  );

endmodule
