module dem_rank_counter (
  input  logic [29:0] beaten,
  input  logic [4:0]  k,
  output logic        select
);

  logic [5:0] negated_k;
  logic [9:0] level1_ones;
  logic [9:0] level1_twos;
  logic [3:0] level2_ones;
  logic [3:0] level2_twos_carry;
  logic [2:0] level2_twos;
  logic [2:0] level2_fours_carry;
  logic       level3_ones;
  logic       level3_twos_carry;
  logic [2:0] level3_twos;
  logic [2:0] level3_fours_carry;
  logic       level3_fours;
  logic       level3_eights_carry;
  logic       level4_twos;
  logic       level4_fours_carry;
  logic       level4_fours;
  logic       level4_eights_carry;
  logic       level5_fours;
  logic       level5_eights_carry;
  logic       level5_eights;
  logic       level5_sixteens_carry;
  logic [5:0] row_a;
  logic [5:0] row_b;
  logic [5:0] difference;

  // -k is added as {1, ~k} with a one in the ones column, so the sign of the
  // sum is rank < k.
  assign negated_k = {1'b1, ~k};

  // ones column, 30 pair bits
  dem_carry_save_adder #(
    .WIDTH (10)
  ) u_level1_ones (
    .x     (beaten[9:0]),
    .y     (beaten[19:10]),
    .z     (beaten[29:20]),
    .sum   (level1_ones),
    .carry (level1_twos)
  );

  dem_carry_save_adder #(
    .WIDTH (4)
  ) u_level2_ones (
    .x     (level1_ones[3:0]),
    .y     (level1_ones[7:4]),
    .z     ({level1_ones[9:8], negated_k[0], 1'b1}),
    .sum   (level2_ones),
    .carry (level2_twos_carry)
  );

  dem_carry_save_adder #(
    .WIDTH (1)
  ) u_level3_ones (
    .x     (level2_ones[0]),
    .y     (level2_ones[1]),
    .z     (level2_ones[2]),
    .sum   (level3_ones),
    .carry (level3_twos_carry)
  );

  // twos column
  dem_carry_save_adder #(
    .WIDTH (3)
  ) u_level2_twos (
    .x     (level1_twos[2:0]),
    .y     (level1_twos[5:3]),
    .z     (level1_twos[8:6]),
    .sum   (level2_twos),
    .carry (level2_fours_carry)
  );

  dem_carry_save_adder #(
    .WIDTH (3)
  ) u_level3_twos (
    .x     (level2_twos),
    .y     (level2_twos_carry[2:0]),
    .z     ({level2_twos_carry[3], level1_twos[9], negated_k[1]}),
    .sum   (level3_twos),
    .carry (level3_fours_carry)
  );

  dem_carry_save_adder #(
    .WIDTH (1)
  ) u_level4_twos (
    .x     (level3_twos[0]),
    .y     (level3_twos[1]),
    .z     (level3_twos[2]),
    .sum   (level4_twos),
    .carry (level4_fours_carry)
  );

  // fours column
  dem_carry_save_adder #(
    .WIDTH (1)
  ) u_level3_fours (
    .x     (level2_fours_carry[0]),
    .y     (level2_fours_carry[1]),
    .z     (level2_fours_carry[2]),
    .sum   (level3_fours),
    .carry (level3_eights_carry)
  );

  dem_carry_save_adder #(
    .WIDTH (1)
  ) u_level4_fours (
    .x     (level3_fours),
    .y     (level3_fours_carry[0]),
    .z     (level3_fours_carry[1]),
    .sum   (level4_fours),
    .carry (level4_eights_carry)
  );

  dem_carry_save_adder #(
    .WIDTH (1)
  ) u_level5_fours (
    .x     (level4_fours),
    .y     (level3_fours_carry[2]),
    .z     (level4_fours_carry),
    .sum   (level5_fours),
    .carry (level5_eights_carry)
  );

  // eights column
  dem_carry_save_adder #(
    .WIDTH (1)
  ) u_level5_eights (
    .x     (negated_k[3]),
    .y     (level3_eights_carry),
    .z     (level4_eights_carry),
    .sum   (level5_eights),
    .carry (level5_sixteens_carry)
  );

  // rank - k, selected when negative
  assign row_a = {negated_k[5], negated_k[4], level5_eights, level5_fours, level4_twos, level3_ones};
  assign row_b = {1'b0, level5_sixteens_carry, level5_eights_carry, negated_k[2], level3_twos_carry, level2_ones[3]};
  assign difference = row_a + row_b;
  assign select = difference[5];

endmodule
