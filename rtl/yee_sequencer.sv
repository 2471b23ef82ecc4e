// Run control and read front of the tile.
// A run steps through the halo-only pass when one is due, then B and E half steps, each issuing its 256 words in
// sweep order at most one a cycle. A word is issued only when everything it needs downstream is guaranteed, so the
// pipeline after the decision never stalls. The y-face rows are prefetched in free halo-buffer cycles. The position
// flags of the candidate word are decoded when the position is set, so the decision starts from registers.
module yee_sequencer #(
  parameter int LANES          = 2,
  parameter int FIELDS_CREDITS = 11,
  parameter int Z_CREDITS      = 12,
  parameter int Y_CREDITS      = 4,
  parameter int X_CREDITS      = 4
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        stop,
  input  logic        abort,
  input  logic        clear,
  input  logic        release_run,
  input  logic [15:0] step_count,
  input  logic        closed_minus,
  input  logic        closed_plus,

  output logic [2:0]  state,
  output logic        half_step,
  output logic        halo_pass_running,
  output logic        halo_pass_done,
  output logic        e_latest,
  output logic        b_latest,
  output logic        aux_e_latest,
  output logic        aux_b_latest,
  output logic        step_done,

  output logic        flushing_next,
  output logic        flush_state_next,
  output logic        open_b_faces,
  output logic        open_e_faces,
  input  logic [5:0]  face_landed,

  input  logic        current_stored,
  input  logic        fields_sent,
  input  logic        z_sent,
  input  logic        y_sent,
  input  logic        x_sent,
  input  logic        hout_valid,
  input  logic        hout_ready,

  output logic        issue_valid,
  output logic [7:0]  issue_word,
  output logic        issue_half_e,
  output logic        issue_curl_on,
  output logic        issue_x_open,
  output logic [3:0]  issue_copies,

  output logic        prefetch_valid,
  output logic        prefetch_buffer,
  output logic [7:0]  prefetch_address,
  output logic [2:0]  prefetch_slot,

  output logic        clear_valid,
  output logic [7:0]  clear_address
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] RUN   = 3'd1;
  localparam logic [2:0] CLEAR = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] ABORT = 3'd4;

  // With two lanes a word takes two cycles in the stencil and the lanes, and reaches the writes one cycle later
  localparam int WORD_CYCLES = 4 / LANES;
  localparam int EXTRA       = WORD_CYCLES - 1;

  // The last word of a sweep is written 8 cycles after its issue. The next sweep may issue 6 cycles after it, so
  // that its first read comes after that write; the copy roles change at the switch, after the last read capture.
  localparam int DRAIN_CYCLES = 5 + EXTRA;
  // Longest word path from issue to the memory writes, covered before an abort ends in flush
  localparam int ABORT_CYCLES = 12;
  // Link slots are counted from the decision. A beat can leave in slot 10 at the earliest (11 with two lanes) and
  // must leave by slot 15, 12 cycles after its read. Up to 4 stalls of the link between the decision and the read
  // can still push the backlog back, so the decision allows for them.
  localparam int PIPELINE_SLOTS = 9 + EXTRA;
  localparam int LATEST_SLOT    = 15;
  localparam int READ_SLOTS     = 4;

  logic        half_e;
  logic        curl_on;
  logic        sweeping;
  logic [7:0]  position;
  logic [3:0]  wait_count;
  logic        stop_pending;
  logic [15:0] steps_run;
  logic        flushing;

  // position flags of a word in sweep order
  typedef struct packed {
    logic first_word;
    logic last_word;
    logic first_plane;
    logic last_plane;
    logic plane_start;
    logic first_row;
    logic row_end;
    logic edge_word;
  } position_flags;

  function automatic position_flags decode(input logic [7:0] at);
    decode.first_word  = (at == 8'd0);
    decode.last_word   = (at == 8'd255);
    decode.first_plane = (at[7:5] == 3'd0);
    decode.last_plane  = (at[7:5] == 3'd7);
    decode.plane_start = (at[4:0] == 5'd0);
    decode.first_row   = (at[4:2] == 3'd0);
    decode.row_end     = (at[4:0] == 5'd3);
    decode.edge_word   = (at[1:0] == 2'd0);
  endfunction

  localparam position_flags FIRST_FLAGS = decode(8'd0);

  // Open x sides, registered here from the register file a cycle late. PML_CFG is written only in idle and
  // flush, and a START needs an access of its own, so the copies have settled before any word is issued.
  logic open_minus;
  logic open_plus;

  always_ff @(posedge clk) begin
    open_minus <= !closed_minus;
    open_plus  <= !closed_plus;
  end

  // candidate word
  position_flags flags;
  position_flags next_flags;
  logic [2:0]    plane_index;
  logic          x_open;
  logic          beat_z;
  logic          beat_y;
  logic          beat_x;
  logic [1:0]    beat_count;
  logic [1:0]    beat_count_zy;
  logic [7:0]    word;
  logic          fields_on;

  assign next_flags    = decode(position + 8'd1);
  assign plane_index   = position[7:5];
  assign x_open        = half_e ? open_minus : open_plus;
  assign beat_z        = flags.first_plane;
  assign beat_y        = flags.first_row;
  assign beat_x        = flags.edge_word && x_open;
  assign beat_count_zy = {1'b0, beat_z} + {1'b0, beat_y};
  assign beat_count    = beat_count_zy + {1'b0, beat_x};
  assign word          = half_e ? position : ~position;
  assign fields_on     = half_e && curl_on;

  // credits and the halo promise
  logic [4:0] promise;
  logic [3:0] z_outstanding;
  logic [3:0] y_outstanding;
  logic [3:0] x_outstanding;
  logic [3:0] fields_outstanding;
  logic [3:0] current_available;
  logic [4:0] promise_base;
  logic [3:0] promise_fits;

  assign promise_base = (promise < 5'(PIPELINE_SLOTS)) ? 5'(PIPELINE_SLOTS) : promise;

  // Whether a word with k beats still leaves in time if the link stalls during its read. A word whose beats start
  // at the pipeline floor always fits (PIPELINE_SLOTS + 3 is within LATEST_SLOT), so only the backlog is compared.
  for (genvar k = 0; k < 4; k++) begin : g_fits
    assign promise_fits[k] = promise <= 5'(LATEST_SLOT - READ_SLOTS - k);
  end

  // prefetch of the y-face rows
  logic       prefetch_half;
  logic [2:0] prefetch_plane;
  logic [3:0] prefetch_count;
  logic       prefetch_free;
  logic       prefetch_landed;
  logic       prefetch_conflict;
  logic       prefetch_now;
  logic [1:0] prefetch_k;
  logic [1:0] prefetch_column;

  assign prefetch_landed   = prefetch_half ? face_landed[2] : face_landed[3];
  // A plane's first word waits for the prefetch, so its own x read cannot be in the way
  assign prefetch_conflict = sweeping && curl_on && beat_x && !flags.plane_start;
  assign prefetch_now      = (state == RUN) && !prefetch_count[3] && prefetch_free && prefetch_landed
                             && !prefetch_conflict;
  assign prefetch_k        = prefetch_count[2:1];
  assign prefetch_column   = prefetch_half ? ~prefetch_k : prefetch_k;

  // issue decision
  logic word_gap;
  logic first_ok;
  logic plane_ok;
  logic staged_ok;
  logic promise_ok;
  logic credits_ok;
  logic fields_ok;
  logic issue_now;

  assign first_ok   = !flags.first_word || !curl_on ||
                      (half_e ? (face_landed[0] && face_landed[2]) : (face_landed[1] && face_landed[3]));
  assign plane_ok   = !flags.plane_start || !curl_on || prefetch_count[3];
  assign staged_ok  = !flags.last_plane || (half_e ? face_landed[5] : face_landed[4]);
  assign promise_ok = beat_x ? promise_fits[beat_count_zy + 2'd1] : promise_fits[beat_count_zy];
  assign credits_ok = ((z_outstanding + 4'(beat_z)) <= 4'(Z_CREDITS))
                      && ((y_outstanding + 4'(beat_y)) <= 4'(Y_CREDITS))
                      && ((x_outstanding + 4'(beat_x)) <= 4'(X_CREDITS));
  assign fields_ok  = !fields_on || ((fields_outstanding < 4'(FIELDS_CREDITS)) && (current_available != 4'd0));
  assign issue_now  = (state == RUN) && sweeping && !word_gap && first_ok && plane_ok && staged_ok && promise_ok
                      && credits_ok && fields_ok;

  // Promise update: slots move one cycle closer, and a beat held in hout pushes every promise back. Both outcomes
  // of the decision are formed first and the decision picks one.
  logic       link_stall;
  logic [4:0] promise_issued;
  logic [4:0] promise_if_issued;
  logic [4:0] promise_if_held;
  logic [4:0] promise_next;

  assign link_stall        = hout_valid && !hout_ready;
  assign promise_issued    = promise_base + 5'(beat_count);
  assign promise_if_issued = link_stall ? promise_issued : promise_issued - 5'd1;
  assign promise_if_held   = (promise == 5'd0) ? 5'd0 : link_stall ? promise : promise - 5'd1;
  assign promise_next      = (issue_now && beat_count != 2'd0) ? promise_if_issued : promise_if_held;

  // run control
  logic end_of_step;
  logic run_ends;
  logic outputs_waiting;
  logic drained;

  assign end_of_step     = stop_pending || ((step_count != 16'd0) && (steps_run + 16'd1 == step_count));
  assign run_ends        = halo_pass_running ? (stop_pending || stop) : (half_e && (end_of_step || stop));
  assign outputs_waiting = (fields_outstanding != 4'd0) || (z_outstanding != 4'd0) || (y_outstanding != 4'd0)
                           || (x_outstanding != 4'd0);
  assign drained         = (wait_count == 4'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= IDLE;
      half_e            <= 1'b0;
      curl_on           <= 1'b1;
      sweeping          <= 1'b0;
      position          <= 8'd0;
      flags             <= FIRST_FLAGS;
      wait_count        <= 4'd0;
      stop_pending      <= 1'b0;
      steps_run         <= 16'd0;
      halo_pass_running <= 1'b0;
      halo_pass_done    <= 1'b0;
      e_latest          <= 1'b0;
      b_latest          <= 1'b0;
      aux_e_latest      <= 1'b0;
      aux_b_latest      <= 1'b0;
      step_done         <= 1'b0;
      open_b_faces      <= 1'b0;
      open_e_faces      <= 1'b0;
      clear_valid       <= 1'b0;
      clear_address     <= 8'd0;
    end else begin
      step_done    <= 1'b0;
      open_b_faces <= 1'b0;
      open_e_faces <= 1'b0;
      clear_valid  <= 1'b0;

      case (state)
        IDLE: begin
          if (abort) begin
            state      <= ABORT;
            wait_count <= 4'd0;
          end else if (clear) begin
            state         <= CLEAR;
            clear_valid   <= 1'b1;
            clear_address <= 8'd0;
          end else if (start) begin
            state        <= RUN;
            sweeping     <= 1'b1;
            position     <= 8'd0;
            flags        <= FIRST_FLAGS;
            stop_pending <= 1'b0;
            steps_run    <= 16'd0;
            if (!halo_pass_done) begin
              half_e            <= 1'b1;
              curl_on           <= 1'b0;
              halo_pass_running <= 1'b1;
              open_e_faces      <= 1'b1;
            end else begin
              half_e       <= 1'b0;
              curl_on      <= 1'b1;
              open_b_faces <= 1'b1;
            end
          end
        end

        RUN: begin
          if (abort) begin
            state             <= ABORT;
            wait_count        <= 4'd0;
            sweeping          <= 1'b0;
            halo_pass_running <= 1'b0;
          end else begin
            if (stop)
              stop_pending <= 1'b1;

            if (issue_now) begin
              position <= position + 8'd1;
              flags    <= next_flags;
              if (flags.last_word) begin
                sweeping   <= 1'b0;
                wait_count <= 4'd0;
              end
            end

            // End of a half step. The last one of a run also waits until every fields and halo beat has
            // transferred, because idle accepts a CLEAR, which would drop them.
            if (!sweeping && !(drained && run_ends && outputs_waiting)) begin
              wait_count <= wait_count + 4'd1;
              if (drained) begin
                position <= 8'd0;
                flags    <= FIRST_FLAGS;
                if (halo_pass_running) begin
                  halo_pass_running <= 1'b0;
                  halo_pass_done    <= 1'b1;
                  if (run_ends) begin
                    state  <= IDLE;
                    half_e <= 1'b0;
                    curl_on <= 1'b1;
                  end else begin
                    half_e       <= 1'b0;
                    curl_on      <= 1'b1;
                    sweeping     <= 1'b1;
                    open_b_faces <= 1'b1;
                  end
                end else if (!half_e) begin
                  b_latest     <= !b_latest;
                  aux_b_latest <= !aux_b_latest;
                  half_e       <= 1'b1;
                  sweeping     <= 1'b1;
                  open_e_faces <= 1'b1;
                end else begin
                  e_latest     <= !e_latest;
                  aux_e_latest <= !aux_e_latest;
                  step_done    <= 1'b1;
                  steps_run    <= steps_run + 16'd1;
                  half_e       <= 1'b0;
                  if (run_ends) begin
                    state <= IDLE;
                  end else begin
                    sweeping     <= 1'b1;
                    open_b_faces <= 1'b1;
                  end
                end
              end
            end
          end
        end

        ABORT: begin
          wait_count     <= wait_count + 4'd1;
          half_e         <= 1'b0;
          curl_on        <= 1'b1;
          halo_pass_done <= 1'b0;
          if (wait_count == 4'(ABORT_CYCLES - 1))
            state <= FLUSH;
        end

        CLEAR: begin
          e_latest       <= 1'b0;
          b_latest       <= 1'b0;
          aux_e_latest   <= 1'b0;
          aux_b_latest   <= 1'b0;
          halo_pass_done <= 1'b0;
          if (clear_address == 8'd255) begin
            state <= FLUSH;
          end else begin
            clear_valid   <= 1'b1;
            clear_address <= clear_address + 8'd1;
          end
        end

        FLUSH: begin
          if (clear) begin
            state         <= CLEAR;
            clear_valid   <= 1'b1;
            clear_address <= 8'd0;
          end else if (release_run) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Credit counters. The issue decision and the port handshakes both come late in the cycle, so each counter forms
  // its value one up and one down first and lets them choose.
  function automatic logic [3:0] counted(input logic [3:0] count, input logic up, input logic down);
    if (up && !down)
      return count + 4'd1;
    else if (down && !up)
      return count - 4'd1;
    else
      return count;
  endfunction

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      promise            <= 5'd0;
      z_outstanding      <= 4'd0;
      y_outstanding      <= 4'd0;
      x_outstanding      <= 4'd0;
      fields_outstanding <= 4'd0;
      current_available  <= 4'd0;
    end else begin
      promise            <= promise_next;
      z_outstanding      <= counted(z_outstanding, issue_now && beat_z, z_sent);
      y_outstanding      <= counted(y_outstanding, issue_now && beat_y, y_sent);
      x_outstanding      <= counted(x_outstanding, issue_now && beat_x, x_sent);
      fields_outstanding <= counted(fields_outstanding, issue_now && fields_on, fields_sent);
      current_available  <= counted(current_available, current_stored, issue_now && fields_on);
    end
  end

  // With two lanes the cycle after an issue serves the second half of that word
  logic row_issued;
  logic row_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_gap   <= 1'b0;
      row_issued <= 1'b0;
    end else begin
      word_gap   <= (WORD_CYCLES == 2) && issue_now;
      row_issued <= issue_now && curl_on && flags.row_end;
    end
  end

  // The prefetch may overwrite the register once the last word of a first row has taken its values
  assign row_done = (WORD_CYCLES == 2) ? row_issued : (issue_now && curl_on && flags.row_end);

  // prefetch target: the next plane in sweep order whose first row takes halo values
  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      prefetch_half  <= 1'b0;
      prefetch_plane <= 3'd0;
      prefetch_count <= 4'd0;
      prefetch_free  <= 1'b1;
    end else begin
      if (prefetch_now)
        prefetch_count <= prefetch_count + 4'd1;
      if (row_done)
        prefetch_free <= 1'b1;
      if (issue_now && curl_on && flags.plane_start) begin
        prefetch_count <= 4'd0;
        prefetch_free  <= 1'b0;
        prefetch_plane <= plane_index + 3'd1;
        if (flags.last_plane)
          prefetch_half <= !half_e;
      end
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid    <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      issue_valid    <= issue_now;
      prefetch_valid <= prefetch_now;
    end
  end

  always_ff @(posedge clk) begin
    issue_word       <= word;
    issue_half_e     <= half_e;
    issue_curl_on    <= curl_on;
    issue_x_open     <= x_open;
    issue_copies     <= {aux_b_latest, aux_e_latest, b_latest, e_latest};
    prefetch_buffer  <= prefetch_half;
    prefetch_address <= {2'b01, ~prefetch_plane, prefetch_column, prefetch_count[0]};
    prefetch_slot    <= prefetch_count[2:0];
  end

  // status
  assign half_step = half_e;

  // Flushing comes from a register set from its own next value, so the credit resets start from a flop. The units
  // keep copies of their own.
  (* keep *) always_ff @(posedge clk) begin
    if (reset)
      flushing <= 1'b0;
    else
      flushing <= flushing_next;
  end

  // The flags one cycle ahead, also for the ready registers of the input ports
  assign flushing_next    = ((state == IDLE) && (abort || clear)) || ((state == RUN) && abort)
                            || (state == ABORT) || (state == CLEAR) || ((state == FLUSH) && (clear || !release_run));
  assign flush_state_next = ((state == FLUSH) && !clear && !release_run)
                            || ((state == CLEAR) && (clear_address == 8'd255))
                            || ((state == ABORT) && (wait_count == 4'(ABORT_CYCLES - 1)));

  always @(posedge clk) begin
    if (!reset) begin
      prefetch_overlap : assert (!(prefetch_now && issue_now && beat_x && curl_on))
        else $error("yee_sequencer: prefetch and x read in one cycle");
      promise_floor : assert (PIPELINE_SLOTS + 3 <= LATEST_SLOT)
        else $error("yee_sequencer: a word at the pipeline floor would miss the latency bound");
      promise_bound : assert (promise <= 5'(LATEST_SLOT))
        else $error("yee_sequencer: halo promise beyond the latency bound");
      position_decoded : assert (flags == decode(position))
        else $error("yee_sequencer: position flags out of step with the position");
      flushing_decoded : assert (flushing == ((state == ABORT) || (state == CLEAR) || (state == FLUSH)))
        else $error("yee_sequencer: flushing register out of step with the state");
      open_sides_settled : assert (state != RUN || (open_minus == !closed_minus && open_plus == !closed_plus))
        else $error("yee_sequencer: PML_CFG changed during a run");
      idle_outputs_sent : assert (state != IDLE || !outputs_waiting)
        else $error("yee_sequencer: idle with fields or halo beats of the run still to transfer");
    end
  end

endmodule
