`timescale 1ns/1ps

// Self-checking testbench of yee_tile against the reference model's vectors in tests/cases
module yee_tile_tb;

  localparam int HEADER_WORDS = 32;
  localparam int SEGMENT_WORDS = 32;
  localparam int HALF_STEP_WORDS = 16;
  localparam int WORDS = 256;

  localparam int KIND_HALO = 0;
  localparam int KIND_B = 1;
  localparam int KIND_E = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_STEP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_STEPS_DONE = 12'h014;
  localparam logic [11:0] ADDR_PML_CFG = 12'h018;
  localparam logic [11:0] ADDR_LANES = 12'h01C;
  localparam logic [11:0] ADDR_PML_COEF0 = 12'h020;

  localparam logic [31:0] CMD_START = 32'h01;
  localparam logic [31:0] CMD_STOP = 32'h02;
  localparam logic [31:0] CMD_ABORT = 32'h04;
  localparam logic [31:0] CMD_CLEAR = 32'h08;
  localparam logic [31:0] CMD_RELEASE = 32'h10;

  localparam int STATE_IDLE = 0;
  localparam int STATE_RUN = 1;
  localparam int STATE_CLEAR = 2;
  localparam int STATE_FLUSH = 3;

  localparam int FACE_NONE = 0;
  localparam int FACE_LOOP = 1;
  localparam int FACE_AHEAD = 2;
  localparam int FACE_LOCKSTEP = 3;
  localparam int FACE_HELD = 4;

  // run selection
  string test_name;
  int unsigned seed;
  int lanes;
  real period_ns;
  int errors;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [383:0] cur_data;
  logic cur_valid;
  logic cur_ready;
  logic [767:0] fld_data;
  logic fld_valid;
  logic fld_ready;
  logic [255:0] hin_data;
  logic [2:0] hin_face;
  logic hin_valid;
  logic [5:0] hin_ready;
  logic [255:0] hout_data;
  logic [2:0] hout_face;
  logic hout_valid;
  logic hout_ready;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  yee_tile dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .cur_data(cur_data), .cur_valid(cur_valid), .cur_ready(cur_ready),
    .fld_data(fld_data), .fld_valid(fld_valid), .fld_ready(fld_ready),
    .hin_data(hin_data), .hin_face(hin_face), .hin_valid(hin_valid), .hin_ready(hin_ready),
    .hout_data(hout_data), .hout_face(hout_face), .hout_valid(hout_valid), .hout_ready(hout_ready),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata), .pstrb(pstrb),
    .pprot(pprot), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // bench random numbers, independent of the simulator's generator
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // clocks
  longint cycle;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #1.37;
        forever #2.0 pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // vectors from the model
  logic [31:0] plan [0:4095];
  logic [259:0] hout_vectors [0:4095];
  logic [767:0] fields_vectors [0:2047];
  logic [259:0] hin_vectors [0:4095];
  int segments;

  function automatic int segment_word(int segment, int index);
    return int'(plan[HEADER_WORDS + SEGMENT_WORDS * segment + index]);
  endfunction

  function automatic int half_word(int half, int index);
    return int'(plan[HEADER_WORDS + SEGMENT_WORDS * segments + HALF_STEP_WORDS * half + index]);
  endfunction

  // current source shared with the model
  function automatic logic [31:0] hash32(logic [31:0] value);
    value ^= value >> 16;
    value = value * 32'h7feb352d;
    value ^= value >> 15;
    value = value * 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [31:0] current_value(int current_seed, int e_index, int w, int component, int lane);
    logic [31:0] key;
    logic [31:0] mixed;
    logic signed [31:0] value;
    key = (32'(current_seed & 255) << 24) | (32'(e_index & 63) << 18) | (32'(w) << 4) | (32'(component) << 2)
        | 32'(lane);
    value = hash32(key);
    mixed = hash32(key ^ 32'h5bd1e995);
    return value >>> mixed[4:0];
  endfunction

  function automatic logic [383:0] current_beat(int current_seed, int e_index, int w);
    logic [383:0] beat;
    for (int component = 0; component < 3; component++)
      for (int lane = 0; lane < 4; lane++)
        beat[128 * component + 32 * lane +: 32] = current_value(current_seed, e_index, w, component, lane);
    return beat;
  endfunction

  task automatic load_vectors(string name);
    logic [383:0] probe;
    $readmemh({"tests/cases/", name, "_plan.hex"}, plan);
    $readmemh({"tests/cases/", name, "_hout.hex"}, hout_vectors);
    $readmemh({"tests/cases/", name, "_fields.hex"}, fields_vectors);
    $readmemh({"tests/cases/", name, "_hin.hex"}, hin_vectors);
    segments = int'(plan[0]);
    if ($isunknown(plan[0]) || segments < 1 || segments > 8) begin
      fail({"cannot read the vectors of ", name});
      $finish;
    end
    probe = current_beat(int'(plan[5]), int'(plan[6]), int'(plan[7]));
    for (int i = 0; i < 12; i++)
      if (probe[32 * i +: 32] !== plan[8 + i]) begin
        fail("current source of the bench differs from the model's");
        $finish;
      end
  endtask

  // stream state: what the tile must send next
  bit streams_on;
  int segment_now;
  int hout_next;
  int hout_last;
  int hout_half;
  int half_last;
  int fields_next;
  int fields_first;
  int fields_last;
  int hout_count;
  int fields_count;
  longint step_start [$];

  // run-time conditions set by the test sequence
  bit abort_window;
  bit hold_checks;
  bit expect_flush;
  int fields_gap_percent;
  int hout_gap_percent;
  int current_gap_percent;

  // ready held low from this fields or halo vector index on (-1 for never), until released
  int fields_hold_at;
  int hout_hold_at;
  bit hold_released;

  // current driver
  bit current_on;
  bit current_junk;
  int current_seed;
  int current_e;
  int current_w;
  int current_e_last;
  int current_gap;

  always @(posedge clk) begin
    if (cur_valid && cur_ready && rst_n) begin
      if (current_on && !current_junk) begin
        current_w++;
        if (current_w == WORDS) begin
          current_w = 0;
          current_e++;
        end
      end
    end
    if (current_gap > 0) current_gap--;
    else if (current_gap_percent > 0 && random_below(100) < current_gap_percent && !(cur_valid && !cur_ready))
      current_gap = 1 + random_below(40);
    if (current_junk) begin
      cur_valid <= 1'b1;
      cur_data <= {12{random32()}};
    end else if (current_on && current_e < current_e_last && current_gap == 0) begin
      cur_valid <= 1'b1;
      cur_data <= current_beat(current_seed, current_e, current_w);
    end else if (!(cur_valid && !cur_ready) || !current_on) begin
      cur_valid <= 1'b0;
      cur_data <= {12{random32()}};
    end
  end

  // Run after a cut clear: its beats are kept for the checks and the halo beats loop back unchecked
  bit memory_probe;
  int probe_hout_count;
  int probe_fields_count;
  logic [258:0] probe_hout [384];
  logic [383:0] probe_b [256];

  // Current buffer: cur_ready is high exactly while fewer than seven beats are held. A word's beat leaves the buffer
  // five cycles before its fields beat transfers, which only holds while fld_ready stays high, so runs with fields
  // gaps are not checked. The check trails the port by a few cycles, until the fields beats have shown every
  // departure.
  localparam int CURRENT_DEPTH = 7;
  localparam int CURRENT_FREE_CYCLES = 5;
  localparam int CURRENT_LAG = CURRENT_FREE_CYCLES + 2;
  localparam int CURRENT_HISTORY = 16;

  bit current_check_on;
  longint current_check_from;
  int current_held;
  bit current_ready_seen [CURRENT_HISTORY];
  bit current_taken [CURRENT_HISTORY];
  bit current_freed [CURRENT_HISTORY];

  function automatic void start_current_check();
    current_check_on = fields_gap_percent == 0;
    current_check_from = cycle + 1;
    current_held = 0;
  endfunction

  always @(posedge clk) begin
    longint checked;
    int slot;
    slot = int'(cycle % CURRENT_HISTORY);
    current_ready_seen[slot] = cur_ready === 1'b1;
    current_taken[slot] = cur_valid && cur_ready === 1'b1;
    current_freed[slot] = 1'b0;
    if (!rst_n || abort_window || expect_flush || !streams_on) current_check_on = 1'b0;
    checked = cycle - CURRENT_LAG;
    if (current_check_on && checked >= current_check_from) begin
      slot = int'(checked % CURRENT_HISTORY);
      if (current_ready_seen[slot] != (current_held < CURRENT_DEPTH))
        fail($sformatf("cur_ready %b at cycle %0d with %0d current beats held", current_ready_seen[slot], checked,
                       current_held));
      if (current_taken[slot]) current_held++;
      if (current_freed[slot]) current_held--;
    end
  end

  // fields sink
  int fields_gap;
  longint fields_previous;
  bit plus_z_in;

  always @(posedge clk) begin
    int word;
    if (rst_n && fld_valid === 1'b1 && fld_ready && memory_probe) begin
      if (probe_fields_count < 256) probe_b[probe_fields_count] = fld_data[767:384];
      probe_fields_count++;
    end else if (rst_n && fld_valid === 1'b1 && fld_ready) begin
      if (!streams_on && !abort_window)
        fail("fields beat while no run is expected");
      else if (fields_next >= fields_last)
        fail($sformatf("fields beat beyond the %0d expected", fields_last - fields_first));
      else begin
        word = (fields_next - fields_first) % WORDS;
        if (word == 0) step_start.push_back(cycle);
        check_cadence(word);
        current_freed[(cycle - CURRENT_FREE_CYCLES) % CURRENT_HISTORY] = 1'b1;
        if (fld_data !== fields_vectors[fields_next]) report_fields(fields_next);
        fields_next++;
        fields_count++;
      end
    end
    if (fields_gap > 0) fields_gap--;
    else if (fields_gap_percent > 0 && random_below(100) < fields_gap_percent) fields_gap = 1 + random_below(40);
    fld_ready <= fields_gap == 0 && !(fields_hold_at >= 0 && fields_next >= fields_hold_at && !hold_released);
  end

  // With every port ready, only the first plane may hold the read front (its beats crowd the outgoing link), and
  // the last plane only until the +z face is staged. Elsewhere a word issues every 4 / LANES cycles, so the fields
  // beats of a sweep keep that pace.
  function automatic void check_cadence(int word);
    if (word == 192)
      plus_z_in = window_index[5] >= window_total[5] || window_half[5][window_index[5]] > hout_half;
    if (word > 32 && (word < 224 || plus_z_in) && !abort_window && fields_gap_percent == 0 && hout_gap_percent == 0
        && current_gap_percent == 0 && fields_hold_at < 0 && hout_hold_at < 0
        && cycle - fields_previous != longint'(4 / lanes))
      fail($sformatf("fields beat of word %0d came %0d cycles after the one before, not %0d", word,
                     cycle - fields_previous, 4 / lanes));
    fields_previous = cycle;
  endfunction

  function automatic void report_fields(int index);
    string names [6] = '{"Ex", "Ey", "Ez", "Bx", "By", "Bz"};
    int relative = index - fields_first;
    for (int i = 0; i < 24; i++)
      if (fld_data[32 * i +: 32] !== fields_vectors[index][32 * i +: 32]) begin
        fail($sformatf("fields beat %0d (step %0d of the run, word %0d): %s lane %0d is %h, model %h", relative,
                       relative / WORDS + 1, relative % WORDS, names[i / 4], i % 4, fld_data[32 * i +: 32],
                       fields_vectors[index][32 * i +: 32]));
        return;
      end
  endfunction

  // halo router: per-face queues of beats, each with the cycle from which it may be offered
  int face_mode [6];
  int face_delay [6];
  // Ring buffers, because this Verilator mishandles unpacked arrays of queues
  localparam int ROUTER_DEPTH = 1024;
  logic [255:0] router_data [6][ROUTER_DEPTH];
  longint router_time [6][ROUTER_DEPTH];
  int router_head [6];
  int router_size [6];
  int window_half [6][64];
  int window_total [6];
  int window_index [6];
  int window_got [6];
  bit closed_check [6];
  int closed_half [6];
  bit router_ignore_ready;
  bit router_drain;
  int router_turn;
  int face_sent [6];

  function automatic void router_push(int face, logic [255:0] data, longint from_cycle);
    int slot = (router_head[face] + router_size[face]) % ROUTER_DEPTH;
    if (router_size[face] == ROUTER_DEPTH) begin
      fail("router buffer full");
      return;
    end
    router_data[face][slot] = data;
    router_time[face][slot] = from_cycle;
    router_size[face]++;
  endfunction

  // A held x face goes out in one burst from this beat of the sender on. The rest of the face takes about 88
  // cycles in lockstep, about as long as the held beats take to land, so the burst ends when the face would have.
  function automatic int held_release();
    return 63 - 11 * lanes / 2;
  endfunction

  function automatic void router_release(int face, longint from_cycle);
    for (int k = 0; k < router_size[face]; k++) begin
      int slot = (router_head[face] + k) % ROUTER_DEPTH;
      if (router_time[face][slot] < 0) router_time[face][slot] = from_cycle;
    end
  endfunction

  function automatic void router_clear();
    for (int f = 0; f < 6; f++) begin
      router_head[f] = 0;
      router_size[f] = 0;
      window_total[f] = 0;
      window_index[f] = 0;
      window_got[f] = 0;
      closed_check[f] = 1'b0;
    end
  endfunction

  function automatic int router_pending();
    int count = 0;
    for (int f = 0; f < 6; f++) count += router_size[f];
    return count;
  endfunction

  function automatic void router_push_window(int face, int k, longint from_cycle);
    int half;
    int offset;
    if (k >= window_total[face]) return;
    half = window_half[face][k];
    offset = half_word(half, 5);
    for (int g = 0; g < face; g++) offset += half_word(half, 6 + g);
    for (int i = 0; i < half_word(half, 6 + face); i++) begin
      if (int'(hin_vectors[offset + i][259:256]) != face) fail("incoming vectors out of order");
      router_push(face, hin_vectors[offset + i][255:0], from_cycle + longint'(face_delay[face]));
    end
  endfunction

  function automatic void router_take(int face);
    int half;
    if (router_size[face] == 0) begin
      fail($sformatf("tile took a beat of face %0d that was not offered", face));
      return;
    end
    router_head[face] = (router_head[face] + 1) % ROUTER_DEPTH;
    router_size[face]--;
    if (router_drain || !streams_on) return;
    if (window_index[face] >= window_total[face]) begin
      fail($sformatf("face %0d beat taken beyond its windows", face));
      return;
    end
    half = window_half[face][window_index[face]];
    window_got[face]++;
    if (window_got[face] == half_word(half, 6 + face)) begin
      closed_check[face] = 1'b1;
      closed_half[face] = half;
      window_index[face]++;
      window_got[face] = 0;
      if (face_mode[face] == FACE_AHEAD) router_push_window(face, window_index[face], cycle);
    end
  endfunction

  always @(posedge clk) begin
    int candidates [$];
    int ready_candidates [$];
    int face;
    candidates.delete();
    ready_candidates.delete();
    if (rst_n && streams_on && !expect_flush && !abort_window)
      for (int f = 0; f < 6; f++) begin
        if (closed_check[f] && hin_ready[f] === 1'b1)
          fail($sformatf("hin_ready[%0d] high after its face was complete", f));
        if (face_mode[f] == FACE_NONE && hin_ready[f] === 1'b1)
          fail($sformatf("hin_ready[%0d] high for a closed side", f));
      end
    if (rst_n && hin_valid && hin_ready[hin_face] === 1'b1) router_take(int'(hin_face));
    for (int f = 0; f < 6; f++)
      if (router_size[f] > 0 && (router_drain || (router_time[f][router_head[f]] >= 0
                                                  && router_time[f][router_head[f]] <= cycle))) begin
        candidates.push_back(f);
        if (hin_ready[f] === 1'b1) ready_candidates.push_back(f);
      end
    if (candidates.size() == 0) begin
      hin_valid <= 1'b0;
      hin_face <= 3'(random32());
      hin_data <= {8{random32()}};
    end else begin
      if (!router_ignore_ready && ready_candidates.size() > 0) begin
        router_turn++;
        face = ready_candidates[router_turn % ready_candidates.size()];
      end else
        face = candidates[random_below(candidates.size())];
      hin_valid <= 1'b1;
      hin_face <= 3'(face);
      hin_data <= router_data[face][router_head[face]];
    end
  end

  // halo sink
  int hout_gap;

  always @(posedge clk) begin
    logic [259:0] expected;
    int half;
    int face;
    if (rst_n && hout_valid === 1'b1 && hout_ready && memory_probe) begin
      if (probe_hout_count < 384) probe_hout[probe_hout_count] = {hout_face, hout_data};
      probe_hout_count++;
      router_push(int'(hout_face) ^ 1, hout_data, cycle + 2);
    end else if (rst_n && hout_valid === 1'b1 && hout_ready) begin
      if (!streams_on && !abort_window)
        fail("halo beat while no run is expected");
      else if (hout_next >= hout_last)
        fail($sformatf("halo beat of face %0d beyond the expected ones", hout_face));
      else begin
        half = hout_half;
        face = int'(hout_face);
        expected = hout_vectors[hout_next];
        if (hout_next == half_word(half, 1)) begin
          for (int f = 0; f < 6; f++) face_sent[f] = 0;
          for (int f = 0; f < 6; f++) begin
            if (face_mode[f] == FACE_LOCKSTEP && window_index[f] < window_total[f]
                && window_half[f][window_index[f]] == half)
              router_push_window(f, window_index[f], cycle);
          end
        end
        for (int f = 0; f < 6; f++)
          if (closed_check[f] && closed_half[f] < half) closed_check[f] = 1'b0;
        if ({1'b0, hout_face, hout_data} !== expected)
          fail($sformatf("halo beat %0d of the %s half step (%0d of the run): face %0d data %h, model face %0d data %h",
                         hout_next - half_word(half, 1), half_word(half, 0) == KIND_B ? "B" :
                         half_word(half, 0) == KIND_E ? "E" : "halo-only", half - segment_word(segment_now, 10),
                         hout_face, hout_data, expected[258:256], expected[255:0]));
        if (face_mode[face ^ 1] == FACE_LOOP && !abort_window)
          router_push(face ^ 1, hout_data, cycle + 2 + longint'(face_delay[face ^ 1]));
        if (face_mode[face ^ 1] == FACE_HELD && !abort_window) begin
          if (face_sent[face] == held_release()) router_release(face ^ 1, cycle + 2);
          router_push(face ^ 1, hout_data, face_sent[face] < held_release() ? -1 : cycle + 2);
        end
        face_sent[face]++;
        hout_next++;
        hout_count++;
        if (hout_next == half_word(half, 1) + half_word(half, 2) && hout_half < half_last) hout_half++;
      end
    end
    if (hout_gap > 0) hout_gap--;
    else if (hout_gap_percent > 0 && random_below(100) < hout_gap_percent) hout_gap = 1 + random_below(30);
    hout_ready <= hout_gap == 0 && !(hout_hold_at >= 0 && hout_next >= hout_hold_at && !hold_released);
  end

  // valid outputs hold deadline taken; ready and valid outputs low in reset; the flush state
  logic hout_stalled;
  logic fields_stalled;
  logic [258:0] hout_held;
  logic [767:0] fields_held;
  int core_reset_cycles;
  int apb_reset_cycles;

  always @(posedge clk) begin
    if (!rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (core_reset_cycles >= 5 && (cur_ready !== 1'b0 || hin_ready !== 6'b0 || hout_valid !== 1'b0
                                   || fld_valid !== 1'b0))
      fail($sformatf("core port active in reset: cur_ready %b hin_ready %b hout_valid %b fld_valid %b", cur_ready,
                     hin_ready, hout_valid, fld_valid));
    if (hold_checks && rst_n && !abort_window) begin
      if (hout_stalled && (hout_valid !== 1'b1 || {hout_face, hout_data} !== hout_held))
        fail("halo beat withdrawn or changed before its transfer");
      if (fields_stalled && (fld_valid !== 1'b1 || fld_data !== fields_held))
        fail("fields beat withdrawn or changed before its transfer");
    end
    if (expect_flush && rst_n && (hin_ready !== 6'h3f || cur_ready !== 1'b1 || hout_valid !== 1'b0
                                  || fld_valid !== 1'b0))
      fail($sformatf("flush state: hin_ready %b cur_ready %b hout_valid %b fld_valid %b", hin_ready, cur_ready,
                     hout_valid, fld_valid));
    hout_stalled = hout_valid === 1'b1 && hout_ready === 1'b0;
    fields_stalled = fld_valid === 1'b1 && fld_ready === 1'b0;
    hout_held = {hout_face, hout_data};
    fields_held = fld_data;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_reset_cycles++;
    else apb_reset_cycles = 0;
    if (apb_reset_cycles >= 4 && pready !== 1'b0) fail("pready high in APB reset");
    if (presetn && rst_n && pready === 1'b1 && !(psel && penable)) fail("pready high outside an access");
  end

  // Hooks of the memory write check (tb/yee_tile_write_check.sv), which an extra bench binds to every macro. A CTRL
  // write lets the memories be written again after a core reset. With +write_check every macro must report in, so
  // that a bind that finds no macro fails.
  localparam int MACROS = 24;
  int write_checks = 0;
  bit command_since_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) command_since_reset = 1'b0;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit wait_edge, output logic [31:0] read_data,
                            output bit error, output int waits, output bit abandoned);
    // Ports change half a nanosecond after the edge. Verilator lets a flop see a value that a task assigns
    // at the same edge, even with a non-blocking assignment.
    if (wait_edge) begin
      @(posedge pclk);
      #0.5;
    end
    if (write && address == ADDR_CTRL) command_since_reset = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random32();
    pstrb = write ? strobe : 4'b0;
    pprot = 3'(random32());
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    waits = 0;
    abandoned = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h never ended", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr === 1'b1;
    #0.5;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [31:0] unused;
    bit error;
    int waits;
    bit abandoned;
    apb_access(1'b1, address, data, strobe, 1'b1, unused, error, waits, abandoned);
    if (error) fail($sformatf("write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit abandoned;
    apb_access(1'b0, address, 32'b0, 4'b0, 1'b1, data, error, waits, abandoned);
    if (error) fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic wait_state(int state, int limit_cycles = 4000);
    logic [31:0] status;
    longint deadline = cycle + limit_cycles * 8 / lanes;
    forever begin
      read_register(ADDR_STATUS, status);
      if (int'(status[2:0]) == state) break;
      if (cycle > deadline) begin
        fail($sformatf("STATUS.state stays %0d, waiting for %0d", status[2:0], state));
        break;
      end
    end
  endtask

  // stream set-up

  function automatic void begin_segment(int segment, int steps);
    int first = segment_word(segment, 10);
    int halves = segment_word(segment, 8);
    int e_count = 0;
    if (steps >= 0) halves = segment_word(segment, 7) + 2 * steps;
    segment_now = segment;
    half_last = first + halves - 1;
    hout_half = first;
    hout_next = half_word(first, 1);
    hout_last = half_word(half_last, 1) + half_word(half_last, 2);
    fields_first = segment_word(segment, 13);
    fields_next = fields_first;
    fields_last = fields_first;
    router_clear();
    for (int h = first; h <= half_last; h++) begin
      fields_last += half_word(h, 4);
      if (half_word(h, 0) == KIND_E) e_count++;
      for (int f = 0; f < 6; f++)
        if (half_word(h, 6 + f) > 0) begin
          window_half[f][window_total[f]] = h;
          window_total[f]++;
        end
    end
    for (int f = 0; f < 6; f++)
      if (face_mode[f] == FACE_AHEAD) router_push_window(f, 0, cycle);
    step_start.delete();
    current_seed = segment_word(segment, 0);
    current_e = 0;
    current_w = 0;
    current_e_last = e_count;
    current_junk = 1'b0;
    current_on = 1'b1;
    streams_on = 1'b1;
    start_current_check();
    abort_window = 1'b0;
    hold_checks = 1'b1;
    fields_hold_at = -1;
    hout_hold_at = -1;
    hold_released = 1'b0;
  endfunction

  function automatic void end_streams();
    streams_on = 1'b0;
    current_on = 1'b0;
    router_clear();
  endfunction

  function automatic void set_faces(int mode);
    logic [31:0] pml_cfg = plan[HEADER_WORDS + 1];
    for (int f = 0; f < 6; f++) begin
      face_mode[f] = mode;
      face_delay[f] = 0;
    end
    // one open x side faces a neighbour that the model makes up; a closed side exchanges nothing
    if (pml_cfg[8] || pml_cfg[9]) begin
      face_mode[0] = pml_cfg[8] ? FACE_NONE : FACE_LOCKSTEP;
      face_mode[1] = pml_cfg[9] ? FACE_NONE : FACE_LOCKSTEP;
    end
  endfunction

  task automatic configure(int segment);
    logic [31:0] pml_cfg = plan[HEADER_WORDS + SEGMENT_WORDS * segment + 1];
    logic [31:0] stored = pml_cfg & 32'h377;
    if (stored[2:0] > 4) stored[2:0] = 4;
    if (stored[6:4] > 4) stored[6:4] = 4;
    write_register(ADDR_PML_CFG, pml_cfg);
    for (int d = 0; d < 4; d++)
      write_register(ADDR_PML_COEF0 + 12'(4 * d), plan[HEADER_WORDS + SEGMENT_WORDS * segment + 2 + d]);
    expect_register(ADDR_PML_CFG, stored);
    for (int d = 0; d < 4; d++)
      expect_register(ADDR_PML_COEF0 + 12'(4 * d), plan[HEADER_WORDS + SEGMENT_WORDS * segment + 2 + d] & 32'h7f7f);
  endtask

  task automatic start_run(int step_count);
    write_register(ADDR_STEP_COUNT, step_count);
    write_register(ADDR_CTRL, CMD_START);
  endtask

  // Limits are written for four lanes and scaled for fewer, which take up to twice as long a step
  task automatic wait_streams(int limit_cycles);
    longint deadline = cycle + limit_cycles * 8 / lanes;
    while ((hout_next < hout_last || fields_next < fields_last) && cycle < deadline) @(posedge clk);
    if (hout_next < hout_last || fields_next < fields_last)
      fail($sformatf("run stalled: %0d of %0d halo beats and %0d of %0d fields beats after %0d cycles",
                     hout_next - half_word(segment_word(segment_now, 10), 1),
                     hout_last - half_word(segment_word(segment_now, 10), 1), fields_next - fields_first,
                     fields_last - fields_first, limit_cycles));
    if (hout_next < hout_last || fields_next < fields_last)
      for (int f = 0; f < 6; f++)
        $display("  face %0d: %0d beats waiting in the router, window %0d of %0d with %0d beats in, hin_ready %b", f,
                 router_size[f], window_index[f], window_total[f], window_got[f], hin_ready[f]);
  endtask

  // STATUS bits 9:5 and STEPS_DONE after a run that ends in idle
  task automatic check_idle(logic [31:0] status_bits, int steps_done);
    logic [31:0] status;
    wait_state(STATE_IDLE);
    repeat (20) @(posedge clk);
    read_register(ADDR_STATUS, status);
    if (status[9:5] !== status_bits[9:5] || status[2:0] !== 3'd0 || status[4] !== 1'b0)
      fail($sformatf("STATUS %h after the run, expected bits 9:5 %b in idle", status, status_bits[9:5]));
    expect_register(ADDR_STEPS_DONE, steps_done);
  endtask

  // the copy bits after whole steps from a clear
  function automatic logic [31:0] status_after_steps(int steps);
    logic [31:0] bits = 0;
    bits[5] = 1'b1;
    bits[9:6] = {4{steps[0]}};
    return bits;
  endfunction

  task automatic run_segment(int segment, int steps, int step_count, int limit_cycles);
    begin_segment(segment, steps);
    start_run(step_count);
    wait_streams(limit_cycles);
  endtask

  // flush: every incoming beat taken and dropped; then release or clear
  task automatic flush_and_release(bit clear_first);
    logic [31:0] status;
    wait_state(STATE_FLUSH);
    end_streams();
    repeat (4) @(posedge clk);
    expect_flush = 1'b1;
    abort_window = 1'b0;
    current_junk = 1'b1;
    for (int i = 0; i < 24; i++) router_push(i % 6, {8{random32()}}, cycle);
    router_drain = 1'b1;
    repeat (60) @(posedge clk);
    if (router_pending() != 0) fail("beats offered in flush were not taken");
    current_junk = 1'b0;
    router_drain = 1'b0;
    repeat (4) @(posedge clk);
    expect_flush = 1'b0;
    if (clear_first) begin
      write_register(ADDR_CTRL, CMD_CLEAR);
      wait_state(STATE_FLUSH);
    end
    write_register(ADDR_CTRL, CMD_RELEASE);
    wait_state(STATE_IDLE);
  endtask

  task automatic clear_tile();
    end_streams();
    write_register(ADDR_CTRL, CMD_CLEAR);
    flush_and_release(1'b0);
    expect_register(ADDR_STEPS_DONE, 0);
    expect_register(ADDR_STATUS, 0, 32'h3ff);
  endtask

  task automatic abort_tile(int segment);
    abort_window = 1'b1;
    write_register(ADDR_CTRL, CMD_ABORT);
    wait_state(STATE_FLUSH);
    expect_register(ADDR_STATUS, segment_word(segment, 11) | STATE_FLUSH, 32'h3e7);
    expect_register(ADDR_STEPS_DONE, segment_word(segment, 12));
    flush_and_release(1'b0);
  endtask

  // resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk);
    @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    expect_register(ADDR_ID, 32'h5945_4501);
    expect_register(ADDR_STATUS, 0);
    read_lanes();
  endtask

  // The lane count sets the step limit, so it comes from the build's own register
  task automatic read_lanes();
    logic [31:0] data;
    read_register(ADDR_LANES, data);
    if (data != 2 && data != 4) fail($sformatf("LANES reads %0d", data));
    else lanes = int'(data);
  endtask

  task automatic check_reset_values(logic [31:0] step_count);
    expect_register(ADDR_ID, 32'h5945_4501);
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_STATUS, 0);
    expect_register(ADDR_ERROR, 0);
    expect_register(ADDR_STEP_COUNT, step_count);
    expect_register(ADDR_STEPS_DONE, 0);
    expect_register(ADDR_PML_CFG, 0);
    for (int d = 0; d < 4; d++) expect_register(ADDR_PML_COEF0 + 12'(4 * d), 0);
  endtask

  // A step may take at most 2,048 / LANES + 88 cycles while every port is ready and no face arrives late
  task automatic check_step_budget();
    int limit = 2048 / lanes + 88;
    for (int i = 1; i < step_start.size(); i++)
      if (step_start[i] - step_start[i - 1] > limit)
        fail($sformatf("step %0d took %0d cycles, beyond the budget of %0d", i, step_start[i] - step_start[i - 1],
                       limit));
  endtask

  // runs

  task automatic test_workload();
    longint longest = 0;
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    run_segment(0, 5, 5, 5 * 1500);
    check_idle(status_after_steps(5), 5);
    for (int i = 1; i < step_start.size(); i++) begin
      $display("step %0d to %0d: %0d cycles", i, i + 1, step_start[i] - step_start[i - 1]);
      if (step_start[i] - step_start[i - 1] > longest) longest = step_start[i] - step_start[i - 1];
    end
    if (step_start.size() != 5) fail("workload did not see five steps");
    check_step_budget();
    $display("FIGURE step_cycles %0d", longest);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_slabs();
    load_vectors("slabs");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    run_segment(0, -1, 2, 2 * 2000);
    check_idle(segment_word(0, 11), segment_word(0, 12));
    configure(1);
    run_segment(1, -1, 2, 2 * 2000);
    check_idle(segment_word(1, 11), segment_word(1, 12));
  endtask

  task automatic test_port_stalls();
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    fields_gap_percent = 4;
    current_gap_percent = 4;
    run_segment(0, 3, 3, 3 * 4000);
    check_idle(status_after_steps(3), 3);
  endtask

  task automatic test_link_stalls();
    load_vectors("slabs");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    hout_gap_percent = 5;
    fields_gap_percent = 2;
    run_segment(0, -1, 2, 2 * 4000);
    check_idle(segment_word(0, 11), segment_word(0, 12));
    configure(1);
    run_segment(1, -1, 2, 2 * 4000);
    check_idle(segment_word(1, 11), segment_word(1, 12));
  endtask

  // slabs with gaps on every port, a late neighbour on the open x side and a router that ignores hin_ready
  task automatic test_slab_stalls();
    load_vectors("slabs");
    set_faces(FACE_LOOP);
    face_delay[1] = 50 + random_below(150);
    face_delay[4] = random_below(60);
    router_ignore_ready = 1'b1;
    power_on_reset();
    clear_tile();
    configure(0);
    hout_gap_percent = 3;
    fields_gap_percent = 3;
    current_gap_percent = 3;
    run_segment(0, -1, 2, 2 * 4000);
    check_idle(segment_word(0, 11), segment_word(0, 12));
    configure(1);
    run_segment(1, -1, 2, 2 * 4000);
    check_idle(segment_word(1, 11), segment_word(1, 12));
  endtask

  task automatic test_router();
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    // E faces ahead (+z, +y) and B faces ahead (-y); others late
    face_mode[5] = FACE_AHEAD;
    face_mode[3] = FACE_AHEAD;
    face_mode[2] = FACE_AHEAD;
    face_delay[1] = 150 + random_below(100);
    face_delay[4] = 100 + random_below(100);
    face_delay[0] = random_below(40);
    router_ignore_ready = 1'b1;
    power_on_reset();
    clear_tile();
    configure(0);
    run_segment(0, 3, 3, 3 * 3000);
    check_idle(status_after_steps(3), 3);
  endtask

  // Every face but +x is offered before its window opens and taken as fast as the tile allows, so each half step
  // begins with a burst of incoming beats while it waits for the faces of the one before. The +x face is held back
  // and lands in one burst that ends with the E sweep, while the last plane copies the staged +z face. The step
  // budget and the pace of the sweep still hold.
  task automatic test_router_ahead();
    load_vectors("periodic");
    set_faces(FACE_AHEAD);
    face_mode[1] = FACE_HELD;
    power_on_reset();
    clear_tile();
    configure(0);
    run_segment(0, 3, 3, 3 * 1500);
    check_idle(status_after_steps(3), 3);
    if (step_start.size() != 3) fail("router_ahead did not see three steps");
    check_step_budget();
    for (int i = 1; i < step_start.size(); i++)
      $display("step %0d to %0d: %0d cycles", i, i + 1, step_start[i] - step_start[i - 1]);
  endtask

  // core reset in mid-sweep and mid-access, an access while in reset and in the first cycle after it
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int waits;
    bit abandoned;
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    begin_segment(0, 5);
    start_run(5);
    wait (fields_next >= fields_first + 300);
    fork
      apb_access(1'b0, ADDR_STATUS, 32'b0, 4'b0, 1'b1, data, error, waits, abandoned);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        end_streams();
        hold_checks = 1'b0;
      end
    join
    // The core may have performed the read before its reset acted, and then the access ends normally with its data.
    if (!error && data[2:0] != 3'(STATE_RUN))
      fail($sformatf("access in flight when rst_n fell ended without pslverr and with STATUS %h", data));
    repeat (6) @(posedge clk);
    apb_access(1'b1, ADDR_STEP_COUNT, 32'h0000_0077, 4'hf, 1'b1, data, error, waits, abandoned);
    if (!error || waits != 0) fail($sformatf("access in core reset: pslverr %b after %0d waits", error, waits));
    repeat (10) @(posedge clk);
    @(posedge pclk);
    #0.5;
    rst_n = 1'b1;
    apb_access(1'b1, ADDR_STEP_COUNT, 32'h0000_1234, 4'hf, 1'b0, data, error, waits, abandoned);
    if (error && waits != 0) fail("access in the first cycle after rst_n rose waited before its pslverr");
    if (!error) $display("access in the first cycle after the core reset completed normally");
    check_reset_values(error ? 32'h0 : 32'h1234);
    clear_tile();
    configure(0);
    run_segment(0, 2, 2, 2 * 1500);
    check_idle(status_after_steps(2), 2);

    // a clear cut by a core reset, and a run from what the memories kept
    end_streams();
    write_register(ADDR_CTRL, CMD_CLEAR);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    configure(0);
    probe_hout_count = 0;
    probe_fields_count = 0;
    memory_probe = 1'b1;
    current_junk = 1'b1;
    start_run(1);
    check_idle(status_after_steps(1), 1);
    current_junk = 1'b0;
    memory_probe = 1'b0;
    check_cut_clear();
  endtask

  // The clear writes one address a cycle, the same in every memory, and no memory is written in reset. So after the
  // cut every memory has the same words zero from address 0 up, and copy 0 keeps step 2 of the periodic case above
  // them. The halo-only pass shows E of the first plane. B of the next step at a word of that plane (z = 0, y < 7)
  // uses only the word itself and words above it, so there it equals step 3 of the model. The +x neighbour of lane
  // 3 in the last word of a row wraps to the start of the row, so that cell's By and Bz are not compared.
  task automatic check_cut_clear();
    int first_half = segment_word(0, 10);
    int e_half = -1;
    int e_seen = 0;
    int zero_words;
    int face_count [6];
    logic [255:0] old_beat [6][64];
    int step3 = segment_word(0, 13) + 2 * WORDS;

    // step 2 faces from the model
    for (int h = first_half; h < first_half + segment_word(0, 8); h++)
      if (half_word(h, 0) == KIND_E) begin
        e_seen++;
        if (e_seen == 2) e_half = h;
      end
    if (e_half < 0) begin
      fail("periodic vectors hold no E half step of step 2");
      return;
    end
    for (int f = 0; f < 6; f++) face_count[f] = 0;
    for (int i = half_word(e_half, 1); i < half_word(e_half, 1) + half_word(e_half, 2); i++) begin
      int f = int'(hout_vectors[i][258:256]);
      old_beat[f][face_count[f]] = hout_vectors[i][255:0];
      face_count[f]++;
    end

    if (probe_hout_count != 384 || probe_fields_count != WORDS) begin
      fail($sformatf("run after the cut clear sent %0d halo and %0d fields beats, not 384 and 256", probe_hout_count,
                     probe_fields_count));
      return;
    end

    // zero words from the -z face of the halo-only pass, which sends word i as its beat i
    zero_words = -1;
    face_count[4] = 0;
    for (int i = 0; i < 128 && zero_words < 0; i++)
      if (int'(probe_hout[i][258:256]) == 4) begin
        if (probe_hout[i][255:0] != '0) zero_words = face_count[4];
        face_count[4]++;
      end
    if (zero_words < 1 || zero_words > 27) begin
      fail($sformatf("the core reset cut the clear after %0d words, outside the 1 to 27 that the check needs",
                     zero_words));
      return;
    end
    $display("core reset cut the clear after %0d words", zero_words);

    // halo-only pass: -x, -y and -z faces of copy 0
    for (int f = 0; f < 6; f++) face_count[f] = 0;
    for (int i = 0; i < 128; i++) begin
      int f = int'(probe_hout[i][258:256]);
      int k;
      int word;
      logic [255:0] expected;
      if (f != 0 && f != 2 && f != 4) begin
        fail($sformatf("halo-only pass after the cut clear sent face %0d", f));
        return;
      end
      k = face_count[f];
      face_count[f]++;
      word = f == 4 ? k : f == 2 ? 32 * (k / 4) + k % 4 : 32 * (k / 8) + 4 * (k % 8);
      expected = word < zero_words ? '0 : old_beat[f][k];
      if (probe_hout[i][255:0] !== expected)
        fail($sformatf("after the cut clear, face %0d beat %0d (word %0d) is %h, expected %h", f, k, word,
                       probe_hout[i][255:0], expected));
    end

    // B of the next step in the first plane, from the uncleared words up
    for (int word = zero_words; word < 28; word++)
      for (int c = 0; c < 3; c++)
        for (int lane = 0; lane < 4; lane++)
          if (c == 0 || lane < 3 || word % 4 != 3)
            if (probe_b[word][128 * c + 32 * lane +: 32] !== fields_vectors[step3 + word][384 + 128 * c + 32 * lane +: 32])
              fail($sformatf("after the cut clear, B%s of word %0d lane %0d is %h, model %h", c == 0 ? "x" : c == 1 ?
                             "y" : "z", word, lane, probe_b[word][128 * c + 32 * lane +: 32],
                             fields_vectors[step3 + word][384 + 128 * c + 32 * lane +: 32]));
  endtask

  // APB reset in mid-sweep and mid-access, an access in the first cycle after it, then both resets
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    bit abandoned;
    int steps;
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    begin_segment(0, 4);
    start_run(3);
    wait (fields_next >= fields_first + 100);
    fork
      apb_access(1'b0, ADDR_ID, 32'b0, 4'b0, 1'b1, data, error, waits, abandoned);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.3;
        presetn = 1'b0;
      end
    join
    if (!abandoned) fail("access was not abandoned by the APB reset");
    repeat (8) @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_ERROR, 32'b0, 4'b0, 1'b0, data, error, waits, abandoned);
    if (error || data !== 32'b0) fail($sformatf("first access after the APB reset: pslverr %b data %h", error, data));
    wait (fields_next >= fields_first + 3 * WORDS);
    check_idle(status_after_steps(3), 3);

    // a START cut by the APB reset is performed once or not at all
    write_register(ADDR_STEP_COUNT, 1);
    fork
      apb_access(1'b1, ADDR_CTRL, CMD_START, 4'hf, 1'b1, data, error, waits, abandoned);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.3;
        presetn = 1'b0;
      end
    join
    repeat (5) @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'b0, 4'b0, 1'b0, status, error, waits, abandoned);
    if (error) fail("first access after the APB reset ended with pslverr");
    read_register(ADDR_STEPS_DONE, data);
    if (status[2:0] == 3'(STATE_RUN) || data == 4) begin
      wait_streams(2000);
      check_idle(status_after_steps(4), 4);
    end else begin
      $display("START cut by the APB reset was not performed");
      start_run(1);
      wait_streams(2000);
      check_idle(status_after_steps(4), 4);
    end
    expect_register(ADDR_ERROR, 0);

    // both resets in mid-sweep, then a clear and a run from step 1
    clear_tile();
    configure(0);
    begin_segment(0, 5);
    start_run(0);
    wait (fields_next >= fields_first + 40);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    end_streams();
    hold_checks = 1'b0;
    repeat (12) @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    check_reset_values(0);
    clear_tile();
    configure(0);
    run_segment(0, 1, 1, 1500);
    check_idle(status_after_steps(1), 1);
  endtask

  // abort in an E half step and in a B half step, restart after each, then a clear and a run from step 1
  task automatic test_abort();
    load_vectors("abort");
    set_faces(FACE_LOOP);
    power_on_reset();
    clear_tile();
    configure(0);
    run_segment_until_abort(0, 1);
    configure(1);
    run_segment_until_abort(1, 1);
    configure(2);
    run_segment(2, -1, 1, 1500);
    check_idle(segment_word(2, 11), segment_word(2, 12));
    clear_tile();
    configure(3);
    run_segment(3, -1, 1, 1500);
    check_idle(segment_word(3, 11), segment_word(3, 12));
  endtask

  // the last half step of the segment is abandoned a quarter of the way through
  task automatic run_segment_until_abort(int segment, int whole_steps);
    int last = segment_word(segment, 10) + segment_word(segment, 8) - 1;
    int fields_mark = half_word(last, 3) + 64;
    int hout_mark = half_word(last, 1) + 8;
    begin_segment(segment, -1);
    start_run(0);
    if (half_word(last, 0) == KIND_E)
      wait (fields_next >= fields_mark);
    else
      wait (hout_next >= hout_mark);
    abort_tile(segment);
  endtask

  // Runs whose last output beats wait for ready after the sweeps have ended: the last six fields beats of a step, the
  // last halo beat of a step that a STOP ends, the last beat of a halo-only pass that a STOP ends, and the last beat
  // of an E half step on the slab case, a -y beat because the -x side is closed. The four cases share one loop,
  // because Verilator inlines every task call and each copy lengthens the bench's build.
  task automatic test_run_end();
    bit stopped;
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    power_on_reset();
    for (int run = 0; run < 4; run++) begin
      stopped = run == 1 || run == 2;
      if (run == 3) begin
        load_vectors("slabs");
        set_faces(FACE_LOOP);
      end
      clear_tile();
      configure(0);
      begin_segment(0, run == 2 ? 0 : 1);
      if (run == 0) fields_hold_at = fields_first + 250;
      else hout_hold_at = hout_last - 1;
      if (run == 3 && int'(hout_vectors[hout_hold_at][258:256]) != 2)
        fail("the slab case does not end its E half step on -y");
      start_run(stopped ? 0 : 1);
      if (run == 1) wait (fields_next > fields_first);
      if (stopped) write_register(ADDR_CTRL, CMD_STOP);
      clear_while_held(status_after_steps(run == 2 ? 0 : 1), run == 2 ? 0 : 1);
    end
  endtask

  // While the held beats wait, STATUS must show run and a CLEAR must be refused. Once ready returns, every beat must
  // arrive with its valid held throughout, and only then may the tile show idle.
  task automatic clear_while_held(logic [31:0] status_bits, int steps_done);
    logic [31:0] status;
    wait ((fields_hold_at >= 0 && fields_next >= fields_hold_at) || (hout_hold_at >= 0 && hout_next >= hout_hold_at));
    repeat (40) @(posedge clk);
    read_register(ADDR_STATUS, status);
    if (status[2:0] !== 3'(STATE_RUN))
      fail($sformatf("STATUS.state %0d while %0d fields and %0d halo beats of the run wait", status[2:0],
                     fields_last - fields_next, hout_last - hout_next));
    write_register(ADDR_CTRL, CMD_CLEAR);
    repeat (300) @(posedge clk);
    hold_released = 1'b1;
    wait_streams(1000);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    check_idle(status_bits, steps_done);
  endtask

  // register behaviour: reset values, decoding, strobes, errors and commands in every state
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    bit abandoned;
    int steps;
    logic [11:0] unlisted [4] = '{12'h038, 12'h030, 12'h100, 12'hFFC};
    load_vectors("periodic");
    set_faces(FACE_LOOP);
    power_on_reset();
    check_reset_values(0);

    // unlisted addresses
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = unlisted[i];
      apb_access(1'b1, address, 32'hffff_ffff, 4'hf, 1'b1, data, error, waits, abandoned);
      if (!error) fail($sformatf("write to unlisted %h without pslverr", address));
      apb_access(1'b0, address, 32'b0, 4'b0, 1'b1, data, error, waits, abandoned);
      if (!error) fail($sformatf("read of unlisted %h without pslverr", address));
    end
    check_reset_values(0);

    // LANES is read-only and writes to it are ignored without an error
    apb_access(1'b1, ADDR_LANES, 32'h0000_000f, 4'hf, 1'b1, data, error, waits, abandoned);
    if (error) fail("write to LANES ended with pslverr");
    expect_register(ADDR_LANES, lanes);

    // strobes, reserved bits, low address bits
    write_register(ADDR_STEP_COUNT, 32'hdead_beef);
    expect_register(ADDR_STEP_COUNT, 32'h0000_beef);
    write_register(ADDR_STEP_COUNT, 32'h1234_5678, 4'b0010);
    expect_register(ADDR_STEP_COUNT, 32'h0000_56ef);
    write_register(ADDR_STEP_COUNT | 12'h3, 32'h0000_0011, 4'b0001);
    expect_register(ADDR_STEP_COUNT | 12'h2, 32'h0000_5611);
    write_register(ADDR_PML_CFG, 32'hffff_ffff);
    expect_register(ADDR_PML_CFG, 32'h0000_0344);
    write_register(ADDR_PML_CFG, 32'h0000_0023, 4'b0001);
    expect_register(ADDR_PML_CFG, 32'h0000_0323);
    write_register(ADDR_PML_CFG, 32'h0000_0000, 4'b0010);
    expect_register(ADDR_PML_CFG, 32'h0000_0023);
    write_register(ADDR_PML_COEF0 + 12'h8, 32'hffff_ffff);
    expect_register(ADDR_PML_COEF0 + 12'h8, 32'h0000_7f7f);
    write_register(ADDR_PML_COEF0 + 12'h8, 32'h0000_0000, 4'b1101);
    expect_register(ADDR_PML_COEF0 + 12'h8, 32'h0000_7f00);

    // read-only registers ignore writes without an error
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(ADDR_STEPS_DONE, 32'hffff_ffff);
    expect_register(ADDR_ID, 32'h5945_4501);
    expect_register(ADDR_STATUS, 0);
    expect_register(ADDR_STEPS_DONE, 0);
    expect_register(ADDR_ERROR, 0);

    // commands in the wrong state, and write-one-to-clear
    write_register(ADDR_CTRL, CMD_STOP);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1, 4'b1110);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'hffff_ffff);
    expect_register(ADDR_ERROR, 32'h0);
    write_register(ADDR_CTRL, CMD_RELEASE);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_CTRL, CMD_START, 4'b1110);
    expect_register(ADDR_STATUS, 0, 32'h7);
    expect_register(ADDR_ERROR, 0);

    // clear from idle; in flush START, STOP and ABORT are refused, CLEAR is taken again
    write_register(ADDR_CTRL, CMD_CLEAR);
    wait_state(STATE_FLUSH);
    write_register(ADDR_CTRL, CMD_START);
    write_register(ADDR_CTRL, CMD_STOP);
    write_register(ADDR_CTRL, CMD_ABORT);
    expect_register(ADDR_STATUS, STATE_FLUSH, 32'h7);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_STEP_COUNT, 32'h0000_0007);
    expect_register(ADDR_STEP_COUNT, 32'h0000_0007);
    expect_register(ADDR_ERROR, 0);
    write_register(ADDR_CTRL, CMD_CLEAR);
    flush_and_release(1'b0);
    expect_register(ADDR_ERROR, 0);
    configure(0);

    // a STOP during the halo-only pass ends the run after it
    begin_segment(0, 5);
    write_register(ADDR_STEP_COUNT, 0);
    write_register(ADDR_CTRL, CMD_START);
    read_register(ADDR_STATUS, status);
    if (status[2:0] !== 3'(STATE_RUN) || status[4] !== 1'b1)
      fail($sformatf("STATUS %h just after START, expected a halo-only pass in run", status));
    write_register(ADDR_CTRL, CMD_STOP);
    wait_state(STATE_IDLE);
    read_register(ADDR_STEPS_DONE, data);
    steps = int'(data);
    read_register(ADDR_STATUS, status);
    if (status[5] !== 1'b1) fail("halo-only pass not marked done after a STOP");
    if (fields_next - fields_first != WORDS * steps) fail("fields beats do not match STEPS_DONE after a STOP");

    // in run: configuration writes and wrong commands are refused; STOP with START acts as STOP
    write_register(ADDR_STEP_COUNT, 0);
    write_register(ADDR_CTRL, CMD_START);
    wait (fields_next >= fields_first + WORDS * steps + 20);
    write_register(ADDR_PML_CFG, 32'h0000_0044);
    write_register(ADDR_STEP_COUNT, 32'h0000_0003);
    write_register(ADDR_PML_COEF0, 32'h0000_0041);
    expect_register(ADDR_ERROR, 32'h2);
    expect_register(ADDR_PML_CFG, 0);
    expect_register(ADDR_STEP_COUNT, 0);
    expect_register(ADDR_PML_COEF0, 0);
    write_register(ADDR_ERROR, 32'h2);
    write_register(ADDR_CTRL, CMD_CLEAR);
    write_register(ADDR_CTRL, CMD_RELEASE);
    write_register(ADDR_CTRL, CMD_START);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    expect_register(ADDR_STATUS, STATE_RUN, 32'h7);
    write_register(ADDR_CTRL, CMD_STOP | CMD_START);
    wait_state(STATE_IDLE);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    read_register(ADDR_STEPS_DONE, data);
    steps = int'(data);
    if (steps < 1 || steps > 3) fail($sformatf("STOP in the first steps left STEPS_DONE at %0d", steps));
    repeat (20) @(posedge clk);
    if (fields_next - fields_first != WORDS * steps) fail("fields beats do not match STEPS_DONE after a STOP");
    check_idle(status_after_steps(steps), steps);

    // START with RELEASE acts as START; the run goes on to step 5 without another halo-only pass
    write_register(ADDR_STEP_COUNT, 5 - steps);
    write_register(ADDR_CTRL, CMD_START | CMD_RELEASE);
    wait_streams(5 * 1500);
    check_idle(status_after_steps(5), 5);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);

    // ABORT from idle forgets the halo-only pass and keeps the copies
    end_streams();
    write_register(ADDR_CTRL, CMD_ABORT);
    wait_state(STATE_FLUSH);
    expect_register(ADDR_STATUS, status_after_steps(5) & ~32'h20 | STATE_FLUSH, 32'h3ff);
    flush_and_release(1'b0);
    expect_register(ADDR_STEPS_DONE, 5);
    expect_register(ADDR_ERROR, 0);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "slabs": test_slabs();
      "port_stalls": test_port_stalls();
      "link_stalls": test_link_stalls();
      "router": test_router();
      "router_ahead": test_router_ahead();
      "slab_stalls": test_slab_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "abort": test_abort();
      "registers": test_registers();
      "run_end": test_run_end();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // watchdog
  initial begin
    #40us;
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    errors = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    fld_ready = 1'b0;
    hin_valid = 1'b0;
    hin_face = '0;
    hin_data = '0;
    hout_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    streams_on = 1'b0;
    abort_window = 1'b0;
    hold_checks = 1'b0;
    expect_flush = 1'b0;
    memory_probe = 1'b0;
    current_check_on = 1'b0;
    current_on = 1'b0;
    current_junk = 1'b0;
    current_gap = 0;
    current_gap_percent = 0;
    fields_gap = 0;
    fields_gap_percent = 0;
    fields_hold_at = -1;
    hold_released = 1'b0;
    hout_gap = 0;
    hout_gap_percent = 0;
    hout_hold_at = -1;
    router_ignore_ready = 1'b0;
    router_drain = 1'b0;
    router_turn = 0;
    hout_count = 0;
    fields_count = 0;
    core_reset_cycles = 0;
    apb_reset_cycles = 0;
    hout_stalled = 1'b0;
    fields_stalled = 1'b0;
    for (int f = 0; f < 6; f++) begin
      face_mode[f] = FACE_LOOP;
      face_delay[f] = 0;
      closed_check[f] = 1'b0;
      closed_half[f] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    lanes = 2;
    random_state = 32'h9e37_79b9 ^ seed;
    void'(random32());

    // Several tests separated by commas run one after another, each from its own power-on reset
    begin
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          end_streams();
          hold_checks = 1'b0;
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    repeat (20) @(posedge clk);
    if ($test$plusargs("write_check") && write_checks != MACROS)
      fail($sformatf("memory write check bound to %0d macros, not %0d", write_checks, MACROS));
    $display("%s: %0d halo beats and %0d fields beats checked", test_name, hout_count, fields_count);
    if (errors == 0 && hout_count > 0 && fields_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
