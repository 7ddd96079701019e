// Fit sequencer: shape start, scan counters, path decisions, result buffer and output stage.
module mpr_sequencer #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  output logic        engine_busy,
  output logic [6:0]  chan_index,
  input  logic [3:0]  chan_type,
  input  logic [15:0] chan_threshold,

  input  logic        shape_valid,
  input  logic [6:0]  shape_channel,
  output logic        load_start,
  input  logic        load_valid,

  output logic [3:0]  signal_type,

  output logic        scan_valid,        // tap command for the template address
  output logic [5:0]  scan_tap,
  output logic [7:0]  scan_delay,
  output logic [5:0]  address_tap,       // same tap one cycle later
  output logic        tap_valid,         // same command two cycles later
  output logic        tap_first,
  output logic        tap_last,
  output logic        tap_first_pass,

  input  logic        peak_done,
  input  logic [49:0] peak_power,
  input  logic [7:0]  peak_delay,
  output logic        update_start,
  input  logic        amplitude_valid,
  input  logic [15:0] amplitude_i,
  input  logic [15:0] amplitude_q,
  input  logic        amplitude_saturated,
  input  logic        update_saturated,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int SCAN_WAIT = 9;
  localparam int BUFFER_WORDS = 128;
  localparam int TURNAROUND_LIMIT = 28;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SCAN,
    PEAK,
    TURN,
    LAST
  } state_t;

  state_t      state;
  logic        busy;
  logic        start;
  logic        lookup_1;
  logic [6:0]  channel;
  logic [15:0] threshold;
  logic [1:0]  path;
  logic [3:0]  turn_count;

  // SCAN COUNTERS
  logic        scan_valid_q;
  logic [5:0]  tap;
  logic [5:0]  pass;
  logic        scan_begin;
  logic        scan_end;

  // PATH DECISION
  logic        stop;
  logic        decide;
  logic [7:0]  held_delay;
  logic [11:0] held_power;
  logic [1:0]  held_path;
  logic [15:0] held_amplitude_i;
  logic [15:0] held_amplitude_q;
  logic        held_saturated;

  // RESULT BUFFER
  logic        write_valid;
  logic        write_last;
  logic [63:0] write_word;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  buffer_count;
  logic [2:0]  reserved;
  logic        read_now;
  logic        read_pending;
  logic [63:0] read_data;

  // OUTPUT STAGE
  logic [1:0]  stage_valid;
  logic [63:0] stage_word [2];
  logic        pop;
  logic        stage_free;
  logic [1:0]  stage_after_pop;

  // START AND LOOKUP
  assign start = state == IDLE && !busy && enable && shape_valid
              && 9'(buffer_count) + 9'(reserved) <= 9'(BUFFER_WORDS - 4);
  assign engine_busy = busy || start;
  assign load_start = start;
  assign chan_index = shape_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_1 <= 1'b0;
    end else begin
      lookup_1 <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      channel <= shape_channel;
    end
    if (lookup_1) begin
      signal_type <= chan_type;
      threshold <= chan_threshold;
    end
  end

  // FIT CONTROL
  // The amplitude is held from the tenth cycle after the decision and tap
  // group 0 holds its update two cycles later. The next scan issues its
  // first tap command in that tenth cycle, so that it reads tap 0 from the
  // residual file in the first cycle in which group 0 holds its update, and
  // its first template read comes after the last update fetch read.
  assign stop = peak_power[49:34] < threshold;
  assign decide = state == PEAK && peak_done;
  assign update_start = decide && !stop && path != 2'd3;
  assign scan_begin = (state == LOAD && load_valid)
                   || (state == TURN && turn_count == 4'(SCAN_WAIT - 1));
  assign scan_end = scan_valid_q && tap == 6'd63 && pass == 6'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      path <= '0;
      turn_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (write_valid && write_last) begin
        busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            path <= '0;
          end
        end
        LOAD: begin
          if (load_valid) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_end) begin
            state <= PEAK;
          end
        end
        PEAK: begin
          if (peak_done) begin
            if (stop) begin
              state <= IDLE;
            end else if (path == 2'd3) begin
              state <= LAST;
            end else begin
              state <= TURN;
              path <= path + 2'd1;
              turn_count <= '0;
            end
          end
        end
        TURN: begin
          turn_count <= turn_count + 4'd1;
          if (scan_begin) begin
            state <= SCAN;
          end
        end
        LAST: begin
          if (amplitude_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_q <= 1'b0;
      tap <= '0;
      pass <= '0;
    end else if (scan_begin) begin
      scan_valid_q <= 1'b1;
      tap <= '0;
      pass <= '0;
    end else if (scan_valid_q) begin
      tap <= tap + 6'd1;
      if (tap == 6'd63) begin
        pass <= pass + 6'd1;
        if (pass == 6'(PASSES - 1)) begin
          scan_valid_q <= 1'b0;
        end
      end
    end
  end

  assign scan_valid = scan_valid_q;
  assign scan_tap = tap;
  assign scan_delay = 8'(pass * LANES);

  // TAP PIPELINE
  logic       address_valid;
  logic       address_first_pass;
  logic [5:0] tap_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      address_valid <= scan_valid_q;
      tap_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_tap <= tap;
    address_first_pass <= pass == 6'd0;
    tap_index <= address_tap;
    tap_first_pass <= address_first_pass;
  end

  assign tap_first = tap_index == 6'd0;
  assign tap_last = tap_index == 6'd63;

  // RESULT WORDS
  // Bit 51 of a word is reserved and reads as zero at the port, so the buffer
  // keeps tlast there.
  always_ff @(posedge clk) begin
    if (decide && !stop) begin
      held_delay <= peak_delay;
      held_power <= peak_power[49:38];
      held_path <= path;
    end
    if (amplitude_valid) begin
      held_amplitude_i <= amplitude_i;
      held_amplitude_q <= amplitude_q;
      held_saturated <= amplitude_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= (decide && (stop || path != 2'd0)) || (state == LAST && amplitude_valid);
      write_last <= (decide && stop) || (state == LAST && amplitude_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LAST) begin
      write_word <= {held_power, 1'b1, amplitude_saturated, 1'b0, held_path, channel, held_delay,
                     amplitude_q, amplitude_i};
    end else if (path == 2'd0) begin
      write_word <= {peak_power[49:38], 1'b1, 1'b0, 1'b1, 2'd0, channel, peak_delay, 32'd0};
    end else begin
      write_word <= {held_power, stop, held_saturated || update_saturated, 1'b0, held_path, channel,
                     held_delay, held_amplitude_q, held_amplitude_i};
    end
  end

  // RESULT BUFFER
  assign pop = stage_valid[0] && m_axis_tready;
  assign stage_free = !stage_valid[0] || m_axis_tready;
  assign stage_after_pop = 2'(stage_valid[0]) + 2'(stage_valid[1]) - 2'(pop);
  assign read_now = !write_valid && buffer_count != 8'd0 && 2'(stage_after_pop) + 2'(read_pending) <= 2'd1;

  mpr_sram_128x64 u_result_buffer (
    .clk   (clk),
    .ce    (write_valid || read_now),
    .we    (write_valid),
    .addr  (write_valid ? write_pointer : read_pointer),
    .wdata (write_word),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      reserved <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 7'd1;
      end
      buffer_count <= buffer_count + 8'(write_valid) - 8'(read_now);
      if (start) begin
        reserved <= 3'd4;
      end else if (write_valid) begin
        reserved <= write_last ? 3'd0 : reserved - 3'd1;
      end
    end
  end

  // OUTPUT STAGE
  // The load enables follow m_axis_tready in the same cycle, and so does the
  // buffer read, which lets two entries pass one word a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_word[0] <= '0;
    end else if (stage_free) begin
      if (stage_valid[1]) begin
        stage_valid <= {read_pending, 1'b1};
        stage_word[0] <= stage_word[1];
      end else if (read_pending) begin
        stage_valid <= 2'b01;
        stage_word[0] <= read_data;
      end else begin
        stage_valid <= 2'b00;
        stage_word[0] <= '0;
      end
    end else if (read_pending) begin
      stage_valid[1] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && (stage_valid[1] || !stage_free)) begin
      stage_word[1] <= read_data;
    end
  end

  assign m_axis_tvalid = stage_valid[0];
  assign m_axis_tdata = {stage_word[0][63:52], 1'b0, stage_word[0][50:0]};
  assign m_axis_tlast = stage_word[0][51];

  // CHECKS
  logic       turn_measuring;
  logic [5:0] turn_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_measuring <= 1'b0;
      turn_cycles <= '0;
    end else if (scan_end) begin
      turn_measuring <= 1'b1;
      turn_cycles <= 6'd1;
    end else if (state == IDLE || (scan_valid_q && tap == 6'd0 && pass == 6'd0)) begin
      turn_measuring <= 1'b0;
    end else if (turn_measuring && turn_cycles != 6'd63) begin
      turn_cycles <= turn_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(turn_measuring && scan_valid_q && tap == 6'd0 && pass == 6'd0)
              || turn_cycles <= 6'(TURNAROUND_LIMIT))
        else $error("scan turnaround of %0d cycles exceeds %0d", turn_cycles, TURNAROUND_LIMIT);
      assert (!(read_pending && stage_valid[0] && stage_valid[1] && !m_axis_tready))
        else $error("result word arrives at a full output stage");
      assert (!write_valid || buffer_count != 8'(BUFFER_WORDS))
        else $error("result buffer overflow");
    end
  end

endmodule
