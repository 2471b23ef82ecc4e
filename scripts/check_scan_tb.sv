`timescale 1ns / 1ps

// Scan shift through every chain of the gate netlist. The chain lengths and the inversion of each chain come from
// the database as plusargs (+length0=... +invert0=...), and each chain shifts its own pseudo-random pattern.
module check_scan_tb;

  localparam int CHAINS   = 16;
  localparam int MAXIMUM  = 16384;
  localparam real PERIOD  = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // shift mode, every other input held
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          cur_ready;
  wire  [767:0] fld_data;
  wire          fld_valid;
  wire  [5:0]   hin_ready;
  wire  [255:0] hout_data;
  wire  [2:0]   hout_face;
  wire          hout_valid;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  yee_tile dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .cur_data(384'd0), .cur_valid(1'b0), .cur_ready(cur_ready),
    .fld_data(fld_data), .fld_valid(fld_valid), .fld_ready(1'b1),
    .hin_data(256'd0), .hin_face(3'd0), .hin_valid(1'b0), .hin_ready(hin_ready),
    .hout_data(hout_data), .hout_face(hout_face), .hout_valid(hout_valid), .hout_ready(1'b1),
    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0), .pstrb(4'd0),
    .pprot(3'd0), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // chains from the database
  int length [CHAINS];
  int invert [CHAINS];
  int bits = 64;
  int longest = 0;
  int cycles;

  initial begin : read_chains
    int value_length;
    int value_invert;
    void'($value$plusargs("bits=%d", bits));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", k), value_invert)) begin
        $display("FAIL no length or inversion given for chain %0d", k);
        $finish;
      end
      length[k] = value_length;
      invert[k] = value_invert;
      if (length[k] < 1 || length[k] + bits > MAXIMUM) begin
        $display("FAIL chain %0d has length %0d, outside what the bench holds", k, length[k]);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + bits;
  end

  // patterns, a xorshift generator for each chain
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][MAXIMUM];
  logic seen [CHAINS][MAXIMUM];

  initial begin
    for (int k = 0; k < CHAINS; k++) state[k] = 32'h9e3779b9 ^ (32'(k) * 32'h85ebca6b);
  end

  function automatic logic next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][0];
  endfunction

  // The bit for rising edge n + 1 is driven at the falling edge after edge n, where scan_out is sampled as well.
  // A bit sampled at edge n + 1 leaves the last flop after edge n + length.
  int edge_count = 0;
  int sampled = 0;

  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k][0] = next_bit(k);
      scan_in[k] = sent[k][0];
    end
    forever begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][edge_count] = scan_out[k];
        sent[k][edge_count] = next_bit(k);
        scan_in[k] = sent[k][edge_count];
      end
      sampled = edge_count;
    end
  end

  // compare after the last shift
  function automatic int wrong_bits(int k, int delay, int polarity);
    int wrong;
    wrong = 0;
    for (int n = 0; n + delay <= cycles; n++)
      if (seen[k][n + delay] !== (sent[k][n] ^ polarity[0])) wrong++;
    return wrong;
  endfunction

  function automatic bit reproduces(int k, int delay, int polarity);
    for (int n = 0; n + delay <= cycles; n++)
      if (seen[k][n + delay] !== (sent[k][n] ^ polarity[0])) return 1'b0;
    return 1'b1;
  endfunction

  initial begin : compare
    int failures;
    int compared;
    int wrong;
    string found;
    string polarity_name;
    failures = 0;
    wait (cycles > 0);
    wait (sampled == cycles);
    for (int k = 0; k < CHAINS; k++) begin
      compared = cycles - length[k] + 1;
      wrong = wrong_bits(k, length[k], invert[k]);
      polarity_name = invert[k] ? "inverting" : "not inverting";
      if (wrong == 0) begin
        $display("chain %2d: %5d flops, %s, %0d bits out after %0d shifts", k, length[k], polarity_name, compared,
                 length[k]);
      end else begin
        failures++;
        found = "no shift count and polarity reproduce the pattern";
        for (int delay = 1; delay <= cycles - bits / 2; delay++)
          for (int polarity = 0; polarity < 2; polarity++)
            if (reproduces(k, delay, polarity))
              found = $sformatf("the pattern comes out after %0d shifts, %0s", delay,
                                polarity ? "inverted" : "not inverted");
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts (%0s); %0s", k, wrong, compared, length[k],
                 polarity_name, found);
      end
    end
    $display("RESULT %0d", failures);
    $finish;
  end

endmodule
