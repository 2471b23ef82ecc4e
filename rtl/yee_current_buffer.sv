// Current beats for the E half step, held until their word reaches the lanes
module yee_current_buffer #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         flushing_next,

  input  logic [383:0] cur_data,
  input  logic         cur_valid,
  output logic         cur_ready,

  input  logic         pop,
  output logic [383:0] head_data,
  output logic         stored
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  discarding;
  logic                  push;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign push       = cur_valid && cur_ready && !discarding;
  assign stored     = push;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop && !discarding);

  yee_queue #(.WIDTH(384), .DEPTH(DEPTH)) u_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .flush       (discarding),
    .push        (push),
    .push_data   (cur_data),
    .pop         (pop && !discarding),
    .head_data   (head_data),
    .head_valid  (),
    .count       (count)
  );

  // In abort, clear and flush every beat is taken and dropped. The discarding register is the flushing state, kept
  // apart from the other units' copies so that it stays beside this buffer.
  always_ff @(posedge clk) begin
    if (reset)
      cur_ready <= 1'b0;
    else
      cur_ready <= flushing_next || (count_next < COUNT_BITS'(DEPTH));
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset)
      discarding <= 1'b0;
    else
      discarding <= flushing_next;
  end

endmodule
