// Acacia-MPR multipath-resolving correlation refiner.
module acacia_mpr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [47:0] s_axis_tdata,
  input  logic [6:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  mpr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  mpr_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  // INPUT QUEUE
  logic        shape_valid;
  logic [6:0]  shape_channel;
  logic        load_start;
  logic        load_valid;
  logic [3:0]  load_group;
  logic [95:0] load_taps;
  logic [4:0]  queued_count;
  logic [15:0] drop_count;

  mpr_input_queue u_input_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .shape_valid   (shape_valid),
    .shape_channel (shape_channel),
    .load_start    (load_start),
    .load_valid    (load_valid),
    .load_group    (load_group),
    .load_taps     (load_taps),
    .queued_count  (queued_count),
    .drop_count    (drop_count)
  );

  // REGISTERS
  logic         enable;
  logic [6:0]   chan_index;
  logic [3:0]   chan_type;
  logic [15:0]  chan_threshold;
  logic         engine_busy;
  logic         tpl_write;
  logic [3:0]   tpl_type;
  logic [4:0]   tpl_word;
  logic [127:0] tpl_data;

  mpr_apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .enable         (enable),
    .chan_index     (chan_index),
    .chan_type      (chan_type),
    .chan_threshold (chan_threshold),
    .engine_busy    (engine_busy),
    .queued_count   (queued_count),
    .drop_count     (drop_count),
    .tpl_write      (tpl_write),
    .tpl_type       (tpl_type),
    .tpl_word       (tpl_word),
    .tpl_data       (tpl_data)
  );

  // SEQUENCER
  logic [3:0]  signal_type;
  logic        scan_valid;
  logic [5:0]  scan_tap;
  logic [7:0]  scan_delay;
  logic [5:0]  address_tap;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic        tap_first_pass;
  logic        peak_done;
  logic [49:0] peak_power;
  logic [7:0]  peak_delay;
  logic [25:0] peak_i;
  logic [25:0] peak_q;
  logic [20:0] peak_energy;
  logic        update_start;
  logic        amplitude_valid;
  logic [15:0] amplitude_i;
  logic [15:0] amplitude_q;
  logic        amplitude_saturated;
  logic        update_saturated;

  mpr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (enable),
    .engine_busy         (engine_busy),
    .chan_index          (chan_index),
    .chan_type           (chan_type),
    .chan_threshold      (chan_threshold),
    .shape_valid         (shape_valid),
    .shape_channel       (shape_channel),
    .load_start          (load_start),
    .load_valid          (load_valid),
    .signal_type         (signal_type),
    .scan_valid          (scan_valid),
    .scan_tap            (scan_tap),
    .scan_delay          (scan_delay),
    .address_tap         (address_tap),
    .tap_valid           (tap_valid),
    .tap_first           (tap_first),
    .tap_last            (tap_last),
    .tap_first_pass      (tap_first_pass),
    .peak_done           (peak_done),
    .peak_power          (peak_power),
    .peak_delay          (peak_delay),
    .update_start        (update_start),
    .amplitude_valid     (amplitude_valid),
    .amplitude_i         (amplitude_i),
    .amplitude_q         (amplitude_q),
    .amplitude_saturated (amplitude_saturated),
    .update_saturated    (update_saturated),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tlast        (m_axis_tlast)
  );

  // TEMPLATE STORE
  logic [8*LANES-1:0] lane_samples;
  logic               update_shift;
  logic [31:0]        update_samples;

  mpr_template_store #(
    .LANES (LANES)
  ) u_template_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tpl_write      (tpl_write),
    .tpl_type       (tpl_type),
    .tpl_word       (tpl_word),
    .tpl_data       (tpl_data),
    .signal_type    (signal_type),
    .scan_valid     (scan_valid),
    .scan_tap       (scan_tap),
    .scan_delay     (scan_delay),
    .lane_samples   (lane_samples),
    .fetch_start    (update_start),
    .peak_delay     (peak_delay),
    .update_shift   (update_shift),
    .update_samples (update_samples)
  );

  // RESIDUAL FILE
  logic                 write_enable;
  logic [3:0]           write_group;
  logic [95:0]          write_data;
  logic [24*LANES-1:0]  broadcast;
  logic [3:0]           residual_group;
  logic [95:0]          residual_taps;

  mpr_residual_rf #(
    .LANES (LANES)
  ) u_residual_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_group  (write_group),
    .write_data   (write_data),
    .update_start (update_start),
    .read_enable  (tap_valid),
    .read_tap     (address_tap),
    .broadcast    (broadcast),
    .update_group (residual_group),
    .update_taps  (residual_taps)
  );

  // LANE ARRAY
  logic        snapshot_ready;
  logic        snapshot_first_pass;
  logic [72:0] snapshot_a;
  logic [72:0] snapshot_b;

  mpr_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tap_valid           (tap_valid),
    .tap_first           (tap_first),
    .tap_last            (tap_last),
    .tap_first_pass      (tap_first_pass),
    .lane_samples        (lane_samples),
    .broadcast           (broadcast),
    .snapshot_ready      (snapshot_ready),
    .snapshot_first_pass (snapshot_first_pass),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b)
  );

  // PEAK SEARCH
  mpr_peak_search #(
    .LANES (LANES)
  ) u_peak_search (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .snapshot_ready      (snapshot_ready),
    .snapshot_first_pass (snapshot_first_pass),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b),
    .peak_done           (peak_done),
    .peak_power          (peak_power),
    .peak_delay          (peak_delay),
    .peak_i              (peak_i),
    .peak_q              (peak_q),
    .peak_energy         (peak_energy)
  );

  // SCALE AND SUBTRACT
  mpr_scale_subtract u_scale_subtract (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .peak_done           (peak_done),
    .peak_i              (peak_i),
    .peak_q              (peak_q),
    .peak_energy         (peak_energy),
    .amplitude_valid     (amplitude_valid),
    .amplitude_i         (amplitude_i),
    .amplitude_q         (amplitude_q),
    .amplitude_saturated (amplitude_saturated),
    .update_start        (update_start),
    .update_shift        (update_shift),
    .update_samples      (update_samples),
    .residual_group      (residual_group),
    .residual_taps       (residual_taps),
    .update_saturated    (update_saturated),
    .load_valid          (load_valid),
    .load_group          (load_group),
    .load_taps           (load_taps),
    .write_enable        (write_enable),
    .write_group         (write_group),
    .write_data          (write_data)
  );

  // SCAN
  assign scan_out = 16'b0;

endmodule
