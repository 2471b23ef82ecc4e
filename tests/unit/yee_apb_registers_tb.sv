// Unit bench of the APB bridge and the register file, with both resets
`timescale 1ps/1ps

module yee_apb_registers_tb;

  // clocks, asynchronous: pclk starts at a phase set by +phase
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   phase = 0;

  logic clk_running = 1'b1;

  always begin
    #455;
    if (clk_running)
      clk = ~clk;
  end

  initial begin
    void'($value$plusargs("phase=%d", phase));
    #(phase % 4000);
    forever #2000 pclk = ~pclk;
  end

  // resets: the core reset passes the same two-flop synchronizer as in the tile
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_n_synced;
  logic core_reset;

  yee_sync u_sync_rst_n (
    .clock    (clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  assign core_reset = !rst_n_synced;

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // crossing
  logic        request_toggle;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // sequencer side
  logic [15:0] step_count;
  logic [2:0]  depth_minus;
  logic [2:0]  depth_plus;
  logic        closed_minus;
  logic        closed_plus;
  logic [59:0] coefficients;
  logic        start;
  logic        stop;
  logic        abort;
  logic        clear;
  logic        release_run;
  logic [2:0]  state = 3'd0;
  logic        half_step = 1'b0;
  logic        halo_pass_running = 1'b0;
  logic        halo_pass_done = 1'b0;
  logic        e_latest = 1'b0;
  logic        b_latest = 1'b0;
  logic        aux_e_latest = 1'b0;
  logic        aux_b_latest = 1'b0;
  logic        step_done = 1'b0;

  yee_apb_bridge u_bridge (
    .pclk               (pclk),
    .presetn            (presetn),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_write_data    (held_write_data),
    .held_strobe        (held_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_reset         (core_reset)
  );

  yee_registers u_registers (
    .clk                (clk),
    .reset              (core_reset),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_write_data    (held_write_data),
    .held_strobe        (held_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .step_count         (step_count),
    .depth_minus        (depth_minus),
    .depth_plus         (depth_plus),
    .closed_minus       (closed_minus),
    .closed_plus        (closed_plus),
    .coefficients       (coefficients),
    .start              (start),
    .stop               (stop),
    .abort              (abort),
    .clear              (clear),
    .release_run        (release_run),
    .state              (state),
    .half_step          (half_step),
    .halo_pass_running  (halo_pass_running),
    .halo_pass_done     (halo_pass_done),
    .e_latest           (e_latest),
    .b_latest           (b_latest),
    .aux_e_latest       (aux_e_latest),
    .aux_b_latest       (aux_b_latest),
    .step_done          (step_done)
  );

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] ERROR      = 12'h00C;
  localparam logic [11:0] STEP_COUNT = 12'h010;
  localparam logic [11:0] STEPS_DONE = 12'h014;
  localparam logic [11:0] PML_CFG    = 12'h018;
  localparam logic [11:0] PML_COEF0  = 12'h020;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // monitors in the clk domain
  logic [4:0][31:0] pulses;
  int performed = 0;
  logic acknowledge_before;

  always @(posedge clk) begin
    if (start)
      pulses[0] = pulses[0] + 1;
    if (stop)
      pulses[1] = pulses[1] + 1;
    if (abort)
      pulses[2] = pulses[2] + 1;
    if (clear)
      pulses[3] = pulses[3] + 1;
    if (release_run)
      pulses[4] = pulses[4] + 1;
    if (!core_reset && acknowledge_toggle !== acknowledge_before)
      performed++;
    acknowledge_before = acknowledge_toggle;
  end

  // a pulse is never longer than one cycle
  always @(posedge clk) begin
    if ((start + stop + abort + clear + release_run) > 1)
      fail("two command pulses in one cycle");
  end

  // In core reset the response holds, except at the edge that swallows a pending request. The bridge may be loading
  // it, and hears of the reset only two pclk edges later.
  logic        response_hold = 1'b0;
  logic [32:0] response_before;

  always @(posedge clk) begin
    if (response_hold && {response_error, response_data} !== response_before)
      fail($sformatf("response changed in core reset with no request pending: %b %h, was %b %h", response_error,
                     response_data, response_before[32], response_before[31:0]));
    response_hold   = core_reset === 1'b1 && (acknowledge_toggle ^ u_registers.request_synced) === 1'b0;
    response_before = {response_error, response_data};
  end

  // accesses performed out of reset, counted at the edge that performs them
  int performed_out_of_reset = 0;

  always @(posedge clk) begin
    if (core_reset === 1'b0 && u_registers.perform === 1'b1)
      performed_out_of_reset++;
  end

  // pready and pslverr fall in the first cycle of the synchronized APB reset and stay low
  logic apb_reset_before = 1'b0;

  always @(negedge pclk) begin
    if (apb_reset_before && u_bridge.apb_reset && (pready || pslverr))
      fail("pready or pslverr high in APB reset");
    apb_reset_before = u_bridge.apb_reset;
  end

  // APB master, driving on the falling edge
  logic abandoned;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                          output int wait_cycles);
    abandoned   = 1'b0;
    wait_cycles = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    pstrb   = write ? strobe : 4'd0;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      @(negedge pclk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("access to %h hangs", address));
        break;
      end
    end
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(1'b0, address, '0, '0, value, error, waits);
    if (error !== expected_error)
      fail($sformatf("read %h: pslverr %b, expected %b", address, error, expected_error));
    else if (!expected_error && value !== expected)
      fail($sformatf("read %h: %h, expected %h", address, value, expected));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic expected_error);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(1'b1, address, data, strobe, value, error, waits);
    if (error !== expected_error)
      fail($sformatf("write %h: pslverr %b, expected %b", address, error, expected_error));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // reference of the command rules
  function automatic logic accepted(input int command, input logic [2:0] in_state);
    case (command)
      0: return in_state == 3'd0;
      1: return in_state == 3'd1;
      2: return in_state == 3'd1 || in_state == 3'd0;
      3: return in_state == 3'd0 || in_state == 3'd3;
      4: return in_state == 3'd3;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int first_command(input logic [4:0] bits);
    if (bits[2])
      return 2;
    if (bits[3])
      return 3;
    if (bits[1])
      return 1;
    if (bits[0])
      return 0;
    if (bits[4])
      return 4;
    return -1;
  endfunction

  task automatic check_pulses(input logic [4:0][31:0] expected, input string context_text);
    for (int c = 0; c < 5; c++)
      if (pulses[c] != expected[c])
        fail($sformatf("%s: command %0d pulsed %0d times, expected %0d", context_text, c, pulses[c], expected[c]));
  endtask

  // resets
  task automatic reset_both();
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(4);
    if ($isunknown({pready, pslverr, prdata, request_toggle, held_write, held_address, held_strobe,
                    acknowledge_toggle, start, stop, abort, clear, release_run, step_count, depth_minus,
                    depth_plus, closed_minus, closed_plus, coefficients}))
      fail("control output unknown after reset");
  endtask

  // register map
  logic [11:0] unlisted [6] = '{12'h038, 12'h030, 12'h034, 12'h100, 12'hFFC, 12'h800};

  task automatic test_map();
    logic [4:0][31:0] expected;
    read_expect(ID, 32'h5945_4501, 1'b0);
    read_expect(ID | 12'h3, 32'h5945_4501, 1'b0);
    read_expect(CTRL, 32'h0, 1'b0);
    read_expect(ERROR, 32'h0, 1'b0);
    read_expect(STEP_COUNT, 32'h0, 1'b0);
    read_expect(STEPS_DONE, 32'h0, 1'b0);
    read_expect(PML_CFG, 32'h0, 1'b0);
    for (int d = 0; d < 4; d++)
      read_expect(PML_COEF0 + 12'(4 * d), 32'h0, 1'b0);

    // status follows the sequencer
    state             = 3'd3;
    half_step         = 1'b1;
    halo_pass_running = 1'b0;
    halo_pass_done    = 1'b1;
    e_latest          = 1'b0;
    b_latest          = 1'b1;
    aux_e_latest      = 1'b1;
    aux_b_latest      = 1'b0;
    read_expect(STATUS, 32'h0000_01AB, 1'b0);
    {aux_b_latest, aux_e_latest, b_latest, e_latest, halo_pass_done, halo_pass_running, half_step} = 7'b1010110;
    state = 3'd4;
    read_expect(STATUS, 32'h0000_02B4, 1'b0);
    {aux_b_latest, aux_e_latest, b_latest, e_latest, halo_pass_done, halo_pass_running, half_step} = '0;
    state = 3'd0;

    // strobes and reserved bits
    write_expect(STEP_COUNT, 32'hFFFF_1234, 4'b1111, 1'b0);
    read_expect(STEP_COUNT, 32'h0000_1234, 1'b0);
    if (step_count !== 16'h1234)
      fail("step_count output");
    write_expect(STEP_COUNT, 32'h0000_AB00, 4'b0010, 1'b0);
    read_expect(STEP_COUNT, 32'h0000_AB34, 1'b0);
    write_expect(STEP_COUNT, 32'h0000_0077, 4'b0000, 1'b0);
    read_expect(STEP_COUNT, 32'h0000_AB34, 1'b0);

    // depths above four are stored as four
    write_expect(PML_CFG, 32'hFFFF_FF77, 4'b1111, 1'b0);
    read_expect(PML_CFG, 32'h0000_0344, 1'b0);
    if ({closed_plus, closed_minus, depth_plus, depth_minus} !== {2'b11, 3'd4, 3'd4})
      fail("PML_CFG outputs");
    write_expect(PML_CFG, 32'h0000_0123, 4'b0011, 1'b0);
    read_expect(PML_CFG, 32'h0000_0123, 1'b0);
    write_expect(PML_CFG, 32'h0000_0203, 4'b0010, 1'b0);
    read_expect(PML_CFG, 32'h0000_0223, 1'b0);
    if ({closed_plus, closed_minus, depth_plus, depth_minus} !== {2'b10, 3'd2, 3'd3})
      fail("PML_CFG outputs after a partial write");

    // coefficients, bit 7 and 31:15 reserved
    for (int d = 0; d < 4; d++)
      write_expect(PML_COEF0 + 12'(4 * d), 32'hFFFF_0000 | 32'(16'h1111 * (d + 1)) | 32'h80, 4'b1111, 1'b0);
    for (int d = 0; d < 4; d++) begin
      logic [31:0] value;
      value = (32'(16'h1111 * (d + 1)) | 32'h80) & 32'h7F7F;
      read_expect(PML_COEF0 + 12'(4 * d), value, 1'b0);
      if (coefficients[15 * d +: 15] !== value[14:0])
        fail($sformatf("coefficient %0d output %h", d, coefficients[15 * d +: 15]));
    end

    // read-only registers ignore writes without an error
    write_expect(ID, 32'h0, 4'b1111, 1'b0);
    write_expect(STATUS, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    write_expect(STEPS_DONE, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    write_expect(12'h01C, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    read_expect(ID, 32'h5945_4501, 1'b0);
    read_expect(STEPS_DONE, 32'h0, 1'b0);
    read_expect(12'h01C, 32'd2, 1'b0);

    // addresses that are not listed
    foreach (unlisted[i]) begin
      read_expect(unlisted[i], 32'h0, 1'b1);
      write_expect(unlisted[i], 32'hFFFF_FFFF, 4'b1111, 1'b1);
    end
    read_expect(STEP_COUNT, 32'h0000_AB34, 1'b0);
    read_expect(PML_CFG, 32'h0000_0223, 1'b0);
    read_expect(ERROR, 32'h0, 1'b0);

    // STEPS_DONE counts step_done pulses
    state = 3'd1;
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      step_done = 1'b1;
      @(negedge clk);
      step_done = 1'b0;
      wait_clk(3);
    end
    read_expect(STEPS_DONE, 32'd5, 1'b0);
    state = 3'd0;
    expected = pulses;
    write_expect(CTRL, 32'h8, 4'b0001, 1'b0);
    expected[3] = expected[3] + 1;
    wait_clk(4);
    check_pulses(expected, "CLEAR in idle");
    read_expect(STEPS_DONE, 32'd0, 1'b0);
  endtask

  // commands in every state
  task automatic test_commands();
    logic [4:0][31:0] expected;
    logic [4:0] bits;
    logic [1:0] error_expected;
    int first;
    int last_configuration;

    for (int s = 0; s <= 4; s++) begin
      state = 3'(s);
      for (int pattern = 1; pattern < 32; pattern++) begin
        bits = 5'(pattern);
        if ($countones(bits) > 1 && $urandom_range(3) != 0)
          continue;
        expected = pulses;
        first = first_command(bits);
        if (accepted(first, 3'(s)))
          expected[first] = expected[first] + 1;
        error_expected = {1'b0, !accepted(first, 3'(s)) || $countones(bits) > 1};
        write_expect(CTRL, {27'h7FF_FFFF, bits}, 4'b1111, 1'b0);
        wait_clk(4);
        check_pulses(expected, $sformatf("CTRL %b in state %0d", bits, s));
        read_expect(ERROR, {30'd0, error_expected}, 1'b0);
        write_expect(ERROR, 32'h3, 4'b0001, 1'b0);
        read_expect(ERROR, 32'h0, 1'b0);
      end

      // a CTRL write without its low byte carries no command
      expected = pulses;
      write_expect(CTRL, 32'h1F, 4'b1110, 1'b0);
      wait_clk(4);
      check_pulses(expected, "CTRL without its low strobe");
      read_expect(ERROR, 32'h0, 1'b0);

      // configuration writes only in idle and flush
      write_expect(STEP_COUNT, 32'(16'h1000 + s), 4'b1111, 1'b0);
      write_expect(PML_CFG, 32'(s), 4'b1111, 1'b0);
      write_expect(PML_COEF0 + 12'h8, 32'(16'h0100 + s), 4'b1111, 1'b0);
      if (s == 0 || s == 3) begin
        last_configuration = s;
        read_expect(ERROR, 32'h0, 1'b0);
      end else begin
        read_expect(ERROR, 32'h2, 1'b0);
      end
      read_expect(STEP_COUNT, 32'(16'h1000 + last_configuration), 1'b0);
      read_expect(PML_CFG, 32'(last_configuration), 1'b0);
      read_expect(PML_COEF0 + 12'h8, 32'(16'h0100 + last_configuration), 1'b0);
      if (s != 0 && s != 3) begin
        // write one clears only the strobed byte
        write_expect(ERROR, 32'h2, 4'b0010, 1'b0);
        read_expect(ERROR, 32'h2, 1'b0);
        write_expect(ERROR, 32'h1, 4'b0001, 1'b0);
        read_expect(ERROR, 32'h2, 1'b0);
        write_expect(ERROR, 32'h2, 4'b0001, 1'b0);
        read_expect(ERROR, 32'h0, 1'b0);
      end
    end
    state = 3'd0;
  endtask

  // core reset alone while an access waits for its acknowledge
  task automatic test_core_reset_in_access(input int delay, input int length);
    logic [31:0] value;
    logic        error;
    int          waits;
    logic [4:0][31:0] expected;
    int          performed_before;
    int          performed_in_access;

    state = 3'd0;
    write_expect(STEP_COUNT, 32'h0000_5555, 4'b1111, 1'b0);
    expected = pulses;
    performed_in_access = performed_out_of_reset;
    fork
      transfer(1'b1, CTRL, 32'h1, 4'b0001, value, error, waits);
      begin
        @(request_toggle);
        wait_clk(delay);
        rst_n = 1'b0;
        wait_clk(length);
        rst_n = 1'b1;
      end
    join
    performed_in_access = performed_out_of_reset - performed_in_access;
    if (error !== 1'b1 && performed_in_access == 0)
      fail($sformatf("access that the core did not perform before its reset (delay %0d) ended without pslverr",
                     delay));
    if (error === 1'b0 && pulses[0] != expected[0] + 1)
      fail("START that ended normally at a core reset did not pulse");
    wait (rst_n === 1'b1);
    performed_before = performed;
    wait_pclk(12);
    if (performed != performed_before)
      fail("core performed an access after its reset");
    if (pulses[0] > expected[0] + 1)
      fail("START pulsed twice around a core reset");
    if (step_count !== 16'h0)
      fail("STEP_COUNT kept its value through a core reset");
    for (int c = 1; c < 5; c++)
      if (pulses[c] != expected[c])
        fail("unexpected command pulse around a core reset");
    read_expect(STEP_COUNT, 32'h0, 1'b0);
    read_expect(ID, 32'h5945_4501, 1'b0);
  endtask

  // A read that the core performed before its reset ends with its own data once its acknowledge reaches the bridge
  // ahead of the core reset flag. rst_n falls at a pclk edge after the acknowledge, so the flag comes an edge later.
  task automatic test_core_reset_after_read(input logic [11:0] address, input logic [31:0] expected,
                                            input logic expected_error, input int wait_cycles);
    logic [31:0] value;
    logic        error;
    int          waits;
    fork
      transfer(1'b0, address, '0, '0, value, error, waits);
      begin
        @(acknowledge_toggle);
        repeat (wait_cycles) @(posedge clk);
        @(posedge pclk);
        rst_n = 1'b0;
      end
    join
    if (error !== expected_error || (!expected_error && value !== expected))
      fail($sformatf("read of %h performed before a core reset (%0d cycles): pslverr %b data %h, expected %b %h",
                     address, wait_cycles, error, value, expected_error, expected));
    wait_pclk(6);
    rst_n = 1'b1;
    wait_pclk(6);
  endtask

  int first_after_core_reset_errors = 0;
  int first_after_core_reset_completed = 0;

  // accesses during a core reset end in their first cycle, and the first one after it completes or errs
  task automatic test_access_in_core_reset(input int offset);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          performed_before;

    rst_n = 1'b0;
    wait_pclk(6);
    performed_before = performed;
    transfer(1'b1, STEP_COUNT, 32'h0000_0042, 4'b1111, value, error, waits);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("write in core reset: pslverr %b after %0d wait cycles", error, waits));
    transfer(1'b0, ID, 32'h0, 4'b0, value, error, waits);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("read in core reset: pslverr %b after %0d wait cycles", error, waits));

    // release, then start an access at a set offset, from the first pclk cycle on
    @(negedge pclk);
    rst_n = 1'b1;
    #(offset);
    transfer(1'b1, STEP_COUNT, 32'h0000_0077, 4'b1111, value, error, waits);
    if (error === 1'b1)
      first_after_core_reset_errors++;
    else
      first_after_core_reset_completed++;
    wait_clk(4);
    if (error === 1'b1 && step_count !== 16'h0)
      fail("a write that ended with pslverr after the core reset took effect");
    if (error === 1'b0 && step_count !== 16'h0077)
      fail("a write that completed after the core reset did not take effect");
    if (error === 1'b0)
      read_expect(STEP_COUNT, 32'h0000_0077, 1'b0);
    read_expect(ID, 32'h5945_4501, 1'b0);
    read_expect(STEP_COUNT, error === 1'b0 ? 32'h0000_0077 : 32'h0, 1'b0);
    if (performed - performed_before != (error === 1'b0 ? 4 : 2))
      fail($sformatf("%0d accesses performed after the core reset", performed - performed_before));
  endtask

  // APB reset alone: the core performs a request made before it once, and nothing else
  task automatic test_apb_reset_in_access(input int delay, input int length, input logic before_issue);
    logic [31:0] value;
    logic        error;
    int          waits;
    logic [4:0][31:0] expected;
    logic        toggle_before;
    logic        toggle_after;

    state = 3'd0;
    write_expect(STEP_COUNT, 32'h0000_3333, 4'b1111, 1'b0);
    expected      = pulses;
    toggle_before = request_toggle;
    fork
      transfer(1'b1, CTRL, 32'h1, 4'b0001, value, error, waits);
      begin
        if (before_issue) begin
          @(negedge pclk);
        end else begin
          @(request_toggle);
          wait_clk(delay);
        end
        presetn = 1'b0;
        wait_pclk(length);
        presetn = 1'b1;
      end
    join
    toggle_after = request_toggle;
    if (!before_issue && !abandoned)
      fail("access was not abandoned by the APB reset");

    // the first access after the reset waits for the outstanding acknowledge
    read_expect(STEP_COUNT, 32'h0000_3333, 1'b0);
    wait_clk(8);
    if (toggle_after != toggle_before)
      expected[0] = expected[0] + 1;
    else if (!before_issue)
      fail("request toggle lost in an APB reset");
    check_pulses(expected, $sformatf("APB reset %0d cycles after the request", delay));
    if (step_count !== 16'h3333)
      fail("configuration changed across an APB reset");
  endtask

  // APB reset while the core has not yet seen the request: the next access waits for its acknowledge
  task automatic test_apb_reset_before_acknowledge(input int stopped_cycles);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          performed_before;

    state = 3'd0;
    write_expect(STEP_COUNT, 32'h0000_0001, 4'b1111, 1'b0);
    performed_before = performed;
    @(negedge clk);
    clk_running = 1'b0;
    fork
      transfer(1'b1, STEP_COUNT, 32'h0000_AAAA, 4'b1111, value, error, waits);
      begin
        @(request_toggle);
        wait_pclk(1);
        presetn = 1'b0;
        wait_pclk(3);
        presetn = 1'b1;
      end
    join
    fork
      read_expect(STEP_COUNT, 32'h0000_AAAA, 1'b0);
      begin
        wait_pclk(stopped_cycles);
        clk_running = 1'b1;
      end
    join
    if (performed - performed_before != 2)
      fail($sformatf("%0d accesses performed for one abandoned write and one read", performed - performed_before));
  endtask

  // both resets together while an access waits
  task automatic test_both_resets(input int delay);
    logic [31:0] value;
    logic        error;
    int          waits;
    fork
      transfer(1'b1, STEP_COUNT, 32'h0000_0099, 4'b1111, value, error, waits);
      begin
        @(request_toggle);
        wait_clk(delay);
        rst_n   = 1'b0;
        presetn = 1'b0;
      end
    join
    wait_pclk(8);
    if (request_toggle !== 1'b0 || acknowledge_toggle !== 1'b0)
      fail("toggles did not return to zero with both resets");
    if (held_write !== 1'b0)
      fail("held payload did not clear with both resets");
    if ($urandom_range(1)) begin
      rst_n = 1'b1;
      wait_pclk($urandom_range(3));
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      wait_pclk($urandom_range(3));
      rst_n = 1'b1;
    end
    wait_pclk(6);
    write_expect(STEP_COUNT, 32'h0000_0011, 4'b1111, 1'b0);
    read_expect(STEP_COUNT, 32'h0000_0011, 1'b0);
  endtask

  initial begin
    pulses = '0;
    reset_both();

    test_map();
    test_commands();

    for (int n = 0; n < 12; n++)
      test_core_reset_in_access($urandom_range(3), n < 6 ? 1 + n : $urandom_range(60, 2));
    for (int n = 0; n < 4; n++) begin
      write_expect(STEP_COUNT, 32'h0000_0123, 4'b1111, 1'b0);
      test_core_reset_after_read(STEP_COUNT, 32'h0000_0123, 1'b0, n);
      test_core_reset_after_read(ID, 32'h5945_4501, 1'b0, n);
      test_core_reset_after_read(unlisted[n], 32'h0, 1'b1, n);
    end
    for (int n = 0; n < 24; n++)
      test_access_in_core_reset(n < 8 ? 500 * n : 1000 * n);
    for (int n = 0; n < 16; n++)
      test_apb_reset_in_access($urandom_range(8), $urandom_range(6, 2), n % 4 == 3);
    for (int n = 0; n < 4; n++)
      test_apb_reset_before_acknowledge(2 + 4 * n);
    for (int n = 0; n < 8; n++)
      test_both_resets($urandom_range(4));

    $display("first access after a core reset: %0d ended with pslverr, %0d completed",
             first_after_core_reset_errors, first_after_core_reset_completed);
    if (first_after_core_reset_errors == 0 || first_after_core_reset_completed == 0)
      fail("the accesses after a core reset did not reach both outcomes");

    if (errors == 0)
      $display("UNIT PASS yee_apb_registers_tb");
    else
      $fatal(1, "UNIT FAIL yee_apb_registers_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "UNIT FAIL yee_apb_registers_tb: watchdog");
  end

endmodule
