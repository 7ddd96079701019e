// Shape input queue of 16 slots in two SRAMs, read out four taps a cycle.
module mpr_input_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [47:0] s_axis_tdata,
  input  logic [6:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        shape_valid,
  output logic [6:0]  shape_channel,
  input  logic        load_start,
  output logic        load_valid,
  output logic [3:0]  load_group,
  output logic [95:0] load_taps,
  output logic [4:0]  queued_count,
  output logic [15:0] drop_count
);

  localparam logic [6:0] CHANNELS = 7'd96;
  localparam logic [4:0] SLOTS    = 5'd16;

  // BOUNDARY REGISTERS
  logic        ready;
  logic        beat_valid;
  logic [47:0] beat_data;
  logic [6:0]  beat_user;
  logic        beat_last;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_axis_tvalid && ready;
  end

  assign s_axis_tready = ready;

  // PACKET FRAMING
  logic       in_packet;   // beats taken since the last tlast
  logic [4:0] beat_index;  // position of the beat in beat_data
  logic       doomed;      // bad channel or more than 32 beats
  logic       in_packet_next;
  logic [4:0] beat_index_next;
  logic       doomed_next;
  logic       packet_good;
  logic       packet_drop;

  assign packet_good = beat_valid && beat_last && beat_index == 5'd31 && !doomed;
  assign packet_drop = beat_valid && beat_last && !packet_good;

  always_comb begin
    in_packet_next  = in_packet;
    beat_index_next = beat_index;
    doomed_next     = doomed;
    if (beat_valid && beat_last) begin
      in_packet_next  = 1'b0;
      beat_index_next = '0;
      doomed_next     = 1'b0;
    end else if (beat_valid) begin
      in_packet_next  = 1'b1;
      beat_index_next = beat_index + 5'd1;
      if (beat_index == 5'd31 || (!in_packet && beat_user >= CHANNELS))
        doomed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      beat_index <= '0;
      doomed     <= 1'b0;
    end else begin
      in_packet  <= in_packet_next;
      beat_index <= beat_index_next;
      doomed     <= doomed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_count <= '0;
    else if (packet_drop && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

  // SLOT BOOKKEEPING
  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic [4:0] queued;
  logic [4:0] queued_next;
  logic [6:0] slot_channel [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      queued     <= '0;
    end else begin
      if (packet_good)
        write_slot <= write_slot + 4'd1;
      read_slot <= read_slot + {3'd0, load_start};
      queued    <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !in_packet)
      slot_channel[write_slot] <= beat_user;
  end

  assign queued_next = queued + {4'd0, packet_good} - {4'd0, load_start};

  always_ff @(posedge clk) begin
    shape_channel <= load_start ? slot_channel[read_slot + 4'd1] : slot_channel[read_slot];
  end

  assign shape_valid  = queued != '0;
  assign queued_count = queued;

  // LOAD SEQUENCE
  logic       load_wait;
  logic       reading;
  logic [3:0] read_group;
  logic [3:0] load_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_wait  <= 1'b0;
      reading    <= 1'b0;
      read_group <= '0;
      load_valid <= 1'b0;
    end else begin
      load_wait  <= load_start;
      load_valid <= reading;
      if (load_wait)
        reading <= 1'b1;
      else if (read_group == 4'd15)
        reading <= 1'b0;
      if (reading)
        read_group <= read_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start)
      load_slot <= read_slot;
    load_group <= read_group;
  end

  // READY
  // A beat taken at a rising edge is written in the next cycle, so tready is
  // low from the cycle after load_start to the cycle before the last read.
  logic       block_next;
  logic       loading_next;
  logic [4:0] taken_next;
  logic       last_slot_risk;

  assign block_next   = load_start || load_wait || (reading && read_group < 4'd14);
  assign loading_next = load_start || load_wait || (reading && read_group != 4'd15);
  assign taken_next   = queued_next + {4'd0, loading_next};

  // The beat on the port may be the 32nd of a packet that fills the last free
  // slot, and no new packet may start after it, so tready drops for one cycle.
  assign last_slot_risk = ready && in_packet_next && beat_index_next == 5'd31 && !doomed_next
                          && taken_next == SLOTS - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= !block_next && (in_packet_next ? !last_slot_risk : taken_next != SLOTS);
  end

  // QUEUE SRAMS
  logic [47:0] earlier_beat;
  logic        write_en;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [63:0] even_tap_rdata;
  logic [63:0] odd_tap_rdata;

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0])
      earlier_beat <= beat_data;
  end

  assign write_en = beat_valid && beat_index[0];
  assign ram_ce   = reading || write_en;
  assign ram_addr = reading ? {load_slot, read_group} : {write_slot, beat_index[4:1]};

  mpr_sram_256x64 u_even_tap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_en),
    .addr  (ram_addr),
    .wdata ({16'd0, beat_data[23:0], earlier_beat[23:0]}),
    .rdata (even_tap_rdata)
  );

  mpr_sram_256x64 u_odd_tap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_en),
    .addr  (ram_addr),
    .wdata ({16'd0, beat_data[47:24], earlier_beat[47:24]}),
    .rdata (odd_tap_rdata)
  );

  assign load_taps = {odd_tap_rdata[47:24], even_tap_rdata[47:24], odd_tap_rdata[23:0], even_tap_rdata[23:0]};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reading && write_en));
      assert (!load_start || (shape_valid && !load_wait && !reading));
    end
  end

endmodule
