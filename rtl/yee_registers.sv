// Register file in the clk domain, served by the APB bridge through a request and acknowledge toggle pair.
// A request seen through two flops is performed in one cycle with the held address and data, and the response and
// the acknowledge are registered together. Commands are checked against the sequencer state here and leave as
// one-cycle pulses. In reset the acknowledge follows the request, so no pending request is performed afterwards.
module yee_registers #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_toggle,
  input  logic [11:0] held_address,
  input  logic        held_write,
  input  logic [31:0] held_write_data,
  input  logic [3:0]  held_strobe,
  output logic        acknowledge_toggle,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic [15:0] step_count,
  output logic [2:0]  depth_minus,
  output logic [2:0]  depth_plus,
  output logic        closed_minus,
  output logic        closed_plus,
  output logic [59:0] coefficients,
  output logic        start,
  output logic        stop,
  output logic        abort,
  output logic        clear,
  output logic        release_run,

  input  logic [2:0]  state,
  input  logic        half_step,
  input  logic        halo_pass_running,
  input  logic        halo_pass_done,
  input  logic        e_latest,
  input  logic        b_latest,
  input  logic        aux_e_latest,
  input  logic        aux_b_latest,
  input  logic        step_done
);

  localparam logic [31:0] IDENTIFIER = 32'h5945_4501;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_RUN   = 3'd1;
  localparam logic [2:0] STATE_FLUSH = 3'd3;

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR      = 10'h003;
  localparam logic [9:0] ADDRESS_STEP_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_STEPS_DONE = 10'h005;
  localparam logic [9:0] ADDRESS_PML_CFG    = 10'h006;
  localparam logic [9:0] ADDRESS_LANES      = 10'h007;
  localparam logic [9:0] ADDRESS_PML_COEF0  = 10'h008;

  // bytes of a write, held strobes applied
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    return merged;
  endfunction

  function automatic logic [2:0] limit_depth(input logic [2:0] depth);
    return depth > 3'd4 ? 3'd4 : depth;
  endfunction

  // request
  logic request_synced;
  logic perform;

  yee_sync u_sync_request (
    .clock    (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign perform = request_synced != acknowledge_toggle;

  // decode
  logic [9:0]  word;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_error;
  logic        select_step_count;
  logic        select_steps_done;
  logic        select_pml_cfg;
  logic        select_lanes;
  logic        select_coefficient;
  logic [1:0]  coefficient_index;
  logic        known;
  logic        write_access;
  logic        configurable;

  assign word               = held_address[11:2];
  assign select_id          = word == ADDRESS_ID;
  assign select_ctrl        = word == ADDRESS_CTRL;
  assign select_status      = word == ADDRESS_STATUS;
  assign select_error       = word == ADDRESS_ERROR;
  assign select_step_count  = word == ADDRESS_STEP_COUNT;
  assign select_steps_done  = word == ADDRESS_STEPS_DONE;
  assign select_pml_cfg     = word == ADDRESS_PML_CFG;
  assign select_lanes       = word == ADDRESS_LANES;
  assign select_coefficient = word[9:2] == ADDRESS_PML_COEF0[9:2];
  assign coefficient_index  = word[1:0];
  assign known              = select_id || select_ctrl || select_status || select_error || select_step_count
                           || select_steps_done || select_pml_cfg || select_lanes || select_coefficient;
  assign write_access       = perform && held_write;
  assign configurable       = state == STATE_IDLE || state == STATE_FLUSH;

  // commands: the first set bit in the order ABORT, CLEAR, STOP, START, RELEASE is the one that may act
  logic [4:0] command;
  logic       command_write;
  logic       first_abort;
  logic       first_clear;
  logic       first_stop;
  logic       first_start;
  logic       first_release;
  logic       accept_abort;
  logic       accept_clear;
  logic       accept_stop;
  logic       accept_start;
  logic       accept_release;
  logic       several_commands;
  logic       command_ignored;

  assign command_write  = write_access && select_ctrl && held_strobe[0];
  assign command        = command_write ? held_write_data[4:0] : 5'd0;
  assign first_abort    = command[2];
  assign first_clear    = command[3] && !command[2];
  assign first_stop     = command[1] && !command[3] && !command[2];
  assign first_start    = command[0] && !command[1] && !command[3] && !command[2];
  assign first_release  = command[4] && !command[0] && !command[1] && !command[3] && !command[2];
  assign accept_abort   = first_abort && (state == STATE_RUN || state == STATE_IDLE);
  assign accept_clear   = first_clear && (state == STATE_IDLE || state == STATE_FLUSH);
  assign accept_stop    = first_stop && state == STATE_RUN;
  assign accept_start   = first_start && state == STATE_IDLE;
  assign accept_release = first_release && state == STATE_FLUSH;

  assign several_commands = (command & (command - 5'd1)) != 5'd0;
  assign command_ignored  = (command != 5'd0)
                         && (several_commands
                          || !(accept_abort || accept_clear || accept_stop || accept_start || accept_release));

  // configuration writes
  logic configuration_write;
  logic configuration_ignored;
  logic write_step_count;
  logic write_pml_cfg;
  logic write_coefficient;

  assign configuration_write   = write_access && (select_step_count || select_pml_cfg || select_coefficient);
  assign configuration_ignored = configuration_write && !configurable;
  assign write_step_count      = write_access && select_step_count && configurable;
  assign write_pml_cfg         = write_access && select_pml_cfg && configurable;
  assign write_coefficient     = write_access && select_coefficient && configurable;

  // register values as read
  logic [1:0]  error_bits;
  logic [31:0] steps_done;
  logic [31:0] status_value;
  logic [31:0] pml_cfg_value;
  logic [31:0] coefficient_value;
  logic [31:0] read_value;

  assign status_value      = {22'd0, aux_b_latest, aux_e_latest, b_latest, e_latest, halo_pass_done,
                              halo_pass_running, half_step, state};
  assign pml_cfg_value     = {22'd0, closed_plus, closed_minus, 1'b0, depth_plus, 1'b0, depth_minus};
  always_comb begin
    case (coefficient_index)
      2'd0: coefficient_value = {17'd0, coefficients[14:0]};
      2'd1: coefficient_value = {17'd0, coefficients[29:15]};
      2'd2: coefficient_value = {17'd0, coefficients[44:30]};
      default: coefficient_value = {17'd0, coefficients[59:45]};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (select_id)
      read_value = IDENTIFIER;
    if (select_status)
      read_value = status_value;
    if (select_error)
      read_value = {30'd0, error_bits};
    if (select_step_count)
      read_value = {16'd0, step_count};
    if (select_steps_done)
      read_value = steps_done;
    if (select_pml_cfg)
      read_value = pml_cfg_value;
    if (select_lanes)
      read_value = 32'(LANES);
    if (select_coefficient)
      read_value = coefficient_value;
  end

  // handshake and response
  // In reset the response changes only at the edge that swallows a pending request, so that request ends with
  // pslverr. Otherwise it holds, because the bridge may be loading it and hears of the reset two pclk edges late.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_toggle <= request_synced;
      if (perform) begin
        response_data  <= '0;
        response_error <= 1'b1;
      end
    end else if (perform) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_data      <= held_write || !known ? 32'd0 : read_value;
      response_error     <= !known;
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      start       <= 1'b0;
      stop        <= 1'b0;
      abort       <= 1'b0;
      clear       <= 1'b0;
      release_run <= 1'b0;
    end else begin
      start       <= accept_start;
      stop        <= accept_stop;
      abort       <= accept_abort;
      clear       <= accept_clear;
      release_run <= accept_release;
    end
  end

  // configuration
  logic [31:0] step_count_written;
  logic [31:0] pml_cfg_written;
  logic [31:0] coefficient_written;

  assign step_count_written  = merge({16'd0, step_count}, held_write_data, held_strobe);
  assign pml_cfg_written     = merge(pml_cfg_value, held_write_data, held_strobe);
  assign coefficient_written = merge(coefficient_value, held_write_data, held_strobe);

  always_ff @(posedge clk) begin
    if (reset) begin
      step_count   <= '0;
      depth_minus  <= '0;
      depth_plus   <= '0;
      closed_minus <= 1'b0;
      closed_plus  <= 1'b0;
      coefficients <= '0;
    end else begin
      if (write_step_count)
        step_count <= step_count_written[15:0];
      if (write_pml_cfg) begin
        depth_minus  <= limit_depth(pml_cfg_written[2:0]);
        depth_plus   <= limit_depth(pml_cfg_written[6:4]);
        closed_minus <= pml_cfg_written[8];
        closed_plus  <= pml_cfg_written[9];
      end
      if (write_coefficient && coefficient_index == 2'd0)
        coefficients[14:0] <= coefficient_written[14:0] & 15'h7F7F;
      if (write_coefficient && coefficient_index == 2'd1)
        coefficients[29:15] <= coefficient_written[14:0] & 15'h7F7F;
      if (write_coefficient && coefficient_index == 2'd2)
        coefficients[44:30] <= coefficient_written[14:0] & 15'h7F7F;
      if (write_coefficient && coefficient_index == 2'd3)
        coefficients[59:45] <= coefficient_written[14:0] & 15'h7F7F;
    end
  end

  // ERROR, write one to clear, a new event in the same cycle wins
  logic [1:0] error_clear;

  assign error_clear = write_access && select_error && held_strobe[0] ? held_write_data[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (reset)
      error_bits <= '0;
    else
      error_bits <= (error_bits & ~error_clear) | {configuration_ignored, command_ignored};
  end

  // STEPS_DONE
  always_ff @(posedge clk) begin
    if (reset || accept_clear)
      steps_done <= '0;
    else if (step_done)
      steps_done <= steps_done + 32'd1;
  end

endmodule
