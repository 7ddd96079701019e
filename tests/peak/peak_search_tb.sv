// Peak search against exact powers of random, tied and extreme snapshots.
`timescale 1ns/1ps

module peak_search_tb;

  localparam int LANES = 8;
  localparam int READS = LANES / 2;
  localparam int PASSES = 32;
  localparam int SCANS = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        snapshot_ready = 1'b0;
  logic        snapshot_first_pass = 1'b0;
  logic [72:0] snapshot_a = '0;
  logic [72:0] snapshot_b = '0;
  logic        peak_done;
  logic [49:0] peak_power;
  logic [7:0]  peak_delay;
  logic [25:0] peak_i;
  logic [25:0] peak_q;
  logic [20:0] peak_energy;

  always #0.5 clk = ~clk;

  mpr_peak_search #(.LANES(LANES)) u_dut (.*);

  // SNAPSHOTS
  // A snapshot holds {E, Q, I} with I and Q folded: a negative value x is held
  // as its sign and |x| - 1. A correlation of 64 taps of 12 and 8 bits lies
  // within +-2^24.
  function automatic logic [25:0] fold(input longint value);
    logic [25:0] raw;
    raw = 26'(value);
    return {raw[25], raw[24:0] ^ {25{raw[25]}}};
  endfunction

  function automatic longint draw_value(input int style);
    int pick;
    case (style)
      0, 3: return longint'($urandom_range(0, 6)) - 3;
      1: begin
        pick = $urandom_range(0, 3);
        return pick == 0 ? -(longint'(1) << 24) : pick == 1 ? longint'(1) << 24
             : pick == 2 ? (longint'(1) << 24) - 1 : longint'(0);
      end
      default: return longint'($signed(25'($urandom))) + longint'($urandom_range(0, 1));
    endcase
  endfunction

  longint values_i [256];
  longint values_q [256];
  logic [20:0] energies [256];
  int failures = 0;
  int checks = 0;
  logic        done_seen = 1'b0;
  logic [49:0] done_power;
  logic [7:0]  done_delay;
  logic [25:0] done_i;
  logic [25:0] done_q;
  logic [20:0] done_energy;

  // The consumers read the peak only in the cycle of peak_done, so it is
  // sampled there.
  always @(negedge clk) begin
    if (peak_done) begin
      done_seen <= 1'b1;
      done_power <= peak_power;
      done_delay <= peak_delay;
      done_i <= peak_i;
      done_q <= peak_q;
      done_energy <= peak_energy;
    end
  end

  task automatic check_scan(input int scan);
    longint best_power;
    int     best_delay;
    longint power;
    int     style;
    style = scan % 4;
    done_seen = 1'b0;
    foreach (values_i[d]) begin
      values_i[d] = draw_value(style);
      values_q[d] = draw_value(style);
      energies[d] = 21'($urandom);
    end
    // Every fourth scan has its peak in the last read of the scan.
    if (scan % 4 == 3) begin
      values_i[254 + scan % 8 / 4] = longint'(1) << 24;
    end
    best_power = -1;
    best_delay = 0;
    for (int d = 0; d < 256; d++) begin
      power = values_i[d] * values_i[d] + values_q[d] * values_q[d];
      if (power > best_power) begin
        best_power = power;
        best_delay = d;
      end
    end

    // Passes of LANES hypotheses, read two lanes a cycle after the ready pulse.
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int r = 0; r < READS; r++) begin
        int da;
        int db;
        da = pass * LANES + 2 * r;
        db = da + 1;
        @(negedge clk);
        snapshot_ready = r == 0;
        snapshot_first_pass = pass == 0;
        snapshot_a = da < 256 ? {energies[da], fold(values_q[da]), fold(values_i[da])} : 73'($urandom);
        snapshot_b = db < 256 ? {energies[db], fold(values_q[db]), fold(values_i[db])} : 73'($urandom);
      end
      @(negedge clk);
      snapshot_ready = 1'b0;
      snapshot_a = 73'({$urandom, $urandom, $urandom});
      snapshot_b = 73'({$urandom, $urandom, $urandom});
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end

    while (!done_seen) @(negedge clk);
    @(negedge clk);
    checks++;
    if (done_power !== 50'(best_power) || done_delay !== 8'(best_delay)
        || done_i !== {values_i[best_delay] < 0, 25'(values_i[best_delay] < 0 ? -values_i[best_delay] : values_i[best_delay])}
        || done_q !== {values_q[best_delay] < 0, 25'(values_q[best_delay] < 0 ? -values_q[best_delay] : values_q[best_delay])}
        || done_energy !== energies[best_delay]) begin
      failures++;
      if (failures <= 5) begin
        $display("FAIL scan %0d: peak power %0d delay %0d, expected %0d delay %0d (I %0d, Q %0d)",
                 scan, done_power, done_delay, best_power, best_delay, values_i[best_delay], values_q[best_delay]);
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int scan = 0; scan < SCANS; scan++) begin
      check_scan(scan);
    end
    if (failures == 0) begin
      $display("PASS: %0d scans, peak power, delay, sign and magnitude and energy exact", checks);
    end else begin
      $display("FAIL: %0d of %0d scans", failures, checks);
    end
    $finish;
  end

endmodule
