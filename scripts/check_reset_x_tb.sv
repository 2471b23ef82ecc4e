`timescale 1ns / 1ps

// Four-state run from power-up: both resets, then idle, with every control output known after reset
module check_reset_x_tb;

  localparam int CORE_CYCLES = 400;
  localparam int APB_CYCLES  = 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4545 clk = ~clk;
  always #2.0 pclk = ~pclk;

  // idle inputs
  logic [383:0] cur_data = '0;
  logic         cur_valid = 1'b0;
  logic         fld_ready = 1'b1;
  logic [255:0] hin_data = '0;
  logic [2:0]   hin_face = '0;
  logic         hin_valid = 1'b0;
  logic         hout_ready = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          cur_ready;
  wire [767:0]  fld_data;
  wire          fld_valid;
  wire [5:0]    hin_ready;
  wire [255:0]  hout_data;
  wire [2:0]    hout_face;
  wire          hout_valid;
  wire [31:0]   prdata;
  wire          pready;
  wire          pslverr;
  wire [15:0]   scan_out;

  yee_tile dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .cur_data(cur_data), .cur_valid(cur_valid), .cur_ready(cur_ready),
    .fld_data(fld_data), .fld_valid(fld_valid), .fld_ready(fld_ready),
    .hin_data(hin_data), .hin_face(hin_face), .hin_valid(hin_valid), .hin_ready(hin_ready),
    .hout_data(hout_data), .hout_face(hout_face), .hout_valid(hout_valid), .hout_ready(hout_ready),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata), .pstrb(pstrb),
    .pprot(pprot), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // control outputs, sampled half a cycle after each rising edge from the first edge after their reset pin rises
  logic report = 1'b0;
  logic [6:0] failed;
  logic [6:0] done;

  check_reset_x_monitor #(.NAME("cur_ready"), .CLOCK("clk"), .CYCLES(CORE_CYCLES), .WIDTH(1), .ORDER(0)) u_cur_ready (
    .clock(clk), .active(rst_n), .value(cur_ready), .report(report), .failed(failed[0]), .done(done[0]));
  check_reset_x_monitor #(.NAME("fld_valid"), .CLOCK("clk"), .CYCLES(CORE_CYCLES), .WIDTH(1), .ORDER(1)) u_fld_valid (
    .clock(clk), .active(rst_n), .value(fld_valid), .report(report), .failed(failed[1]), .done(done[1]));
  check_reset_x_monitor #(.NAME("hin_ready"), .CLOCK("clk"), .CYCLES(CORE_CYCLES), .WIDTH(6), .ORDER(2)) u_hin_ready (
    .clock(clk), .active(rst_n), .value(hin_ready), .report(report), .failed(failed[2]), .done(done[2]));
  check_reset_x_monitor #(.NAME("hout_valid"), .CLOCK("clk"), .CYCLES(CORE_CYCLES), .WIDTH(1), .ORDER(3)) u_hout_valid (
    .clock(clk), .active(rst_n), .value(hout_valid), .report(report), .failed(failed[3]), .done(done[3]));
  check_reset_x_monitor #(.NAME("hout_face"), .CLOCK("clk"), .CYCLES(CORE_CYCLES), .WIDTH(3), .ORDER(4)) u_hout_face (
    .clock(clk), .active(rst_n), .value(hout_face), .report(report), .failed(failed[4]), .done(done[4]));
  check_reset_x_monitor #(.NAME("pready"), .CLOCK("pclk"), .CYCLES(APB_CYCLES), .WIDTH(1), .ORDER(5)) u_pready (
    .clock(pclk), .active(presetn), .value(pready), .report(report), .failed(failed[5]), .done(done[5]));
  check_reset_x_monitor #(.NAME("pslverr"), .CLOCK("pclk"), .CYCLES(APB_CYCLES), .WIDTH(1), .ORDER(6)) u_pslverr (
    .clock(pclk), .active(presetn), .value(pslverr), .report(report), .failed(failed[6]), .done(done[6]));

  // scan_out shows the last flop of its chain in functional mode, a register that reset may leave unknown
  int scan_unknown = 0;
  int scan_cycles = 0;

  always @(negedge clk) begin
    if (rst_n && scan_cycles < CORE_CYCLES) begin
      scan_cycles++;
      if ($isunknown(scan_out)) scan_unknown++;
    end
  end

  // reset both domains, then idle
  initial begin
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (&done);
    report = 1'b1;
    #10;
    $display("scan_out   unknown in %0d of %0d clk cycles, not judged", scan_unknown, CORE_CYCLES);
    $display("RESULT %0d", $countones(failed));
    $finish;
  end

  initial begin
    #5000;
    $display("FAIL the run did not reach the end of its idle cycles");
    $finish;
  end

endmodule

// Counts the sampled cycles in which one output is unknown
module check_reset_x_monitor #(
  parameter string NAME   = "",
  parameter string CLOCK  = "",
  parameter int    CYCLES = 1,
  parameter int    WIDTH  = 1,
  parameter int    ORDER  = 0
) (
  input  logic             clock,
  input  logic             active,
  input  logic [WIDTH-1:0] value,
  input  logic             report,
  output logic             failed,
  output logic             done
);

  int cycle = 0;
  int unknown = 0;
  int first = 0;

  always @(negedge clock) begin
    if (active && cycle < CYCLES) begin
      cycle++;
      if ($isunknown(value)) begin
        if (unknown == 0) first = cycle;
        unknown++;
      end
    end
  end

  assign done   = cycle == CYCLES;
  assign failed = unknown != 0;

  always @(posedge report) begin
    #(ORDER);
    if (unknown != 0)
      $display("FAIL %s unknown in %0d of %0d %s cycles after reset, first in cycle %0d", NAME, unknown, CYCLES,
               CLOCK, first);
    else
      $display("%-10s known in all %0d %s cycles after reset", NAME, CYCLES, CLOCK);
  end

endmodule
