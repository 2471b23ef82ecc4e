// Operands of the update lanes.
// A word's read data is captured at R + 1, and at R + 2 each lane gets its cell's own values, current and
// auxiliaries, and the other field at the cell and at the neighbours that its half step needs. The x neighbour comes
// from the same or the previous word, y from a four-word row delay and z from the plane delays, and halo values take
// their place at the brick faces. With two lanes a word takes two cycles.
module yee_stencil #(
  parameter int LANES              = 2,
  parameter int SELECT_COPIES      = 1,
  parameter int COEFFICIENT_COPIES = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [7:0]   port_word,
  input  logic         port_half_e,
  input  logic         port_curl_on,
  input  logic [3:0]   port_copies,
  input  logic         port_prefetch_buffer,

  input  logic         read_valid,
  input  logic         read_prefetch,
  input  logic [2:0]   read_prefetch_slot,

  input  logic         capture_valid,

  input  logic [127:0] field_read_data [6][2],
  input  logic [127:0] aux_read_data [2][2],
  input  logic [127:0] halo_read_data [2],
  input  logic [127:0] plane_a_read_data,
  input  logic [127:0] plane_b_read_data,

  input  logic         closed_minus,
  input  logic         closed_plus,
  input  logic [2:0]   depth_minus,
  input  logic [2:0]   depth_plus,
  input  logic [59:0]  coefficients,
  input  logic [383:0] current_head,
  output logic         current_taken,

  output logic [127:0] plane_a_write_data,
  output logic [127:0] plane_b_write_data,
  output logic [383:0] fields_b_part,

  output logic [LANES-1:0][SELECT_COPIES-1:0][2:0] lane_curl_e,
  output logic [LANES-1:0][SELECT_COPIES-1:0][2:0] lane_curl_b,
  output logic [31:0]  lane_own [LANES][3],
  output logic [31:0]  lane_upper1 [LANES][3],
  output logic [31:0]  lane_lower1 [LANES][3],
  output logic [31:0]  lane_upper2 [LANES][3],
  output logic [31:0]  lane_lower2 [LANES][3],
  output logic [31:0]  lane_current [LANES][3],
  output logic [31:0]  lane_aux [LANES][2],
  output logic         lane_slab [LANES],
  output logic [LANES-1:0][COEFFICIENT_COPIES-1:0][14:0] lane_coefficient
);

  // Read selects, registered at R from the word one stage earlier. Each group of 128 read-data bits gets its own
  // copy because the macro row is too long for one flop to reach both ends and still switch a mux in the cycle.
  logic       read_half_e;
  logic       read_curl_on;
  logic [7:0] read_word;
  logic [2:0] read_e_copy;
  logic [2:0] read_b_copy;
  logic [1:0] read_aux_copy;
  logic [3:0] read_plane_a_source;
  logic [3:0] read_plane_b_source;
  logic       read_halo_x_buffer;
  logic       read_prefetch_buffer;
  logic       port_last_plane;
  logic       port_staged_e_copy;
  logic       port_staged_b_copy;

  assign port_last_plane    = port_half_e ? (port_word[7:5] == 3'd7) : (port_word[7:5] == 3'd0);
  assign port_staged_e_copy = port_copies[0] ^ port_last_plane;
  assign port_staged_b_copy = port_copies[1] ^ port_last_plane;

  always_ff @(posedge clk) begin
    read_half_e  <= port_half_e;
    read_curl_on <= port_curl_on;
    read_word    <= port_word;
  end

  for (genvar c = 0; c < 3; c++) begin : g_read_copy
    (* keep *) always_ff @(posedge clk) begin
      read_e_copy[c] <= port_copies[0];
      read_b_copy[c] <= port_copies[1];
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_read_aux_copy
    (* keep *) always_ff @(posedge clk) begin
      read_aux_copy[a] <= port_half_e ? port_copies[2] : port_copies[3];
    end
  end

  // Plane-delay write sources, one-hot: first field copy 0 and 1, then second field copy 0 and 1
  (* keep *) always_ff @(posedge clk) begin
    read_plane_a_source <= {port_half_e && port_staged_b_copy, port_half_e && !port_staged_b_copy,
                            !port_half_e && port_staged_e_copy, !port_half_e && !port_staged_e_copy};
    read_plane_b_source <= {port_half_e && port_staged_b_copy, port_half_e && !port_staged_b_copy,
                            !port_half_e && port_staged_e_copy, !port_half_e && !port_staged_e_copy};
    read_halo_x_buffer   <= port_half_e;
    read_prefetch_buffer <= port_prefetch_buffer;
  end

  // read capture, clocked only when a word was read
  logic [127:0] capture_e [3];
  logic [127:0] capture_b [3];
  logic [127:0] capture_aux [2];
  logic [127:0] capture_plane_a;
  logic [127:0] capture_plane_b;
  logic [63:0]  capture_halo_x;
  logic         capture_clock;

  yee_clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int c = 0; c < 3; c++) begin
      capture_e[c] <= field_read_data[c][read_e_copy[c]];
      capture_b[c] <= field_read_data[c + 3][read_b_copy[c]];
    end
    for (int a = 0; a < 2; a++)
      capture_aux[a] <= aux_read_data[a][read_aux_copy[a]];
    capture_plane_a <= plane_a_read_data;
    capture_plane_b <= plane_b_read_data;
    capture_halo_x  <= halo_read_data[read_halo_x_buffer][63:0];
  end

  // Plane-delay write data: group A takes Ex in B and By in E, group B takes Ey in B and Bx in E. In the last
  // plane the other copy holds the staged z face, which goes in instead.
  always_ff @(posedge capture_clock) begin
    plane_a_write_data <= ({128{read_plane_a_source[0]}} & field_read_data[0][0])
                        | ({128{read_plane_a_source[1]}} & field_read_data[0][1])
                        | ({128{read_plane_a_source[2]}} & field_read_data[4][0])
                        | ({128{read_plane_a_source[3]}} & field_read_data[4][1]);
    plane_b_write_data <= ({128{read_plane_b_source[0]}} & field_read_data[1][0])
                        | ({128{read_plane_b_source[1]}} & field_read_data[1][1])
                        | ({128{read_plane_b_source[2]}} & field_read_data[3][0])
                        | ({128{read_plane_b_source[3]}} & field_read_data[3][1]);
  end

  assign fields_b_part = {capture_b[2], capture_b[1], capture_b[0]};

  // y prefetch register: slot 2k holds the first component of word k of the row, slot 2k + 1 the second
  logic [127:0] prefetch_row [8];

  for (genvar j = 0; j < 8; j++) begin : g_prefetch
    logic         slot_clock;
    logic [127:0] stored;

    yee_clock_gate u_gate (
      .clock       (clk),
      .enable      (read_prefetch && read_prefetch_slot == 3'(j)),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= halo_read_data[read_prefetch_buffer];
    end

    assign prefetch_row[j] = stored;
  end

  // Word selects, registered at the read for use at R + 1 (and R + 2 with two lanes). The half step and the
  // position of a word change only with a read, so we decode them here and give every cell its own copy.
  logic            word_half_e;
  logic            word_curl_on;
  logic [1:0]      word_column;
  logic [1:0]      word_edge_source;
  logic [2:0]      part_half_e;
  logic [3:0][2:0] cell_half_e;
  logic [3:0][4:0] cell_y_source;
  logic            read_first_row;
  logic            read_edge_word;
  logic            read_edge_closed;

  assign read_first_row   = read_half_e ? (read_word[4:2] == 3'd0) : (read_word[4:2] == 3'd7);
  assign read_edge_word   = read_half_e ? (read_word[1:0] == 2'd0) : (read_word[1:0] == 2'd3);
  assign read_edge_closed = read_half_e ? closed_minus : closed_plus;

  // The edge source is the previous word ([0]) or the halo ([1]), and neither at a closed face
  always_ff @(posedge capture_clock) begin
    word_half_e      <= read_half_e;
    word_curl_on     <= read_curl_on;
    word_column      <= read_word[1:0];
    word_edge_source <= {read_edge_word && !read_edge_closed, !read_edge_word};
  end

  for (genvar c = 0; c < 3; c++) begin : g_part_select
    (* keep *) always_ff @(posedge capture_clock) begin
      part_half_e[c] <= read_half_e;
    end
  end

  // y source of a cell, one-hot: row delay, then the prefetch slots of columns 0 to 3
  for (genvar i = 0; i < 4; i++) begin : g_cell_select
    for (genvar c = 0; c < 3; c++) begin : g_component
      (* keep *) always_ff @(posedge capture_clock) begin
        cell_half_e[i][c] <= read_half_e;
      end
    end

    (* keep *) always_ff @(posedge capture_clock) begin
      cell_y_source[i] <= {read_first_row && read_word[1:0] == 2'd3, read_first_row && read_word[1:0] == 2'd2,
                           read_first_row && read_word[1:0] == 2'd1, read_first_row && read_word[1:0] == 2'd0,
                           !read_first_row};
    end
  end

  // word in the stencil: with two lanes it stays for a second cycle
  logic word_done;

  if (LANES == 4) begin : g_whole_word
    assign word_done = capture_valid;
  end else begin : g_half_words
    logic second_half;

    always_ff @(posedge clk) begin
      if (reset)
        second_half <= 1'b0;
      else
        second_half <= capture_valid;
    end

    assign word_done = second_half;

    always @(posedge clk) begin
      if (!reset) begin
        word_overlap : assert (!(capture_valid && second_half))
          else $error("yee_stencil: a word was read while the previous one held the stencil");
      end
    end
  end

  assign current_taken = word_done && word_half_e && word_curl_on;

  // other and own field of the half step
  logic [127:0] other [3];
  logic [127:0] own [3];

  for (genvar c = 0; c < 3; c++) begin : g_select
    assign other[c] = part_half_e[c] ? capture_b[c] : capture_e[c];
    assign own[c]   = part_half_e[c] ? capture_e[c] : capture_b[c];
  end

  // row delay of the other field's x and z components, and the previous word's edge cell
  logic [255:0] row_delay [4];
  logic [31:0]  previous_first;
  logic [31:0]  previous_second;
  logic         row_clock;

  yee_clock_gate u_row_gate (
    .clock       (clk),
    .enable      (word_done),
    .test_enable (test_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_delay[0]    <= {other[2], other[0]};
    row_delay[1]    <= row_delay[0];
    row_delay[2]    <= row_delay[1];
    row_delay[3]    <= row_delay[2];
    previous_first  <= word_half_e ? other[1][127:96] : other[1][31:0];
    previous_second <= word_half_e ? other[2][127:96] : other[2][31:0];
  end

  // x neighbour at the edge of the word
  logic [31:0] edge_first;
  logic [31:0] edge_second;

  assign edge_first  = ({32{word_edge_source[0]}} & previous_first)
                     | ({32{word_edge_source[1]}} & capture_halo_x[31:0]);
  assign edge_second = ({32{word_edge_source[0]}} & previous_second)
                     | ({32{word_edge_source[1]}} & capture_halo_x[63:32]);

  // operands of the four cells of the word
  logic [31:0] cell_own [4][3];
  logic [31:0] cell_upper1 [4][3];
  logic [31:0] cell_lower1 [4][3];
  logic [31:0] cell_upper2 [4][3];
  logic [31:0] cell_lower2 [4][3];
  logic        cell_slab [4];
  logic [1:0]  cell_depth [4];

  for (genvar i = 0; i < 4; i++) begin : g_cell
    logic [31:0] other_x;
    logic [31:0] other_y;
    logic [31:0] other_z;
    logic [31:0] y_first;
    logic [31:0] y_second;
    logic [31:0] z_for_x;
    logic [31:0] z_for_y;
    logic [31:0] x_first;
    logic [31:0] x_second;
    logic        half_x;
    logic        half_y;
    logic        half_z;

    assign half_x  = cell_half_e[i][0];
    assign half_y  = cell_half_e[i][1];
    assign half_z  = cell_half_e[i][2];
    assign other_x = other[0][32*i +: 32];
    assign other_y = other[1][32*i +: 32];
    assign other_z = other[2][32*i +: 32];

    // y neighbour: row delay, or the prefetched halo row in the first row of a plane
    always_comb begin
      y_first  = {32{cell_y_source[i][0]}} & row_delay[3][32*i +: 32];
      y_second = {32{cell_y_source[i][0]}} & row_delay[3][128 + 32*i +: 32];
      for (int k = 0; k < 4; k++) begin
        y_first  = y_first | ({32{cell_y_source[i][k + 1]}} & prefetch_row[2 * k][32*i +: 32]);
        y_second = y_second | ({32{cell_y_source[i][k + 1]}} & prefetch_row[2 * k + 1][32*i +: 32]);
      end
    end

    // z neighbour from the plane delays
    assign z_for_x = half_x ? capture_plane_a[32*i +: 32] : capture_plane_b[32*i +: 32];
    assign z_for_y = half_y ? capture_plane_b[32*i +: 32] : capture_plane_a[32*i +: 32];

    // x neighbour: the next lane in B, the previous lane in E
    if (i == 0) begin : g_first_lane
      assign x_first  = half_z ? edge_first : other[1][63:32];
      assign x_second = half_y ? edge_second : other[2][63:32];
    end else if (i == 3) begin : g_last_lane
      assign x_first  = half_z ? other[1][95:64] : edge_first;
      assign x_second = half_y ? other[2][95:64] : edge_second;
    end else begin : g_inner_lane
      assign x_first  = half_z ? other[1][32*(i-1) +: 32] : other[1][32*(i+1) +: 32];
      assign x_second = half_y ? other[2][32*(i-1) +: 32] : other[2][32*(i+1) +: 32];
    end

    // Forward differences in B put the neighbour first, backward differences in E put it second
    assign cell_own[i][0]    = own[0][32*i +: 32];
    assign cell_own[i][1]    = own[1][32*i +: 32];
    assign cell_own[i][2]    = own[2][32*i +: 32];
    assign cell_upper1[i][0] = half_x ? other_z : y_second;
    assign cell_lower1[i][0] = half_x ? y_second : other_z;
    assign cell_upper2[i][0] = half_x ? other_y : z_for_x;
    assign cell_lower2[i][0] = half_x ? z_for_x : other_y;
    assign cell_upper1[i][1] = half_y ? other_x : z_for_y;
    assign cell_lower1[i][1] = half_y ? z_for_y : other_x;
    assign cell_upper2[i][1] = half_y ? other_z : x_second;
    assign cell_lower2[i][1] = half_y ? x_second : other_z;
    assign cell_upper1[i][2] = half_z ? other_y : x_first;
    assign cell_lower1[i][2] = half_z ? x_first : other_y;
    assign cell_upper2[i][2] = half_z ? other_x : y_first;
    assign cell_lower2[i][2] = half_z ? y_first : other_x;

    // slab and depth of the cell
    assign cell_slab[i]  = word_curl_on && (((word_column == 2'd0) && (3'(i) < depth_minus))
                                           || ((word_column == 2'd3) && (3'(4 - i) <= depth_plus)));
    assign cell_depth[i] = (word_column == 2'd0) ? 2'(i) : 2'(3 - i);
  end

  // lane operands, registered at R + 2 (and R + 3 for the second half of a word)
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    // Every 32-bit operand of a lane has its own copy of the cell choice, and the auxiliaries, slab and coefficient
    // one more, because one copy for a whole component had to cross the macro row to reach its loads.
    logic [2:0][5:0] lane_second;
    logic            aux_second;

    if (LANES == 4) begin : g_whole_word
      assign lane_second = '0;
      assign aux_second  = 1'b0;
    end else begin : g_half_words
      for (genvar c = 0; c < 3; c++) begin : g_component
        for (genvar k = 0; k < 6; k++) begin : g_operand
          (* keep *) always_ff @(posedge clk) begin
            if (reset)
              lane_second[c][k] <= 1'b0;
            else
              lane_second[c][k] <= capture_valid;
          end
        end
      end

      (* keep *) always_ff @(posedge clk) begin
        if (reset)
          aux_second <= 1'b0;
        else
          aux_second <= capture_valid;
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_component
      // source cells of own, upper1, lower1, upper2, lower2 and current
      logic [1:0] source_cell [6];

      for (genvar k = 0; k < 6; k++) begin : g_operand
        assign source_cell[k] = 2'(j) + {lane_second[c][k], 1'b0};
      end

      always_ff @(posedge clk) begin
        lane_own[j][c]     <= cell_own[source_cell[0]][c];
        lane_upper1[j][c]  <= cell_upper1[source_cell[1]][c];
        lane_lower1[j][c]  <= cell_lower1[source_cell[2]][c];
        lane_upper2[j][c]  <= cell_upper2[source_cell[3]][c];
        lane_lower2[j][c]  <= cell_lower2[source_cell[4]][c];
        lane_current[j][c] <= current_head[128*c + 32*source_cell[5] +: 32];
      end

      for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_select_copy
        (* keep *) always_ff @(posedge clk) begin
          lane_curl_e[j][k][c] <= word_curl_on && word_half_e;
          lane_curl_b[j][k][c] <= word_curl_on && !word_half_e;
        end
      end
    end

    logic [1:0] lane_cell;
    assign lane_cell = 2'(j) + {aux_second, 1'b0};

    always_ff @(posedge clk) begin
      lane_aux[j][0] <= capture_aux[0][32*lane_cell +: 32];
      lane_aux[j][1] <= capture_aux[1][32*lane_cell +: 32];
      lane_slab[j]   <= cell_slab[lane_cell];
    end

    for (genvar k = 0; k < COEFFICIENT_COPIES; k++) begin : g_coefficient_copy
      (* keep *) always_ff @(posedge clk) begin
        lane_coefficient[j][k] <= coefficients[15*cell_depth[lane_cell] +: 15];
      end
    end
  end

endmodule
