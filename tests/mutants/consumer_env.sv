// Two copies of the peak's consumers, the second fed another peak outside the cycle in which the peak is read.
module consumer_env #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [3:0]   chan_type,
  input  logic [15:0]  chan_threshold,
  input  logic         shape_valid,
  input  logic [6:0]   shape_channel,
  input  logic         load_valid,
  input  logic [3:0]   load_group,
  input  logic [95:0]  load_taps,
  input  logic         tpl_write,
  input  logic [3:0]   tpl_type,
  input  logic [4:0]   tpl_word,
  input  logic [127:0] tpl_data,
  input  logic         m_axis_tready,
  input  logic [95:0]  residual_taps,
  input  logic         peak_done,
  input  logic [49:0]  peak_power,
  input  logic [7:0]   peak_delay,
  input  logic [25:0]  peak_i,
  input  logic [25:0]  peak_q,
  input  logic [20:0]  peak_energy,
  input  logic [49:0]  other_power,
  input  logic [7:0]   other_delay,
  input  logic [25:0]  other_i,
  input  logic [25:0]  other_q,
  input  logic [20:0]  other_energy
);

  // PEAK INPUTS
  // The second copy sees the peak only at peak_done, the one cycle in which
  // the sequencer, the template store and the divider read it, as in
  // peak_search_env.
  logic [49:0] power [2];
  logic [7:0]  delay [2];
  logic [25:0] correlation_i [2];
  logic [25:0] correlation_q [2];
  logic [20:0] energy [2];

  assign power = '{peak_power, peak_done ? peak_power : other_power};
  assign delay = '{peak_delay, peak_done ? peak_delay : other_delay};
  assign correlation_i = '{peak_i, peak_done ? peak_i : other_i};
  assign correlation_q = '{peak_q, peak_done ? peak_q : other_q};
  assign energy = '{peak_energy, peak_done ? peak_energy : other_energy};

  logic         engine_busy [2];
  logic [6:0]   chan_index [2];
  logic         load_start [2];
  logic [3:0]   signal_type [2];
  logic         scan_valid [2];
  logic [5:0]   scan_tap [2];
  logic [7:0]   scan_delay [2];
  logic [5:0]   address_tap [2];
  logic         tap_valid [2];
  logic         tap_first [2];
  logic         tap_last [2];
  logic         tap_first_pass [2];
  logic         update_start [2];
  logic         amplitude_valid [2];
  logic [15:0]  amplitude_i [2];
  logic [15:0]  amplitude_q [2];
  logic         amplitude_saturated [2];
  logic         update_saturated [2];
  logic         m_axis_tvalid [2];
  logic [63:0]  m_axis_tdata [2];
  logic         m_axis_tlast [2];
  logic [8*LANES-1:0] lane_samples [2];
  logic         update_shift [2];
  logic [31:0]  update_samples [2];
  logic [3:0]   residual_group [2];
  logic         write_enable [2];
  logic [3:0]   write_group [2];
  logic [95:0]  write_data [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    mpr_sequencer #(.LANES (LANES)) u_sequencer (
      .clk (clk), .rst_n (rst_n), .enable (enable), .engine_busy (engine_busy[c]), .chan_index (chan_index[c]),
      .chan_type (chan_type), .chan_threshold (chan_threshold), .shape_valid (shape_valid),
      .shape_channel (shape_channel), .load_start (load_start[c]), .load_valid (load_valid),
      .signal_type (signal_type[c]), .scan_valid (scan_valid[c]), .scan_tap (scan_tap[c]),
      .scan_delay (scan_delay[c]), .address_tap (address_tap[c]), .tap_valid (tap_valid[c]),
      .tap_first (tap_first[c]), .tap_last (tap_last[c]), .tap_first_pass (tap_first_pass[c]),
      .peak_done (peak_done), .peak_power (power[c]), .peak_delay (delay[c]), .update_start (update_start[c]),
      .amplitude_valid (amplitude_valid[c]), .amplitude_i (amplitude_i[c]), .amplitude_q (amplitude_q[c]),
      .amplitude_saturated (amplitude_saturated[c]), .update_saturated (update_saturated[c]),
      .m_axis_tvalid (m_axis_tvalid[c]), .m_axis_tready (m_axis_tready), .m_axis_tdata (m_axis_tdata[c]),
      .m_axis_tlast (m_axis_tlast[c])
    );

    mpr_template_store #(.LANES (LANES)) u_template_store (
      .clk (clk), .rst_n (rst_n), .tpl_write (tpl_write), .tpl_type (tpl_type), .tpl_word (tpl_word),
      .tpl_data (tpl_data), .signal_type (signal_type[c]), .scan_valid (scan_valid[c]), .scan_tap (scan_tap[c]),
      .scan_delay (scan_delay[c]), .lane_samples (lane_samples[c]), .fetch_start (update_start[c]),
      .peak_delay (delay[c]), .update_shift (update_shift[c]), .update_samples (update_samples[c])
    );

    mpr_scale_subtract u_scale_subtract (
      .clk (clk), .rst_n (rst_n), .peak_done (peak_done), .peak_i (correlation_i[c]), .peak_q (correlation_q[c]),
      .peak_energy (energy[c]), .amplitude_valid (amplitude_valid[c]), .amplitude_i (amplitude_i[c]),
      .amplitude_q (amplitude_q[c]), .amplitude_saturated (amplitude_saturated[c]),
      .update_start (update_start[c]), .update_shift (update_shift[c]), .update_samples (update_samples[c]),
      .residual_group (residual_group[c]), .residual_taps (residual_taps), .update_saturated (update_saturated[c]),
      .load_valid (load_valid), .load_group (load_group), .load_taps (load_taps),
      .write_enable (write_enable[c]), .write_group (write_group[c]), .write_data (write_data[c])
    );
  end

  // RAM read data
  // Both copies read the same data, which holds while their RAM accesses
  // are equal, as asserted below.
  always_comb begin
    assume (g_copy[1].u_sequencer.u_result_buffer.rdata == g_copy[0].u_sequencer.u_result_buffer.rdata);
    assume (g_copy[1].u_template_store.g_sram[0].u_sram.rdata == g_copy[0].u_template_store.g_sram[0].u_sram.rdata);
    assume (g_copy[1].u_template_store.g_sram[1].u_sram.rdata == g_copy[0].u_template_store.g_sram[1].u_sram.rdata);
  end

  // OUTPUTS AND RAM ACCESSES
  // Write data of the residual file and of a RAM count only when written.
  always_comb begin
    assert (engine_busy[0] == engine_busy[1] && chan_index[0] == chan_index[1] && load_start[0] == load_start[1]);
    assert (signal_type[0] == signal_type[1] && scan_valid[0] == scan_valid[1] && scan_tap[0] == scan_tap[1]);
    assert (scan_delay[0] == scan_delay[1] && address_tap[0] == address_tap[1] && tap_valid[0] == tap_valid[1]);
    assert (tap_first[0] == tap_first[1] && tap_last[0] == tap_last[1] && tap_first_pass[0] == tap_first_pass[1]);
    assert (update_start[0] == update_start[1] && m_axis_tvalid[0] == m_axis_tvalid[1]);
    assert (m_axis_tdata[0] == m_axis_tdata[1] && m_axis_tlast[0] == m_axis_tlast[1]);
    assert (lane_samples[0] == lane_samples[1] && update_shift[0] == update_shift[1]);
    assert (update_samples[0] == update_samples[1] && residual_group[0] == residual_group[1]);
    assert (write_enable[0] == write_enable[1]);
    if (write_enable[0]) begin
      assert (write_group[0] == write_group[1] && write_data[0] == write_data[1]);
    end
    assert (amplitude_valid[0] == amplitude_valid[1] && update_saturated[0] == update_saturated[1]);
    assert (g_copy[0].u_sequencer.u_result_buffer.ce == g_copy[1].u_sequencer.u_result_buffer.ce);
    if (g_copy[0].u_sequencer.u_result_buffer.ce) begin
      assert (g_copy[0].u_sequencer.u_result_buffer.we == g_copy[1].u_sequencer.u_result_buffer.we);
      assert (g_copy[0].u_sequencer.u_result_buffer.addr == g_copy[1].u_sequencer.u_result_buffer.addr);
      if (g_copy[0].u_sequencer.u_result_buffer.we) begin
        assert (g_copy[0].u_sequencer.u_result_buffer.wdata == g_copy[1].u_sequencer.u_result_buffer.wdata);
      end
    end
    for (int s = 0; s < 2; s++) begin
      assert (g_copy[0].u_template_store.sram_ce[s] == g_copy[1].u_template_store.sram_ce[s]);
      if (g_copy[0].u_template_store.sram_ce[s]) begin
        assert (g_copy[0].u_template_store.sram_addr[s] == g_copy[1].u_template_store.sram_addr[s]);
        assert (g_copy[0].u_template_store.sram_we == g_copy[1].u_template_store.sram_we);
        if (g_copy[0].u_template_store.sram_we) begin
          assert (g_copy[0].u_template_store.sram_wdata == g_copy[1].u_template_store.sram_wdata);
        end
      end
    end
  end

`ifndef PROPERTY_ONLY
  // INDUCTION LEMMAS
  // Generated by tests/mutants/consumer_lemmas.py from the elaborated
  // harness, and written again by it after any change of the RTL. Every
  // register of the first copy but the result word matches the second's.
  always_comb begin
    assert (g_copy[0].u_scale_subtract.amplitude_i == g_copy[1].u_scale_subtract.amplitude_i);
    assert (g_copy[0].u_scale_subtract.amplitude_q == g_copy[1].u_scale_subtract.amplitude_q);
    assert (g_copy[0].u_scale_subtract.amplitude_saturated == g_copy[1].u_scale_subtract.amplitude_saturated);
    assert (g_copy[0].u_scale_subtract.amplitude_valid == g_copy[1].u_scale_subtract.amplitude_valid);
    assert (g_copy[0].u_scale_subtract.divide_dividend[0] == g_copy[1].u_scale_subtract.divide_dividend[0]);
    assert (g_copy[0].u_scale_subtract.divide_dividend[1] == g_copy[1].u_scale_subtract.divide_dividend[1]);
    assert (g_copy[0].u_scale_subtract.divide_energy == g_copy[1].u_scale_subtract.divide_energy);
    assert (g_copy[0].u_scale_subtract.divide_negative[0] == g_copy[1].u_scale_subtract.divide_negative[0]);
    assert (g_copy[0].u_scale_subtract.divide_negative[1] == g_copy[1].u_scale_subtract.divide_negative[1]);
    assert (g_copy[0].u_scale_subtract.divide_overflow[0] == g_copy[1].u_scale_subtract.divide_overflow[0]);
    assert (g_copy[0].u_scale_subtract.divide_overflow[1] == g_copy[1].u_scale_subtract.divide_overflow[1]);
    assert (g_copy[0].u_scale_subtract.divide_quotient[0] == g_copy[1].u_scale_subtract.divide_quotient[0]);
    assert (g_copy[0].u_scale_subtract.divide_quotient[1] == g_copy[1].u_scale_subtract.divide_quotient[1]);
    assert (g_copy[0].u_scale_subtract.divide_remainder[0] == g_copy[1].u_scale_subtract.divide_remainder[0]);
    assert (g_copy[0].u_scale_subtract.divide_remainder[1] == g_copy[1].u_scale_subtract.divide_remainder[1]);
    assert (g_copy[0].u_scale_subtract.divide_triple == g_copy[1].u_scale_subtract.divide_triple);
    assert (g_copy[0].u_scale_subtract.divide_zero == g_copy[1].u_scale_subtract.divide_zero);
    assert (g_copy[0].u_scale_subtract.division_count == g_copy[1].u_scale_subtract.division_count);
    assert (g_copy[0].u_scale_subtract.multiply_group == g_copy[1].u_scale_subtract.multiply_group);
    assert (g_copy[0].u_scale_subtract.multiply_valid == g_copy[1].u_scale_subtract.multiply_valid);
    assert (g_copy[0].u_scale_subtract.subtract_group == g_copy[1].u_scale_subtract.subtract_group);
    assert (g_copy[0].u_scale_subtract.subtract_valid == g_copy[1].u_scale_subtract.subtract_valid);
    assert (g_copy[0].u_scale_subtract.update_armed == g_copy[1].u_scale_subtract.update_armed);
    assert (g_copy[0].u_scale_subtract.update_product_i[0] == g_copy[1].u_scale_subtract.update_product_i[0]);
    assert (g_copy[0].u_scale_subtract.update_product_i[1] == g_copy[1].u_scale_subtract.update_product_i[1]);
    assert (g_copy[0].u_scale_subtract.update_product_i[2] == g_copy[1].u_scale_subtract.update_product_i[2]);
    assert (g_copy[0].u_scale_subtract.update_product_i[3] == g_copy[1].u_scale_subtract.update_product_i[3]);
    assert (g_copy[0].u_scale_subtract.update_product_q[0] == g_copy[1].u_scale_subtract.update_product_q[0]);
    assert (g_copy[0].u_scale_subtract.update_product_q[1] == g_copy[1].u_scale_subtract.update_product_q[1]);
    assert (g_copy[0].u_scale_subtract.update_product_q[2] == g_copy[1].u_scale_subtract.update_product_q[2]);
    assert (g_copy[0].u_scale_subtract.update_product_q[3] == g_copy[1].u_scale_subtract.update_product_q[3]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[0] == g_copy[1].u_scale_subtract.update_residual_q[0]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[1] == g_copy[1].u_scale_subtract.update_residual_q[1]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[2] == g_copy[1].u_scale_subtract.update_residual_q[2]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[3] == g_copy[1].u_scale_subtract.update_residual_q[3]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[4] == g_copy[1].u_scale_subtract.update_residual_q[4]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[5] == g_copy[1].u_scale_subtract.update_residual_q[5]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[6] == g_copy[1].u_scale_subtract.update_residual_q[6]);
    assert (g_copy[0].u_scale_subtract.update_residual_q[7] == g_copy[1].u_scale_subtract.update_residual_q[7]);
    assert (g_copy[0].u_scale_subtract.update_samples == g_copy[1].u_scale_subtract.update_samples);
    assert (g_copy[0].u_scale_subtract.update_saturated == g_copy[1].u_scale_subtract.update_saturated);
    assert (g_copy[0].u_sequencer.address_first_pass == g_copy[1].u_sequencer.address_first_pass);
    assert (g_copy[0].u_sequencer.address_tap == g_copy[1].u_sequencer.address_tap);
    assert (g_copy[0].u_sequencer.address_valid == g_copy[1].u_sequencer.address_valid);
    assert (g_copy[0].u_sequencer.amplitude_i == g_copy[1].u_sequencer.amplitude_i);
    assert (g_copy[0].u_sequencer.amplitude_q == g_copy[1].u_sequencer.amplitude_q);
    assert (g_copy[0].u_sequencer.amplitude_saturated == g_copy[1].u_sequencer.amplitude_saturated);
    assert (g_copy[0].u_sequencer.amplitude_valid == g_copy[1].u_sequencer.amplitude_valid);
    assert (g_copy[0].u_sequencer.buffer_count == g_copy[1].u_sequencer.buffer_count);
    assert (g_copy[0].u_sequencer.busy == g_copy[1].u_sequencer.busy);
    assert (g_copy[0].u_sequencer.channel == g_copy[1].u_sequencer.channel);
    assert (g_copy[0].u_sequencer.held_amplitude_i == g_copy[1].u_sequencer.held_amplitude_i);
    assert (g_copy[0].u_sequencer.held_amplitude_q == g_copy[1].u_sequencer.held_amplitude_q);
    assert (g_copy[0].u_sequencer.held_delay == g_copy[1].u_sequencer.held_delay);
    assert (g_copy[0].u_sequencer.held_path == g_copy[1].u_sequencer.held_path);
    assert (g_copy[0].u_sequencer.held_power == g_copy[1].u_sequencer.held_power);
    assert (g_copy[0].u_sequencer.held_saturated == g_copy[1].u_sequencer.held_saturated);
    assert (g_copy[0].u_sequencer.lookup_1 == g_copy[1].u_sequencer.lookup_1);
    assert (g_copy[0].u_sequencer.m_axis_tvalid == g_copy[1].u_sequencer.m_axis_tvalid);
    assert (g_copy[0].u_sequencer.pass == g_copy[1].u_sequencer.pass);
    assert (g_copy[0].u_sequencer.path == g_copy[1].u_sequencer.path);
    assert (g_copy[0].u_sequencer.read_pending == g_copy[1].u_sequencer.read_pending);
    assert (g_copy[0].u_sequencer.read_pointer == g_copy[1].u_sequencer.read_pointer);
    assert (g_copy[0].u_sequencer.reserved == g_copy[1].u_sequencer.reserved);
    assert (g_copy[0].u_sequencer.scan_tap == g_copy[1].u_sequencer.scan_tap);
    assert (g_copy[0].u_sequencer.scan_valid == g_copy[1].u_sequencer.scan_valid);
    assert (g_copy[0].u_sequencer.scan_valid_q == g_copy[1].u_sequencer.scan_valid_q);
    assert (g_copy[0].u_sequencer.signal_type == g_copy[1].u_sequencer.signal_type);
    assert (g_copy[0].u_sequencer.stage_valid == g_copy[1].u_sequencer.stage_valid);
    assert (g_copy[0].u_sequencer.stage_word[0] == g_copy[1].u_sequencer.stage_word[0]);
    assert (g_copy[0].u_sequencer.stage_word[1] == g_copy[1].u_sequencer.stage_word[1]);
    assert (g_copy[0].u_sequencer.state == g_copy[1].u_sequencer.state);
    assert (g_copy[0].u_sequencer.tap == g_copy[1].u_sequencer.tap);
    assert (g_copy[0].u_sequencer.tap_first_pass == g_copy[1].u_sequencer.tap_first_pass);
    assert (g_copy[0].u_sequencer.tap_index == g_copy[1].u_sequencer.tap_index);
    assert (g_copy[0].u_sequencer.tap_valid == g_copy[1].u_sequencer.tap_valid);
    assert (g_copy[0].u_sequencer.threshold == g_copy[1].u_sequencer.threshold);
    assert (g_copy[0].u_sequencer.turn_count == g_copy[1].u_sequencer.turn_count);
    assert (g_copy[0].u_sequencer.turn_cycles == g_copy[1].u_sequencer.turn_cycles);
    assert (g_copy[0].u_sequencer.turn_measuring == g_copy[1].u_sequencer.turn_measuring);
    assert (g_copy[0].u_sequencer.u_result_buffer.we == g_copy[1].u_sequencer.u_result_buffer.we);
    assert (g_copy[0].u_sequencer.update_saturated == g_copy[1].u_sequencer.update_saturated);
    assert (g_copy[0].u_sequencer.write_last == g_copy[1].u_sequencer.write_last);
    assert (g_copy[0].u_sequencer.write_pointer == g_copy[1].u_sequencer.write_pointer);
    assert (g_copy[0].u_sequencer.write_valid == g_copy[1].u_sequencer.write_valid);
    assert (g_copy[0].u_template_store.fetch_active == g_copy[1].u_template_store.fetch_active);
    assert (g_copy[0].u_template_store.fetch_address_q == g_copy[1].u_template_store.fetch_address_q);
    assert (g_copy[0].u_template_store.fetch_count == g_copy[1].u_template_store.fetch_count);
    assert (g_copy[0].u_template_store.fetch_half == g_copy[1].u_template_store.fetch_half);
    assert (g_copy[0].u_template_store.fetch_index_address == g_copy[1].u_template_store.fetch_index_address);
    assert (g_copy[0].u_template_store.fetch_index_q == g_copy[1].u_template_store.fetch_index_q);
    assert (g_copy[0].u_template_store.fetch_odd == g_copy[1].u_template_store.fetch_odd);
    assert (g_copy[0].u_template_store.fetch_offset == g_copy[1].u_template_store.fetch_offset);
    assert (g_copy[0].u_template_store.fetch_phase == g_copy[1].u_template_store.fetch_phase);
    assert (g_copy[0].u_template_store.fetch_read_q == g_copy[1].u_template_store.fetch_read_q);
    assert (g_copy[0].u_template_store.g_buffer[0].entry == g_copy[1].u_template_store.g_buffer[0].entry);
    assert (g_copy[0].u_template_store.g_buffer[0].shifted == g_copy[1].u_template_store.g_buffer[0].shifted);
    assert (g_copy[0].u_template_store.g_buffer[10].entry == g_copy[1].u_template_store.g_buffer[10].entry);
    assert (g_copy[0].u_template_store.g_buffer[10].shifted == g_copy[1].u_template_store.g_buffer[10].shifted);
    assert (g_copy[0].u_template_store.g_buffer[11].entry == g_copy[1].u_template_store.g_buffer[11].entry);
    assert (g_copy[0].u_template_store.g_buffer[11].shifted == g_copy[1].u_template_store.g_buffer[11].shifted);
    assert (g_copy[0].u_template_store.g_buffer[12].entry == g_copy[1].u_template_store.g_buffer[12].entry);
    assert (g_copy[0].u_template_store.g_buffer[12].shifted == g_copy[1].u_template_store.g_buffer[12].shifted);
    assert (g_copy[0].u_template_store.g_buffer[13].entry == g_copy[1].u_template_store.g_buffer[13].entry);
    assert (g_copy[0].u_template_store.g_buffer[13].shifted == g_copy[1].u_template_store.g_buffer[13].shifted);
    assert (g_copy[0].u_template_store.g_buffer[14].entry == g_copy[1].u_template_store.g_buffer[14].entry);
    assert (g_copy[0].u_template_store.g_buffer[14].shifted == g_copy[1].u_template_store.g_buffer[14].shifted);
    assert (g_copy[0].u_template_store.g_buffer[15].entry == g_copy[1].u_template_store.g_buffer[15].entry);
    assert (g_copy[0].u_template_store.g_buffer[15].shifted == g_copy[1].u_template_store.g_buffer[15].shifted);
    assert (g_copy[0].u_template_store.g_buffer[16].entry == g_copy[1].u_template_store.g_buffer[16].entry);
    assert (g_copy[0].u_template_store.g_buffer[16].shifted == g_copy[1].u_template_store.g_buffer[16].shifted);
    assert (g_copy[0].u_template_store.g_buffer[17].entry == g_copy[1].u_template_store.g_buffer[17].entry);
    assert (g_copy[0].u_template_store.g_buffer[17].shifted == g_copy[1].u_template_store.g_buffer[17].shifted);
    assert (g_copy[0].u_template_store.g_buffer[18].entry == g_copy[1].u_template_store.g_buffer[18].entry);
    assert (g_copy[0].u_template_store.g_buffer[18].shifted == g_copy[1].u_template_store.g_buffer[18].shifted);
    assert (g_copy[0].u_template_store.g_buffer[19].entry == g_copy[1].u_template_store.g_buffer[19].entry);
    assert (g_copy[0].u_template_store.g_buffer[19].shifted == g_copy[1].u_template_store.g_buffer[19].shifted);
    assert (g_copy[0].u_template_store.g_buffer[1].entry == g_copy[1].u_template_store.g_buffer[1].entry);
    assert (g_copy[0].u_template_store.g_buffer[1].shifted == g_copy[1].u_template_store.g_buffer[1].shifted);
    assert (g_copy[0].u_template_store.g_buffer[20].entry == g_copy[1].u_template_store.g_buffer[20].entry);
    assert (g_copy[0].u_template_store.g_buffer[20].shifted == g_copy[1].u_template_store.g_buffer[20].shifted);
    assert (g_copy[0].u_template_store.g_buffer[21].entry == g_copy[1].u_template_store.g_buffer[21].entry);
    assert (g_copy[0].u_template_store.g_buffer[21].shifted == g_copy[1].u_template_store.g_buffer[21].shifted);
    assert (g_copy[0].u_template_store.g_buffer[22].entry == g_copy[1].u_template_store.g_buffer[22].entry);
    assert (g_copy[0].u_template_store.g_buffer[22].shifted == g_copy[1].u_template_store.g_buffer[22].shifted);
    assert (g_copy[0].u_template_store.g_buffer[23].entry == g_copy[1].u_template_store.g_buffer[23].entry);
    assert (g_copy[0].u_template_store.g_buffer[23].shifted == g_copy[1].u_template_store.g_buffer[23].shifted);
    assert (g_copy[0].u_template_store.g_buffer[24].entry == g_copy[1].u_template_store.g_buffer[24].entry);
    assert (g_copy[0].u_template_store.g_buffer[24].shifted == g_copy[1].u_template_store.g_buffer[24].shifted);
    assert (g_copy[0].u_template_store.g_buffer[25].entry == g_copy[1].u_template_store.g_buffer[25].entry);
    assert (g_copy[0].u_template_store.g_buffer[25].shifted == g_copy[1].u_template_store.g_buffer[25].shifted);
    assert (g_copy[0].u_template_store.g_buffer[26].entry == g_copy[1].u_template_store.g_buffer[26].entry);
    assert (g_copy[0].u_template_store.g_buffer[26].shifted == g_copy[1].u_template_store.g_buffer[26].shifted);
    assert (g_copy[0].u_template_store.g_buffer[27].entry == g_copy[1].u_template_store.g_buffer[27].entry);
    assert (g_copy[0].u_template_store.g_buffer[27].shifted == g_copy[1].u_template_store.g_buffer[27].shifted);
    assert (g_copy[0].u_template_store.g_buffer[28].entry == g_copy[1].u_template_store.g_buffer[28].entry);
    assert (g_copy[0].u_template_store.g_buffer[28].shifted == g_copy[1].u_template_store.g_buffer[28].shifted);
    assert (g_copy[0].u_template_store.g_buffer[29].entry == g_copy[1].u_template_store.g_buffer[29].entry);
    assert (g_copy[0].u_template_store.g_buffer[29].shifted == g_copy[1].u_template_store.g_buffer[29].shifted);
    assert (g_copy[0].u_template_store.g_buffer[2].entry == g_copy[1].u_template_store.g_buffer[2].entry);
    assert (g_copy[0].u_template_store.g_buffer[2].shifted == g_copy[1].u_template_store.g_buffer[2].shifted);
    assert (g_copy[0].u_template_store.g_buffer[30].entry == g_copy[1].u_template_store.g_buffer[30].entry);
    assert (g_copy[0].u_template_store.g_buffer[30].shifted == g_copy[1].u_template_store.g_buffer[30].shifted);
    assert (g_copy[0].u_template_store.g_buffer[31].entry == g_copy[1].u_template_store.g_buffer[31].entry);
    assert (g_copy[0].u_template_store.g_buffer[31].shifted == g_copy[1].u_template_store.g_buffer[31].shifted);
    assert (g_copy[0].u_template_store.g_buffer[32].entry == g_copy[1].u_template_store.g_buffer[32].entry);
    assert (g_copy[0].u_template_store.g_buffer[32].shifted == g_copy[1].u_template_store.g_buffer[32].shifted);
    assert (g_copy[0].u_template_store.g_buffer[33].entry == g_copy[1].u_template_store.g_buffer[33].entry);
    assert (g_copy[0].u_template_store.g_buffer[33].shifted == g_copy[1].u_template_store.g_buffer[33].shifted);
    assert (g_copy[0].u_template_store.g_buffer[34].entry == g_copy[1].u_template_store.g_buffer[34].entry);
    assert (g_copy[0].u_template_store.g_buffer[34].shifted == g_copy[1].u_template_store.g_buffer[34].shifted);
    assert (g_copy[0].u_template_store.g_buffer[35].entry == g_copy[1].u_template_store.g_buffer[35].entry);
    assert (g_copy[0].u_template_store.g_buffer[35].shifted == g_copy[1].u_template_store.g_buffer[35].shifted);
    assert (g_copy[0].u_template_store.g_buffer[36].entry == g_copy[1].u_template_store.g_buffer[36].entry);
    assert (g_copy[0].u_template_store.g_buffer[36].shifted == g_copy[1].u_template_store.g_buffer[36].shifted);
    assert (g_copy[0].u_template_store.g_buffer[37].entry == g_copy[1].u_template_store.g_buffer[37].entry);
    assert (g_copy[0].u_template_store.g_buffer[37].shifted == g_copy[1].u_template_store.g_buffer[37].shifted);
    assert (g_copy[0].u_template_store.g_buffer[38].entry == g_copy[1].u_template_store.g_buffer[38].entry);
    assert (g_copy[0].u_template_store.g_buffer[38].shifted == g_copy[1].u_template_store.g_buffer[38].shifted);
    assert (g_copy[0].u_template_store.g_buffer[39].entry == g_copy[1].u_template_store.g_buffer[39].entry);
    assert (g_copy[0].u_template_store.g_buffer[39].shifted == g_copy[1].u_template_store.g_buffer[39].shifted);
    assert (g_copy[0].u_template_store.g_buffer[3].entry == g_copy[1].u_template_store.g_buffer[3].entry);
    assert (g_copy[0].u_template_store.g_buffer[3].shifted == g_copy[1].u_template_store.g_buffer[3].shifted);
    assert (g_copy[0].u_template_store.g_buffer[40].entry == g_copy[1].u_template_store.g_buffer[40].entry);
    assert (g_copy[0].u_template_store.g_buffer[40].shifted == g_copy[1].u_template_store.g_buffer[40].shifted);
    assert (g_copy[0].u_template_store.g_buffer[41].entry == g_copy[1].u_template_store.g_buffer[41].entry);
    assert (g_copy[0].u_template_store.g_buffer[41].shifted == g_copy[1].u_template_store.g_buffer[41].shifted);
    assert (g_copy[0].u_template_store.g_buffer[42].entry == g_copy[1].u_template_store.g_buffer[42].entry);
    assert (g_copy[0].u_template_store.g_buffer[42].shifted == g_copy[1].u_template_store.g_buffer[42].shifted);
    assert (g_copy[0].u_template_store.g_buffer[43].entry == g_copy[1].u_template_store.g_buffer[43].entry);
    assert (g_copy[0].u_template_store.g_buffer[43].shifted == g_copy[1].u_template_store.g_buffer[43].shifted);
    assert (g_copy[0].u_template_store.g_buffer[44].entry == g_copy[1].u_template_store.g_buffer[44].entry);
    assert (g_copy[0].u_template_store.g_buffer[44].shifted == g_copy[1].u_template_store.g_buffer[44].shifted);
    assert (g_copy[0].u_template_store.g_buffer[45].entry == g_copy[1].u_template_store.g_buffer[45].entry);
    assert (g_copy[0].u_template_store.g_buffer[45].shifted == g_copy[1].u_template_store.g_buffer[45].shifted);
    assert (g_copy[0].u_template_store.g_buffer[46].entry == g_copy[1].u_template_store.g_buffer[46].entry);
    assert (g_copy[0].u_template_store.g_buffer[46].shifted == g_copy[1].u_template_store.g_buffer[46].shifted);
    assert (g_copy[0].u_template_store.g_buffer[47].entry == g_copy[1].u_template_store.g_buffer[47].entry);
    assert (g_copy[0].u_template_store.g_buffer[47].shifted == g_copy[1].u_template_store.g_buffer[47].shifted);
    assert (g_copy[0].u_template_store.g_buffer[48].entry == g_copy[1].u_template_store.g_buffer[48].entry);
    assert (g_copy[0].u_template_store.g_buffer[48].shifted == g_copy[1].u_template_store.g_buffer[48].shifted);
    assert (g_copy[0].u_template_store.g_buffer[49].entry == g_copy[1].u_template_store.g_buffer[49].entry);
    assert (g_copy[0].u_template_store.g_buffer[49].shifted == g_copy[1].u_template_store.g_buffer[49].shifted);
    assert (g_copy[0].u_template_store.g_buffer[4].entry == g_copy[1].u_template_store.g_buffer[4].entry);
    assert (g_copy[0].u_template_store.g_buffer[4].shifted == g_copy[1].u_template_store.g_buffer[4].shifted);
    assert (g_copy[0].u_template_store.g_buffer[50].entry == g_copy[1].u_template_store.g_buffer[50].entry);
    assert (g_copy[0].u_template_store.g_buffer[50].shifted == g_copy[1].u_template_store.g_buffer[50].shifted);
    assert (g_copy[0].u_template_store.g_buffer[51].entry == g_copy[1].u_template_store.g_buffer[51].entry);
    assert (g_copy[0].u_template_store.g_buffer[51].shifted == g_copy[1].u_template_store.g_buffer[51].shifted);
    assert (g_copy[0].u_template_store.g_buffer[52].entry == g_copy[1].u_template_store.g_buffer[52].entry);
    assert (g_copy[0].u_template_store.g_buffer[52].shifted == g_copy[1].u_template_store.g_buffer[52].shifted);
    assert (g_copy[0].u_template_store.g_buffer[53].entry == g_copy[1].u_template_store.g_buffer[53].entry);
    assert (g_copy[0].u_template_store.g_buffer[53].shifted == g_copy[1].u_template_store.g_buffer[53].shifted);
    assert (g_copy[0].u_template_store.g_buffer[54].entry == g_copy[1].u_template_store.g_buffer[54].entry);
    assert (g_copy[0].u_template_store.g_buffer[54].shifted == g_copy[1].u_template_store.g_buffer[54].shifted);
    assert (g_copy[0].u_template_store.g_buffer[55].entry == g_copy[1].u_template_store.g_buffer[55].entry);
    assert (g_copy[0].u_template_store.g_buffer[55].shifted == g_copy[1].u_template_store.g_buffer[55].shifted);
    assert (g_copy[0].u_template_store.g_buffer[56].entry == g_copy[1].u_template_store.g_buffer[56].entry);
    assert (g_copy[0].u_template_store.g_buffer[56].shifted == g_copy[1].u_template_store.g_buffer[56].shifted);
    assert (g_copy[0].u_template_store.g_buffer[57].entry == g_copy[1].u_template_store.g_buffer[57].entry);
    assert (g_copy[0].u_template_store.g_buffer[57].shifted == g_copy[1].u_template_store.g_buffer[57].shifted);
    assert (g_copy[0].u_template_store.g_buffer[58].entry == g_copy[1].u_template_store.g_buffer[58].entry);
    assert (g_copy[0].u_template_store.g_buffer[58].shifted == g_copy[1].u_template_store.g_buffer[58].shifted);
    assert (g_copy[0].u_template_store.g_buffer[59].entry == g_copy[1].u_template_store.g_buffer[59].entry);
    assert (g_copy[0].u_template_store.g_buffer[59].shifted == g_copy[1].u_template_store.g_buffer[59].shifted);
    assert (g_copy[0].u_template_store.g_buffer[5].entry == g_copy[1].u_template_store.g_buffer[5].entry);
    assert (g_copy[0].u_template_store.g_buffer[5].shifted == g_copy[1].u_template_store.g_buffer[5].shifted);
    assert (g_copy[0].u_template_store.g_buffer[60].entry == g_copy[1].u_template_store.g_buffer[60].entry);
    assert (g_copy[0].u_template_store.g_buffer[61].entry == g_copy[1].u_template_store.g_buffer[61].entry);
    assert (g_copy[0].u_template_store.g_buffer[62].entry == g_copy[1].u_template_store.g_buffer[62].entry);
    assert (g_copy[0].u_template_store.g_buffer[63].entry == g_copy[1].u_template_store.g_buffer[63].entry);
    assert (g_copy[0].u_template_store.g_buffer[6].entry == g_copy[1].u_template_store.g_buffer[6].entry);
    assert (g_copy[0].u_template_store.g_buffer[6].shifted == g_copy[1].u_template_store.g_buffer[6].shifted);
    assert (g_copy[0].u_template_store.g_buffer[7].entry == g_copy[1].u_template_store.g_buffer[7].entry);
    assert (g_copy[0].u_template_store.g_buffer[7].shifted == g_copy[1].u_template_store.g_buffer[7].shifted);
    assert (g_copy[0].u_template_store.g_buffer[8].entry == g_copy[1].u_template_store.g_buffer[8].entry);
    assert (g_copy[0].u_template_store.g_buffer[8].shifted == g_copy[1].u_template_store.g_buffer[8].shifted);
    assert (g_copy[0].u_template_store.g_buffer[9].entry == g_copy[1].u_template_store.g_buffer[9].entry);
    assert (g_copy[0].u_template_store.g_buffer[9].shifted == g_copy[1].u_template_store.g_buffer[9].shifted);
    assert (g_copy[0].u_template_store.g_rotate[0].rotate_select == g_copy[1].u_template_store.g_rotate[0].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[1].rotate_select == g_copy[1].u_template_store.g_rotate[1].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[2].rotate_select == g_copy[1].u_template_store.g_rotate[2].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[3].rotate_select == g_copy[1].u_template_store.g_rotate[3].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[4].rotate_select == g_copy[1].u_template_store.g_rotate[4].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[5].rotate_select == g_copy[1].u_template_store.g_rotate[5].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[6].rotate_select == g_copy[1].u_template_store.g_rotate[6].rotate_select);
    assert (g_copy[0].u_template_store.g_rotate[7].rotate_select == g_copy[1].u_template_store.g_rotate[7].rotate_select);
    assert (g_copy[0].u_template_store.g_sram[0].u_sram.ce == g_copy[1].u_template_store.g_sram[0].u_sram.ce);
    assert (g_copy[0].u_template_store.g_sram[0].u_sram.wdata == g_copy[1].u_template_store.g_sram[0].u_sram.wdata);
    assert (g_copy[0].u_template_store.g_sram[0].u_sram.we == g_copy[1].u_template_store.g_sram[0].u_sram.we);
    assert (g_copy[0].u_template_store.g_sram[1].u_sram.ce == g_copy[1].u_template_store.g_sram[1].u_sram.ce);
    assert (g_copy[0].u_template_store.g_sram[1].u_sram.wdata == g_copy[1].u_template_store.g_sram[1].u_sram.wdata);
    assert (g_copy[0].u_template_store.g_sram[1].u_sram.we == g_copy[1].u_template_store.g_sram[1].u_sram.we);
    assert (g_copy[0].u_template_store.rotate_q == g_copy[1].u_template_store.rotate_q);
    assert (g_copy[0].u_template_store.scan_tap == g_copy[1].u_template_store.scan_tap);
    assert (g_copy[0].u_template_store.scan_valid == g_copy[1].u_template_store.scan_valid);
    assert (g_copy[0].u_template_store.shift_enable == g_copy[1].u_template_store.shift_enable);
    assert (g_copy[0].u_template_store.signal_type == g_copy[1].u_template_store.signal_type);
    assert (g_copy[0].u_template_store.sram_addr[0] == g_copy[1].u_template_store.sram_addr[0]);
    assert (g_copy[0].u_template_store.sram_addr[1] == g_copy[1].u_template_store.sram_addr[1]);
    assert (g_copy[0].u_template_store.sram_ce == g_copy[1].u_template_store.sram_ce);
    assert (g_copy[0].u_template_store.sram_wdata == g_copy[1].u_template_store.sram_wdata);
    assert (g_copy[0].u_template_store.sram_we == g_copy[1].u_template_store.sram_we);
    assert (g_copy[0].u_template_store.update_buffer == g_copy[1].u_template_store.update_buffer);
    assert (g_copy[0].u_template_store.update_samples == g_copy[1].u_template_store.update_samples);
  end
`endif

endmodule
