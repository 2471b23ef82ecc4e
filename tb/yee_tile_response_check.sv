// APB response of the register file held through a core reset
module yee_tile_response_check (
  input logic        clock,
  input logic        reset,
  input logic        request_synced,
  input logic        acknowledge_toggle,
  input logic [31:0] response_data,
  input logic        response_error
);

  // The bridge loads the response once it has seen the acknowledge, and learns of a core reset only two pclk edges
  // after the core. So in reset the response may change only at the edge that swallows a pending request, which is
  // the edge that toggles the acknowledge.
  logic        hold = 1'b0;
  logic [32:0] held;
  int          swallowed = 0;

  always @(posedge clock) begin
    if (hold && {response_error, response_data} !== held)
      yee_tile_tb.fail($sformatf("%m: response changed in core reset with no request pending: %b %h, was %b %h",
                                 response_error, response_data, held[32], held[31:0]));
    hold = reset === 1'b1 && (acknowledge_toggle ^ request_synced) === 1'b0;
    held = {response_error, response_data};
    if (reset === 1'b1 && (acknowledge_toggle ^ request_synced) === 1'b1) swallowed++;
  end

  // Whether a core reset swallows a request depends on the phase of the two clocks, so a run that is meant to reach
  // that case says so with +response_swallow and fails without it.
  final begin
    if ($test$plusargs("response_swallow") && swallowed == 0)
      yee_tile_tb.fail($sformatf("%m: no request was swallowed by a core reset"));
  end

endmodule

// bound to the register file
bind yee_registers yee_tile_response_check u_response_check (
  .clock              (clk),
  .reset              (reset),
  .request_synced     (request_synced),
  .acknowledge_toggle (acknowledge_toggle),
  .response_data      (response_data),
  .response_error     (response_error)
);
