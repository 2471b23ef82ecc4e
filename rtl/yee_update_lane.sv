// Update of one cell: the three components of the field in its half step, and the y and z PML auxiliaries.
// The first stage forms the curl sums d1 - d2 (exact to 33 bits), own minus current, the damping shifts and the
// x part of the auxiliary curl. The second stage adds them in a carry-save tree and one carry-propagate add per
// result. Results are modulo 2^32, so only the curl sums and the auxiliary difference keep a 33rd bit.
// The half-step selects come decoded and registered, one pair for each component, because the three components sit
// under different macro pairs. The tile gives every operand group its own copy of them, and the y and z damping their
// own copy of the coefficient, so that no select register drives a whole component.
module yee_update_lane #(
  parameter int SELECT_COPIES      = 1,
  parameter int COEFFICIENT_COPIES = 1
) (
  input  logic        clk,
  input  logic [SELECT_COPIES-1:0][2:0] curl_e,
  input  logic [SELECT_COPIES-1:0][2:0] curl_b,
  input  logic [31:0] own_x,
  input  logic [31:0] own_y,
  input  logic [31:0] own_z,
  input  logic [31:0] upper1_x,
  input  logic [31:0] lower1_x,
  input  logic [31:0] upper2_x,
  input  logic [31:0] lower2_x,
  input  logic [31:0] upper1_y,
  input  logic [31:0] lower1_y,
  input  logic [31:0] upper2_y,
  input  logic [31:0] lower2_y,
  input  logic [31:0] upper1_z,
  input  logic [31:0] lower1_z,
  input  logic [31:0] upper2_z,
  input  logic [31:0] lower2_z,
  input  logic [31:0] current_x,
  input  logic [31:0] current_y,
  input  logic [31:0] current_z,
  input  logic [31:0] aux_y,
  input  logic [31:0] aux_z,
  input  logic        slab,
  input  logic [COEFFICIENT_COPIES-1:0][14:0] coefficient,
  output logic [31:0] new_x,
  output logic [31:0] new_y,
  output logic [31:0] new_z,
  output logic [31:0] new_aux_y,
  output logic [31:0] new_aux_z
);

  // Damping is subtracted, so a term whose sign bit is clear is negated. The inverse goes into the term and the
  // one into a spare carry bit of the second stage.
  function automatic logic [31:0] damping_term(input logic [31:0] value, input logic enable, input logic invert,
                                               input logic [4:0] shift);
    logic signed [31:0] signed_value;
    logic        [31:0] shifted;
    signed_value = value;
    shifted      = signed_value >>> shift;
    if (!enable)
      return '0;
    else if (invert)
      return ~shifted;
    else
      return shifted;
  endfunction

  // One carry-save level: {carry, sum}, with carry_in in the free low bit of the carry
  function automatic logic [65:0] carry_save(input logic [32:0] first, input logic [32:0] second,
                                             input logic [32:0] third, input logic carry_in);
    logic [32:0] sum;
    logic [32:0] majority;
    sum      = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[31:0], carry_in, sum};
  endfunction

  // select copies: the four curl operands, own less current, damping, and the auxiliary curl
  localparam int PLUS_FIRST   = 0 % SELECT_COPIES;
  localparam int MINUS_FIRST  = 1 % SELECT_COPIES;
  localparam int MINUS_SECOND = 2 % SELECT_COPIES;
  localparam int PLUS_SECOND  = 3 % SELECT_COPIES;
  localparam int BASE         = 4 % SELECT_COPIES;
  localparam int DAMPING      = 5 % SELECT_COPIES;
  localparam int AUXILIARY    = 6 % SELECT_COPIES;
  localparam int AT_Z         = 1 % COEFFICIENT_COPIES;

  // coefficient fields, for y and for z
  logic [4:0] first_shift [2];
  logic       first_sign [2];
  logic       first_on [2];
  logic [4:0] second_shift [2];
  logic       second_sign [2];
  logic       second_on [2];

  for (genvar a = 0; a < 2; a++) begin : g_coefficient
    localparam int COPY = (a == 0) ? 0 : AT_Z;
    assign first_shift[a]  = coefficient[COPY][4:0];
    assign first_sign[a]   = coefficient[COPY][5];
    assign first_on[a]     = coefficient[COPY][6];
    assign second_shift[a] = coefficient[COPY][12:8];
    assign second_sign[a]  = coefficient[COPY][13];
    assign second_on[a]    = coefficient[COPY][14];
  end

  // stage 1: curl sums
  // The B half step subtracts h, so it swaps each difference to form -(d1 - d2) here. Then -h is the shifted sum
  // plus its low bit, and the second stage needs no negation. The halo-only pass zeroes all four operands.
  logic [32:0] plus_first [3];
  logic [32:0] minus_first [3];
  logic [32:0] minus_second [3];
  logic [32:0] plus_second [3];
  logic [65:0] curl_level1 [3];
  logic [65:0] curl_level2 [3];
  logic [32:0] curl_sum [3];
  logic [31:0] upper1 [3];
  logic [31:0] lower1 [3];
  logic [31:0] upper2 [3];
  logic [31:0] lower2 [3];

  assign upper1 = '{upper1_x, upper1_y, upper1_z};
  assign lower1 = '{lower1_x, lower1_y, lower1_z};
  assign upper2 = '{upper2_x, upper2_y, upper2_z};
  assign lower2 = '{lower2_x, lower2_y, lower2_z};

  for (genvar c = 0; c < 3; c++) begin : g_curl
    assign plus_first[c]   = curl_e[PLUS_FIRST][c] ? {upper1[c][31], upper1[c]}
                           : curl_b[PLUS_FIRST][c] ? {lower1[c][31], lower1[c]} : 33'd0;
    assign minus_first[c]  = curl_e[MINUS_FIRST][c] ? {lower1[c][31], lower1[c]}
                           : curl_b[MINUS_FIRST][c] ? {upper1[c][31], upper1[c]} : 33'd0;
    assign minus_second[c] = curl_e[MINUS_SECOND][c] ? {upper2[c][31], upper2[c]}
                           : curl_b[MINUS_SECOND][c] ? {lower2[c][31], lower2[c]} : 33'd0;
    assign plus_second[c]  = curl_e[PLUS_SECOND][c] ? {lower2[c][31], lower2[c]}
                           : curl_b[PLUS_SECOND][c] ? {upper2[c][31], upper2[c]} : 33'd0;
    assign curl_level1[c]  = carry_save(plus_first[c], ~minus_first[c], ~minus_second[c], 1'b1);
    assign curl_level2[c]  = carry_save(curl_level1[c][32:0], curl_level1[c][65:33], plus_second[c], 1'b1);
    assign curl_sum[c]     = curl_level2[c][32:0] + curl_level2[c][65:33];
  end

  // stage 1: own value less current
  logic [31:0] base_x;
  logic [31:0] base_y;
  logic [31:0] base_z;

  assign base_x = own_x - (curl_e[BASE][0] ? current_x : 32'd0);
  assign base_y = own_y - (curl_e[BASE][1] ? current_y : 32'd0);
  assign base_z = own_z - (curl_e[BASE][2] ? current_z : 32'd0);

  // stage 1: damping
  logic        damp_first;
  logic        damp_second;
  logic        damp_first_at_z;
  logic        damp_second_at_z;
  logic [31:0] damp_first_y;
  logic [31:0] damp_second_y;
  logic [31:0] damp_first_z;
  logic [31:0] damp_second_z;

  assign damp_first       = slab & (curl_e[DAMPING][1] | curl_b[DAMPING][1]) & first_on[0];
  assign damp_second      = slab & (curl_e[DAMPING][1] | curl_b[DAMPING][1]) & second_on[0];
  assign damp_first_at_z  = slab & (curl_e[DAMPING][2] | curl_b[DAMPING][2]) & first_on[1];
  assign damp_second_at_z = slab & (curl_e[DAMPING][2] | curl_b[DAMPING][2]) & second_on[1];
  assign damp_first_y     = damping_term(aux_y, damp_first, !first_sign[0], first_shift[0]);
  assign damp_second_y    = damping_term(aux_y, damp_second, !second_sign[0], second_shift[0]);
  assign damp_first_z     = damping_term(aux_z, damp_first_at_z, !first_sign[1], first_shift[1]);
  assign damp_second_z    = damping_term(aux_z, damp_second_at_z, !second_sign[1], second_shift[1]);

  // stage 1: x part of the curl for the auxiliaries, with the sign of its update equation
  logic [32:0] aux_difference_y;
  logic [32:0] aux_difference_z;

  assign aux_difference_y = !slab                ? 33'd0 :
                            curl_e[AUXILIARY][1] ? {lower2_y[31], lower2_y} - {upper2_y[31], upper2_y} :
                            curl_b[AUXILIARY][1] ? {upper2_y[31], upper2_y} - {lower2_y[31], lower2_y} : 33'd0;
  assign aux_difference_z = !slab                ? 33'd0 :
                            curl_e[AUXILIARY][2] ? {upper1_z[31], upper1_z} - {lower1_z[31], lower1_z} :
                            curl_b[AUXILIARY][2] ? {lower1_z[31], lower1_z} - {upper1_z[31], upper1_z} : 33'd0;

  // stage 1 registers
  logic [31:0] stage_half [3];
  logic        stage_half_one [3];
  logic [31:0] stage_base_x;
  logic [31:0] stage_base_y;
  logic [31:0] stage_base_z;
  logic [31:0] stage_damp_first_y;
  logic [31:0] stage_damp_second_y;
  logic [31:0] stage_damp_first_z;
  logic [31:0] stage_damp_second_z;
  logic        stage_damp_first_one;
  logic        stage_damp_second_one;
  logic [31:0] stage_aux_y;
  logic [31:0] stage_aux_z;
  logic [31:0] stage_aux_half_y;
  logic [31:0] stage_aux_half_z;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      stage_half[c]     <= curl_sum[c][32:1];
      stage_half_one[c] <= curl_b[BASE][c] & curl_sum[c][0];
    end
    stage_base_x          <= base_x;
    stage_base_y          <= base_y;
    stage_base_z          <= base_z;
    stage_damp_first_y    <= damp_first_y;
    stage_damp_second_y   <= damp_second_y;
    stage_damp_first_z    <= damp_first_z;
    stage_damp_second_z   <= damp_second_z;
    stage_damp_first_one  <= damp_first & !first_sign[0];
    stage_damp_second_one <= damp_second & !second_sign[0];
    stage_aux_y           <= slab ? aux_y : 32'd0;
    stage_aux_z           <= slab ? aux_z : 32'd0;
    stage_aux_half_y      <= aux_difference_y[32:1];
    stage_aux_half_z      <= aux_difference_z[32:1];
  end

  // stage 2: carry-save trees, the spare carry bits take the ones of the negations
  logic [65:0] field_level1_y;
  logic [65:0] field_level2_y;
  logic [65:0] field_level1_z;
  logic [65:0] field_level2_z;
  logic [65:0] aux_level1_y;
  logic [65:0] aux_level2_y;
  logic [65:0] aux_level1_z;
  logic [65:0] aux_level2_z;

  assign field_level1_y = carry_save({1'b0, stage_base_y}, {1'b0, stage_half[1]}, {1'b0, stage_damp_first_y},
                                     stage_half_one[1]);
  assign field_level2_y = carry_save(field_level1_y[32:0], field_level1_y[65:33], {1'b0, stage_damp_second_y},
                                     stage_damp_first_one);
  assign field_level1_z = carry_save({1'b0, stage_base_z}, {1'b0, stage_half[2]}, {1'b0, stage_damp_first_z},
                                     stage_half_one[2]);
  assign field_level2_z = carry_save(field_level1_z[32:0], field_level1_z[65:33], {1'b0, stage_damp_second_z},
                                     stage_damp_first_one);
  assign aux_level1_y = carry_save({1'b0, stage_aux_y}, {1'b0, stage_aux_half_y}, {1'b0, stage_damp_first_y},
                                   stage_damp_first_one);
  assign aux_level2_y = carry_save(aux_level1_y[32:0], aux_level1_y[65:33], {1'b0, stage_damp_second_y},
                                   stage_damp_second_one);
  assign aux_level1_z = carry_save({1'b0, stage_aux_z}, {1'b0, stage_aux_half_z}, {1'b0, stage_damp_first_z},
                                   stage_damp_first_one);
  assign aux_level2_z = carry_save(aux_level1_z[32:0], aux_level1_z[65:33], {1'b0, stage_damp_second_z},
                                   stage_damp_second_one);

  // stage 2: accumulate
  always_ff @(posedge clk) begin
    new_x     <= stage_base_x + stage_half[0] + {31'd0, stage_half_one[0]};
    new_y     <= field_level2_y[31:0] + field_level2_y[64:33] + {31'd0, stage_damp_second_one};
    new_z     <= field_level2_z[31:0] + field_level2_z[64:33] + {31'd0, stage_damp_second_one};
    new_aux_y <= aux_level2_y[31:0] + aux_level2_y[64:33];
    new_aux_z <= aux_level2_z[31:0] + aux_level2_z[64:33];
  end

endmodule
