// Incoming halo faces.
// Each face has a window that opens when the half step that receives it begins and closes after its last beat. A z
// beat is written straight into the two staging copies, while x and y beats pass a small landing queue of 128-bit
// writes into their halo buffer, because a y beat needs two writes and a read may take the port. A face counts as
// landed once its last write is done.
module yee_halo_in #(
  parameter int LANDING_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         flushing_next,
  input  logic         flush_state_next,
  input  logic         open_b_faces,
  input  logic         open_e_faces,
  input  logic         closed_minus,
  input  logic         closed_plus,

  input  logic [255:0] hin_data,
  input  logic [2:0]   hin_face,
  input  logic         hin_valid,
  output logic [5:0]   hin_ready,

  output logic [5:0]   face_landed,

  output logic         stage_request,
  output logic         stage_face_e,
  output logic [4:0]   stage_index,
  output logic [255:0] stage_data,

  output logic         landing_valid,
  output logic         landing_buffer,
  output logic [7:0]   landing_address,
  input  logic         landing_pop,
  output logic [127:0] landing_data
);

  function automatic logic [6:0] face_total(input int face);
    return (face < 2) ? 7'd64 : 7'd32;
  endfunction

  // The unit keeps its own copy of the flushing state, registered beside its loads, because one register for the
  // whole tile could not reach them all within the cycle.
  logic flushing;

  (* keep *) always_ff @(posedge clk) begin
    if (reset)
      flushing <= 1'b0;
    else
      flushing <= flushing_next;
  end

  // beat acceptance
  logic       discarding;
  logic       accept;
  logic [5:0] accept_face;

  for (genvar f = 0; f < 6; f++) begin : g_accept
    assign accept_face[f] = hin_valid && hin_ready[f] && (hin_face == 3'(f)) && !discarding;
  end

  assign accept = |accept_face;

  // beat counters and windows
  logic [6:0] beat_count [6];
  logic [5:0] window_open;
  logic [5:0] window_open_next;
  logic [5:0] window_held;
  logic [5:0] window_closing;
  logic [6:0] beat_count_next [6];

  for (genvar f = 0; f < 6; f++) begin : g_window
    logic       opening;
    logic       side_closed;
    logic       last_beat;
    logic [6:0] count_plus_one;

    assign opening     = (f % 2 == 1) ? open_e_faces : open_b_faces;
    assign side_closed    = (f == 0) ? closed_minus : (f == 1) ? closed_plus : 1'b0;
    assign last_beat      = (beat_count[f] == face_total(f) - 7'd1);
    assign count_plus_one = beat_count[f] + 7'd1;

    // the window in the next cycle unless a beat of this face closes it now
    assign window_held[f]    = !flushing && (opening ? !side_closed : window_open[f]);
    assign window_closing[f] = !opening && last_beat;

    always_comb begin
      beat_count_next[f]  = beat_count[f];
      window_open_next[f] = window_open[f];
      if (flushing) begin
        beat_count_next[f]  = 7'd0;
        window_open_next[f] = 1'b0;
      end else if (opening) begin
        beat_count_next[f]  = side_closed ? face_total(f) : 7'd0;
        window_open_next[f] = !side_closed;
      end else if (accept_face[f]) begin
        beat_count_next[f] = count_plus_one;
        if (last_beat)
          window_open_next[f] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        beat_count[f]  <= 7'd0;
        window_open[f] <= 1'b0;
      end else begin
        beat_count[f]  <= beat_count_next[f];
        window_open[f] <= window_open_next[f];
      end
    end

    always @(posedge clk) begin
      if (!reset) begin
        window_reopened : assert (!(opening && window_open[f]))
          else $error("yee_halo_in: window of face %0d opened again before its last beat", f);
      end
    end
  end

  // accepted beat, held for one cycle
  logic [255:0] beat_data;
  logic         beat_valid;
  logic [2:0]   beat_face;
  logic [5:0]   beat_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= hin_data;
    beat_face  <= hin_face;
    beat_index <= beat_count[hin_face][5:0];
  end

  // z faces: staging write in the next cycle
  logic stage_clock;
  logic stage_pending;
  logic stage_pending_face_e;

  assign stage_request = beat_valid && beat_face[2];
  assign stage_face_e  = beat_face[0];
  assign stage_index   = beat_index[4:0];

  yee_clock_gate u_stage_gate (
    .clock       (clk),
    .enable      (stage_request),
    .test_enable (test_enable),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= stage_request;
    end
  end

  always_ff @(posedge clk) begin
    stage_pending_face_e <= stage_face_e;
  end

  // landing queue of halo-buffer writes: address, face, data
  localparam int POINTER_BITS = $clog2(LANDING_DEPTH);

  logic [127:0]            entry_data [LANDING_DEPTH];
  logic [7:0]              entry_address [LANDING_DEPTH];
  logic [2:0]              entry_face [LANDING_DEPTH];
  logic [LANDING_DEPTH-1:0] entry_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [POINTER_BITS:0]   occupancy_next;
  logic [1:0]              push_count;
  logic                    push_y;
  logic                    push_x;

  assign push_x     = beat_valid && (beat_face[2:1] == 2'd0);
  assign push_y     = beat_valid && (beat_face[2:1] == 2'd1);
  assign push_count = push_y ? 2'd2 : push_x ? 2'd1 : 2'd0;

  logic [127:0] first_data;
  logic [7:0]   first_address;
  logic [7:0]   second_address;

  assign first_data     = push_y ? beat_data[127:0] : {64'd0, beat_data[63:0]};
  assign first_address  = push_y ? {2'b01, beat_index[4:0], 1'b0} : {2'b00, beat_index};
  assign second_address = {2'b01, beat_index[4:0], 1'b1};

  for (genvar j = 0; j < LANDING_DEPTH; j++) begin : g_landing
    logic first_here;
    logic second_here;
    logic entry_clock;

    assign first_here  = (push_count != 2'd0) && (write_pointer == POINTER_BITS'(j));
    assign second_here = (push_count == 2'd2) && (write_pointer + 1'b1 == POINTER_BITS'(j));

    yee_clock_gate u_gate (
      .clock       (clk),
      .enable      (first_here || second_here),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic [127:0] stored_data;
    logic [7:0]   stored_address;
    logic [2:0]   stored_face;

    always_ff @(posedge entry_clock) begin
      stored_data    <= first_here ? first_data : beat_data[255:128];
      stored_address <= first_here ? first_address : second_address;
      stored_face    <= beat_face;
    end

    assign entry_data[j]    = stored_data;
    assign entry_address[j] = stored_address;
    assign entry_face[j]    = stored_face;

    always_ff @(posedge clk) begin
      if (reset || flushing) begin
        entry_valid[j] <= 1'b0;
      end else if (first_here || second_here) begin
        entry_valid[j] <= 1'b1;
      end else if (landing_pop && read_pointer == POINTER_BITS'(j)) begin
        entry_valid[j] <= 1'b0;
      end
    end
  end

  assign occupancy_next = occupancy + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(landing_pop);

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      if (landing_pop)
        read_pointer <= read_pointer + 1'b1;
      occupancy <= occupancy_next;
    end
  end

  assign landing_valid   = (occupancy != '0);
  assign landing_buffer  = !entry_face[read_pointer][0];
  assign landing_address = entry_address[read_pointer];

  // landing write in flight
  logic       landing_pending;
  logic [2:0] landing_pending_face;

  always_ff @(posedge clk) begin
    if (landing_pop)
      landing_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      landing_pending <= 1'b0;
    end else begin
      landing_pending <= landing_pop;
    end
  end

  always_ff @(posedge clk) begin
    landing_pending_face <= entry_face[read_pointer];
  end

  // a face has landed when all its beats arrived and none of its writes is still on the way
  for (genvar f = 0; f < 6; f++) begin : g_landed
    logic queued;
    always_comb begin
      queued = 1'b0;
      for (int j = 0; j < LANDING_DEPTH; j++)
        queued = queued || (entry_valid[j] && entry_face[j] == 3'(f));
    end
    // Registered, so the read front sees a face one cycle late, which only delays it
    always_ff @(posedge clk) begin
      if (reset) begin
        face_landed[f] <= 1'b0;
      end else begin
        face_landed[f] <= (beat_count[f] == face_total(f)) && !window_open[f] && !flushing
                          && !(beat_valid && beat_face == 3'(f)) && !queued
                          && !(landing_pending && landing_pending_face == 3'(f))
                          && !(stage_pending && f >= 4 && stage_pending_face_e == (f % 2 == 1));
      end
    end
  end

  // Ready comes from a register. An x or y face is offered only while the queue can take the beat that may be
  // accepted now and a y beat in the next cycle. Everything but the accepted face is formed before the beat's face
  // decode, because hin_face arrives late in the cycle.
  logic       room;
  logic       room_after_x;
  logic       room_after_y;
  logic       room_after_none;
  logic [5:0] ready_held;

  assign room_after_none = ((POINTER_BITS+2)'(occupancy_next) + (POINTER_BITS+2)'(2))
                           <= (POINTER_BITS+2)'(LANDING_DEPTH);
  assign room_after_x    = ((POINTER_BITS+2)'(occupancy_next) + (POINTER_BITS+2)'(3))
                           <= (POINTER_BITS+2)'(LANDING_DEPTH);
  assign room_after_y    = ((POINTER_BITS+2)'(occupancy_next) + (POINTER_BITS+2)'(4))
                           <= (POINTER_BITS+2)'(LANDING_DEPTH);
  assign room            = (accept_face[2] || accept_face[3]) ? room_after_y
                         : (accept_face[0] || accept_face[1]) ? room_after_x : room_after_none;

  assign ready_held = flushing_next ? 6'd0 : window_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      hin_ready  <= 6'd0;
      discarding <= 1'b0;
    end else begin
      discarding <= flush_state_next;
      for (int f = 0; f < 6; f++)
        hin_ready[f] <= flush_state_next
                        || (ready_held[f] && !(accept_face[f] && window_closing[f]) && (f >= 4 || room));
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      landing_overflow : assert (occupancy_next <= (POINTER_BITS+1)'(LANDING_DEPTH))
        else $error("yee_halo_in: landing queue overflow");
      window_split : assert (window_open_next == (window_held & ~(accept_face & window_closing)))
        else $error("yee_halo_in: early ready terms disagree with the window");
    end
  end

endmodule
