module dtf_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dtf_model_pkg::*;

  localparam bit [7:0] NODE_ID = 8'h01;
  localparam bit [7:0] ADDR_COMMAND = 8'h80;
  localparam bit [7:0] ADDR_STATUS = 8'h81;
  localparam bit [7:0] ADDR_BIST_FAIL = 8'h82;
  localparam bit [7:0] ADDR_LOST = 8'h84;
  localparam bit [7:0] ADDR_INFO = 8'h8F;

  localparam bit [39:0] REGION_A = 40'h00_1000_0000;
  localparam bit [39:0] REGION_U = 40'h00_3000_0000;
  localparam bit [39:0] REGION_N = 40'h00_4000_0000;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_COMMIT = 1;
  localparam int ACTION_BIST = 2;
  localparam int ACTION_BIST_REFUSED = 3;

  localparam realtime RING_PERIOD = 5.0;
  localparam realtime SNAPSHOT_AGE = 110.0;

  // A BIST run is 1,280 March C- cycles and the 128-cycle clear, plus 12 or 13 cycles from the COMMAND write to the
  // restart stamp: 5 or 6 core edges until the ring raises its request, two synchronizer edges, and five register
  // steps (command decode, march start, march end, clear start, clear end).
  localparam longint BIST_CYCLES_MIN = 1280 + 128 + 12;
  localparam longint BIST_CYCLES_MAX = 1280 + 128 + 13;

  // PINS
  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;
  logic st_valid [8];
  logic [39:0] st_addr [8];
  logic [63:0] st_data [8];
  logic [7:0] st_be [8];
  logic [3:0] st_core [8];
  wire tr_valid;
  wire [127:0] tr_data;
  logic tr_ready = 0;
  logic [7:0] ring_in_data = 0;
  logic ring_in_frame = 0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

`define DTF_PORT(p) \
    .st``p``_valid(st_valid[p]), \
    .st``p``_addr(st_addr[p]), \
    .st``p``_data(st_data[p]), \
    .st``p``_be(st_be[p]), \
    .st``p``_core(st_core[p]),

  dtf dut (
    `DTF_PORT(0)
    `DTF_PORT(1)
    `DTF_PORT(2)
    `DTF_PORT(3)
    `DTF_PORT(4)
    `DTF_PORT(5)
    `DTF_PORT(6)
    `DTF_PORT(7)
    .tr_valid(tr_valid),
    .tr_data(tr_data),
    .tr_ready(tr_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef DTF_PORT

  // RUN STATE
  string test_name;
  real period_ns;
  int unsigned seed;
  int unsigned random_state;
  int num_ranges;
  dtf_scoreboard scoreboard;

  function automatic void bench_fail(string text);
    $display("BENCH FAIL: %s (test %s, time %0.3f ns, core cycle %0d)", text, test_name, $realtime,
             scoreboard == null ? -1 : scoreboard.live.now);
    $finish;
  endfunction

  function automatic void section(string text);
    $display("%s at %0.1f ns (cycle %0d): %s", test_name, $realtime, scoreboard.live.now, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < percent;
  endfunction

  function automatic bit [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // CLOCKS
  // The ring clock is offset by a value that is not a multiple of 500 fs, so its edges never meet a core edge. A
  // stretch lengthens one low phase of clk, which moves the core's edges against the ring's. Stretches come in half
  // periods and add up to whole periods, so the phase that ring_edge_at_core_phase computes stays true.
  realtime core_stretch = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever begin
      #(period_ns / 2.0);
      if (clk && core_stretch > 0) begin
        clk = 0;
        #(core_stretch);
        core_stretch = 0;
        #(period_ns / 2.0);
      end
      clk = ~clk;
    end
  end

  initial begin
    #(1.234567);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // CROSSINGS
  // A level that the ring node changes at a ring edge is first seen behind the core's two-flop synchronizer in the
  // cycle after the second core edge that follows. The tracker turns the ring edges at which a commit request rises
  // or falls into those core cycles.
  typedef enum int {CROSSING_REQUEST, CROSSING_FALL} crossing_kind_t;

  typedef struct {
    crossing_kind_t kind;
    realtime ring_time;
    int edges;
  } crossing_t;

  crossing_t crossings [$];
  longint last_arrival;
  longint last_fall;

  function automatic void track_crossing(crossing_kind_t kind, realtime ring_time);
    crossing_t crossing;
    crossing.kind = kind;
    crossing.ring_time = ring_time;
    crossing.edges = 0;
    crossings.push_back(crossing);
  endfunction

  // HANDSHAKES
  // The bench follows the status snapshot and the BIST_START handshake from the clock and reset pins by the plan's
  // rules, so that a reset can be placed in a known phase and the phases that the resets met can be counted. Each side
  // sees the other's level behind a two-flop synchronizer. The core loads its snapshot at the edge at which its
  // synchronizer first shows the request and raises the acknowledge at the next edge. The ring copies the snapshot and
  // drops its request at the edge after the one at which its synchronizer first shows the acknowledge, and raises the
  // request again at the edge after the one at which it shows the acknowledge low. The node raises the BIST_START
  // request at the ring edge after the write. The core takes the command at the edge that ends the first cycle in which
  // it sees the request, acknowledges at the next edge, and drops the acknowledge at the edge that ends the first cycle
  // in which it sees the request low. BUSY falls at the edge after the one at which the ring sees the acknowledge low.
  // A reset applies from the second edge after the first one that samples it low up to the edge after the first one
  // that samples it high. The exact LOST reads and the BUSY reads check the ring's steps. The core's steps between two
  // ring edges do not show at the ports. The plan does not say how a core reset leaves the snapshot handshake, so the
  // bench follows the snapshot only from a ring reset, which restarts it, up to the next core reset.
  localparam int SNAPSHOT_PHASES = 7;
  localparam int RING_SNAPSHOT_PHASES = 6;
  localparam int COMMAND_PHASES = 7;

  bit core_reset_sample_1 = 0;
  bit core_reset_sample_2 = 0;
  bit core_reset_applied = 0;
  bit snapshot_known = 0;
  bit snapshot_request = 0;
  bit [1:0] snapshot_request_seen = 0;
  bit snapshot_acknowledge = 0;
  bit [1:0] snapshot_acknowledge_seen = 0;
  bit [15:0] snapshot_core_lost [8];
  bit [15:0] snapshot_ring_lost [8];
  event snapshot_raised;

  bit command_known = 0;
  bit command_pending = 0;
  bit command_written = 0;
  bit command_request = 0;
  bit command_busy = 0;
  bit [1:0] command_request_seen = 0;
  bit command_taken = 0;
  longint command_arrival = 0;
  bit command_acknowledge = 0;
  bit [1:0] command_acknowledge_seen = 0;

  // phases met by the last reset, at the edge at which it applied
  int core_hold_snapshot_phase = 0;
  int core_hold_command_phase = 0;
  int ring_hold_snapshot_phase = 0;

  // 1 request on the way to the core, 2 loaded, acknowledge due, 3 acknowledge on the way to the ring, 4 copy due,
  // 5 request fall on the way to the core, 6 acknowledge fall on the way to the ring, 7 request rise due
  function automatic int snapshot_core_phase();
    if (!snapshot_known)
      return 0;
    if (snapshot_request && !snapshot_request_seen[1] && !snapshot_acknowledge)
      return 1;
    if (snapshot_request_seen[1] && !snapshot_acknowledge)
      return 2;
    if (snapshot_acknowledge && snapshot_request)
      return snapshot_acknowledge_seen[1] ? 4 : 3;
    if (snapshot_acknowledge)
      return 5;
    return snapshot_acknowledge_seen != 0 ? 6 : 7;
  endfunction

  // at a ring edge: 1 acknowledge not yet sampled, 2 acknowledge in the synchronizer, 3 copy edge, 4 acknowledge fall
  // not yet sampled, 5 acknowledge fall in the synchronizer, 6 request rise edge
  function automatic int snapshot_ring_phase();
    if (!snapshot_known)
      return 0;
    if (snapshot_request)
      return snapshot_acknowledge_seen[1] ? 3 : snapshot_acknowledge_seen[0] ? 2 : snapshot_acknowledge ? 1 : 0;
    if (snapshot_acknowledge_seen[1])
      return snapshot_acknowledge_seen[0] ? 4 : 5;
    return snapshot_acknowledge_seen[0] || snapshot_acknowledge ? 0 : 6;
  endfunction

  // 1 written, request not yet raised, 2 request on the way to the core, 3 taken, acknowledge not yet raised,
  // 4 acknowledge on the way to the ring, 5 request fall on the way to the core, 6 acknowledge fall on the way to the
  // ring, 7 handshake over
  function automatic int command_phase();
    if (!command_known)
      return 0;
    if (command_written)
      return 1;
    if (command_request && !command_request_seen[1])
      return 2;
    if (command_request_seen[1] && !command_acknowledge)
      return 3;
    if (command_acknowledge)
      return command_request ? 4 : 5;
    return command_busy ? 6 : 7;
  endfunction

  function automatic void handshake_core_edge();
    bit applied;
    applied = !core_reset_sample_2;
    if (applied && !core_reset_applied) begin
      core_hold_snapshot_phase = snapshot_core_phase();
      core_hold_command_phase = command_phase();
    end
    core_reset_applied = applied;
    core_reset_sample_2 = core_reset_sample_1;
    core_reset_sample_1 = rst_n;
    if (applied) begin
      snapshot_known = 0;
      snapshot_request_seen = 0;
      snapshot_acknowledge = 0;
      for (int p = 0; p < 8; p++)
        snapshot_core_lost[p] = 0;
      command_known = 0;
      command_written = 0;
      command_request = 0;
      command_busy = 0;
      command_request_seen = 0;
      command_taken = 0;
      command_acknowledge = 0;
      command_acknowledge_seen = 0;
      return;
    end

    // snapshot
    if (snapshot_request_seen[0] && !snapshot_request_seen[1])
      for (int p = 0; p < 8; p++)
        snapshot_core_lost[p] = scoreboard.live.lost[p];
    snapshot_acknowledge = snapshot_request_seen[1];
    snapshot_request_seen = {snapshot_request_seen[0], snapshot_request};

    // BIST_START
    if (!command_request_seen[1]) begin
      command_taken = 0;
      command_acknowledge = 0;
    end else if (command_taken) begin
      command_acknowledge = 1;
    end else begin
      command_taken = 1;
      command_arrival = scoreboard.live.now;
    end
    command_request_seen = {command_request_seen[0], command_request};
  endfunction

  function automatic void handshake_ring_edge(bit applied);
    if (applied) begin
      if (!node_reset_before)
        ring_hold_snapshot_phase = snapshot_ring_phase();
      snapshot_known = 1;
      snapshot_request = 0;
      snapshot_acknowledge_seen = 0;
      for (int p = 0; p < 8; p++)
        snapshot_ring_lost[p] = 0;
      command_known = 0;
      command_written = 0;
      command_pending = 0;
      command_request = 0;
      command_busy = 0;
      command_acknowledge_seen = 0;
      return;
    end

    // snapshot
    if (snapshot_request && snapshot_acknowledge_seen[1])
      snapshot_ring_lost = snapshot_core_lost;
    if (!snapshot_request && !snapshot_acknowledge_seen[1])
      -> snapshot_raised;
    snapshot_request = !snapshot_acknowledge_seen[1];
    snapshot_acknowledge_seen = {snapshot_acknowledge_seen[0], snapshot_acknowledge};

    // BIST_START
    if (command_written) begin
      command_written = 0;
      command_request = 1;
    end else if (command_request && command_acknowledge_seen[1]) begin
      command_request = 0;
    end else if (command_busy && !command_request && !command_acknowledge_seen[1]) begin
      command_busy = 0;
    end
    command_acknowledge_seen = {command_acknowledge_seen[0], command_acknowledge};
  endfunction

  // CORE SAMPLER
  typedef enum int {CORE_RUN, CORE_ASSERT1, CORE_ASSERT2, CORE_HELD, CORE_RELEASE} core_state_t;
  core_state_t core_state = CORE_RUN;
  bit started = 0;
  longint handshakes = 0;

  function automatic bit core_running();
    return started && core_state == CORE_RUN;
  endfunction

  always @(posedge clk) begin
    port_pins_t pins;
    bit valid;
    bit ready;
    bit [127:0] data;
    bit reset_low;
    for (int p = 0; p < 8; p++)
      pins[p] = {st_valid[p], st_addr[p], st_data[p], st_be[p], st_core[p]};
    valid = tr_valid;
    ready = tr_ready;
    data = tr_data;
    reset_low = !rst_n;
    if (scoreboard != null)
      handshake_core_edge();
    if (scoreboard != null) begin
      case (core_state)
        CORE_RUN: begin
          if (started) begin
            scoreboard.clock_edge(pins, valid, ready, data, $realtime);
            if (valid && ready)
              handshakes++;
            for (int i = crossings.size() - 1; i >= 0; i--) begin
              if (crossings[i].ring_time < $realtime)
                crossings[i].edges++;
              if (crossings[i].edges == 2) begin
                if (crossings[i].kind == CROSSING_REQUEST) begin
                  last_arrival = scoreboard.live.now;
                  scoreboard.note_arrival(scoreboard.live.now);
                end else begin
                  last_fall = scoreboard.live.now;
                  scoreboard.note_abandon(scoreboard.live.now);
                end
                crossings.delete(i);
              end
            end
          end
          if (reset_low)
            core_state = CORE_ASSERT1;
        end
        CORE_ASSERT1: begin
          if (started)
            scoreboard.clock_edge(pins, valid, ready, data, $realtime);
          core_state = CORE_ASSERT2;
        end
        CORE_ASSERT2: begin
          if (started)
            scoreboard.last_edge(valid, ready, data);
          scoreboard.core_reset();
          crossings.delete();
          believed = '0;
          started = 1;
          core_state = CORE_HELD;
        end
        CORE_HELD: begin
          if (valid)
            bench_fail("tr_valid high while the core is in reset");
          if (!reset_low)
            core_state = CORE_RELEASE;
        end
        CORE_RELEASE: begin
          if (valid)
            bench_fail("tr_valid high while the core is in reset");
          core_state = CORE_RUN;
        end
      endcase
      if (scoreboard.error != "")
        bench_fail(scoreboard.error);
    end
  end

  // RING MONITOR
  // The monitor follows the node: byte k in, byte k out at the next edge, frames cut by a reset dropped whole.
  typedef struct {
    int start;
    bit accepted;
    bit [7:0] in_bytes [16];
    bit [7:0] out_bytes [16];
    realtime data_time;
    bit snapshot_known;
    bit [15:0] lost [8];
    bit busy;
  } ring_frame_t;

  ring_frame_t ring_done [int];
  ring_frame_t ring_current;
  longint ring_edge = 0;
  bit ring_sample_1 = 1;
  bit ring_sample_2 = 1;
  bit ring_known = 0;
  bit ring_low_seen = 0;
  longint ring_release_edge = 0;
  bit node_reset_before = 0;
  bit expect_valid = 0;
  bit expect_frame = 0;
  bit expect_replace = 0;
  bit [7:0] expect_data;
  int expect_position;
  bit ring_armed = 0;
  bit frame_active = 0;
  int frame_position;

  function automatic void ring_finish();
    ring_done[ring_current.start] = ring_current;
    frame_active = 0;
  endfunction

  always @(posedge ring_clk) begin
    bit in_frame;
    bit [7:0] in_data;
    bit out_frame;
    bit [7:0] out_data;
    bit sample;
    bit node_reset;
    ring_edge++;
    if (test_mode)
      ring_known = 0;
    in_frame = ring_in_frame;
    in_data = ring_in_data;
    out_frame = ring_out_frame;
    out_data = ring_out_data;
    sample = ring_rst_n;

    // output of the previous edge
    if (ring_known && expect_valid) begin
      if (node_reset_before) begin
        if (out_frame)
          bench_fail("ring_out_frame high while the ring node is in reset");
      end else if (out_frame != expect_frame) begin
        bench_fail($sformatf("ring_out_frame %0d, expected %0d (ring edge %0d)", out_frame, expect_frame, ring_edge));
      end else if (expect_frame) begin
        if (expect_position < 16)
          ring_current.out_bytes[expect_position] = out_data;
        if (!expect_replace && out_data != expect_data)
          bench_fail($sformatf("ring byte %0d forwarded as %02h, sent %02h", expect_position, out_data,
                               expect_data));
      end
    end

    // node at this edge
    // The node's reset synchronizer takes the low level at this edge, and the node drops its request two edges later.
    if (!sample && ring_sample_1)
      track_crossing(CROSSING_FALL, $realtime + 2 * RING_PERIOD);
    if (!sample && !ring_low_seen)
      ring_low_seen = 1;
    if (sample && !ring_sample_1)
      ring_release_edge = ring_edge;
    node_reset = !ring_sample_2 && ring_low_seen;
    if (node_reset) begin
      ring_known = 1;
      ring_armed = 0;
    end
    if (test_mode)
      snapshot_known = 0;
    if (in_frame && frame_active && frame_position == 2) begin
      ring_current.snapshot_known = snapshot_known;
      ring_current.lost = snapshot_ring_lost;
      ring_current.busy = command_busy;
    end
    handshake_ring_edge(node_reset);
    if (in_frame && frame_active && frame_position == 5 && command_pending && !node_reset) begin
      command_pending = 0;
      command_known = 1;
      command_written = 1;
      command_busy = 1;
    end
    node_reset_before = node_reset;
    if (in_frame) begin
      if (!frame_active) begin
        frame_active = 1;
        frame_position = 0;
        ring_current.start = int'(ring_edge);
        ring_current.accepted = !node_reset && ring_armed && ring_known;
        ring_current.data_time = 0;
      end else begin
        frame_position++;
      end
      if (node_reset)
        ring_current.accepted = 0;
      if (frame_position < 16)
        ring_current.in_bytes[frame_position] = in_data;
      if (frame_position == 3)
        ring_current.data_time = $realtime;
      expect_frame = ring_current.accepted;
      expect_data = in_data;
      expect_position = frame_position;
      expect_replace = ring_current.accepted && frame_position >= 3 && frame_position <= 6 &&
                       ring_current.in_bytes[0] == NODE_ID && ring_current.in_bytes[1] == 8'h00;
    end else begin
      if (!node_reset)
        ring_armed = 1;
      if (frame_active)
        ring_finish();
      expect_frame = 0;
    end
    expect_valid = ring_known;
    ring_sample_2 = ring_sample_1;
    ring_sample_1 = sample;
  end

  // RING DRIVER
  bit [31:0] shadow [256];
  range_set_t believed;
  bit quiet = 0;
  range_set_t quiet_set;
  realtime quiet_until = 0;
  longint last_write_now;
  semaphore ring_lock;

  function automatic bit [31:0] register_mask(int address);
    if (address >= 8 * num_ranges)
      return 0;
    case (address % 8)
      0, 2: return 32'hFFFF_FFF8;
      1, 3: return 32'h0000_00FF;
      4: return 32'h0001_03FF;
      default: return 0;
    endcase
  endfunction

  function automatic range_set_t shadow_set();
    range_set_t set;
    set = '0;
    for (int r = 0; r < num_ranges && r < MAX_RANGES; r++) begin
      set[r].base = {shadow[8*r+1][7:0], shadow[8*r]};
      set[r].mask = {shadow[8*r+3][7:0], shadow[8*r+2]};
      set[r].offset = shadow[8*r+4][9:0];
      set[r].enable = shadow[8*r+4][16];
    end
    return set;
  endfunction

  event last_byte_driven;
  event write_edge;
  longint write_count = 0;

  task automatic ring_send(input bit [7:0] bytes [], input int action, output ring_frame_t frame,
                           input bit immediate = 0);
    int start;
    int waited;
    ring_lock.get();
    if (!immediate)
      @(negedge ring_clk);
    start = int'(ring_edge) + 1;
    for (int i = 0; i < bytes.size(); i++) begin
      ring_in_frame = 1;
      ring_in_data = bytes[i];
      if (i == 4 && action == ACTION_COMMIT) begin
        quiet_set = believed;
        quiet_until = 1.0e12;
        quiet = 1;
      end
      if (i == 6) begin
        command_pending = action == ACTION_BIST || action == ACTION_BIST_REFUSED;
        -> last_byte_driven;
        @(posedge ring_clk);
        -> write_edge;
        write_count++;
        last_write_now = scoreboard.live.now;
        if (action == ACTION_COMMIT) begin
          scoreboard.note_commit(shadow_set());
          track_crossing(CROSSING_REQUEST, $realtime + RING_PERIOD);
          quiet_until = $realtime + 25 * period_ns;
        end
        if (action == ACTION_BIST)
          scoreboard.note_bist();
      end
      @(negedge ring_clk);
    end
    ring_in_frame = 0;
    ring_in_data = 0;
    waited = 0;
    while (!ring_done.exists(start)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4)
        bench_fail($sformatf("ring frame from edge %0d never ended in the monitor", start));
    end
    frame = ring_done[start];
    ring_done.delete(start);
    @(negedge ring_clk);
    ring_lock.put();
  endtask

  ring_frame_t last_read;

  task automatic ring_read(input bit [7:0] address, output bit [31:0] value, output realtime when);
    bit [7:0] bytes [];
    ring_frame_t frame;
    bytes = new[7];
    bytes = '{NODE_ID, 8'h00, address, 8'hA5, 8'h5A, 8'hC3, 8'h3C};
    ring_send(bytes, ACTION_NONE, frame);
    if (!frame.accepted)
      bench_fail($sformatf("read frame of address %02h was not forwarded", address));
    value = {frame.out_bytes[6], frame.out_bytes[5], frame.out_bytes[4], frame.out_bytes[3]};
    when = frame.data_time;
    last_read = frame;
  endtask

  // A read of a range register, INFO, or an unused address is checked against the shadow.
  task automatic ring_check(input bit [7:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    realtime when;
    ring_read(address, value, when);
    if (address == ADDR_INFO)
      expected = {16'hD7F0, 8'h00, 8'(num_ranges)};
    else if (address < 8'h80)
      expected = shadow[address] & register_mask(int'(address));
    else
      expected = 0;
    if (value != expected)
      bench_fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // A write while the node is idle is taken; refused says that BUSY is known to be set.
  task automatic ring_write(input bit [7:0] address, input bit [31:0] value, input int action = ACTION_NONE,
                            input bit refused = 0);
    bit [7:0] bytes [];
    ring_frame_t frame;
    bytes = new[7];
    bytes = '{NODE_ID, 8'h01, address, value[7:0], value[15:8], value[23:16], value[31:24]};
    ring_send(bytes, refused ? ACTION_NONE : action, frame);
    if (!frame.accepted)
      bench_fail($sformatf("write frame of address %02h was not forwarded", address));
    if (!refused && address < 8'h80)
      shadow[address] = value & register_mask(int'(address));
  endtask

  task automatic read_status(output bit [31:0] value);
    realtime when;
    ring_read(ADDR_STATUS, value, when);
    if (value[31:12] != 0 || value[7:5] != 0)
      bench_fail($sformatf("STATUS %08h has reserved bits set", value));
  endtask

  // CONFIGURATION
  function automatic range_t make_range(bit [39:0] base, int words_log2, int offset);
    range_t range;
    range.enable = 1;
    range.base = base;
    range.mask = 40'hFF_FFFF_FFFF << (words_log2 + 3);
    range.offset = 10'(offset);
    return range;
  endfunction

  function automatic bit watched_by(range_set_t set, bit [39:0] addr);
    for (int r = 0; r < MAX_RANGES; r++)
      if (match_range(set[r], addr))
        return 1;
    return 0;
  endfunction

  task automatic program_set(range_set_t set);
    for (int r = 0; r < num_ranges; r++) begin
      bit [31:0] words [5];
      words[0] = set[r].base[31:0];
      words[1] = {24'h0, set[r].base[39:32]};
      words[2] = set[r].mask[31:0];
      words[3] = {24'h0, set[r].mask[39:32]};
      words[4] = {15'h0, set[r].enable, 6'h0, set[r].offset};
      for (int i = 0; i < 5; i++)
        if (shadow[8*r+i] != (words[i] & register_mask(8*r+i)))
          ring_write(8'(8*r+i), words[i]);
    end
  endtask

  task automatic wait_settled(int limit, string what);
    int cycles;
    cycles = 0;
    while (!scoreboard.settled() || !core_running()) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit)
        bench_fail($sformatf("%s: output not settled after %0d cycles (%0d messages held, %0d restarts pending)",
                             what, limit, scoreboard.live.held(), scoreboard.pending.size()));
    end
  endtask

  task automatic wait_restarts(int limit, string what);
    int cycles;
    cycles = 0;
    while (scoreboard.pending.size() > 0 || !core_running()) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit)
        bench_fail($sformatf("%s: restart message missing after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_not_busy(output bit [31:0] status);
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 60)
        bench_fail($sformatf("STATUS BUSY never cleared (%08h)", status));
    end while (status[0]);
  endtask

  task automatic commit_start(range_set_t set);
    program_set(set);
    ring_write(ADDR_COMMAND, 32'h1, ACTION_COMMIT);
  endtask

  task automatic commit_finish(range_set_t set, bit wait_output = 1);
    bit [31:0] status;
    wait_not_busy(status);
    if (!status[1] || status[3])
      bench_fail($sformatf("commit ended with STATUS %08h", status));
    ring_write(ADDR_STATUS, 32'h0000_000E);
    believed = set;
    if (wait_output)
      wait_restarts(4000, "commit");
  endtask

  task automatic commit(range_set_t set, bit wait_output = 1);
    commit_start(set);
    commit_finish(set, wait_output);
  endtask

  // TRAFFIC
  // A generator that a test steers through these variables; direct-drive tests leave it off.
  bit traffic_on = 0;
  int traffic_rate = 0;
  bit [39:0] pool [$];
  int data_mode = 0;
  int be_mode = 0;
  bit [63:0] last_value [bit [39:0]];

  function automatic void clear_pins();
    for (int p = 0; p < 8; p++) begin
      st_valid[p] = 0;
      st_addr[p] = 0;
      st_data[p] = 0;
      st_be[p] = 0;
      st_core[p] = 4'(p);
    end
  endfunction

  function automatic bit [7:0] random_enables();
    case (pick(8))
      0: return 8'hFF;
      1: return 8'h00;
      2: return 8'h0F;
      3: return 8'hF0;
      4: return 8'(1 << pick(8));
      default: return 8'(next_random());
    endcase
  endfunction

  function automatic bit [63:0] make_data(bit [39:0] word_addr);
    bit [63:0] value;
    bit [63:0] old;
    old = last_value.exists(word_addr) ? last_value[word_addr] : 0;
    case (data_mode)
      1: value = chance(80) ? old : random_word();
      2: begin
        value = random_word();
        for (int i = 0; i < 8; i++)
          if (chance(40))
            value[8*i +: 8] = old[8*i +: 8];
      end
      3: value = old + 64'h0001_0000_0001;
      default: value = random_word();
    endcase
    last_value[word_addr] = value;
    return value;
  endfunction

  task automatic traffic_loop();
    forever begin
      @(negedge clk);
      if (quiet && $realtime > quiet_until)
        quiet = 0;
      if (traffic_on) begin
        for (int p = 0; p < 8; p++) begin
          bit [39:0] addr;
          st_valid[p] = 0;
          if (pool.size() == 0 || !chance(traffic_rate))
            continue;
          addr = pool[pick(pool.size())] | 40'(pick(8));
          if (quiet && watched_by(quiet_set, addr))
            continue;
          st_valid[p] = 1;
          st_addr[p] = addr;
          st_be[p] = be_mode == 1 ? random_enables() : 8'hFF;
          st_data[p] = make_data({addr[39:3], 3'b0});
          st_core[p] = 4'(chance(25) ? p + 8 : p);
        end
      end
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    @(negedge clk);
    clear_pins();
  endtask

  // tr_ready: 0 always high, 1 random at ready_percent, 2 held low, 3 random runs of high and low
  int ready_mode = 0;
  int ready_percent = 100;

  task automatic ready_loop();
    int run;
    run = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        0: tr_ready = 1;
        1: tr_ready = chance(ready_percent);
        2: tr_ready = 0;
        default: begin
          if (run == 0) begin
            tr_ready = chance(ready_percent);
            run = 1 + pick(tr_ready ? 24 : 12);
          end
          run--;
        end
      endcase
    end
  endtask

  function automatic bit [39:0] address_of(bit [39:0] region, int word);
    return region + 40'(word) * 8;
  endfunction

  function automatic void pool_region(bit [39:0] region, int first_word, int words);
    for (int w = 0; w < words; w++)
      pool.push_back(address_of(region, first_word + w));
  endfunction

  task automatic idle_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RESETS
  task automatic core_reset(int cycles = 32);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  // From an instant between two core edges, rst_n falls after a whole number of core cycles and stays low for exactly
  // the minimum length, so the reset applies at the third core edge after the fall.
  task automatic core_reset_after(int cycles);
    #(cycles * period_ns);
    rst_n = 0;
    #(32 * period_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(int cycles = 6);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1;
    for (int i = 0; i < 256; i++)
      shadow[i] = 0;
  endtask

  task automatic start_up();
    bit [31:0] info;
    realtime when;
    clear_pins();
    rst_n = 0;
    ring_rst_n = 0;
    ready_mode = 0;
    if (test_name == "resets") begin
      // both resets at their minimum lengths from the start state
      fork
        begin
          repeat (32) @(negedge clk);
          rst_n = 1;
        end
        begin
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
    end else begin
      repeat (8) @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (3) @(negedge clk);
      rst_n = 1;
    end
    repeat (4) @(negedge ring_clk);
    ring_read(ADDR_INFO, info, when);
    num_ranges = int'(info[7:0]);
    if (info[31:16] != 16'hD7F0 || info[15:8] != 0 || num_ranges < 4 || num_ranges > 12)
      bench_fail($sformatf("INFO reads %08h", info));
    $display("INFO %08h: %0d ranges", info, num_ranges);
    wait_settled(2000, "reset restart");
  endtask

  function automatic range_set_t set_a(int offset = 0);
    range_set_t set;
    set = '0;
    set[0] = make_range(REGION_A, 10, offset);
    return set;
  endfunction

  // Lost totals must equal the model once the snapshot has caught up.
  task automatic check_lost_exact();
    #(4 * SNAPSHOT_AGE);
    for (int q = 0; q < 4; q++) begin
      bit [31:0] value;
      realtime when;
      ring_read(8'(ADDR_LOST + q), value, when);
      if (value != {scoreboard.live.lost[2*q+1], scoreboard.live.lost[2*q]})
        bench_fail($sformatf("LOST %0d reads %08h, model %04h%04h", q, value, scoreboard.live.lost[2*q+1],
                             scoreboard.live.lost[2*q]));
    end
  endtask

  task automatic finish_run();
    traffic_stop();
    ready_mode = 0;
    wait_settled(6000, "end of run");
    idle_cycles(30);
    if (!scoreboard.settled() || tr_valid)
      bench_fail("output not idle at the end of the run");
    check_lost_exact();
    $display("messages %0d, restarts %0d, markers %0d, rollbacks %0d, max queue wait %0d, exact cycles %0d",
             scoreboard.taken_total, scoreboard.restarts_seen, scoreboard.marker_messages, scoreboard.rollbacks,
             scoreboard.live.max_wait, scoreboard.exact_checks);
    $display("BENCH PASS");
    $finish;
  endtask

  // DIRECT DRIVE
  longint sequence_number = 0;
  longint presented [8];

  function automatic bit [63:0] unique_value(int port);
    sequence_number++;
    return {4'(port + 1), 60'(sequence_number * 64'h9E37_79B9_7F4A_7C15 >> 4) | 60'h1};
  endfunction

  function automatic void drive_store(int port, int index, bit [63:0] data, bit [7:0] enables, int core = -1);
    st_valid[port] = 1;
    st_addr[port] = address_of(REGION_A, index) | 40'(pick(8));
    st_data[port] = data;
    st_be[port] = enables;
    st_core[port] = core < 0 ? 4'(port) : 4'(core);
    presented[port]++;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    bit [63:0] value [1024];
    longint first;
    longint last;
    commit(set_a());
    for (int i = 0; i < 1024; i++)
      value[i] = 0;
    first = 0;
    last = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      if (cycle == 1000)
        first = scoreboard.live.accepted_total;
      if (cycle == 2000)
        last = scoreboard.live.accepted_total;
      for (int p = 0; p < 8; p++) begin
        int index;
        index = 8 * pick(128) + (p + cycle) % 8;
        if (chance(6))
          value[index] = random_word();
        drive_store(p, index, value[index], 8'hFF);
      end
    end
    @(negedge clk);
    clear_pins();
    $display("FIGURE intake_per_kcycle %0d", last - first);
    if (last - first < 8000)
      bench_fail($sformatf("intake %0d stores per 1,000 cycles, below 8,000", last - first));
    if (scoreboard.live.max_wait != 0)
      bench_fail($sformatf("a store without contention waited %0d cycles", scoreboard.live.max_wait));
  endtask

  // SATURATION
  task automatic test_saturate();
    longint first;
    longint count;
    commit(set_a());
    ready_mode = 2;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge clk);
      for (int p = 0; p < 8; p++)
        drive_store(p, 8 * cycle + (p + cycle) % 8, unique_value(p), 8'hFF);
    end
    @(negedge clk);
    clear_pins();
    idle_cycles(30);
    ready_mode = 0;
    first = handshakes;
    while (handshakes == first)
      @(negedge clk);
    first = handshakes;
    repeat (400) @(negedge clk);
    count = handshakes - first;
    $display("FIGURE emit_per_kcycle %0d", count * 1000 / 400);
    if (count < 400)
      bench_fail($sformatf("%0d messages in 400 cycles with every head eligible", count));
    wait_settled(1000, "saturation");

    // one bank alone
    ready_mode = 2;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge clk);
      drive_store(cycle % 8, 8 * cycle + 3, unique_value(cycle % 8), 8'hFF);
    end
    @(negedge clk);
    clear_pins();
    idle_cycles(30);
    ready_mode = 0;
    first = handshakes;
    while (handshakes == first)
      @(negedge clk);
    first = handshakes;
    repeat (50) @(negedge clk);
    if (handshakes - first < 50)
      bench_fail($sformatf("%0d messages in 50 cycles from one bank", handshakes - first));

    // overload with random stalls
    pool.delete();
    pool_region(REGION_A, 0, 1024);
    data_mode = 0;
    be_mode = 1;
    traffic_rate = 30;
    traffic_on = 1;
    ready_mode = 1;
    ready_percent = 70;
    idle_cycles(1500);
    traffic_stop();
  endtask

  // SAME-WORD UPDATES
  task automatic test_same_word();
    int words [6] = '{5, 13, 21, 6, 14, 22};
    bit [63:0] value;
    commit(set_a());
    ready_mode = 0;

    // one or two ports, gaps of 0 to 4 cycles
    for (int round = 0; round < 300; round++) begin
      int gap;
      int first_port;
      gap = round % 5;
      @(negedge clk);
      clear_pins();
      first_port = pick(8);
      value = random_word();
      drive_store(first_port, words[pick(3) == 0 ? 1 : 0], value, random_enables());
      if (chance(50)) begin
        int second_port;
        second_port = (first_port + 1 + pick(7)) % 8;
        value[31:0] = next_random();
        drive_store(second_port, words[pick(4)], value, random_enables());
      end
      repeat (gap) begin
        @(negedge clk);
        clear_pins();
      end
    end

    // two ports on one word in one cycle
    for (int round = 0; round < 60; round++) begin
      int first_port;
      int second_port;
      @(negedge clk);
      clear_pins();
      first_port = pick(8);
      second_port = (first_port + 1 + pick(7)) % 8;
      drive_store(first_port, words[0], random_word(), round % 2 == 1 ? 8'h0F : 8'hFF);
      drive_store(second_port, words[0], random_word(), round % 2 == 1 ? 8'hF0 : 8'h3C);
      repeat (round % 5) begin
        @(negedge clk);
        clear_pins();
      end
    end
    @(negedge clk);
    clear_pins();

    // random traffic on six words of two banks
    pool.delete();
    foreach (words[i])
      pool.push_back(address_of(REGION_A, words[i]));
    data_mode = 2;
    be_mode = 1;
    traffic_rate = 35;
    traffic_on = 1;
    ready_mode = 1;
    ready_percent = 75;
    idle_cycles(2000);
    traffic_stop();
  endtask

  // QUEUE OVERFLOW
  task automatic test_overflow();
    longint dropped_before;
    commit(set_a());
    for (int p = 0; p < 8; p++)
      presented[p] = 0;

    // Ports 0, 1 on bank 3 and 2, 3 on bank 5, every cycle, with an output stall inside. The last store of ports 1
    // and 2 carries core ID p + 8, so their marker-only entries show the core of the last dropped store, not that of
    // the last accepted one.
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      clear_pins();
      ready_mode = cycle >= 100 && cycle < 220 ? 2 : 0;
      drive_store(0, 8 * (cycle % 64) + 3, unique_value(0), 8'hFF);
      drive_store(1, 8 * (64 + cycle % 64) + 3, unique_value(1), 8'hFF, cycle == 299 ? 9 : 1);
      if (cycle < 250) begin
        drive_store(2, 8 * (cycle % 64) + 5, unique_value(2), 8'hFF, cycle == 249 ? 10 : 2);
        if (cycle < 240 + cycle % 3)
          drive_store(3, 8 * (64 + cycle % 64) + 5, unique_value(3), 8'hFF, cycle % 2 == 1 ? 11 : 3);
      end
      for (int p = 4; p < 8; p++)
        if (chance(20))
          drive_store(p, 8 * pick(128) + p, unique_value(p), 8'hFF);
    end
    ready_mode = 0;

    // port 0 keeps storing every cycle, now to every bank in turn
    dropped_before = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      clear_pins();
      if (cycle == 200)
        dropped_before = scoreboard.live.dropped[0];
      drive_store(0, 8 * pick(128) + cycle % 8, unique_value(0), 8'hFF);
    end
    @(negedge clk);
    clear_pins();
    if (scoreboard.live.dropped[0] != dropped_before)
      bench_fail($sformatf("port 0 still dropped stores %0d cycles after its bank drained",
                           scoreboard.live.dropped[0] - dropped_before));
    wait_settled(4000, "overflow drain");

    // accounting from the output alone
    for (int p = 0; p < 8; p++) begin
      longint updates;
      updates = scoreboard.updates_of_core[p] + scoreboard.updates_of_core[p + 8];
      $display("port %0d: presented %0d, updates %0d, marker counts %0d", p, presented[p], updates,
               scoreboard.markers_of_port[p]);
      if (updates + scoreboard.markers_of_port[p] != presented[p])
        bench_fail($sformatf("port %0d: updates %0d + marker counts %0d != %0d stores presented", p, updates,
                             scoreboard.markers_of_port[p], presented[p]));
      if (scoreboard.markers_of_port[p] != longint'(scoreboard.live.lost[p]))
        bench_fail($sformatf("port %0d: marker counts %0d, lost total %0d", p, scoreboard.markers_of_port[p],
                             scoreboard.live.lost[p]));
    end
    if (scoreboard.markers_of_port[0] == 0 || scoreboard.markers_of_port[2] == 0)
      bench_fail("the overflow run lost no store");
    if (scoreboard.live.marker_only_entries == 0)
      bench_fail("the overflow run made no marker-only entry");
    $display("marker-only entries %0d", scoreboard.live.marker_only_entries);
  endtask

  // LOST-COUNT SATURATION
  task automatic test_lost_saturation();
    bit [31:0] value;
    realtime when;
    longint dropped_before;
    commit(set_a());
    for (int p = 0; p < 8; p++)
      presented[p] = 0;
    ready_mode = 2;
    for (int cycle = 0; cycle < 65800; cycle++) begin
      @(negedge clk);
      st_valid[5] = 1;
      st_addr[5] = address_of(REGION_A, 8 * (cycle % 128) + 1);
      st_data[5] = 64'(cycle) + 64'h1_0000;
      st_be[5] = 8'hFF;
      st_core[5] = 4'd5;
      st_valid[2] = cycle % 7 == 0;
      st_addr[2] = address_of(REGION_A, 8 * (cycle % 128) + 6);
      st_data[2] = 64'(cycle) + 64'h2_0000;
      st_be[2] = 8'hFF;
      st_core[2] = 4'd2;
    end
    @(negedge clk);
    clear_pins();
    if (scoreboard.live.lost[5] != 16'hFFFF || scoreboard.live.pending[5] != 16'hFFFF)
      bench_fail("model: port 5 did not saturate");
    #(4 * SNAPSHOT_AGE);
    ring_read(8'(ADDR_LOST + 2), value, when);
    if (value != {16'hFFFF, scoreboard.live.lost[4]})
      bench_fail($sformatf("LOST 2 reads %08h under the stall, expected FFFF%04h", value, scoreboard.live.lost[4]));
    ring_read(8'(ADDR_LOST + 1), value, when);
    if (value != {scoreboard.live.lost[3], scoreboard.live.lost[2]})
      bench_fail($sformatf("LOST 1 reads %08h under the stall, expected %04h%04h", value, scoreboard.live.lost[3],
                           scoreboard.live.lost[2]));

    // recovery
    ready_mode = 0;
    dropped_before = 0;
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk);
      clear_pins();
      if (cycle == 300)
        dropped_before = scoreboard.live.dropped[5];
      drive_store(5, 8 * pick(128) + cycle % 8, unique_value(5), 8'hFF);
    end
    @(negedge clk);
    clear_pins();
    if (scoreboard.live.dropped[5] != dropped_before)
      bench_fail("port 5 did not recover after the stall");
    wait_settled(4000, "saturation drain");
    if (scoreboard.markers_of_port[5] < 64'hFFFF)
      bench_fail($sformatf("port 5 marker counts %0d, below 0xFFFF", scoreboard.markers_of_port[5]));
  endtask

  // EQUAL STAMPS
  // Messages with stamps 1 apart, from one bank or several, at gaps around the window.
  task automatic message_burst(int round);
    int length;
    int bank;
    length = 2 + pick(5);
    bank = pick(8);
    for (int i = 0; i < length; i++) begin
      int port;
      port = pick(8);
      @(negedge clk);
      clear_pins();
      case (round % 4)
        0: drive_store(port, 8 * pick(128) + bank, unique_value(port), 8'hFF, pick(16));
        1: drive_store(port, 8 * pick(128) + pick(8), unique_value(port), 8'hFF, pick(16));
        2: begin
          drive_store(port, 8 * pick(128) + bank, unique_value(port), 8'hFF, pick(16));
          port = (port + 1 + pick(7)) % 8;
          drive_store(port, 8 * pick(128) + (bank + 1 + i) % 8, unique_value(port), 8'hFF, pick(16));
        end
        default: begin
          drive_store(port, 8 * pick(128) + bank, unique_value(port), 8'hFF, pick(16));
          repeat (pick(9)) begin
            @(negedge clk);
            clear_pins();
          end
        end
      endcase
    end
    @(negedge clk);
    clear_pins();
    idle_cycles(pick(12));
  endtask

  task automatic test_equal_stamps();
    commit(set_a());
    ready_mode = 3;
    ready_percent = 60;
    for (int round = 0; round < 120; round++) begin
      int banks [8];
      @(negedge clk);
      clear_pins();
      for (int b = 0; b < 8; b++)
        banks[b] = b;
      for (int i = 7; i > 0; i--) begin
        int j;
        int keep;
        j = pick(i + 1);
        keep = banks[i];
        banks[i] = banks[j];
        banks[j] = keep;
      end
      for (int p = 0; p < 8; p++)
        drive_store(p, 8 * pick(128) + banks[p], unique_value(p), 8'hFF, round % 3 == 0 ? p : pick(16));
      @(negedge clk);
      clear_pins();
      idle_cycles(pick(14));
    end
    @(negedge clk);
    ready_mode = 0;
    wait_settled(4000, "equal stamps");

    // an isolated store is on tr in the cycle after its window
    scoreboard.appear_latency.delete();
    for (int round = 0; round < 24; round++) begin
      @(negedge clk);
      drive_store(round % 8, 8 * pick(128) + pick(8), unique_value(round % 8), 8'hFF);
      @(negedge clk);
      clear_pins();
      idle_cycles(16);
    end
    if (scoreboard.appear_latency.size() != 24)
      bench_fail($sformatf("%0d messages for 24 isolated stores", scoreboard.appear_latency.size()));
    foreach (scoreboard.appear_latency[i])
      if (scoreboard.appear_latency[i] != WINDOW + 1)
        bench_fail($sformatf("isolated message on tr %0d cycles after its stamp, not %0d",
                             scoreboard.appear_latency[i], WINDOW + 1));
    if (scoreboard.live.max_wait != 0)
      bench_fail($sformatf("a store without contention waited %0d cycles", scoreboard.live.max_wait));

    // Bursts of messages with stamps 1 apart, from one bank or several, at gaps around the window. The scoreboard
    // checks the exact emission cycle of every message while tr_ready stays high.
    section("back-to-back messages under a steady tr_ready");
    for (int round = 0; round < 160; round++)
      message_burst(round);
    wait_settled(2000, "bursts");

    // For each bit k of the bank number, the banks with bit k set hold two old messages and the others one young
    // message that arrives behind a stall of 1 to 8,191 cycles. Every pair of banks is thus ordered both ways, by an
    // arrival and by a pop, with stamps whose highest differing bit runs from bit 0 to bit 13. Two older messages fill
    // the output and its skid register first, so no head leaves before the young messages are in place.
    section("heads with stamps far apart");
    for (int stamp_bit = 0; stamp_bit < 13; stamp_bit++) begin
      for (int k = 0; k < 3; k++) begin
        int port;
        ready_mode = 2;
        @(negedge clk);
        clear_pins();
        drive_store(0, 8 * pick(128) + (k == 0 ? 0 : 1), unique_value(0), 8'hFF, pick(16));
        drive_store(1, 8 * pick(128) + (k == 2 ? 2 : 4), unique_value(1), 8'hFF, pick(16));
        @(negedge clk);
        clear_pins();
        port = 0;
        for (int b = 0; b < 8; b++) begin
          if (b[k]) begin
            drive_store(port, 8 * pick(128) + b, unique_value(port), 8'hFF, pick(16));
            drive_store(port + 1, 8 * pick(128) + b, unique_value(port + 1), 8'hFF, pick(16));
            port += 2;
          end
        end
        @(negedge clk);
        clear_pins();
        idle_cycles((1 << stamp_bit) + pick(1 << stamp_bit));
        port = 0;
        for (int b = 0; b < 8; b++) begin
          if (!b[k]) begin
            drive_store(port, 8 * pick(128) + b, unique_value(port), 8'hFF, pick(16));
            port++;
          end
        end
        @(negedge clk);
        clear_pins();
        idle_cycles(10);
        ready_mode = 0;
        wait_settled(200, "stamps far apart");
      end
    end
  endtask

  // COMMIT
  task automatic test_commit();
    range_set_t first;
    range_set_t remapped;
    range_set_t none;
    bit [31:0] status;
    bit [31:0] value;
    realtime when;
    longint restarts;
    ring_frame_t frame;
    bit [7:0] bytes [];

    first = set_a();
    none = '0;
    commit(first);

    // register file and frame rules
    ring_write(8'h08, 32'h0000_0107);
    ring_write(8'h0A, 32'hFFFF_FFFF);
    ring_write(8'h09, 32'hFFFF_FF5A);
    ring_write(8'h0C, 32'hFFFE_FC01);
    ring_write(8'h0D, 32'hFFFF_FFFF);
    ring_write(8'(8 * num_ranges), 32'h1234_5678);
    ring_write(8'(8 * num_ranges + 4), 32'h0001_0001);
    ring_write(8'h83, 32'hFFFF_FFFF);
    ring_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    ring_write(ADDR_LOST, 32'hFFFF_FFFF);
    ring_write(ADDR_INFO, 32'h0000_0000);
    for (int a = 0; a < 8 * num_ranges + 8; a++)
      ring_check(8'(a));
    ring_check(ADDR_COMMAND);
    ring_check(ADDR_BIST_FAIL);
    ring_check(ADDR_LOST);
    ring_check(8'h83);
    ring_check(8'h88);
    ring_check(8'h8E);
    ring_check(8'h90);
    ring_check(8'hFF);
    ring_check(ADDR_INFO);
    bytes = new[7];
    bytes = '{8'h07, 8'h01, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
    ring_send(bytes, ACTION_NONE, frame);
    bytes = '{NODE_ID, 8'h02, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
    ring_send(bytes, ACTION_NONE, frame);
    bytes = new[5];
    bytes = '{NODE_ID, 8'h01, 8'h00, 8'h11, 8'h22};
    ring_send(bytes, ACTION_NONE, frame);
    bytes = new[5];
    bytes = '{NODE_ID, 8'h00, ADDR_INFO, 8'h00, 8'h00};
    ring_send(bytes, ACTION_NONE, frame);
    if ({frame.out_bytes[4], frame.out_bytes[3]} != {8'h00, 8'(num_ranges)})
      bench_fail("a five-byte read frame did not return the low bytes of INFO");
    bytes = new[9];
    bytes = '{NODE_ID, 8'h00, ADDR_INFO, 8'h00, 8'h00, 8'h00, 8'h00, 8'h77, 8'h88};
    ring_send(bytes, ACTION_NONE, frame);
    if ({frame.out_bytes[6], frame.out_bytes[5], frame.out_bytes[4], frame.out_bytes[3]} !=
        {16'hD7F0, 8'h00, 8'(num_ranges)})
      bench_fail("a nine-byte read frame did not return INFO");
    ring_check(8'h00);
    bytes = new[7];
    bytes = '{8'h07, 8'h00, ADDR_INFO, 8'h11, 8'h22, 8'h33, 8'h44};
    ring_send(bytes, ACTION_NONE, frame);

    // In test mode the ring node runs on clk, so read frames sent at the core clock rate come back one clk cycle
    // later with INFO in their data bytes. A ring reset then returns the node and the monitor to ring_clk.
    section("ring node on the test clock");
    ring_lock.get();
    @(negedge clk);
    test_mode = 1;
    for (int round = 0; round < 6; round++) begin
      bit [7:0] bytes [7];
      bit [31:0] info;
      bytes = '{NODE_ID, 8'h00, ADDR_INFO, 8'h00, 8'h00, 8'h00, 8'h00};
      info = {16'hD7F0, 8'h00, 8'(num_ranges)};
      for (int i = 0; i <= 8; i++) begin
        @(negedge clk);
        if (i > 0 && i < 8 && (!ring_out_frame || ring_out_data != (i > 3 ? info[8*(i-4) +: 8] : bytes[i-1])))
          bench_fail($sformatf("test mode: ring byte %0d out as %02h, frame %0d", i - 1, ring_out_data,
                               ring_out_frame));
        if (i == 8 && ring_out_frame)
          bench_fail("test mode: ring_out_frame high after the frame");
        ring_in_frame = i < 7;
        ring_in_data = i < 7 ? bytes[i] : 8'h00;
      end
      idle_cycles(pick(4));
    end
    test_mode = 0;
    ring_lock.put();
    ring_lock.get();
    ring_reset();
    ring_lock.put();
    repeat (3) @(negedge ring_clk);
    ring_check(ADDR_INFO);
    ring_check(8'h00);

    // remapping commit under traffic, with refused writes behind it
    remapped = set_a(300);
    remapped[1] = make_range(REGION_N, 8, 700);
    data_mode = 2;
    be_mode = 1;
    pool.delete();
    pool_region(REGION_A, 0, 256);
    pool_region(REGION_N, 0, 256);
    pool_region(REGION_U, 0, 32);
    for (int bit_number = 11; bit_number < 40; bit_number++)
      pool.push_back(address_of(REGION_A, pick(256)) ^ (40'h1 << bit_number));
    traffic_rate = 10;
    traffic_on = 1;
    ready_mode = 1;
    ready_percent = 85;
    idle_cycles(200);
    restarts = scoreboard.restarts_seen;
    // The clear alone takes 128 cycles, so the node is still busy for the three frames behind the commit.
    program_set(remapped);
    ring_write(ADDR_COMMAND, 32'h3, ACTION_COMMIT);
    ring_write(ADDR_COMMAND, 32'h1, ACTION_NONE, 1);
    ring_write(8'h04, 32'h0001_0005, ACTION_NONE, 1);
    read_status(status);
    if (!status[0] || !status[2])
      bench_fail($sformatf("STATUS %08h while a commit is in flight", status));
    wait_not_busy(status);
    if (!status[1] || !status[2] || status[3])
      bench_fail($sformatf("STATUS %08h after a commit with refused writes", status));
    ring_write(ADDR_STATUS, 32'h0000_0004);
    read_status(status);
    if (status[2] || !status[1])
      bench_fail($sformatf("STATUS %08h after clearing WRITE_REFUSED", status));
    ring_write(ADDR_STATUS, 32'h0000_000E);
    believed = remapped;
    for (int a = 0; a < 16; a++)
      ring_check(8'(a));
    wait_restarts(4000, "remapping commit");
    idle_cycles(600);
    if (scoreboard.restarts_seen != restarts + 1)
      bench_fail($sformatf("%0d restart messages for one commit", scoreboard.restarts_seen - restarts));

    // commit while the survivor queues are full
    traffic_rate = 25;
    ready_mode = 2;
    idle_cycles(300);
    fork
      commit(first, 0);
      begin
        idle_cycles(400);
        ready_mode = 1;
      end
    join
    wait_restarts(6000, "commit behind full queues");
    idle_cycles(300);

    section("commit during the table clear after a core reset");
    pool.delete();
    pool_region(REGION_A, 0, 256);
    pool_region(REGION_U, 0, 32);
    traffic_rate = 12;
    ready_mode = 0;
    restarts = scoreboard.restarts_seen;
    core_reset();
    commit_start(first);
    commit_finish(first);
    if (scoreboard.restarts_seen != restarts + 1 || scoreboard.joined != 1)
      bench_fail($sformatf("%0d restart messages for a reset and a commit that joins its clear",
                           scoreboard.restarts_seen - restarts));
    idle_cycles(300);

    // The COMMIT frame starts at a fixed ring edge, and the core reset ends one core cycle later at each step, so the
    // write moves across the restart of the reset's clear one core cycle at a time. The model joins the commit to
    // that clear exactly when the core first sees the request before the restart cycle.
    section("COMMIT written near the restart of the clear after a core reset");
    near_restart_clear();
    for (int lead = 0; lead < 48; lead++) begin
      bit [7:0] bytes [];
      longint index;
      ring_lock.get();
      ring_edge_at_core_phase();
      index = scoreboard.restarts_seen;
      fork
        begin
          repeat (lead) @(negedge clk);
          rst_n = 0;
          repeat (32) @(negedge clk);
          rst_n = 1;
        end
        begin
          ring_frame_t frame;
          repeat (29) @(negedge ring_clk);
          ring_lock.put();
          bytes = new[7];
          bytes = '{NODE_ID, 8'h01, ADDR_COMMAND, 8'h01, 8'h00, 8'h00, 8'h00};
          ring_send(bytes, ACTION_COMMIT, frame, 1);
        end
      join
      near_restart_note(index);
      commit_finish(first);
    end
    near_restart_report(-16, 23);
    idle_cycles(300);

    // The COMMIT frame starts 6 cycles later at each step, measured from the BIST_START write, so its write falls
    // from about 24 cycles before to 24 cycles after the restart of the BIST run.
    section("COMMIT written near the restart of a BIST run");
    traffic_stop();
    ready_mode = 0;
    commit(none);
    near_restart_clear();
    for (int step = 0; step < 9; step++) begin
      longint index;
      longint target;
      wait_settled(3000, "before BIST");
      index = scoreboard.restarts_seen;
      ring_write(ADDR_COMMAND, 32'h2, ACTION_BIST);
      target = last_write_now + BIST_CYCLES_MIN - 24 + 6 * step - 37;
      while (scoreboard.live.now < target)
        @(negedge clk);
      commit_start(none);
      near_restart_note(index);
      commit_finish(none);
      read_status(status);
      if (status[11:8] != 4'b0110)
        bench_fail($sformatf("STATUS %08h after a BIST run and a COMMIT near its restart", status));
    end
    near_restart_report(-16, 16, 0);
  endtask

  // COMMIT NEAR A RESTART
  // A falling ring edge in a fixed tenth of the core clock's phase, so that steps of one core cycle against it move
  // every later crossing by exactly one cycle. The phase moves by 0.31 cycles a ring cycle, so one comes within 17.
  task automatic ring_edge_at_core_phase();
    real phase;
    do begin
      @(negedge ring_clk);
      phase = $realtime / period_ns - $floor($realtime / period_ns);
    end while (phase < 0.4 || phase >= 0.5);
  endtask

  longint near_write_low;
  longint near_write_high;
  int near_joined;
  int near_separate;
  bit [1:0] near_boundary;
  longint near_write_now;
  longint near_arrival;

  function automatic void near_restart_clear();
    near_write_low = NEVER;
    near_write_high = -NEVER;
    near_joined = 0;
    near_separate = 0;
    near_boundary = 0;
  endfunction

  // The restart of the clear is the first one seen from restart number index on; the COMMIT's own follows it
  // unless the commit joined.
  task automatic near_restart_note(longint index);
    longint joins;
    longint stamp;
    near_write_now = last_write_now;
    joins = scoreboard.joined;
    wait_restarts(4000, "clear before a COMMIT");
    stamp = scoreboard.restart_stamps[index];
    near_arrival = last_arrival;
    if (near_write_now - stamp < near_write_low)
      near_write_low = near_write_now - stamp;
    if (near_write_now - stamp > near_write_high)
      near_write_high = near_write_now - stamp;
    if (near_arrival - stamp == -1)
      near_boundary[0] = 1;
    if (near_arrival - stamp == 0)
      near_boundary[1] = 1;
    if (scoreboard.joined != joins)
      near_joined++;
    else
      near_separate++;
  endtask

  function automatic void near_restart_report(longint low, longint high, bit both_cycles = 1);
    $display("COMMIT writes from %0d to %0d cycles after the restart stamp: %0d joined, %0d with a clear of their own",
             near_write_low, near_write_high, near_joined, near_separate);
    if (near_write_low > low || near_write_high < high || (both_cycles && near_boundary != 2'b11) ||
        near_joined == 0 || near_separate == 0)
      bench_fail($sformatf("COMMIT writes did not cover %0d to %0d cycles around the restart and both sides of it",
                           low, high));
  endfunction

  // RESETS
  // A write frame whose first byte is sampled at ring edge edge_number after the release. The caller holds the ring
  // and has just released ring_rst_n at a falling ring edge.
  task automatic write_after_ring_reset(int edge_number);
    bit [7:0] bytes [];
    ring_frame_t frame;
    bit [31:0] value;
    repeat (edge_number - 1) @(negedge ring_clk);
    ring_lock.put();
    value = 32'h0000_1000 * edge_number;
    bytes = new[7];
    bytes = '{NODE_ID, 8'h01, 8'h00, value[7:0], value[15:8], value[23:16], value[31:24]};
    ring_send(bytes, ACTION_NONE, frame, 1);
    if (longint'(frame.start) != ring_release_edge + longint'(edge_number) - 1)
      bench_fail($sformatf("frame started at ring edge %0d, not %0d", frame.start,
                           ring_release_edge + longint'(edge_number) - 1));
    if (frame.accepted != (edge_number >= 4))
      bench_fail($sformatf("monitor took a frame at ring edge %0d as %0d", edge_number, frame.accepted));
    if (frame.accepted)
      shadow[0] = value;
    ring_check(8'h00);
  endtask

  task automatic frame_after_ring_reset(int edge_number);
    ring_lock.get();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    for (int i = 0; i < 256; i++)
      shadow[i] = 0;
    write_after_ring_reset(edge_number);
  endtask

  // Stores on every port in the first four cycles after rst_n rises; they must all be dropped.
  task automatic stores_after_core_reset();
    traffic_on = 0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int p = 0; p < 8; p++)
        drive_store(p, 8 * pick(128) + p, unique_value(p), 8'hFF);
      @(negedge clk);
    end
    clear_pins();
    traffic_on = 1;
  endtask

  // Each reset is followed by an access in its first cycle: stores on every port, and a write frame at the first
  // ring edge that accepts one.
  task automatic both_resets(int core_delay, int ring_delay, int core_length, int ring_length);
    fork
      begin
        repeat (core_delay) @(negedge clk);
        core_reset(core_length);
        stores_after_core_reset();
      end
      begin
        ring_lock.get();
        repeat (ring_delay) @(negedge clk);
        ring_reset(ring_length);
        write_after_ring_reset(4);
      end
    join
    repeat (3) @(negedge ring_clk);
  endtask

  // Ports 0 to 3 store every cycle to bank 3, so their queues overflow.
  task automatic lost_burst();
    traffic_on = 0;
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk);
      clear_pins();
      for (int p = 0; p < 4; p++)
        drive_store(p, 8 * pick(128) + 3, unique_value(p), 8'hFF);
    end
    @(negedge clk);
    clear_pins();
    traffic_on = 1;
  endtask

  task automatic check_lost_recent(string what);
    bit [31:0] value;
    realtime when;
    for (int q = 0; q < 4; q++) begin
      ring_read(8'(ADDR_LOST + q), value, when);
      if (!scoreboard.live.lost_pair_seen(q, value[15:0], value[31:16], when - SNAPSHOT_AGE, when))
        bench_fail($sformatf("LOST %0d reads %08h after %s (model %04h%04h)", q, value, what,
                             scoreboard.live.lost[2*q+1], scoreboard.live.lost[2*q]));
    end
  endtask

  // A ring reset restarts the status snapshot, which the bench then follows again.
  task automatic snapshot_restart();
    ring_lock.get();
    ring_reset();
    repeat (3) @(negedge ring_clk);
    ring_lock.put();
  endtask

  // A LOST read must equal the totals that the ring copied last before the edge that sampled its first data byte.
  task automatic check_lost_snapshot(string what);
    bit [31:0] value;
    realtime when;
    for (int q = 0; q < 4; q++) begin
      ring_read(8'(ADDR_LOST + q), value, when);
      if (!last_read.snapshot_known)
        bench_fail("LOST read while the bench does not follow the snapshot");
      if (value != {last_read.lost[2*q+1], last_read.lost[2*q]})
        bench_fail($sformatf("LOST %0d reads %08h after %s, the snapshot copied last holds %04h%04h", q, value, what,
                             last_read.lost[2*q+1], last_read.lost[2*q]));
    end
  endtask

  function automatic string phase_counts(int counts []);
    string text;
    text = "";
    for (int i = 0; i < counts.size(); i++)
      text = {text, $sformatf(" %0d:%0d", i, counts[i])};
    return text;
  endfunction

  // A BIST_START whose write edge falls in a fixed tenth of the core clock's phase, and a core reset of the minimum
  // length that applies at the core edge offset + 3 after the write edge. With a read delay of 0 or more, a STATUS read
  // follows the write with its first data byte sampled delay + 6 ring edges after the write edge, and its BUSY must
  // agree with the bench's handshake. The reset comes late enough not to reach the ring before that read.
  task automatic bist_start_reset(int offset, int read_delay, output int phase, inout bit [1:0] busy_seen);
    bit [7:0] bytes [];
    ring_frame_t frame;
    bit [31:0] status;
    ring_lock.get();
    ring_edge_at_core_phase();
    ring_lock.put();
    bytes = new[7];
    bytes = '{NODE_ID, 8'h01, ADDR_COMMAND, 8'h02, 8'h00, 8'h00, 8'h00};
    fork
      begin
        ring_send(bytes, ACTION_BIST, frame, 1);
        if (read_delay >= 0) begin
          repeat (read_delay) @(negedge ring_clk);
          read_status(status);
          if (status[0] != last_read.busy)
            bench_fail($sformatf("STATUS %08h read %0d ring edges after the BIST_START write, BUSY expected %0d", status,
                                 read_delay + 6, last_read.busy));
          $display("STATUS read %0d ring edges after the BIST_START write: BUSY %0d", read_delay + 6, status[0]);
          busy_seen[status[0]] = 1;
        end
      end
      begin
        @(write_edge);
        core_reset_after(offset);
      end
    join
    phase = core_hold_command_phase;
    if (phase == 0)
      bench_fail("the bench did not follow the BIST_START handshake");
  endtask

  // After a core reset in a BIST_START: no command in flight, no BIST state, no fail bit, one restart, CANCELLED
  // whenever the core had not acknowledged, never once the handshake was over, and never again at a later offset once
  // it was not set. With traffic set, the block then filters a commit's traffic with lost totals within the snapshot
  // age, and a new BIST_START runs and passes.
  task automatic bist_reset_checks(int phase, range_set_t active_set, range_set_t idle_set, inout bit cancel_closed,
                                   input bit traffic);
    bit [31:0] status;
    bit [31:0] value;
    realtime when;
    longint restarts;
    longint cycles;
    restarts = scoreboard.restarts_seen;
    wait_restarts(2000, "core reset in a BIST_START");
    wait_not_busy(status);
    #(SNAPSHOT_AGE);
    read_status(status);
    ring_read(ADDR_BIST_FAIL, value, when);
    if (status[11:8] != 0 || status[4] || status[2] || status[1] || value != 0)
      bench_fail($sformatf("STATUS %08h, BIST_FAIL %08h after a core reset in phase %0d of a BIST_START", status, value,
                           phase));
    if (status[3] ? phase == COMMAND_PHASES || cancel_closed : phase <= 3)
      bench_fail($sformatf("STATUS %08h after a core reset in phase %0d of a BIST_START%s", status, phase,
                           cancel_closed ? ", after one at an earlier offset that did not cancel" : ""));
    if (!status[3])
      cancel_closed = 1;
    ring_write(ADDR_STATUS, 32'h0000_000E);
    if (scoreboard.restarts_seen != restarts + 1)
      bench_fail($sformatf("%0d restart messages after a core reset in a BIST_START",
                           scoreboard.restarts_seen - restarts));
    if (!traffic)
      return;

    commit(active_set);
    lost_burst();
    idle_cycles(40);
    check_lost_recent("a core reset in a BIST_START");
    traffic_stop();
    commit(idle_set);
    wait_settled(3000, "after a core reset in a BIST_START");
    bist_run(cycles, status);
    ring_read(ADDR_BIST_FAIL, value, when);
    if (!status[10] || status[11] || value != 0)
      bench_fail($sformatf("STATUS %08h, BIST_FAIL %08h for the BIST run after a core reset in a BIST_START", status,
                           value));
    wait_settled(3000, "after BIST");
  endtask

  // A BIST_START written while CORE_IN_RESET is 1 is cancelled at once and must still clear BIST_DONE, BIST_PASS and
  // BIST_REFUSED of the ring's copy. The copy keeps a passing run's bits into the reset only when no snapshot carries
  // the core's reset values across as the reset begins, which happens in about half of the resets, so the reset is
  // repeated behind a new run, at a varying distance from it, until STATUS reads 0x0000_0610 before the write.
  localparam int BIST_IN_RESET_ATTEMPTS = 16;

  task automatic bist_start_in_core_reset();
    longint cycles;
    bit [31:0] status;
    bit [2:0][31:0] after;
    int attempt;
    int reads;
    section("BIST_START written during a core reset");
    idle_cycles(300);
    attempt = 0;
    do begin
      attempt++;
      if (attempt > BIST_IN_RESET_ATTEMPTS)
        bench_fail($sformatf("STATUS never showed BIST_DONE and BIST_PASS beside CORE_IN_RESET in %0d core resets",
                             BIST_IN_RESET_ATTEMPTS));
      bist_run(cycles, status);
      if (status != 32'h0000_0600)
        bench_fail($sformatf("STATUS %08h after a passing BIST run", status));
      idle_cycles(150 + pick(32));

      @(negedge clk);
      rst_n = 0;
      reads = 0;
      do begin
        read_status(status);
        reads++;
        if (reads > 10)
          bench_fail($sformatf("CORE_IN_RESET never rose (STATUS %08h)", status));
      end while (!status[4]);
      if (status != 32'h0000_0610 && status != 32'h0000_0010)
        bench_fail($sformatf("STATUS %08h once CORE_IN_RESET rose behind a passing BIST run", status));
      if (status == 32'h0000_0010) begin
        @(negedge clk);
        rst_n = 1;
        wait_settled(3000, "core reset behind a BIST run");
      end
    end while (status != 32'h0000_0610);
    $display("STATUS %08h before the BIST_START, in core reset attempt %0d", status, attempt);

    ring_write(ADDR_STATUS, 32'h0000_0008);
    ring_write(ADDR_COMMAND, 32'h0000_0002);
    for (int i = 0; i < 3; i++)
      read_status(after[i]);
    if (after != {3{32'h0000_0018}})
      bench_fail($sformatf("STATUS %08h, %08h, %08h after a BIST_START during a core reset, expected 00000018",
                           after[0], after[1], after[2]));

    @(negedge clk);
    rst_n = 1;
    wait_settled(3000, "core reset behind a cancelled BIST_START");
    ring_write(ADDR_STATUS, 32'h0000_0008);
  endtask

  task automatic test_resets();
    range_set_t first;
    range_set_t second;
    bit [31:0] status;
    bit [31:0] value;
    realtime when;
    int abandoned;
    int completed;
    int stage;
    int done_run;
    bit [3:0] copy_edge_seen;
    int snapshot_counts [];
    int command_counts [];
    range_set_t idle_set;
    bit [1:0] busy_seen;
    bit cancel_closed;
    int phase;
    bist_start_in_core_reset();

    first = set_a();
    second = set_a(500);
    commit(first);
    pool.delete();
    pool_region(REGION_A, 0, 256);
    pool_region(REGION_U, 0, 16);
    data_mode = 2;
    be_mode = 1;
    traffic_rate = 12;
    traffic_on = 1;
    ready_mode = 1;
    ready_percent = 85;

    section("core reset alone in mid-traffic");
    for (int i = 0; i < 3; i++) begin
      idle_cycles(100 + pick(60));
      core_reset();
      stores_after_core_reset();
      read_status(status);
      wait_restarts(2000, "core reset");
      read_status(status);
      if (status[4])
        bench_fail($sformatf("STATUS %08h long after the core reset", status));
      ring_write(ADDR_STATUS, 32'h0000_000E);
      commit(first);
    end

    // STATUS during a long core reset
    fork
      core_reset(300);
      begin
        idle_cycles(120);
        read_status(status);
        if (!status[4])
          bench_fail($sformatf("STATUS %08h while the core is in reset", status));
      end
    join
    wait_restarts(2000, "long core reset");
    commit(first);

    // a long read frame across a ring reset is forwarded up to the reset only
    begin
      bit [7:0] bytes [];
      ring_frame_t frame;
      bytes = new[24];
      foreach (bytes[i])
        bytes[i] = 8'(i + 8'h30);
      bytes[0] = NODE_ID;
      bytes[1] = 8'h00;
      bytes[2] = ADDR_INFO;
      fork
        ring_send(bytes, ACTION_NONE, frame);
        begin
          repeat (9) @(negedge ring_clk);
          ring_rst_n = 0;
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
      for (int i = 0; i < 256; i++)
        shadow[i] = 0;
      if (frame.accepted)
        bench_fail("a frame cut by a ring reset was taken whole");
      repeat (3) @(negedge ring_clk);
      ring_check(ADDR_INFO);
      commit(first);
    end

    section("ring reset alone in mid-traffic");
    for (int i = 0; i < 2; i++) begin
      idle_cycles(50 + pick(60));
      ring_lock.get();
      ring_reset();
      ring_lock.put();
      repeat (3) @(negedge ring_clk);
      ring_check(8'h00);
      ring_check(8'h04);
      #(4 * SNAPSHOT_AGE);
      check_lost_recent("a ring reset");
    end

    section("ring frames on the first edges after a ring reset");
    for (int edge_number = 1; edge_number <= 6; edge_number++)
      frame_after_ring_reset(edge_number);

    section("both resets, in either order and together, at their minimum lengths");
    both_resets(0, 8, 32, 6);
    both_resets(12, 0, 32, 6);
    both_resets(0, 0, 32, 6);
    both_resets(3, 0, 40, 9);
    wait_restarts(2000, "both resets");
    commit(first);

    // The reset starts at each ring cycle from the last byte of the COMMIT write to beyond the end of its handshake.
    // The commit is abandoned when the core sees the request fall no later than the restart cycle, and completes
    // otherwise, which the model decides from the ring edge at which the node drops the request.
    section("ring reset in each ring cycle of the commit transfer");
    abandoned = 0;
    completed = 0;
    for (int offset = 0; offset < 40; offset++) begin
      range_set_t target;
      target = believed == second ? first : second;
      program_set(target);
      fork
        ring_write(ADDR_COMMAND, 32'h1, ACTION_COMMIT);
        begin
          @(last_byte_driven);
          if (offset > 0)
            repeat (offset) @(negedge ring_clk);
          ring_rst_n = 0;
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
      for (int i = 0; i < 256; i++)
        shadow[i] = 0;
      repeat (3) @(negedge ring_clk);
      wait_restarts(3000, "commit under a ring reset");
      read_status(status);
      if (status[1] || status[0])
        bench_fail($sformatf("STATUS %08h after a ring reset during a commit", status));
      believed = scoreboard.live.active;
      if (believed == target)
        completed++;
      else
        abandoned++;
      idle_cycles(60);
    end
    $display("ring reset during a commit: %0d abandoned, %0d completed", abandoned, completed);
    if (abandoned == 0 || completed == 0)
      bench_fail("the ring resets did not reach both sides of the copy");

    // Bank 0 holds 63 messages under a tr_ready stall, so the restart and the copy wait after the clear until
    // tr_ready rises. The ring reset drops the request during that wait, and tr_ready rises at steps of one core
    // cycle around the cycle in which the core sees the request fall, so the fall meets the copy edge from both
    // sides: at or before the restart cycle the commit is abandoned, after it the commit completes.
    section("ring reset at the copy edge of a commit");
    copy_edge_seen = 0;
    for (int step = 0; step < 12; step++) begin
      range_set_t target;
      longint distance;
      target = believed == second ? first : second;
      program_set(target);
      traffic_stop();
      wait_settled(3000, "before the copy-edge test");
      ready_mode = 2;
      for (int i = 0; i < 63; i++) begin
        @(negedge clk);
        clear_pins();
        drive_store(i % 8, 8 * i + (8 - int'(believed[0].offset) % 8) % 8, unique_value(i % 8), 8'hFF);
      end
      @(negedge clk);
      clear_pins();
      fork
        ring_write(ADDR_COMMAND, 32'h1, ACTION_COMMIT);
        begin
          @(last_byte_driven);
          repeat (29) @(negedge ring_clk);
          ring_rst_n = 0;
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1;
        end
        begin
          realtime first_edge;
          @(last_byte_driven);
          repeat (29) @(negedge ring_clk);
          // core edge that first samples the dropped request, from which tr_ready steps by whole cycles
          first_edge = ($ceil(($realtime + 2.5 + 2 * RING_PERIOD) / period_ns - 0.5) + 0.5) * period_ns;
          #(first_edge + (step - 7.75) * period_ns - $realtime);
          ready_mode = 0;
          tr_ready = 1;
        end
      join
      for (int i = 0; i < 256; i++)
        shadow[i] = 0;
      repeat (3) @(negedge ring_clk);
      wait_restarts(3000, "commit at the copy edge");
      read_status(status);
      if (status[1] || status[0])
        bench_fail($sformatf("STATUS %08h after a ring reset at the copy edge", status));
      believed = scoreboard.live.active;
      distance = last_fall - scoreboard.restart_stamps[$];
      $display("request seen low %0d cycles after the restart: commit %s", distance,
               believed == target ? "completed" : "abandoned");
      if (distance >= -1 && distance <= 2)
        copy_edge_seen[distance + 1] = 1;
      traffic_on = 1;
      idle_cycles(100);
    end
    if (copy_edge_seen != 4'b1111)
      bench_fail($sformatf("the request fell at only some cycles around the copy edge (%04b)", copy_edge_seen));

    section("ring reset in the acknowledge phase: the commit completes");
    for (int offset = 0; offset < 4; offset++) begin
      range_set_t target;
      target = offset % 2 == 1 ? first : second;
      program_set(target);
      ring_write(ADDR_COMMAND, 32'h1, ACTION_COMMIT);
      wait_restarts(3000, "commit before a ring reset");
      repeat (offset) @(negedge ring_clk);
      ring_lock.get();
      ring_reset();
      ring_lock.put();
      believed = target;
      repeat (3) @(negedge ring_clk);
      read_status(status);
      if (status[0])
        bench_fail($sformatf("STATUS %08h after a ring reset", status));
      idle_cycles(150);
    end

    // The reset starts at each core cycle from the write edge until the handshake is over. The ring reports
    // CANCELLED while the core reset meets the command in flight, and COMMIT_DONE once it has seen the acknowledge,
    // so the outcomes run from CANCELLED alone through both to COMMIT_DONE alone, and never back.
    section("core reset in each core cycle of the commit transfer");
    program_set(second);
    stage = 0;
    done_run = 0;
    for (int offset = 0; done_run < 8; offset++) begin
      int outcome;
      if (offset > 250)
        bench_fail("the commit transfer did not end within 250 core cycles");
      fork
        ring_write(ADDR_COMMAND, 32'h1, ACTION_COMMIT);
        begin
          @(write_edge);
          repeat (offset) @(negedge clk);
          core_reset();
        end
      join
      wait_restarts(2000, "core reset during a commit");
      wait_not_busy(status);
      outcome = status[3] && !status[1] ? 0 : status[3] && status[1] ? 1 : status[1] ? 2 : -1;
      if (outcome < 0 || outcome < stage)
        bench_fail($sformatf("STATUS %08h after a core reset %0d cycles into a commit, after outcome %0d", status,
                             offset, stage));
      if (outcome != stage)
        $display("core reset %0d cycles after the COMMIT write: STATUS %08h", offset, status);
      stage = outcome;
      done_run = outcome == 2 ? done_run + 1 : 0;
      ring_write(ADDR_STATUS, 32'h0000_000E);
      idle_cycles(20);
    end
    if (stage != 2)
      bench_fail("no core reset came after the commit transfer");

    section("core reset in the acknowledge phase");
    for (int offset = 0; offset < 5; offset++) begin
      ring_write(ADDR_COMMAND, 32'h1, ACTION_COMMIT);
      wait_restarts(3000, "commit before a core reset");
      repeat (offset * 2) @(negedge clk);
      core_reset();
      wait_restarts(2000, "core reset after a commit");
      wait_not_busy(status);
      if (!(status[1] || status[3]))
        bench_fail($sformatf("STATUS %08h after a core reset behind a commit", status));
      ring_write(ADDR_STATUS, 32'h0000_000E);
    end

    // The snapshot handshake runs freely, one round in six ring cycles (32 core cycles). A ring reset restarts it
    // where the bench follows it, and the core reset then applies at the core edge offset + 3 after the ring edge
    // that raises the request, so the offsets walk through one round and into the next one edge at a time. The phase in
    // which each reset applied is counted. Ports 0 to 3 drop stores before every reset, so a snapshot that stalls or
    // carries a total from before the reset shows in the LOST reads behind it.
    section("core reset in each core cycle of the status snapshot");
    snapshot_counts = new[SNAPSHOT_PHASES + 1];
    for (int offset = 0; offset < 40; offset++) begin
      snapshot_restart();
      commit(first);
      lost_burst();
      @(snapshot_raised);
      core_reset_after(offset);
      snapshot_counts[core_hold_snapshot_phase]++;
      commit(first);
      check_lost_recent("a core reset in the snapshot");
    end
    $display("core resets by snapshot phase:%s", phase_counts(snapshot_counts));
    for (int phase = 1; phase <= SNAPSHOT_PHASES; phase++)
      if (snapshot_counts[phase] == 0)
        bench_fail($sformatf("no core reset applied in phase %0d of the status snapshot", phase));

    // The ring reset applies offset + 3 ring edges after the ring edge that raises the snapshot request, and the LOST
    // reads behind it must match the bench's snapshot exactly.
    section("ring reset in each ring cycle of the status snapshot");
    snapshot_counts = new[RING_SNAPSHOT_PHASES + 1];
    snapshot_restart();
    for (int offset = 0; offset < 8; offset++) begin
      lost_burst();
      ring_lock.get();
      @(snapshot_raised);
      repeat (offset) @(negedge ring_clk);
      ring_reset();
      ring_lock.put();
      snapshot_counts[ring_hold_snapshot_phase]++;
      repeat (3) @(negedge ring_clk);
      check_lost_snapshot("a ring reset in the snapshot");
      #(4 * SNAPSHOT_AGE);
      check_lost_snapshot("a ring reset in the snapshot");
      check_lost_recent("a ring reset in the snapshot");
    end
    $display("ring resets by snapshot phase:%s", phase_counts(snapshot_counts));
    for (int phase = 1; phase <= RING_SNAPSHOT_PHASES; phase++)
      if (snapshot_counts[phase] == 0)
        bench_fail($sformatf("no ring reset applied in phase %0d of the status snapshot", phase));
    commit(first);
    idle_cycles(200);
    traffic_stop();

    // The BIST_START write edge falls in a fixed tenth of the core clock's phase, so every step meets the same
    // handshake, and the core reset applies one core edge later at each step, from the third core edge after the
    // write until five steps after the handshake has ended. The first loop checks BUSY against the bench's handshake
    // at eight ring edges around its end, with the reset well after it.
    section("core reset in each core cycle of the BIST_START handshake");
    idle_set = first;
    idle_set[0].enable = 0;
    commit(idle_set);
    wait_settled(3000, "before BIST_START");
    busy_seen = 0;
    cancel_closed = 0;
    for (int delay = 0; delay < 8; delay++) begin
      bist_start_reset(70, delay, phase, busy_seen);
      if (phase != COMMAND_PHASES)
        bench_fail($sformatf("a core reset 70 cycles after BIST_START met phase %0d of its handshake", phase));
      bist_reset_checks(phase, first, idle_set, cancel_closed, 0);
    end
    if (busy_seen != 2'b11)
      bench_fail("the BUSY reads around the end of the BIST_START handshake did not see both levels");
    command_counts = new[COMMAND_PHASES + 1];
    cancel_closed = 0;
    done_run = 0;
    for (int offset = 0; done_run < 5; offset++) begin
      bit closed_before;
      if (offset > 120)
        bench_fail("the BIST_START handshake did not end within 120 core cycles");
      closed_before = cancel_closed;
      bist_start_reset(offset, -1, phase, busy_seen);
      command_counts[phase]++;
      done_run = phase == COMMAND_PHASES ? done_run + 1 : 0;
      bist_reset_checks(phase, first, idle_set, cancel_closed, 1);
      if (cancel_closed != closed_before || offset == 0 || done_run == 1)
        $display("core reset at offset %0d after the BIST_START write: phase %0d, CANCELLED %0d", offset, phase,
                 !cancel_closed);
    end
    $display("core resets by BIST_START phase:%s", phase_counts(command_counts));
    for (int p = 1; p <= COMMAND_PHASES; p++)
      if (command_counts[p] == 0)
        bench_fail($sformatf("no core reset applied in phase %0d of the BIST_START handshake", p));
  endtask

  // MEMORY BIST
  task automatic bist_run(output longint cycles, output bit [31:0] status);
    longint start;
    int reads;
    ring_write(ADDR_COMMAND, 32'h2, ACTION_BIST);
    start = last_write_now;
    reads = 0;
    do begin
      read_status(status);
      if (!status[0] && (status[11] || !(status[8] || status[9])))
        bench_fail($sformatf("STATUS %08h after BUSY fell behind an accepted BIST_START", status));
      reads++;
      if (reads > 100)
        bench_fail($sformatf("BIST did not end (STATUS %08h)", status));
    end while (status[0] || status[8] || !status[9]);
    wait_restarts(3000, "BIST");
    cycles = scoreboard.restart_stamps[$] - start;
    if (cycles < BIST_CYCLES_MIN || cycles > BIST_CYCLES_MAX)
      bench_fail($sformatf("BIST took %0d cycles from BIST_START to its restart, not %0d to %0d", cycles,
                           BIST_CYCLES_MIN, BIST_CYCLES_MAX));
  endtask

  task automatic bist_refused();
    bit [31:0] status;
    int reads;
    longint restarts;
    restarts = scoreboard.restarts_seen + longint'(scoreboard.pending.size());
    ring_write(ADDR_COMMAND, 32'h2);
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 20)
        bench_fail($sformatf("BUSY never fell behind a refused BIST_START (STATUS %08h)", status));
    end while (status[0]);
    if (!status[11] || status[8] || status[9] || status[10])
      bench_fail($sformatf("STATUS %08h after a refused BIST_START", status));
    if (scoreboard.restarts_seen + longint'(scoreboard.pending.size()) != restarts)
      bench_fail("a refused BIST_START changed the block");
  endtask

  task automatic test_mbist();
    longint cycles;
    longint restarts;
    bit [31:0] status;
    bit [31:0] value;
    realtime when;
    range_set_t none;
    none = '0;
    commit(set_a());
    pool.delete();
    pool_region(REGION_A, 0, 1024);
    data_mode = 0;
    be_mode = 0;
    traffic_rate = 5;
    traffic_on = 1;
    idle_cycles(200);
    traffic_stop();
    wait_settled(3000, "before BIST");
    bist_refused();

    // ranges disabled, messages still held
    ready_mode = 2;
    traffic_on = 1;
    idle_cycles(40);
    traffic_stop();
    commit(none, 0);
    bist_refused();
    ready_mode = 0;
    wait_settled(3000, "before BIST");

    core_reset();
    bist_refused();
    wait_settled(3000, "reset before BIST");

    bist_run(cycles, status);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= 2000)
      bench_fail($sformatf("BIST took %0d cycles", cycles));
    if (!status[10] || status[11])
      bench_fail($sformatf("STATUS %08h after a passing BIST", status));
    ring_read(ADDR_BIST_FAIL, value, when);
    if (value != 0)
      bench_fail($sformatf("BIST_FAIL reads %08h on good macros", value));

    // a commit during a BIST run joins its closing clear, and its first updates carry full values
    restarts = scoreboard.restarts_seen;
    ring_write(ADDR_COMMAND, 32'h2, ACTION_BIST);
    wait_not_busy(status);
    if (!status[8])
      bench_fail($sformatf("STATUS %08h when BUSY fell behind BIST_START", status));
    commit(set_a());
    if (scoreboard.restarts_seen != restarts + 1 || scoreboard.joined != 1)
      bench_fail($sformatf("%0d restart messages for a BIST run and a commit that joins it",
                           scoreboard.restarts_seen - restarts));
    scoreboard.keep_taken = 1;
    scoreboard.taken_log.delete();
    for (int round = 0; round < 64; round++) begin
      @(negedge clk);
      clear_pins();
      drive_store(round % 8, round * 16 + round % 8, 64'hFFFF_FFFF_FFFF_FFFF - 64'(round), 8'hFF);
    end
    @(negedge clk);
    clear_pins();
    wait_settled(2000, "after BIST");
    foreach (scoreboard.taken_log[i])
      if (kind_of(scoreboard.taken_log[i]) == 0 && scoreboard.taken_log[i][71:64] != 8'hFF)
        bench_fail($sformatf("update after BIST without its full value: %s", describe(scoreboard.taken_log[i])));
    if (scoreboard.taken_log.size() != 64)
      bench_fail($sformatf("%0d updates after BIST, 64 stores", scoreboard.taken_log.size()));
  endtask

  // The fault kind follows bank and macro type, so every kind meets every macro type.
  function automatic void set_fault(int macro);
    dtf_fault_pkg::corrupt_macro = macro;
    dtf_fault_pkg::corrupt_kind = (macro / 3 + macro % 3) % 3;
    dtf_fault_pkg::corrupt_bit = pick(64);
    dtf_fault_pkg::corrupt_word = pick(macro % 3 == 0 ? 127 : 63);
  endfunction

  task automatic check_bist_fail(int macro, bit [31:0] status);
    bit [31:0] value;
    realtime when;
    ring_read(ADDR_BIST_FAIL, value, when);
    $display("BIST with macro %0d faulty (kind %0d, bit %0d, word %0d): BIST_FAIL %08h, STATUS %08h", macro,
             dtf_fault_pkg::corrupt_kind, dtf_fault_pkg::corrupt_bit, dtf_fault_pkg::corrupt_word, value, status);
    if (macro < 24) begin
      if (value != 32'(1) << macro || status[10])
        bench_fail($sformatf("BIST_FAIL %08h, STATUS %08h with macro %0d faulty", value, status, macro));
    end else if (value != 0 || !status[10]) begin
      bench_fail($sformatf("BIST_FAIL %08h, STATUS %08h with good macros", value, status));
    end
  endtask

  task automatic test_mbist_fault();
    int order [24];
    longint cycles;
    bit [31:0] status;
    bit [31:0] value;
    realtime when;

    section("core reset inside a BIST run after a fail");
    for (int round = 0; round < 3; round++) begin
      int macro;
      macro = pick(24);
      set_fault(macro);
      ring_write(ADDR_COMMAND, 32'h2, ACTION_BIST);
      wait_not_busy(status);
      idle_cycles(300 + pick(1000));
      core_reset();
      dtf_fault_pkg::corrupt_macro = 255;
      wait_restarts(2000, "core reset inside BIST");
      #(4 * SNAPSHOT_AGE);
      read_status(status);
      ring_read(ADDR_BIST_FAIL, value, when);
      if (value != 0 || status[11:8] != 0 || status[3] || status[0])
        bench_fail($sformatf("BIST_FAIL %08h, STATUS %08h after a core reset inside a BIST run", value, status));
      bist_run(cycles, status);
      check_bist_fail(255, status);
    end

    section("a fault in every macro");
    foreach (order[i])
      order[i] = i;
    for (int i = 23; i > 0; i--) begin
      int j;
      int keep;
      j = pick(i + 1);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    foreach (order[i]) begin
      set_fault(order[i]);
      bist_run(cycles, status);
      check_bist_fail(order[i], status);
    end
    dtf_fault_pkg::corrupt_macro = 255;
    bist_run(cycles, status);
    check_bist_fail(255, status);

    bist_refused_in_run();
    bist_refused_near_end();
  endtask

  // A BIST_START during a run is refused, sets BIST_REFUSED and leaves the run alone: BIST_RUNNING reads 1 through the
  // refused start's handshake and the rest of the run, and the run ends on time with BIST_DONE and BIST_PASS.
  task automatic bist_refused_in_run();
    longint start;
    bit [31:0] status;
    bit [31:0] value;
    realtime when;
    int reads;
    bit [2:0] seen;
    section("BIST_START refused during a BIST run");
    wait_settled(3000, "before BIST");
    ring_write(ADDR_COMMAND, 32'h2, ACTION_BIST);
    start = last_write_now;
    wait_for_now(start + 300);
    read_status(status);
    if (status != 32'h0000_0100)
      bench_fail($sformatf("STATUS %08h 300 cycles into a BIST run", status));
    ring_write(ADDR_COMMAND, 32'h2, ACTION_BIST_REFUSED);
    seen = 0;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (status == 32'h0000_0101 && seen[2:1] == 0)
        seen[0] = 1;
      else if (status == 32'h0000_0900 && seen[2] == 0)
        seen[1] = 1;
      else if (status == 32'h0000_0E00)
        seen[2] = 1;
      else
        bench_fail($sformatf("STATUS %08h in read %0d after a BIST_START refused during a run", status, reads));
      if (reads > 60)
        bench_fail($sformatf("BIST run with a refused BIST_START did not end (STATUS %08h)", status));
    end while (!seen[2]);
    if (seen != 3'b111)
      bench_fail($sformatf("STATUS reads after a BIST_START refused during a run met %03b of busy, running, ended",
                           seen));
    wait_restarts(3000, "BIST with a refused BIST_START");
    if (scoreboard.restart_stamps[$] - start < BIST_CYCLES_MIN || scoreboard.restart_stamps[$] - start > BIST_CYCLES_MAX)
      bench_fail($sformatf("BIST with a refused BIST_START took %0d cycles to its restart",
                           scoreboard.restart_stamps[$] - start));
    wait_for_now(start + 2800);
    read_status(status);
    ring_read(ADDR_BIST_FAIL, value, when);
    if (status != 32'h0000_0E00 || value != 0)
      bench_fail($sformatf("STATUS %08h, BIST_FAIL %08h 2,500 cycles after a BIST_START refused during a run", status,
                           value));
  endtask

  // The refused BIST_START arrives from three cycles before the last cycle of the run's clear to two cycles after it.
  // The run's write falls in a fixed tenth of the core clock's phase, and a stretch of clk by one more half period
  // at each step moves the refused start's arrival half a cycle earlier against the run. A start that arrives in the
  // last cycle of the clear is taken at the edge at which the run ends, and the run's result must stand beside
  // BIST_REFUSED. One that arrives later is refused after the run and clears BIST_DONE and BIST_PASS.
  localparam int REFUSAL_RING_CYCLES = 266;

  task automatic bist_refused_near_end();
    bit [7:0] bytes [];
    bit [2:0] met;
    bytes = new[7];
    bytes = '{NODE_ID, 8'h01, ADDR_COMMAND, 8'h02, 8'h00, 8'h00, 8'h00};
    section("BIST_START refused near the end of a BIST run");
    met = 0;
    for (int step = 0; step < 10; step++) begin
      longint start;
      longint arrival;
      longint stamp;
      int macro;
      bit [31:0] status;
      bit [31:0] value;
      bit [31:0] expected;
      realtime when;
      macro = step % 2 == 1 ? pick(24) : 255;
      if (macro < 24)
        set_fault(macro);
      else
        dtf_fault_pkg::corrupt_macro = 255;
      wait_settled(3000, "before BIST");
      ring_lock.get();
      ring_edge_at_core_phase();
      ring_lock.put();
      fork
        begin
          ring_frame_t frame;
          ring_send(bytes, ACTION_BIST, frame, 1);
          start = last_write_now;
        end
        begin
          ring_frame_t frame;
          @(write_edge);
          repeat (REFUSAL_RING_CYCLES - 6) @(negedge ring_clk);
          ring_send(bytes, ACTION_BIST_REFUSED, frame, 1);
        end
        begin
          @(write_edge);
          repeat (100) @(posedge clk);
          core_stretch = step * period_ns / 2.0;
        end
      join
      wait_restarts(3000, "BIST with a refused BIST_START near its end");
      stamp = scoreboard.restart_stamps[$];
      arrival = command_arrival;
      wait_not_busy(status);
      #(4 * SNAPSHOT_AGE);
      read_status(status);
      ring_read(ADDR_BIST_FAIL, value, when);
      if (step % 2 == 1)
        core_stretch = period_ns / 2.0;
      $display("BIST_START refused %0d cycles after the run's restart stamp: STATUS %08h, BIST_FAIL %08h", arrival - stamp,
               status, value);
      if (stamp - start < BIST_CYCLES_MIN || stamp - start > BIST_CYCLES_MAX)
        bench_fail($sformatf("BIST with a refused BIST_START near its end took %0d cycles to its restart",
                             stamp - start));
      if (arrival < stamp - 1)
        met[0] = 1;
      else if (arrival == stamp - 1)
        met[1] = 1;
      else
        met[2] = 1;
      if (arrival < stamp)
        expected = macro < 24 ? 32'h0000_0A00 : 32'h0000_0E00;
      else
        expected = 32'h0000_0800;
      if (status != expected || value != (macro < 24 ? 32'(1) << macro : 0))
        bench_fail($sformatf("STATUS %08h, BIST_FAIL %08h after a BIST_START refused %0d cycles after the restart stamp",
                             status, value, arrival - stamp));
    end
    dtf_fault_pkg::corrupt_macro = 255;
    if (met != 3'b111)
      bench_fail($sformatf("refused BIST_STARTs met %03b of before, in and after the last cycle of the run's clear", met));
  endtask

  // STATUS SNAPSHOT
  task automatic test_snapshot();
    int reads;
    bit done;
    commit(set_a());
    done = 0;
    reads = 0;
    fork
      begin
        // The last store of ports 4 to 7 meets a full queue and carries core ID p + 8, which the marker-only entry
        // behind it must carry too.
        for (int cycle = 0; cycle < 3000; cycle++) begin
          @(negedge clk);
          clear_pins();
          for (int p = 0; p < 8; p++)
            if (cycle < 2500 || p < 4)
              drive_store(p, 8 * pick(128) + p % 4, unique_value(p), 8'hFF, cycle == 2499 && p >= 4 ? p + 8 : p);
        end
        @(negedge clk);
        clear_pins();
        done = 1;
      end
      begin
        while (!done) begin
          bit [31:0] value;
          realtime when;
          int q;
          repeat (pick(7)) @(negedge ring_clk);
          if (reads == 30) begin
            ring_reset();
            repeat (3) @(negedge ring_clk);
          end
          q = reads % 5;
          if (q < 4) begin
            ring_read(8'(ADDR_LOST + q), value, when);
            if (!scoreboard.live.lost_pair_seen(q, value[15:0], value[31:16], when - SNAPSHOT_AGE, when))
              bench_fail($sformatf("LOST %0d reads %08h: no such pair in the last %0.0f ns (model %04h%04h)", q,
                                   value, SNAPSHOT_AGE, scoreboard.live.lost[2*q+1], scoreboard.live.lost[2*q]));
            if (!last_read.snapshot_known || value != {last_read.lost[2*q+1], last_read.lost[2*q]})
              bench_fail($sformatf("LOST %0d reads %08h, the snapshot copied last holds %04h%04h", q, value,
                                   last_read.lost[2*q+1], last_read.lost[2*q]));
          end else begin
            read_status(value);
            if (value[0] || value[4] || value[11:8] != 0)
              bench_fail($sformatf("STATUS reads %08h during traffic", value));
          end
          reads++;
        end
      end
    join
    $display("%0d snapshot reads, lost totals %0d %0d %0d %0d %0d %0d %0d %0d", reads, scoreboard.live.lost[0],
             scoreboard.live.lost[1], scoreboard.live.lost[2], scoreboard.live.lost[3], scoreboard.live.lost[4],
             scoreboard.live.lost[5], scoreboard.live.lost[6], scoreboard.live.lost[7]);
  endtask

  // TIMESTAMP WRAP
  // The counter takes 2^40 cycles to wrap, and the sign-off bench may not reach inside the design, so this run has a
  // top of its own (tb/dtf_wrap_tb.sv), which writes the counter whenever stamp_preload fires. Under dtf_tb alone
  // the counter is left where it is, and the first message behind a preload fails.
  localparam longint WRAP = 64'h100_0000_0000;
  event stamp_preload;
  bit [39:0] stamp_preload_value;

  task automatic preload_stamp(longint value);
    traffic_stop();
    ready_mode = 0;
    wait_settled(2000, "before a preload");
    @(negedge clk);
    stamp_preload_value = value[39:0];
    -> stamp_preload;
    scoreboard.shift_time(value - scoreboard.live.now);
  endtask

  task automatic wait_for_now(longint cycle);
    while (scoreboard.live.now < cycle)
      @(negedge clk);
  endtask

  task automatic test_wrap();
    int banks_waiting;
    longint before_wrap;
    longint after_wrap;
    commit(set_a());
    pool.delete();
    pool_region(REGION_A, 0, 1024);

    // A store presented when now is t carries the stamp t + 3 and must be on tr when now is t + 3 + W + 1.
    section("isolated messages whose window spans the wrap");
    scoreboard.appear_latency.delete();
    for (int k = 0; k < 12; k++) begin
      preload_stamp(WRAP - 30);
      wait_for_now(WRAP - 13 + k);
      drive_store(k % 8, 8 * pick(128) + pick(8), unique_value(k % 8), 8'hFF, pick(16));
      @(negedge clk);
      clear_pins();
      idle_cycles(16);
    end
    if (scoreboard.appear_latency.size() != 12)
      bench_fail($sformatf("%0d messages for 12 isolated stores", scoreboard.appear_latency.size()));
    foreach (scoreboard.appear_latency[i])
      if (scoreboard.appear_latency[i] != WINDOW + 1)
        bench_fail($sformatf("isolated message on tr %0d cycles after its stamp, not %0d",
                             scoreboard.appear_latency[i], WINDOW + 1));

    section("back-to-back messages across the wrap under a steady tr_ready");
    preload_stamp(WRAP - 200);
    for (int round = 0; scoreboard.live.now < WRAP + 200; round++)
      message_burst(round);

    // Random traffic to every bank under random stalls, and a stall of 80 cycles around the wrap, so that every bank
    // holds messages stamped before the wrap when the first ones stamped after it arrive.
    section("messages of every bank waiting across the wrap");
    preload_stamp(WRAP - 300);
    scoreboard.keep_taken = 1;
    scoreboard.taken_log.delete();
    data_mode = 0;
    be_mode = 1;
    traffic_rate = 20;
    traffic_on = 1;
    ready_mode = 3;
    ready_percent = 50;
    wait_for_now(WRAP - 40);
    ready_mode = 2;
    wait_for_now(WRAP);
    banks_waiting = 0;
    for (int b = 0; b < BANKS; b++)
      if (scoreboard.live.expected[b].size() > 0)
        banks_waiting++;
    wait_for_now(WRAP + 40);
    ready_mode = 3;
    wait_for_now(WRAP + 300);
    traffic_stop();
    ready_mode = 0;
    wait_settled(3000, "after the wrap");
    before_wrap = 0;
    after_wrap = 0;
    foreach (scoreboard.taken_log[i])
      if (scoreboard.taken_log[i][127:88] >= 40'hFF_FFFF_FF00)
        before_wrap++;
      else if (scoreboard.taken_log[i][127:88] < 40'h100)
        after_wrap++;
    scoreboard.keep_taken = 0;
    $display("%0d banks held messages at the wrap; %0d messages stamped in the 256 cycles before it, %0d after",
             banks_waiting, before_wrap, after_wrap);
    if (banks_waiting < 6 || before_wrap == 0 || after_wrap == 0)
      bench_fail("too few messages waited across the wrap");

    // Eight stores to eight banks in each of four cycles, stamped from two cycles before the wrap to one after.
    section("equal stamps on both sides of the wrap");
    for (int round = 0; round < 6; round++) begin
      preload_stamp(WRAP - 30);
      ready_mode = 3;
      ready_percent = 60;
      for (int k = 0; k < 4; k++) begin
        wait_for_now(WRAP - 5 + k);
        for (int p = 0; p < 8; p++)
          drive_store(p, 8 * pick(128) + (p + round + k) % 8, unique_value(p), 8'hFF, pick(16));
        @(negedge clk);
        clear_pins();
      end
      idle_cycles(20 + pick(40));
    end
  endtask

  // RANDOM MIX
  task automatic test_random();
    range_set_t sets [3];
    sets[0] = set_a();
    sets[1] = set_a(pick(1024));
    sets[1][1] = make_range(REGION_N, 6, pick(1024));
    sets[2] = '0;
    sets[2][0] = make_range(REGION_A, 6, 100);
    sets[2][1] = make_range(REGION_A, 11, 0);
    sets[2][num_ranges-1] = make_range(REGION_N, 9, 1000);
    sets[2][num_ranges-1].mask[5] = 1;
    sets[2][num_ranges-1].base[5] = 1;
    commit(sets[0]);
    for (int phase = 0; phase < 6; phase++) begin
      pool.delete();
      pool_region(REGION_A, pick(512), 4 + pick(200));
      pool_region(REGION_A, 1024 + pick(512), 4 + pick(100));
      pool_region(REGION_N, pick(256), 4 + pick(100));
      pool_region(REGION_U, 0, 8);
      for (int bit_number = 11; bit_number < 40; bit_number++)
        pool.push_back(address_of(REGION_N, pick(256)) ^ (40'h1 << bit_number));
      data_mode = pick(4);
      be_mode = pick(2);
      traffic_rate = 5 + pick(30);
      traffic_on = 1;
      ready_mode = 1 + pick(3);
      ready_percent = 50 + pick(50);
      idle_cycles(400 + pick(400));
      ready_mode = 0;
      commit(sets[pick(3)]);
    end
    traffic_stop();
  endtask

  // MAIN
  initial begin
    realtime limit;
    ring_lock = new(1);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 256; i++)
      shadow[i] = 0;
    believed = '0;
    num_ranges = 4;
    clear_pins();
    scoreboard = new(MAX_RANGES);
    scoreboard.verbose = $test$plusargs("verbose");
    limit = test_name == "lost_saturation" || test_name == "equal_stamps" ? 90000.0 :
            test_name == "mbist_fault" ? 90000.0 : test_name == "commit" ? 90000.0 :
            test_name == "resets" ? 600000.0 : 30000.0;
    fork
      begin
        #(limit * period_ns);
        bench_fail("watchdog");
      end
      traffic_loop();
      ready_loop();
    join_none
    start_up();
    case (test_name)
      "workload": test_workload();
      "saturate": test_saturate();
      "same_word": test_same_word();
      "overflow": test_overflow();
      "lost_saturation": test_lost_saturation();
      "equal_stamps": test_equal_stamps();
      "commit": test_commit();
      "resets": test_resets();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "snapshot": test_snapshot();
      "random": test_random();
      "wrap": test_wrap();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
