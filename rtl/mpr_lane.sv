// Correlator lane for one delay hypothesis: correlation and template energy over a pass.
module mpr_lane (
  input  logic        lane_clk,       // gated while the scan pipeline runs
  input  logic        snapshot_clk,   // gated on snapshot load and shift
  input  logic [7:0]  sample_in,
  input  logic [23:0] broadcast,      // {Q, I} of the current tap
  input  logic        restart,
  input  logic        snapshot_load,
  input  logic [72:0] shift_in,
  output logic [72:0] snapshot        // {E, Q, I}, I and Q folded
);

  logic [19:0]        sample_q;       // {sample, Booth digits}
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic [13:0]        product_e;      // square of the sample without bit 1
  logic signed [25:0] accum_i;
  logic signed [25:0] accum_q;
  logic [20:0]        accum_e;
  logic signed [25:0] accum_next_i;
  logic signed [25:0] accum_next_q;
  logic [20:0]        accum_next_e;
  logic [14:0]        square;
  logic signed [25:0] snapshot_i;
  logic signed [25:0] snapshot_q;
  logic [20:0]        snapshot_e;

  // OPERAND AND MULTIPLY
  // The sample is held as four radix-4 Booth digits {negative, double,
  // single}, so each product sums four rows. A negated row is its one's
  // complement plus a carry-in bit.
  function automatic logic [11:0] booth_encode(input logic [7:0] sample);
    logic [8:0] extended;
    logic [2:0] bits;
    logic [3:0] single;
    logic [3:0] double;
    logic [3:0] negative;
    extended = {sample, 1'b0};
    for (int k = 0; k < 4; k++) begin
      bits = extended[2*k +: 3];
      single[k] = bits[1] ^ bits[0];
      double[k] = bits == 3'b011 || bits == 3'b100;
      negative[k] = bits[2];
    end
    return {negative, double, single};
  endfunction

  function automatic logic signed [19:0] booth_product(input logic signed [11:0] tap, input logic [11:0] digits);
    logic signed [12:0] magnitude [4];
    logic signed [19:0] rows [4];
    for (int k = 0; k < 4; k++) begin
      magnitude[k] = digits[k] ? 13'(tap) : digits[4+k] ? {tap, 1'b0} : 13'sd0;
      rows[k] = 20'($signed(magnitude[k] ^ {13{digits[8+k]}})) <<< (2 * k);
    end
    return rows[0] + rows[1] + rows[2] + rows[3]
         + 20'({digits[11], 1'b0, digits[10], 1'b0, digits[9], 1'b0, digits[8]});
  endfunction

  // The sample squared is the Booth product of the sample with its own
  // digits, at most 2^14. Bit 1 of a square is always zero, so the register
  // leaves it out.
  assign square = 15'(booth_product(12'($signed(sample_q[19:12])), sample_q[11:0]));

  always_ff @(posedge lane_clk) begin
    sample_q <= {sample_in, booth_encode(sample_in)};
    product_i <= booth_product(broadcast[11:0], sample_q[11:0]);
    product_q <= booth_product(broadcast[23:12], sample_q[11:0]);
    product_e <= {square[14:2], square[0]};
  end

  // ACCUMULATE
  assign accum_next_i = restart ? 26'(product_i) : accum_i + 26'(product_i);
  assign accum_next_q = restart ? 26'(product_q) : accum_q + 26'(product_q);
  assign accum_next_e = restart ? 21'({product_e[13:1], 1'b0, product_e[0]})
                                : accum_e + 21'({product_e[13:1], 1'b0, product_e[0]});

  always_ff @(posedge lane_clk) begin
    accum_i <= accum_next_i;
    accum_q <= accum_next_q;
    accum_e <= accum_next_e;
  end

  // SNAPSHOT
  // The snapshots of the array form a shift register toward lane 0, so the
  // peak search always reads lanes 0 and 1. A snapshot is stored folded, with
  // the low 25 bits inverted when the sign is set, which takes the sign
  // fanout out of the squarers.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot_i <= {accum_next_i[25], accum_next_i[24:0] ^ {25{accum_next_i[25]}}};
      snapshot_q <= {accum_next_q[25], accum_next_q[24:0] ^ {25{accum_next_q[25]}}};
      snapshot_e <= accum_next_e;
    end else begin
      snapshot_i <= $signed(shift_in[25:0]);
      snapshot_q <= $signed(shift_in[51:26]);
      snapshot_e <= shift_in[72:52];
    end
  end

  assign snapshot = {snapshot_e, snapshot_q, snapshot_i};

endmodule
