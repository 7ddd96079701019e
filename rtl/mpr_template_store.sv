// Template store: two template SRAMs, the scan window rotator and the update buffer.
module mpr_template_store #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 tpl_write,
  input  logic [3:0]           tpl_type,
  input  logic [4:0]           tpl_word,
  input  logic [127:0]         tpl_data,

  input  logic [3:0]           signal_type,

  input  logic                 scan_valid,      // tap command, three cycles ahead of the lanes
  input  logic [5:0]           scan_tap,
  input  logic [7:0]           scan_delay,      // first hypothesis of the pass
  output logic [8*LANES-1:0]   lane_samples,

  input  logic                 fetch_start,
  input  logic [7:0]           peak_delay,
  input  logic                 update_shift,    // one cycle ahead of the shift
  output logic [31:0]          update_samples   // t[j(k, d*)] for the next four taps
);

  localparam int FETCH_READS = 9;
  localparam int BUFFER_ENTRIES = 64;

  // ADDRESS STAGE
  logic [8:0]   scan_base;
  logic [4:0]   scan_word;
  logic [3:0]   scan_half_odd;
  logic [8:0]   peak_base;
  logic [3:0]   fetch_count;
  logic         fetch_active;
  logic         fetch_issue;
  logic [3:0]   fetch_half;
  logic [3:0]   fetch_half_next;
  logic         fetch_odd;
  logic         fetch_odd_next;
  logic [1:0]   fetch_phase;
  logic [1:0]   fetch_offset;

  logic [1:0]   sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr [2];
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata [2];
  logic [4:0]   rotate_q;
  logic         fetch_address_q;
  logic         fetch_read_q;
  logic [3:0]   fetch_index_address;
  logic [3:0]   fetch_index_q;

  assign scan_base = {1'b0, scan_tap, 2'b00} + 9'd256 - {1'b0, scan_delay};
  assign scan_word = scan_base[8:4];
  assign scan_half_odd = scan_word[0] ? scan_word[4:1] : scan_word[4:1] - 4'd1;

  assign peak_base = 9'd256 - {1'b0, peak_delay};
  assign fetch_issue = fetch_start || fetch_active;
  assign fetch_half_next = fetch_start ? peak_base[8:5] : fetch_half + 4'd1;
  assign fetch_odd_next = fetch_start ? peak_base[4] : fetch_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_count <= '0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_count <= 4'd1;
    end else if (fetch_active) begin
      fetch_active <= fetch_count != 4'(FETCH_READS - 1);
      fetch_count <= fetch_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_phase <= peak_base[1:0];
      fetch_offset <= peak_base[3:2];
    end
    if (fetch_issue) begin
      fetch_half <= fetch_half_next;
      fetch_odd <= fetch_odd_next;
    end
  end

  // The address is registered after its adder, so the SRAM pins see only a
  // flop. Template writes arrive only while the engine is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= 1'b0;
      fetch_address_q <= 1'b0;
      fetch_read_q <= 1'b0;
    end else begin
      sram_we <= tpl_write;
      fetch_address_q <= fetch_issue;
      fetch_read_q <= fetch_address_q;
      if (tpl_write) begin
        sram_ce <= {tpl_word[0], !tpl_word[0]};
      end else begin
        sram_ce <= {2{fetch_issue || scan_valid}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tpl_write) begin
      sram_addr[0] <= {tpl_type, tpl_word[4:1]};
      sram_addr[1] <= {tpl_type, tpl_word[4:1]};
      sram_wdata <= tpl_data;
    end else if (fetch_issue) begin
      sram_addr[0] <= {signal_type, fetch_odd_next ? fetch_half_next + 4'd1 : fetch_half_next};
      sram_addr[1] <= {signal_type, fetch_half_next};
    end else begin
      sram_addr[0] <= {signal_type, scan_word[4:1]};
      sram_addr[1] <= {signal_type, scan_half_odd};
    end
    rotate_q <= scan_base[4:0] + 5'd1;
    fetch_index_address <= fetch_start ? 4'd0 : fetch_count;
    fetch_index_q <= fetch_index_address;
  end

  // TEMPLATE SRAMS
  for (genvar s = 0; s < 2; s++) begin : g_sram
    mpr_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[s]),
      .we    (sram_we),
      .addr  (sram_addr[s]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[s])
    );
  end

  // ROTATOR
  // Sample j sits at bit 8*j[4:0] of the pair {odd word, even word}, so lane l
  // takes window entry (base - l) mod 32. Each lane has its own copy of the
  // select, kept apart in synthesis, so that a select bit drives the
  // multiplexers of one lane only, 128 for bit 0.
  logic [255:0] window;

  assign window = {sram_rdata[1], sram_rdata[0]};

  for (genvar l = 0; l < LANES; l++) begin : g_rotate
    logic [4:0] rotate_select;
    logic [7:0] window_samples [32];

    (* keep *)
    always_ff @(posedge clk) begin
      rotate_select <= rotate_q;
    end

    for (genvar e = 0; e < 32; e++) begin : g_entry
      assign window_samples[e] = window[8*((e + 31 - l) % 32) +: 8];
    end

    assign lane_samples[8*l +: 8] = window_samples[rotate_select];
  end

  // UPDATE BUFFER
  // Consecutive taps read consecutive samples of one stride-4 phase, so the
  // buffer holds that phase for the 64 taps and shifts by four entries for
  // each update group. Window slot w of read i holds the sample of tap
  // 8i - 3 + w, aligned by the offset of tap 0 within the phase, so reads 0
  // to 7 fill entry 8i - 3 + w before the update starts. The last read lands
  // with the first shift, so its three leading slots go four entries lower.
  logic [127:0]                fetch_first;
  logic [127:0]                fetch_second;
  logic [63:0]                 fetch_samples;
  logic [87:0]                 fetch_window;
  logic [8*BUFFER_ENTRIES-1:0] update_buffer;
  logic [7:0]                  shift_enable;

  // The shift enable is registered in one copy for each eight entries, kept
  // apart in synthesis, so that no copy drives more than 64 entry registers.
  for (genvar b = 0; b < 8; b++) begin : g_shift_enable
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shift_enable[b] <= 1'b0;
      end else begin
        shift_enable[b] <= update_shift;
      end
    end
  end

  assign fetch_first = fetch_odd ? sram_rdata[1] : sram_rdata[0];
  assign fetch_second = fetch_odd ? sram_rdata[0] : sram_rdata[1];

  for (genvar m = 0; m < 4; m++) begin : g_phase
    assign fetch_samples[8*m +: 8] = fetch_first[32*m + 8*fetch_phase +: 8];
    assign fetch_samples[32 + 8*m +: 8] = fetch_second[32*m + 8*fetch_phase +: 8];
  end

  assign fetch_window = 88'({24'd0, fetch_samples, 24'd0} >> {fetch_offset, 3'b000});

  for (genvar e = 0; e < BUFFER_ENTRIES; e++) begin : g_buffer
    logic [7:0] entry;
    logic [7:0] shifted;
    logic [7:0] leading;
    logic       fill_own;
    logic       fill_leading;

    if (e + 4 < BUFFER_ENTRIES) begin : g_shift
      assign shifted = update_buffer[8*(e+4) +: 8];
    end else begin : g_end
      assign shifted = 8'd0;
    end

    // The first slots of a read hold samples only as far as the offset
    // reaches back, and an entry that a read before has already filled must
    // not take an empty slot.
    if (e % 8 >= 5 && e < 56) begin : g_leading
      assign leading = fetch_window[8*(e%8 - 5) +: 8];
      assign fill_leading = fetch_read_q && fetch_index_q == 4'(e / 8 + 1) && 4'(fetch_offset) >= 4'(8 - e % 8);
    end else if (e >= 57 && e <= 59) begin : g_last
      assign leading = fetch_window[8*(e - 57) +: 8];
      assign fill_leading = fetch_read_q && fetch_index_q == 4'(FETCH_READS - 1) && 4'(fetch_offset) >= 4'(60 - e);
    end else begin : g_aligned
      assign leading = 8'd0;
      assign fill_leading = 1'b0;
    end

    assign fill_own = fetch_read_q && fetch_index_q == 4'(e / 8);

    always_ff @(posedge clk) begin
      if (fill_leading) begin
        entry <= leading;
      end else if (fill_own) begin
        entry <= fetch_window[8*(e%8 + 3) +: 8];
      end else if (shift_enable[e/8]) begin
        entry <= shifted;
      end
    end

    assign update_buffer[8*e +: 8] = entry;
  end

  assign update_samples = update_buffer[31:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(scan_valid && fetch_issue))
        else $error("template scan read issued during the update fetch");
      assert (!fetch_read_q || shift_enable[0] == (fetch_index_q == 4'(FETCH_READS - 1)))
        else $error("update buffer fill out of step with the update");
    end
  end

endmodule
