// APB register block with its request and acknowledge crossing into the core clock.
module mpr_apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         enable,
  input  logic [6:0]   chan_index,
  output logic [3:0]   chan_type,
  output logic [15:0]  chan_threshold,
  input  logic         engine_busy,
  input  logic [4:0]   queued_count,
  input  logic [15:0]  drop_count,
  output logic         tpl_write,
  output logic [3:0]   tpl_type,
  output logic [4:0]   tpl_word,
  output logic [127:0] tpl_data
);

  localparam logic [6:0] CHANNELS = 7'd96;

  // PCLK SIDE

  // APB boundary
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [13:0] paddr_q;  // word address
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    paddr_q   <= apb_paddr[15:2];
    pwdata_q  <= apb_pwdata;
  end

  // Address decode
  logic sel_ctrl;
  logic sel_status;
  logic sel_drops;
  logic sel_stage;
  logic sel_commit;
  logic sel_chan;
  logic sel_core;

  assign sel_ctrl   = paddr_q == 14'h0000;
  assign sel_status = paddr_q == 14'h0001;
  assign sel_drops  = paddr_q == 14'h0002;
  assign sel_stage  = paddr_q[13:2] == 12'h001;
  assign sel_commit = paddr_q == 14'h0008;
  assign sel_chan   = paddr_q[13:7] == 7'h08 && paddr_q[6:0] < CHANNELS;
  assign sel_core   = sel_ctrl || sel_commit || sel_chan
                      || ((sel_status || sel_drops) && !pwrite_q);

  // Core status seen through synchronizers
  // These synchronizers have no reset, so the pclk side sees the true state of
  // the core in the first cycle after presetn.
  logic req;
  logic ack;
  logic running;
  logic ack_seen;
  logic running_seen;

  mpr_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  mpr_sync u_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (running),
    .q     (running_seen)
  );

  logic [1:0] ack_low_count;
  logic       guard_done;

  always_ff @(posedge pclk) begin
    if (!presetn || ack_seen || !running_seen)
      ack_low_count <= '0;
    else if (!guard_done)
      ack_low_count <= ack_low_count + 2'd1;
  end

  assign guard_done = ack_low_count == 2'd3;

  // Access sequence
  // An access normally starts on its setup phase. Right after presetn the
  // setup may have been missed, so the first access is also taken from its
  // access phase.
  logic         fresh;
  logic         arming;
  logic         start;
  logic         respond;
  logic         respond_error;
  logic [31:0]  respond_data;
  logic [127:0] stage;
  logic         core_done;
  logic [19:0]  core_rdata;

  assign start = !arming && !req && psel_q && (!penable_q || fresh);

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = stage[32*paddr_q[1:0] +: 32];
    if (start && sel_stage) begin
      respond = 1'b1;
    end else if (start && (!sel_core || !running_seen)) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end else if ((arming || req) && !running_seen) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end else if (req && ack_seen) begin
      respond       = 1'b1;
      respond_error = !core_done;
      respond_data  = 32'(core_rdata);
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      fresh  <= 1'b1;
      arming <= 1'b0;
      req    <= 1'b0;
    end else begin
      if (start)
        fresh <= 1'b0;
      if (start && sel_core && running_seen)
        arming <= 1'b1;
      else if (!running_seen || guard_done)
        arming <= 1'b0;
      if (arming && running_seen && guard_done)
        req <= 1'b1;
      else if (respond)
        req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && respond_error;
      apb_prdata  <= respond && !respond_error && !pwrite_q ? respond_data : '0;
    end
  end

  // Held request, stable while req is high
  logic        hold_write;
  logic [19:0] hold_wdata;  // no register uses bits above 19
  logic [6:0]  hold_index;
  logic        hold_ctrl;
  logic        hold_status;
  logic        hold_drops;
  logic        hold_commit;
  logic        hold_chan;

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write  <= pwrite_q;
      hold_wdata  <= pwdata_q[19:0];
      hold_index  <= paddr_q[6:0];
      hold_ctrl   <= sel_ctrl;
      hold_status <= sel_status;
      hold_drops  <= sel_drops;
      hold_commit <= sel_commit;
      hold_chan   <= sel_chan;
    end
  end

  // Staging register
  // The gates stay open during presetn so that the synchronous reset reaches
  // the flops.
  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic        stage_enable;
    logic        stage_clk;
    logic [31:0] stage_word;

    assign stage_enable = !presetn || (start && sel_stage && pwrite_q && paddr_q[1:0] == word);

    mpr_clock_gate u_gate (
      .clk         (pclk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!presetn)
        stage_word <= '0;
      else
        stage_word <= pwdata_q;
    end

    assign stage[32*word +: 32] = stage_word;
  end

  // CLK SIDE

  // Request tracking
  // The request synchronizer has no reset, so a request that is high when the
  // core leaves reset is seen at once and refused.
  logic req_seen;
  logic armed;  // request seen low since reset
  logic exec;
  logic take;
  logic refuse;

  mpr_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // The core flag rises 64 cycles after reset, more than six pclk periods, so
  // that pclk sees every core reset however short. Done and read data then
  // never change while pclk may still sample them for an earlier request.
  logic [5:0] wake_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
      running    <= 1'b0;
    end else if (!running) begin
      wake_count <= wake_count + 6'd1;
      running    <= wake_count == 6'd63;
    end
  end

  assign take   = running && req_seen && armed && !exec && !ack;
  assign refuse = running && req_seen && !armed && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      exec  <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (running && !req_seen)
        armed <= 1'b1;
      exec <= take;
      if (exec || refuse)
        ack <= 1'b1;
      else if (!req_seen)
        ack <= 1'b0;
    end
  end

  // Sampled request
  logic         cmd_clk;
  logic         cmd_write;
  logic [19:0]  cmd_wdata;
  logic [6:0]   cmd_index;
  logic         cmd_ctrl;
  logic         cmd_status;
  logic         cmd_drops;
  logic         cmd_commit;
  logic         cmd_chan;
  logic [127:0] cmd_stage;

  mpr_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write  <= hold_write;
    cmd_wdata  <= hold_wdata;
    cmd_index  <= hold_index;
    cmd_ctrl   <= hold_ctrl;
    cmd_status <= hold_status;
    cmd_drops  <= hold_drops;
    cmd_commit <= hold_commit;
    cmd_chan   <= hold_chan;
    cmd_stage  <= stage;
  end

  // Execution
  logic        idle;
  logic        ctrl_write;
  logic [19:0] read_value;
  logic [19:0] chan_table [96];
  logic [19:0] read_entry;
  logic [19:0] lookup_entry;

  assign idle       = !enable && !engine_busy;
  assign ctrl_write = exec && cmd_write && cmd_ctrl;

  assign read_value = ({20{cmd_ctrl}}   & {19'd0, enable})
                    | ({20{cmd_status}} & {11'd0, queued_count, 2'd0, enable, idle})
                    | ({20{cmd_drops}}  & {4'd0, drop_count})
                    | ({20{cmd_chan}}   & read_entry);

  // No reset here, so the answer to a request stays put when a core reset
  // drops the acknowledge before pclk has sampled it.
  always_ff @(posedge clk) begin
    if (exec) begin
      core_rdata <= read_value;
      core_done  <= !(cmd_write && cmd_commit && !idle);
    end else if (refuse) begin
      core_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      tpl_write <= 1'b0;
    end else begin
      if (ctrl_write)
        enable <= cmd_wdata[0];
      tpl_write <= exec && cmd_write && cmd_commit && idle;
    end
  end

  assign tpl_type = cmd_wdata[11:8];
  assign tpl_word = cmd_wdata[4:0];
  assign tpl_data = cmd_stage;

  // Channel table, one clock gate per entry
  for (genvar entry = 0; entry < 96; entry++) begin : g_chan
    logic        entry_enable;
    logic        entry_clk;
    logic [19:0] entry_value;

    assign entry_enable = exec && cmd_write && cmd_chan && cmd_index == entry;

    mpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= cmd_wdata;
    end

    assign chan_table[entry] = entry_value;
  end

  // Table reads are one-hot AND-OR trees rather than index-driven mux trees,
  // so that no index bit fans out to every entry bit.
  always_comb begin
    lookup_entry = '0;
    read_entry   = '0;
    for (int entry = 0; entry < 96; entry++) begin
      lookup_entry |= {20{chan_index == 7'(entry)}} & chan_table[entry];
      read_entry   |= {20{cmd_index == 7'(entry)}} & chan_table[entry];
    end
  end

  always_ff @(posedge clk) begin
    {chan_type, chan_threshold} <= lookup_entry;
  end

endmodule
