// Word pipeline and memory ports.
// An issued word passes two fan-out stages to the port registers beside the macros, which sample its reads at edge
// R and its writes at R + 5. The same registers take the z-face staging writes, the halo-buffer landing writes in
// the cycles that no read needs, and the clear. Each single-port macro gets at most one access a cycle by design.
module yee_memory_control #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         issue_valid,
  input  logic [7:0]   issue_word,
  input  logic         issue_half_e,
  input  logic         issue_curl_on,
  input  logic         issue_x_open,
  input  logic [3:0]   issue_copies,
  input  logic         prefetch_valid,
  input  logic         prefetch_buffer,
  input  logic [7:0]   prefetch_address,
  input  logic [2:0]   prefetch_slot,
  input  logic         clear_valid,
  input  logic [7:0]   clear_address,

  input  logic         e_latest,
  input  logic         b_latest,

  input  logic         stage_request,
  input  logic         stage_face_e,
  input  logic [4:0]   stage_index,
  input  logic [255:0] stage_data,

  input  logic         landing_valid,
  input  logic         landing_buffer,
  input  logic [7:0]   landing_address,
  output logic         landing_pop,

  input  logic [127:0] new_x,
  input  logic [127:0] new_y,
  input  logic [127:0] new_z,
  input  logic [127:0] new_aux_y,
  input  logic [127:0] new_aux_z,

  // field macros: ex, ey, ez, bx, by, bz, then copy
  output logic         field_read [6][2],
  output logic         field_write [6][2],
  output logic [7:0]   field_address [6][2],
  output logic [127:0] field_write_data [6][2],
  // auxiliary macros: y, z, then copy
  output logic         aux_read [2][2],
  output logic         aux_write [2][2],
  output logic [7:0]   aux_address [2][2],
  output logic [127:0] aux_write_data [2][2],
  // halo buffers: E values, B values
  output logic         halo_read [2],
  output logic         halo_write [2],
  output logic [7:0]   halo_address [2],
  // plane delays, both groups
  output logic         plane_read,
  output logic [4:0]   plane_read_address,
  output logic         plane_write,
  output logic [4:0]   plane_write_address,

  // word at edge R - 1, for the select registers of the read capture
  output logic [7:0]   port_word,
  output logic         port_half_e,
  output logic         port_curl_on,
  output logic [3:0]   port_copies,
  output logic         port_prefetch_buffer,
  // word at edge R
  output logic         read_valid,
  output logic         read_prefetch,
  output logic [2:0]   read_prefetch_slot,
  // word at edge R + 1
  output logic         capture_valid,
  output logic         capture_half_e,
  output logic         capture_curl_on,
  // word when its new values are complete: R + 4, or R + 5 with two lanes
  output logic         result_valid,
  output logic         result_half_e,
  output logic         result_curl_on,
  output logic [2:0]   result_faces,

  // latency check only: cycle stamp of the read, carried to the halo pack
  input  logic [31:0]  check_read_stamp,
  output logic [31:0]  check_result_stamp
);

  typedef struct packed {
    logic [7:0] word;
    logic       half_e;
    logic       curl_on;
    logic       x_open;
    logic [3:0] copies;
  } word_record;

  typedef struct packed {
    logic       buffer;
    logic [7:0] address;
    logic [2:0] slot;
  } prefetch_record;

  // word position
  function automatic logic last_plane(input word_record r);
    return r.half_e ? (r.word[7:5] == 3'd7) : (r.word[7:5] == 3'd0);
  endfunction

  function automatic logic edge_word(input word_record r);
    return r.half_e ? (r.word[1:0] == 2'd0) : (r.word[1:0] == 2'd3);
  endfunction

  function automatic logic slab_word(input word_record r);
    return (r.word[1:0] == 2'd0) || (r.word[1:0] == 2'd3);
  endfunction

  function automatic logic [7:0] aux_word_address(input word_record r);
    return {!r.half_e, r.word[7:5], r.word[4:2], r.word[1:0] == 2'd3};
  endfunction

  // outgoing faces of the word: {x, y, z}
  function automatic logic [2:0] faces(input word_record r);
    faces[0] = r.half_e ? (r.word[7:5] == 3'd0) : (r.word[7:5] == 3'd7);
    faces[1] = r.half_e ? (r.word[4:2] == 3'd0) : (r.word[4:2] == 3'd7);
    faces[2] = r.x_open && (r.half_e ? (r.word[1:0] == 2'd0) : (r.word[1:0] == 2'd3));
  endfunction

  // Stages after the issue register: two fan-out stages (the second beside the ports), then R to R + 5. With two
  // lanes a word leaves the lanes one cycle later, so its writes and its result come one stage later.
  localparam int EXTRA   = (LANES == 2) ? 1 : 0;
  localparam int FANOUT  = 0;
  localparam int PORTS   = 1;
  localparam int READ    = 2;
  localparam int CAPTURE = 3;
  localparam int LANE    = 5 + EXTRA;
  localparam int RESULT  = 6 + EXTRA;
  localparam int STAGES  = 7 + EXTRA;

  logic           stage_valid [STAGES];
  word_record     stage_word [STAGES];
  logic           stage_prefetch [3];
  prefetch_record stage_prefetch_word [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++)
        stage_valid[s] <= 1'b0;
      for (int s = 0; s < 3; s++)
        stage_prefetch[s] <= 1'b0;
    end else begin
      stage_valid[0]    <= issue_valid;
      stage_prefetch[0] <= prefetch_valid;
      for (int s = 1; s < STAGES; s++)
        stage_valid[s] <= stage_valid[s-1];
      for (int s = 1; s < 3; s++)
        stage_prefetch[s] <= stage_prefetch[s-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0]          <= {issue_word, issue_half_e, issue_curl_on, issue_x_open, issue_copies};
    stage_prefetch_word[0] <= {prefetch_buffer, prefetch_address, prefetch_slot};
    for (int s = 1; s < STAGES; s++)
      stage_word[s] <= stage_word[s-1];
    for (int s = 1; s < 3; s++)
      stage_prefetch_word[s] <= stage_prefetch_word[s-1];
  end

  word_record     fanout;
  word_record     at_port;
  word_record     at_read;
  word_record     at_capture;
  word_record     at_result;
  prefetch_record fanout_prefetch;
  prefetch_record port_prefetch_word;
  prefetch_record read_prefetch_word;

  assign fanout             = stage_word[FANOUT];
  assign at_port            = stage_word[PORTS];
  assign at_read            = stage_word[READ];
  assign at_capture         = stage_word[CAPTURE];
  assign at_result          = stage_word[RESULT];
  assign fanout_prefetch    = stage_prefetch_word[FANOUT];
  assign port_prefetch_word = stage_prefetch_word[PORTS];
  assign read_prefetch_word = stage_prefetch_word[READ];

  // x-face read of an edge word
  logic fanout_x_read;

  assign fanout_x_read     = stage_valid[FANOUT] && fanout.curl_on && fanout.x_open && edge_word(fanout);

  // Write-data sources of a field macro
  localparam logic [1:0] FROM_LANES      = 2'd0;
  localparam logic [1:0] FROM_STAGE_LOW  = 2'd1;
  localparam logic [1:0] FROM_STAGE_HIGH = 2'd2;
  localparam logic [1:0] FROM_ZERO       = 2'd3;

  logic [127:0] lane_component [3];
  assign lane_component[0] = new_x;
  assign lane_component[1] = new_y;
  assign lane_component[2] = new_z;

  // field macros
  for (genvar c = 0; c < 6; c++) begin : g_field
    localparam bit IS_E = (c < 3);

    // Each macro pair decodes its own copy of the fan-out and lane records, placed beside it, because one record
    // cannot reach both ends of the macro row and be decoded within a cycle.
    logic       pair_fanout_valid;
    word_record pair_fanout;
    logic       pair_lane_valid;
    word_record pair_lane;
    logic       pair_last_plane;
    logic       pair_updates;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        pair_fanout_valid <= 1'b0;
        pair_lane_valid   <= 1'b0;
      end else begin
        pair_fanout_valid <= issue_valid;
        pair_lane_valid   <= stage_valid[LANE - 1];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      pair_fanout <= {issue_word, issue_half_e, issue_curl_on, issue_x_open, issue_copies};
      pair_lane   <= stage_word[LANE - 1];
    end

    assign pair_last_plane = pair_fanout_valid && last_plane(pair_fanout);
    assign pair_updates    = pair_lane_valid && pair_lane.curl_on;

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      logic       sweep_read;
      logic       staged_read;
      logic       sweep_write;
      logic       stage_write;
      logic       latest;
      logic       write_latest;
      logic [1:0] source;
      logic       stage_latest;

      assign latest       = IS_E ? pair_fanout.copies[0] : pair_fanout.copies[1];
      assign write_latest = IS_E ? pair_lane.copies[0] : pair_lane.copies[1];
      assign sweep_read   = pair_fanout_valid && (IS_E || pair_fanout.curl_on) && (copy == int'(latest));
      // z staging: the E window stages Ex in By and Ey in Bx, the B window Bx in Ey and By in Ex
      assign staged_read  = pair_last_plane && (copy != int'(latest)) &&
                            (IS_E ? (!pair_fanout.half_e && (c == 0 || c == 1))
                                  : (pair_fanout.half_e && (c == 3 || c == 4)));
      assign sweep_write  = pair_updates && (copy != int'(write_latest)) && (IS_E == pair_lane.half_e);
      assign stage_latest = IS_E ? e_latest : b_latest;
      assign stage_write  = stage_request && (copy != int'(stage_latest)) &&
                            (IS_E ? (!stage_face_e && (c == 0 || c == 1))
                                  : (stage_face_e && (c == 3 || c == 4)));

      // the low half of a staged beat is the face's first component
      if (c == 1 || c == 4) begin : g_low
        assign source = FROM_STAGE_LOW;
      end else begin : g_high
        assign source = FROM_STAGE_HIGH;
      end

      logic [1:0] data_select;

      always_ff @(posedge clk) begin
        if (reset) begin
          field_read[c][copy]  <= 1'b0;
          field_write[c][copy] <= 1'b0;
        end else begin
          field_read[c][copy]  <= sweep_read || staged_read;
          field_write[c][copy] <= sweep_write || stage_write || clear_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (sweep_write) begin
          field_address[c][copy] <= pair_lane.word;
          data_select            <= FROM_LANES;
        end else if (stage_write) begin
          field_address[c][copy] <= {3'd0, stage_index};
          data_select            <= source;
        end else if (clear_valid) begin
          field_address[c][copy] <= clear_address;
          data_select            <= FROM_ZERO;
        end else if (staged_read) begin
          field_address[c][copy] <= {3'd0, pair_fanout.half_e ? pair_fanout.word[4:0] : ~pair_fanout.word[4:0]};
        end else begin
          field_address[c][copy] <= pair_fanout.word;
        end
      end

      always_comb begin
        case (data_select)
          FROM_LANES:      field_write_data[c][copy] = lane_component[c % 3];
          FROM_STAGE_LOW:  field_write_data[c][copy] = stage_data[127:0];
          FROM_STAGE_HIGH: field_write_data[c][copy] = stage_data[255:128];
          default:         field_write_data[c][copy] = '0;
        endcase
      end

      always @(posedge clk) begin
        if (!reset) begin
          field_single_access : assert (32'(sweep_read) + 32'(staged_read) + 32'(sweep_write) + 32'(stage_write)
                                        + 32'(clear_valid) <= 1)
            else $error("yee_memory_control: two accesses to field macro %0d copy %0d", c, copy);
        end
      end
    end
  end

  // auxiliary macros, at the two ends of the row with their own records
  for (genvar a = 0; a < 2; a++) begin : g_aux
    logic       pair_fanout_valid;
    word_record pair_fanout;
    logic       pair_lane_valid;
    word_record pair_lane;
    logic       pair_slab;
    logic       pair_aux_copy;
    logic       pair_lane_slab;
    logic       pair_lane_aux_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        pair_fanout_valid <= 1'b0;
        pair_lane_valid   <= 1'b0;
      end else begin
        pair_fanout_valid <= issue_valid;
        pair_lane_valid   <= stage_valid[LANE - 1];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      pair_fanout <= {issue_word, issue_half_e, issue_curl_on, issue_x_open, issue_copies};
      pair_lane   <= stage_word[LANE - 1];
    end

    assign pair_slab          = pair_fanout_valid && pair_fanout.curl_on && slab_word(pair_fanout);
    assign pair_aux_copy      = pair_fanout.half_e ? pair_fanout.copies[2] : pair_fanout.copies[3];
    assign pair_lane_slab     = pair_lane_valid && pair_lane.curl_on && slab_word(pair_lane);
    assign pair_lane_aux_copy = !(pair_lane.half_e ? pair_lane.copies[2] : pair_lane.copies[3]);

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      logic sweep_read;
      logic sweep_write;
      logic zero_data;

      assign sweep_read  = pair_slab && (copy == int'(pair_aux_copy));
      assign sweep_write = pair_lane_slab && (copy == int'(pair_lane_aux_copy));

      always_ff @(posedge clk) begin
        if (reset) begin
          aux_read[a][copy]  <= 1'b0;
          aux_write[a][copy] <= 1'b0;
        end else begin
          aux_read[a][copy]  <= sweep_read;
          aux_write[a][copy] <= sweep_write || clear_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (sweep_write) begin
          aux_address[a][copy] <= aux_word_address(pair_lane);
          zero_data            <= 1'b0;
        end else if (clear_valid) begin
          aux_address[a][copy] <= clear_address;
          zero_data            <= 1'b1;
        end else begin
          aux_address[a][copy] <= aux_word_address(pair_fanout);
        end
      end

      assign aux_write_data[a][copy] = zero_data ? '0 : (a == 0 ? new_aux_y : new_aux_z);

      always @(posedge clk) begin
        if (!reset) begin
          aux_single_access : assert (32'(sweep_read) + 32'(sweep_write) + 32'(clear_valid) <= 1)
            else $error("yee_memory_control: two accesses to auxiliary macro %0d copy %0d", a, copy);
        end
      end
    end
  end

  // halo buffers: x reads with their word, prefetch reads, and landing writes in the cycles left over
  logic halo_x_read [2];
  logic halo_prefetch_read [2];
  logic halo_any_read [2];

  for (genvar h = 0; h < 2; h++) begin : g_halo
    assign halo_x_read[h]        = fanout_x_read && (int'(fanout.half_e) == h);
    assign halo_prefetch_read[h] = stage_prefetch[FANOUT] && (int'(fanout_prefetch.buffer) == h);
    assign halo_any_read[h]      = halo_x_read[h] || halo_prefetch_read[h];

    always_ff @(posedge clk) begin
      if (reset) begin
        halo_read[h]  <= 1'b0;
        halo_write[h] <= 1'b0;
      end else begin
        halo_read[h]  <= halo_any_read[h];
        halo_write[h] <= landing_valid && (int'(landing_buffer) == h) && !halo_any_read[h];
      end
    end

    always_ff @(posedge clk) begin
      if (halo_prefetch_read[h])
        halo_address[h] <= fanout_prefetch.address;
      else if (halo_x_read[h])
        halo_address[h] <= fanout.half_e ? {2'b00, ~fanout.word[7:5], ~fanout.word[4:2]}
                                         : {2'b00, fanout.word[7:5], fanout.word[4:2]};
      else
        halo_address[h] <= landing_address;
    end

    always @(posedge clk) begin
      if (!reset) begin
        halo_single_read : assert (!(halo_x_read[h] && halo_prefetch_read[h]))
          else $error("yee_memory_control: x read and prefetch read on halo buffer %0d", h);
      end
    end
  end

  assign landing_pop = landing_valid && !halo_any_read[landing_buffer];

  // plane delays: read at R, written at R + 2 with the word's own values or, in the last plane, the staged face
  always_ff @(posedge clk) begin
    if (reset) begin
      plane_read  <= 1'b0;
      plane_write <= 1'b0;
    end else begin
      plane_read  <= stage_valid[FANOUT] && fanout.curl_on;
      plane_write <= stage_valid[READ] && (at_read.curl_on || last_plane(at_read));
    end
  end

  always_ff @(posedge clk) begin
    plane_read_address  <= fanout.word[4:0];
    plane_write_address <= at_read.word[4:0];
  end

  // records for the datapath
  assign port_word            = at_port.word;
  assign port_half_e          = at_port.half_e;
  assign port_curl_on         = at_port.curl_on;
  assign port_copies          = at_port.copies;
  assign port_prefetch_buffer = port_prefetch_word.buffer;
  assign read_valid           = stage_valid[READ];
  assign read_prefetch        = stage_prefetch[READ];
  assign read_prefetch_slot   = read_prefetch_word.slot;
  assign capture_valid        = stage_valid[CAPTURE];
  assign capture_half_e       = at_capture.half_e;
  assign capture_curl_on      = at_capture.curl_on;
  assign result_valid         = stage_valid[RESULT];
  assign result_half_e        = at_result.half_e;
  assign result_curl_on       = at_result.curl_on;

  // The halo pack decodes its faces one stage early, so its queue writes start from a register
  always_ff @(posedge clk) begin
    if (reset)
      result_faces <= 3'b000;
    else
      result_faces <= stage_valid[RESULT - 1] ? faces(stage_word[RESULT - 1]) : 3'b000;
  end

  // latency check only: stamp taken at the read edge and carried to the result
  logic [31:0] check_stamp [RESULT - READ + 1];

  always_ff @(posedge clk) begin
    check_stamp[0] <= check_read_stamp;
    for (int s = 1; s <= RESULT - READ; s++)
      check_stamp[s] <= check_stamp[s-1];
  end

  assign check_result_stamp = check_stamp[RESULT - READ];

endmodule
