// Memory writes during and after a core reset, checked at every macro
module yee_tile_write_check (
  input logic clock,
  input logic write
);

  // rst_n passes two synchronizer flops and the write enables are registered, so writes already under way end at
  // the third edge with rst_n low. From the fourth edge on, and after the reset until a CTRL write, none may follow.
  localparam int WRITE_EDGES = 3;

  int reset_edges = 0;

  initial yee_tile_tb.write_checks++;

  always @(posedge clock) begin
    if (!yee_tile_tb.rst_n) reset_edges++;
    else if (yee_tile_tb.command_since_reset) reset_edges = 0;
    if (reset_edges > WRITE_EDGES && write !== 1'b0)
      yee_tile_tb.fail($sformatf("%m: memory written at edge %0d of a core reset or after it with no command since",
                                 reset_edges));
  end

endmodule

// Bound by module type, because the macro instance paths differ between the RTL and the flattened netlists
bind fakeram_256x128 yee_tile_write_check u_write_check (.clock(clk), .write(ce_in && we_in));
bind fakeregfile_32x46 yee_tile_write_check u_write_check (.clock(wclk), .write(wen_in));
