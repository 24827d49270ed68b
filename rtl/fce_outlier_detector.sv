// Outlier detector: tap powers against the energy threshold, strongest and first tap, hits and reductions.
module fce_outlier_detector #(
  parameter int TAPS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               frame_start,
  input  logic               scan_start,
  input  logic [25:0]        energy,
  input  logic [15:0]        thr_scale,
  input  logic [2:0]         offset,
  input  logic               tap_valid,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  output logic               done,
  output logic               new_hits,
  output logic [7:0]         strongest,
  output logic [31:0]        strongest_power,
  output logic [7:0]         first,
  output logic               first_valid,
  output logic [31:0]        threshold,
  output logic [15:0]        reduction
);

  localparam int GROUPS = TAPS / 8;
  localparam int ROWS   = 18;           // nine rows per square

  // Rows left after each level of 3:2 compression.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = (count / 3) * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // THRESHOLD MULTIPLY
  // T takes three scale bits per cycle from the low end, and the product is held as a sum and a
  // carry row so that the loop has no long carry chain. The six digit cycles and the final add end
  // before the first tap reaches the compare stage.
  logic [2:0]  multiply_step;           // 1 to 5 digit, 6 final add, 7 idle
  logic        multiply_idle;
  logic [2:0]  digit;
  logic [25:0] product_sum;
  logic [25:0] product_carry;
  logic        product_bit;             // carry out of the resolved low bits
  logic [5:0]  product_low;             // product bits 17:12
  logic [28:0] row_state_sum;
  logic [28:0] row_state_carry;
  logic [28:0] row_digit [3];
  logic [28:0] level1_sum;
  logic [28:0] level1_carry;
  logic [28:0] level2_sum;
  logic [28:0] level2_carry;
  logic [28:0] step_sum;
  logic [28:0] step_carry;
  logic [3:0]  step_low;

  function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    return {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0, a ^ b ^ c};
  endfunction

  // A scan starts from idle, where the first digit is selected and the old T is kept out of the sum.
  // The carry row and bit are already zero then, and scan_start only enables the registers.
  assign multiply_idle   = multiply_step == 3'd7;
  assign digit           = 3'(thr_scale >> (3 * (multiply_idle ? 3'd0 : multiply_step)));
  assign row_state_sum   = multiply_idle ? 29'd0 : {3'd0, product_sum};
  assign row_state_carry = {3'd0, product_carry};
  assign row_digit[0]    = {29{digit[0]}} & {3'd0, energy};
  assign row_digit[1]    = ({29{digit[1]}} & {2'd0, energy, 1'b0}) | {28'd0, product_bit};
  assign row_digit[2]    = {29{digit[2]}} & {1'd0, energy, 2'b0};

  // The sum of the rows stays below 2^29, so no row loses a bit at that width.
  assign {level1_carry, level1_sum} = compress(row_state_sum, row_state_carry, row_digit[0]);
  assign {level2_carry, level2_sum} = compress(level1_sum, level1_carry, row_digit[1]);
  assign {step_carry, step_sum}     = compress(level2_sum, level2_carry, row_digit[2]);
  assign step_low                   = {1'b0, step_sum[2:0]} + {1'b0, step_carry[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_step <= 3'd7;
      product_sum   <= '0;
      product_carry <= '0;
      product_bit   <= 1'b0;
      product_low   <= '0;
    end else if (scan_start || multiply_step < 3'd6) begin
      multiply_step <= scan_start ? 3'd1 : multiply_step + 3'd1;
      product_sum   <= step_sum[28:3];
      product_carry <= step_carry[28:3];
      product_bit   <= step_low[3];
      product_low   <= {step_low[2:0], product_low[5:3]};
    end else if (multiply_step == 3'd6) begin
      multiply_step <= 3'd7;
      product_sum   <= product_sum + product_carry + {25'd0, product_bit};
      product_carry <= '0;
      product_bit   <= 1'b0;
    end
  end

  assign threshold = {2'b00, product_sum[23:0], product_low};

  // TAP REGISTER
  // The taps are registered as they arrive, because they come through the correlator offset
  // removal and the rounding.
  logic        tap_valid_reg;
  logic [15:0] tap_i_reg;
  logic [15:0] tap_q_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_reg <= 1'b0;
      tap_i_reg     <= '0;
      tap_q_reg     <= '0;
    end else begin
      tap_valid_reg <= tap_valid;
      tap_i_reg     <= tap_i;
      tap_q_reg     <= tap_q;
    end
  end

  // SQUARE PARTIAL PRODUCTS
  // With s the sign and a = x xor s, which is |x| - s in 15 bits, x^2 = a^2 + s(2a + 1). a^2 is the
  // sum of a(j) at bit 2j and a(j)a(k) at bit j+k+1 for j < k. Rows j and j+8 never overlap, so a^2
  // packs into eight rows and the sign term takes a ninth.
  logic [14:0] folded_i;
  logic [14:0] folded_q;

  function automatic logic [31:0] square_row(input logic [14:0] value, input int j);
    logic [31:0] row;
    row = '0;
    if (j < 15) begin
      row[2*j] = value[j];
      for (int k = j + 1; k < 15; k++) begin
        row[j+k+1] = value[j] & value[k];
      end
    end
    return row;
  endfunction

  assign folded_i = tap_i_reg[14:0] ^ {15{tap_i_reg[15]}};
  assign folded_q = tap_q_reg[14:0] ^ {15{tap_q_reg[15]}};

  // CARRY SAVE TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);

    logic [31:0] row [COUNT];

    if (l == 0) begin : g_products
      for (genvar r = 0; r < 8; r++) begin : g_square
        assign row[2*r]   = square_row(folded_i, r) | square_row(folded_i, r + 8);
        assign row[2*r+1] = square_row(folded_q, r) | square_row(folded_q, r + 8);
      end

      assign row[16] = {16'd0, {15{tap_i_reg[15]}} & folded_i, tap_i_reg[15]};
      assign row[17] = {16'd0, {15{tap_q_reg[15]}} & folded_q, tap_q_reg[15]};
    end else begin : g_compress
      localparam int ABOVE  = rows_at(l - 1);
      localparam int ADDERS = ABOVE / 3;

      for (genvar g = 0; g < ADDERS; g++) begin : g_adder
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign row[2*g]   = a ^ b ^ c;
        assign row[2*g+1] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
      end

      for (genvar r = 3 * ADDERS; r < ABOVE; r++) begin : g_pass
        assign row[r-ADDERS] = g_level[l-1].row[r];
      end
    end
  end

  logic        rows_valid;
  logic [31:0] row_sum;
  logic [31:0] row_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
      row_sum    <= '0;
      row_carry  <= '0;
    end else begin
      rows_valid <= tap_valid_reg;
      row_sum    <= g_level[LEVELS].row[0];
      row_carry  <= g_level[LEVELS].row[1];
    end
  end

  // POWER
  logic        power_valid;
  logic [31:0] power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power       <= '0;
    end else begin
      power_valid <= rows_valid;
      power       <= row_sum + row_carry;
    end
  end

  // COMPARE
  logic            over;
  logic            stronger;
  logic [5:0]      tap_index;
  logic [5:0]      strongest_index;
  logic [5:0]      first_index;
  logic [TAPS-1:0] over_mask;           // tap k in bit k once the scan is complete
  logic            scan_end;
  logic            strongest_clk;
  logic            first_clk;
  logic            over_clk;

  assign over     = power > threshold;
  assign stronger = power > strongest_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= '0;
      scan_end  <= 1'b0;
    end else if (scan_start) begin
      tap_index <= '0;
      scan_end  <= 1'b0;
    end else begin
      scan_end <= power_valid && tap_index == 6'(TAPS - 1);
      if (power_valid) begin
        tap_index <= tap_index + 6'd1;
      end
    end
  end

  fce_clock_gate u_strongest_gate (
    .clk         (clk),
    .enable      (scan_start | (power_valid & stronger)),
    .test_enable (test_enable),
    .gated_clk   (strongest_clk)
  );

  always_ff @(posedge strongest_clk or negedge rst_n) begin
    if (!rst_n) begin
      strongest_index <= '0;
      strongest_power <= '0;
    end else if (scan_start) begin
      strongest_index <= '0;
      strongest_power <= '0;
    end else begin
      strongest_index <= tap_index;
      strongest_power <= power;
    end
  end

  fce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (scan_start | (power_valid & over & ~first_valid)),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index <= '0;
      first_valid <= 1'b0;
    end else if (scan_start) begin
      first_index <= '0;
      first_valid <= 1'b0;
    end else begin
      first_index <= tap_index;
      first_valid <= 1'b1;
    end
  end

  // The mask is not cleared at a scan start, since every scan shifts in all of its taps.
  fce_clock_gate u_over_gate (
    .clk         (clk),
    .enable      (~scan_start & power_valid),
    .test_enable (test_enable),
    .gated_clk   (over_clk)
  );

  always_ff @(posedge over_clk or negedge rst_n) begin
    if (!rst_n) begin
      over_mask <= '0;
    end else begin
      over_mask <= {over, over_mask[TAPS-1:1]};
    end
  end

  assign strongest = {2'b00, strongest_index};
  assign first     = {2'b00, first_index};

  // HITS
  logic [TAPS-1:0] near_strongest;
  logic [TAPS-1:0] hit;
  logic [TAPS-1:0] new_hit;
  logic [TAPS-1:0] hit_set;             // taps that were hits in this frame
  logic [1:0]      residue_count [8];   // new hits at tap k mod 8, saturated
  logic [1:0]      position_count [8];  // the same, by sample position
  logic [15:0]     raised;
  logic            hits_clk;

  for (genvar k = 0; k < TAPS; k++) begin : g_near
    assign near_strongest[k] = (strongest_index == 6'(k)) | (strongest_index == 6'(k + 1)) | (strongest_index + 6'd1 == 6'(k));
  end

  assign hit     = over_mask & ~near_strongest;
  assign new_hit = hit & ~hit_set;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] count;
      count = '0;
      for (int g = 0; g < GROUPS; g++) begin
        count = count + {2'b00, new_hit[8*g+j]};
      end
      residue_count[j] = (count > 3'd3) ? 2'd3 : count[1:0];
    end
  end

  // Tap k lies at sample position (offset + k) mod 8.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      position_count[p] = residue_count[3'(p - int'(offset))];
    end
  end

  // REDUCTIONS
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] total;
      total = {1'b0, reduction[2*p +: 2]} + {1'b0, position_count[p]};
      raised[2*p +: 2] = (total > 3'd3) ? 2'd3 : total[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      new_hits <= 1'b0;
    end else begin
      done <= scan_end;
      if (scan_end) begin
        new_hits <= |new_hit;
      end
    end
  end

  fce_clock_gate u_hits_gate (
    .clk         (clk),
    .enable      (frame_start | scan_end),
    .test_enable (test_enable),
    .gated_clk   (hits_clk)
  );

  always_ff @(posedge hits_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_set   <= '0;
      reduction <= '0;
    end else if (frame_start) begin
      hit_set   <= '0;
      reduction <= '0;
    end else begin
      hit_set   <= hit_set | hit;
      reduction <= raised;
    end
  end

endmodule
