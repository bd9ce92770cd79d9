`timescale 1ns / 1ps

// Self-checking top-level bench of nr_engine, run on the model's vectors.
// We drive every input on the falling edge and sample every output on the rising edge, so the
// bench sees the values that the engine's registers sample, in RTL and in gate-level netlists
// alike. East rows are checked per tile in push order; the order between tiles is left free.
module nr_engine_tb;

  localparam int Tiles = 8;
  localparam int BeatCapacity = 1 << 17;
  localparam int RowCapacity = 1 << 16;
  localparam int ErrorLimit = 20;
  localparam int QuietCycles = 200;
  localparam int TlastCapacity = 256;
  localparam int ProgressCycles = 20000;
  localparam int ShortResetRows = 80;
  // Three edges is the shortest reset whose edge 2 comes before the release, so the beat
  // offered with the release is never one that the reset discards.
  localparam int ShortResetEdges = 3;
  localparam int TrafficResetRows = 64;
  localparam int FeederResetOffsets = 3;
  // A reset leaves the stream logic at edge 3, so edge 4 is the first that can take a beat.
  localparam int FirstTakeEdge = 4;
  // Chain edge 0 is edge 4 after the release. A row that enters tile 0 on chain edge n is on
  // m_axis after edge n + 9, and the bench sees it taken on the edge after that.
  localparam int SlotPhase = 14;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [3:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire bank_conflict;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  nr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .bank_conflict(bank_conflict),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int pass_limit = 0;
  real period_ns = 1.25;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // vectors, two sets at most
  logic [131:0] west_beats [BeatCapacity];
  logic [135:0] east_rows [RowCapacity];
  logic [31:0] meta [11];
  int sets_loaded = 0;
  int beats_loaded = 0;
  int rows_loaded = 0;
  string set_name [2];
  int beat_base [2];
  int beat_count [2];
  int row_base [2][Tiles];
  int row_count [2][Tiles];
  int pass_count [2];
  logic conflict_expected [2];

  // monitor state, written on rising edges
  int edge_index = -1;
  int rows_seen [Tiles];
  int rows_total = 0;
  int last_row_edge = 0;
  int beats_accepted = 0;
  int west_index = 0;
  bit west_fired = 1'b0;
  int still_cycles = 0;
  int progress_edge = 0;
  int first_take_edge = -1;
  bit first_take_checked = 1'b0;
  int tlast_edges [TlastCapacity];
  int tlast_total = 0;
  bit measure_tlast = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  logic [3:0] previous_user = '0;
  logic previous_last = 1'b0;
  logic previous_conflict = 1'b0;
  bit previous_rules = 1'b0;

  // transfers on edges 0 to 2 of the last reset, bit n for edge n
  logic [2:0] reset_west_taken = '0;
  logic [2:0] reset_east_taken = '0;
  logic [2:0] reset_east_held = '0;

  // error reporting
  int errors = 0;
  bit failed = 1'b0;
  bit conflict_reported = 1'b0;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= ErrorLimit) begin
      $display("ERROR cycle %0d: %s", edge_index, text);
    end
    if (errors == ErrorLimit) begin
      fail_now($sformatf("ERROR stopping after %0d errors", errors));
    end
  endfunction

  // $finish takes effect at the end of the time step, so we print only the first failure.
  function automatic void fail_now(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", text);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // random numbers
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // case loading
  task automatic load_case(input int set, input string name);
    string path;
    int handle;
    int base;

    path = {case_dir, "/", name, ".meta.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail_now($sformatf("ERROR cannot open %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 11; i++) begin
      meta[i] = '0;
    end
    $readmemh(path, meta);

    set_name[set] = name;
    beat_base[set] = beats_loaded;
    beat_count[set] = int'(meta[0]);
    pass_count[set] = int'(meta[9]);
    conflict_expected[set] = meta[10][0];
    base = rows_loaded;
    for (int tile = 0; tile < Tiles; tile++) begin
      row_base[set][tile] = base;
      row_count[set][tile] = int'(meta[1 + tile]);
      base += row_count[set][tile];
    end
    if (beats_loaded + beat_count[set] > BeatCapacity || base > RowCapacity) begin
      fail_now($sformatf("ERROR case %s does not fit the bench's vector memories", name));
      return;
    end

    if (beat_count[set] > 0) begin
      $readmemh({case_dir, "/", name, ".in.hex"}, west_beats, beats_loaded);
    end
    if (base > rows_loaded) begin
      $readmemh({case_dir, "/", name, ".out.hex"}, east_rows, rows_loaded);
    end

    // rows grouped by tile
    for (int tile = 0; tile < Tiles; tile++) begin
      for (int i = 0; i < row_count[set][tile]; i++) begin
        if (east_rows[row_base[set][tile] + i][130:128] != 3'(tile)) begin
          fail_now($sformatf("ERROR %s.out.hex row %0d of tile %0d carries tile %0d", name, i,
                             tile, east_rows[row_base[set][tile] + i][130:128]));
          return;
        end
      end
    end

    beats_loaded += beat_count[set];
    rows_loaded = base;
    sets_loaded++;
    $display("INFO case %s: %0d beats, %0d rows, %0d passes, bank_conflict %0d", name,
             beat_count[set], base - row_base[set][0], pass_count[set], conflict_expected[set]);
  endtask

  // Rows of a tile up to and including its n-th tlast row
  function automatic int prefix_rows(input int set, input int tile, input int passes);
    int seen;
    seen = 0;
    for (int i = 0; i < row_count[set][tile]; i++) begin
      if (east_rows[row_base[set][tile] + i][132]) begin
        seen++;
        if (seen == passes) begin
          return i + 1;
        end
      end
    end
    return row_count[set][tile];
  endfunction

  // checking state, written by the main sequence on falling edges
  int check_set = 0;
  int rows_target [Tiles];

  // reset window: edge numbers of the first edges that sample rst_n low and high
  int assert_edge = 0;
  int release_edge = -1;

  // slot owners, checked while the chain and the merger have moved on every edge since the release
  int slot_origin_edge = 0;
  bit slots_in_step = 1'b0;
  int slot_rows_checked = 0;

  function automatic bit monitor_on();
    return edge_index >= 3;
  endfunction

  function automatic bit in_reset_window();
    return edge_index >= assert_edge && (release_edge < 0 || edge_index <= release_edge + 3);
  endfunction

  // The engine must hold both valids low after edge 2 of the reset until edge 3 of the release.
  function automatic bit in_quiet_window();
    return edge_index >= assert_edge + 3 && (release_edge < 0 || edge_index <= release_edge + 3);
  endfunction

  task automatic check_row();
    int tile;
    int index;
    int owner;
    logic [135:0] expected;

    tile = int'(m_axis_tuser[2:0]);
    if ($isunknown(m_axis_tuser) || $isunknown(m_axis_tlast) || $isunknown(m_axis_tdata)) begin
      report_error($sformatf("east row with unknown bits: tuser %h tlast %b tdata %h",
                             m_axis_tuser, m_axis_tlast, m_axis_tdata));
      return;
    end
    index = rows_seen[tile];
    rows_seen[tile]++;
    rows_total++;
    last_row_edge = edge_index;
    if (index >= row_count[check_set][tile]) begin
      report_error($sformatf("tile %0d: extra row %0d of %s (expected %0d rows): kind %b last %b data %h",
                             tile, index, set_name[check_set], row_count[check_set][tile],
                             m_axis_tuser[3], m_axis_tlast, m_axis_tdata));
      return;
    end

    // With m_axis_tready high since the release, every row passes the merger in two edges,
    // so the edge that takes it gives its slot's owner.
    if (slots_in_step) begin
      owner = ((edge_index - slot_origin_edge - SlotPhase) % 8 + 8) % 8;
      slot_rows_checked++;
      if (tile < owner) begin
        report_error($sformatf("tile %0d row %0d of %s left in a slot of tile %0d",
                               tile, index, set_name[check_set], owner));
      end
    end

    expected = east_rows[row_base[check_set][tile] + index];
    if (m_axis_tdata !== expected[127:0] || m_axis_tuser[3] !== expected[131] ||
        m_axis_tlast !== expected[132]) begin
      report_error($sformatf("tile %0d row %0d of %s: got kind %b last %b data %h, expected kind %b last %b data %h",
                             tile, index, set_name[check_set], m_axis_tuser[3], m_axis_tlast,
                             m_axis_tdata, expected[131], expected[132], expected[127:0]));
    end

    if (measure_tlast && tile == 0 && m_axis_tlast && tlast_total < TlastCapacity) begin
      tlast_edges[tlast_total] = edge_index;
      tlast_total++;
    end
  endtask

  // monitor
  always @(posedge clk) begin
    bit west_fire;
    bit east_fire;
    bit rules;
    string reset_edge_text;

    edge_index++;
    west_fire = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    east_fire = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    rules = monitor_on() && !in_reset_window();

    // known control outputs once reset has acted
    if (monitor_on()) begin
      if ($isunknown(s_axis_tready)) begin
        report_error("s_axis_tready is unknown");
      end
      if ($isunknown(m_axis_tvalid)) begin
        report_error("m_axis_tvalid is unknown");
      end
      if ($isunknown(bank_conflict)) begin
        report_error("bank_conflict is unknown");
      end
    end

    // reset timing
    if (monitor_on() && in_quiet_window()) begin
      if (release_edge < 0) begin
        reset_edge_text = $sformatf("edge %0d after the reset", edge_index - 1 - assert_edge);
      end
      else begin
        reset_edge_text = $sformatf("edge %0d after the release", edge_index - 1 - release_edge);
      end
      if (s_axis_tready !== 1'b0) begin
        report_error({"s_axis_tready high at ", reset_edge_text});
      end
      if (m_axis_tvalid !== 1'b0) begin
        report_error({"m_axis_tvalid high at ", reset_edge_text});
      end
    end
    if (release_edge >= 0 && edge_index == release_edge + 4 && bank_conflict !== 1'b0) begin
      report_error("bank_conflict not cleared by reset");
    end

    // transfers while the handshakes fall
    if (release_edge < 0 && edge_index >= assert_edge && edge_index <= assert_edge + 2) begin
      reset_west_taken[edge_index - assert_edge] = west_fire;
      reset_east_taken[edge_index - assert_edge] = east_fire;
      reset_east_held[edge_index - assert_edge] = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    end

    // west stream
    if (west_fire || east_fire) begin
      progress_edge = edge_index;
    end
    if (west_fire && first_take_edge < 0) begin
      first_take_edge = edge_index;
    end

    if (west_fire) begin
      west_index++;
      if (monitor_on()) begin
        beats_accepted++;
      end
    end
    west_fired = west_fire;

    // east stream rules
    if (rules && previous_rules && previous_valid === 1'b1 && previous_ready === 1'b0) begin
      if (m_axis_tvalid !== 1'b1) begin
        report_error("m_axis_tvalid fell without a transfer");
      end
      else if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user ||
               m_axis_tlast !== previous_last) begin
        report_error($sformatf("east beat changed while stalled: tuser %h->%h tlast %b->%b data %h->%h",
                               previous_user, m_axis_tuser, previous_last, m_axis_tlast,
                               previous_data, m_axis_tdata));
      end
    end

    // bank_conflict is sticky, and stays clear when the case expects no conflict
    if (rules && previous_rules) begin
      if (previous_conflict === 1'b1 && bank_conflict !== 1'b1) begin
        report_error("bank_conflict fell without a reset");
      end
      if (!conflict_expected[check_set] && bank_conflict !== 1'b0 && !conflict_reported) begin
        conflict_reported = 1'b1;
        report_error($sformatf("bank_conflict set, %s expects none", set_name[check_set]));
      end
    end

    if (m_axis_tready !== 1'b1) begin
      slots_in_step = 1'b0;
    end

    // east rows
    if (east_fire && monitor_on()) begin
      if (in_quiet_window()) begin
        report_error("east row transferred in reset");
      end
      else begin
        check_row();
      end
    end

    if (!west_fire && !east_fire && m_axis_tvalid === 1'b1) begin
      still_cycles++;
    end
    else begin
      still_cycles = 0;
    end

    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
    previous_conflict = bank_conflict;
    previous_rules = rules;
  end

  // west driver
  typedef enum {WestFull, WestBursty} west_mode_t;
  west_mode_t west_mode = WestFull;
  bit west_enabled = 1'b0;
  int west_end = 0;
  int west_start_edge = -1;
  int offer_delay = 0;
  int burst_left = 0;
  int gap_left = 0;

  function automatic void present_beat();
    logic [131:0] beat;

    if (west_index < west_end) begin
      beat = west_beats[west_index];
      s_axis_tdata = beat[127:0];
      s_axis_tlast = beat[128];
      s_axis_tuser = beat[130:129];
      s_axis_tvalid = 1'b1;
    end
    else begin
      s_axis_tvalid = 1'b0;
    end
  endfunction

  function automatic void drive_west();
    if (!west_enabled || west_index >= west_end || edge_index < west_start_edge) begin
      s_axis_tvalid = 1'b0;
      return;
    end

    // hold until accepted
    if (s_axis_tvalid && !west_fired) begin
      return;
    end

    if (west_mode == WestBursty) begin
      if (west_fired) begin
        burst_left--;
        if (burst_left <= 0) begin
          burst_left = random_range(1, 48);
          gap_left = next_random() % 4 == 0 ? random_range(40, 300) : random_range(1, 24);
        end
      end
      if (gap_left > 0) begin
        gap_left--;
        s_axis_tvalid = 1'b0;
        return;
      end
    end

    present_beat();
  endfunction

  // east ready
  typedef enum {ReadyHigh, ReadyLow, ReadyRandom} ready_mode_t;
  ready_mode_t ready_mode = ReadyHigh;
  int phase_left = 0;
  int phase_kind = 0;
  bit long_stall_done = 1'b0;

  function automatic void drive_east_ready();
    int choice;

    case (ready_mode)
      ReadyHigh: m_axis_tready = 1'b1;
      ReadyLow: m_axis_tready = 1'b0;
      default: begin
        // The first long stall starts with the first row, so that it always catches a running pass.
        if (!long_stall_done && m_axis_tvalid === 1'b1) begin
          long_stall_done = 1'b1;
          phase_kind = 2;
          phase_left = 600;
        end
        if (phase_left <= 0) begin
          choice = random_range(0, 99);
          if (choice < 15) begin
            phase_kind = 2;
            phase_left = random_range(200, 600);
          end
          else if (choice < 50) begin
            phase_kind = 1;
            phase_left = random_range(10, 150);
          end
          else begin
            phase_kind = 0;
            phase_left = random_range(10, 120);
          end
        end
        phase_left--;
        case (phase_kind)
          0: m_axis_tready = next_random() % 2 == 0;
          1: m_axis_tready = 1'b1;
          default: m_axis_tready = 1'b0;
        endcase
      end
    endcase
  endfunction

  // main sequence steps, all on falling edges
  int stage_start = 0;
  int stage_limit = 0;
  string stage_name = "";

  task automatic report_progress();
    string counts;

    counts = "";
    for (int tile = 0; tile < Tiles; tile++) begin
      counts = {counts, $sformatf(" %0d/%0d", rows_seen[tile], rows_target[tile])};
    end
    $display("INFO %s: beats presented %0d of %0d, rows per tile%s", set_name[check_set],
             west_index - beat_base[check_set], beat_count[check_set], counts);
  endtask

  task automatic tick();
    @(negedge clk);
    drive_west();
    drive_east_ready();
    if (edge_index - stage_start > stage_limit) begin
      report_progress();
      fail_now($sformatf("ERROR watchdog: %s did not finish within %0d cycles", stage_name,
                         stage_limit));
    end
    if (edge_index - progress_edge > ProgressCycles) begin
      report_progress();
      fail_now($sformatf("ERROR watchdog: no beat moved for %0d cycles in %s", ProgressCycles,
                         stage_name));
    end
  endtask

  task automatic begin_stage(input string name, input int limit);
    stage_name = name;
    stage_start = edge_index;
    stage_limit = limit;
  endtask

  task automatic ticks(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  function automatic int watchdog_cycles(input int set);
    int cycles;

    cycles = 10000 + 4 * beat_count[set] + 2500 * pass_count[set];
    if (ready_mode == ReadyRandom) begin
      cycles *= 3;
    end
    if (west_mode == WestBursty) begin
      cycles *= 3;
    end
    return cycles;
  endfunction

  function automatic bit rows_complete();
    for (int tile = 0; tile < Tiles; tile++) begin
      if (rows_seen[tile] < rows_target[tile]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Drop rst_n at this falling edge; the next rising edge is edge 0.
  task automatic assert_reset(input int cycles);
    rst_n = 1'b0;
    slots_in_step = 1'b0;
    assert_edge = edge_index + 1;
    release_edge = -1;
    ticks(3);
    west_enabled = 1'b0;
    s_axis_tvalid = 1'b0;
    ticks(cycles - 3);
  endtask

  // Check the east rows against the set and stream its beats from west_start_edge on
  function automatic void select_set(input int set);
    check_set = set;
    for (int tile = 0; tile < Tiles; tile++) begin
      rows_seen[tile] = 0;
      rows_target[tile] = row_count[set][tile];
    end
    rows_total = 0;
    conflict_reported = 1'b0;
    first_take_edge = -1;
    first_take_checked = 1'b0;
    progress_edge = edge_index;
    west_index = beat_base[set];
    west_end = beat_base[set] + beat_count[set];
    west_enabled = 1'b1;
    west_fired = 1'b0;
    burst_left = random_range(1, 48);
    gap_left = 0;
  endfunction

  // Raise rst_n and offer the set's first beat in the same cycle, or offer_delay edges later.
  task automatic release_reset(input int set);
    tick();
    rst_n = 1'b1;
    release_edge = edge_index + 1;
    slot_origin_edge = release_edge;
    slots_in_step = 1'b1;
    west_start_edge = release_edge + offer_delay - 1;
    select_set(set);
    s_axis_tvalid = 1'b0;
    drive_west();
    drive_east_ready();
  endtask

  // Nothing holds s_axis_tready low once reset is over, so a beat offered by edge 4 moves on it.
  function automatic void check_first_take(input int set);
    if (first_take_checked) begin
      return;
    end
    first_take_checked = 1'b1;
    $display("INFO first beat of %s taken at edge %0d after the release", set_name[set],
             first_take_edge - release_edge);
    if (first_take_edge - release_edge != FirstTakeEdge) begin
      report_error($sformatf("first beat of %s offered from edge %0d after the release, taken at edge %0d, expected %0d",
                             set_name[set], west_start_edge + 1 - release_edge,
                             first_take_edge - release_edge, FirstTakeEdge));
    end
  endfunction

  task automatic run_set(input int set);
    begin_stage({"case ", set_name[set]}, watchdog_cycles(set));
    while (!(rows_complete() && west_index >= west_end)) begin
      tick();
    end
    check_first_take(set);
  endtask

  // Keep the east side open for a while to catch extra rows, then compare bank_conflict.
  task automatic finish_set(input int set);
    ready_mode_t saved;

    saved = ready_mode;
    ready_mode = ReadyHigh;
    begin_stage({"quiet period of ", set_name[set]}, QuietCycles + 10);
    ticks(QuietCycles);
    if (bank_conflict !== conflict_expected[set]) begin
      report_error($sformatf("bank_conflict is %b at the end of %s, expected %b", bank_conflict,
                             set_name[set], conflict_expected[set]));
    end
    ready_mode = saved;
  endtask

  task automatic conclude();
    $display("INFO run took %0d cycles", edge_index);
    $display("INFO slot owners checked on %0d rows", slot_rows_checked);
    if (errors == 0 && !failed) begin
      $display("BENCH PASS");
    end
    else begin
      fail_now($sformatf("ERROR %0d errors", errors));
    end
    $finish;
  endtask

  // single case, one stream pattern
  task automatic run_stream_test(input string name);
    int rows_limited;

    load_case(0, name);
    begin_stage("first reset", 20);
    ticks(10);
    release_reset(0);
    if (pass_limit > 0) begin
      rows_limited = 0;
      for (int tile = 0; tile < Tiles; tile++) begin
        rows_target[tile] = prefix_rows(0, tile, pass_limit);
        rows_limited += rows_target[tile];
      end
      $display("INFO checking the first %0d passes per tile, %0d rows", pass_limit, rows_limited);
    end
    measure_tlast = 1'b1;

    if (pass_limit > 0) begin
      begin_stage({"case ", name}, watchdog_cycles(0));
      while (!rows_complete()) begin
        tick();
      end
      report_progress();
      if (conflict_expected[0] == 1'b0 && bank_conflict !== 1'b0) begin
        report_error("bank_conflict set");
      end
    end
    else begin
      run_set(0);
      report_progress();
      finish_set(0);
    end
  endtask

  task automatic report_figures();
    int interval;

    $display("FIGURE cycles %0d", last_row_edge - release_edge);
    for (int i = 1; i < tlast_total; i++) begin
      $display("INFO tile 0 group pass %0d: %0d cycles", i, tlast_edges[i] - tlast_edges[i - 1]);
    end
    if (tlast_total >= 2) begin
      interval = tlast_edges[tlast_total - 1] - tlast_edges[tlast_total - 2];
      $display("FIGURE group_cycles %0d", interval);
    end
    else begin
      report_error("fewer than two tlast rows of tile 0, no group_cycles figure");
    end
  endtask

  // reset in traffic and in a back-pressure stall
  task automatic run_reset_test();
    int trigger;

    load_case(0, "reset_a");
    load_case(1, "reset_b");
    begin_stage("first reset", 20);
    ticks(10);

    // reset in traffic
    release_reset(0);
    trigger = random_range(beat_count[0] / 2, beat_count[0] * 7 / 8);
    begin_stage("reset_a up to the first reset", watchdog_cycles(0));
    while (west_index - beat_base[0] < trigger) begin
      tick();
    end
    ticks(random_range(0, 7));
    report_progress();
    $display("INFO reset in traffic at cycle %0d", edge_index + 1);
    assert_reset(random_range(5, 12));
    release_reset(1);
    run_set(1);
    report_progress();
    finish_set(1);

    // reset in a back-pressure stall
    begin_stage("reset before the stall", 20);
    assert_reset(8);
    release_reset(0);
    begin_stage("reset_a up to its first row", watchdog_cycles(0));
    while (rows_total == 0) begin
      tick();
    end
    ready_mode = ReadyLow;
    begin_stage("reset_a up to the stall", watchdog_cycles(0));
    while (still_cycles < 300) begin
      tick();
    end
    report_progress();
    $display("INFO reset in a stall at cycle %0d", edge_index + 1);
    assert_reset(random_range(5, 12));
    ready_mode = ReadyHigh;
    release_reset(1);
    run_set(1);
    report_progress();
    finish_set(1);
  endtask

  // Hold rst_n low from this falling edge over the given number of rising edges, then
  // release it into the set.
  task automatic pulse_reset(input int edges, input int set);
    rst_n = 1'b0;
    slots_in_step = 1'b0;
    assert_edge = edge_index + 1;
    release_edge = -1;
    west_enabled = 1'b0;
    s_axis_tvalid = 1'b0;
    ticks(edges - 1);
    release_reset(set);
  endtask

  // short reset that cuts a running pass
  task automatic run_short_reset_test();
    load_case(0, "short_reset_a");
    load_case(1, "short_reset_b");
    begin_stage("first reset", 20);
    ticks(10);

    release_reset(0);
    begin_stage("short_reset_a up to the reset", watchdog_cycles(0));
    while (rows_total < ShortResetRows) begin
      tick();
    end
    report_progress();
    $display("INFO reset of %0d edges at cycle %0d", ShortResetEdges, edge_index + 1);
    pulse_reset(ShortResetEdges, 1);
    run_set(1);
    report_progress();
    finish_set(1);
  endtask

  function automatic string edge_list(input logic [2:0] edges);
    string text;

    text = "";
    for (int i = 0; i < 3; i++) begin
      if (edges[i]) begin
        text = {text, $sformatf(" %0d", i)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Wait for a cycle in which a west beat and an east row are both offered, with m_axis_tready
  // at the given level, and drop rst_n so that the edge ending that cycle is edge 0 of the reset.
  task automatic reset_in_traffic(input int set, input logic east_ready);
    begin_stage({set_name[set], " up to the reset in traffic"}, watchdog_cycles(set));
    while (!(rows_total >= TrafficResetRows && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 &&
             m_axis_tvalid === 1'b1 && m_axis_tready === east_ready)) begin
      tick();
    end
    report_progress();
    if (east_ready) begin
      $display("INFO reset in traffic at cycle %0d, east row taken on edge 0", edge_index + 1);
    end
    else begin
      $display("INFO reset in traffic at cycle %0d, east row held on edge 0", edge_index + 1);
    end
    assert_reset(random_range(5, 12));
    $display("INFO edges 0 to 2 of the reset: west beats taken on%s, east rows taken on%s, held on%s",
             edge_list(reset_west_taken), edge_list(reset_east_taken), edge_list(reset_east_held));
  endtask

  // Release with m_axis_tready high and the first beat offered from the given edge on, and
  // go back to random back-pressure once that beat is taken.
  task automatic release_with_offer(input int set, input int delay);
    ready_mode = ReadyHigh;
    offer_delay = delay;
    release_reset(set);
    offer_delay = 0;
    begin_stage({"first access of ", set_name[set]}, FirstTakeEdge + 4);
    while (first_take_edge < 0) begin
      tick();
    end
    check_first_take(set);
    ready_mode = ReadyRandom;
  endtask

  // Resets in traffic on both streams. The first cuts reset_a with an east row held by
  // back-pressure, the second cuts reset_b in its second pass with a row taken on edge 0.
  // After the first release the first beat is offered from edge 4 on, after the second
  // from edge 3 on.
  task automatic run_traffic_reset_test();
    logic [2:0] west_taken;

    load_case(0, "reset_a");
    load_case(1, "reset_b");
    begin_stage("first reset", 20);
    ticks(10);

    release_reset(0);
    ready_mode = ReadyRandom;
    reset_in_traffic(0, 1'b0);
    if (reset_east_held[0] !== 1'b1) begin
      report_error("no east row held by back-pressure on edge 0 of the first reset");
    end
    west_taken = reset_west_taken;

    release_with_offer(1, FirstTakeEdge);
    reset_in_traffic(1, 1'b1);
    if (reset_east_taken[0] !== 1'b1) begin
      report_error("no east row taken on edge 0 of the second reset");
    end
    west_taken |= reset_west_taken;
    if (west_taken[2] !== 1'b1) begin
      report_error("neither reset took a west beat on its edge 2, so none was seen discarded");
    end

    release_with_offer(1, FirstTakeEdge - 1);
    run_set(1);
    report_progress();
    finish_set(1);
  endtask

  // Stream the cut pass and reset the engine the given offset after its marker rows have
  // left, when each tile is well into its reads. The checked pass's first beat is offered
  // from edge 3 after the release, because a reset of two edges may discard a beat offered
  // with the release.
  task automatic cut_feeder_reads(input int edges, input int offset);
    int last_beat_edge;

    begin_stage({set_name[0], " up to its marker rows"}, watchdog_cycles(0));
    west_start_edge = edge_index;
    select_set(0);
    drive_west();
    last_beat_edge = -1;
    while (!(rows_total >= Tiles && last_beat_edge >= 0)) begin
      tick();
      if (last_beat_edge < 0 && west_index >= west_end) begin
        last_beat_edge = edge_index;
      end
    end
    ticks(offset);

    // A tile pushes its second row after its last read, so only the markers may have left.
    if (rows_total != Tiles) begin
      report_error($sformatf("%0d rows of %s left before the reset, expected only the %0d marker rows",
                             rows_total, set_name[0], Tiles));
    end
    $display("INFO reset of %0d edges at cycle %0d, %0d edges after the last beat of %s",
             edges, edge_index + 1, edge_index + 1 - last_beat_edge, set_name[0]);
    offer_delay = FirstTakeEdge - 1;
    pulse_reset(edges, 1);
    offer_delay = 0;
  endtask

  // Resets of two and three edges, each at three offsets, that cut feeder reads in flight.
  // The checked pass runs once from power-up and once after each reset.
  task automatic run_feeder_reset_test();
    load_case(0, "feeder_reset_a");
    load_case(1, "feeder_reset_b");
    begin_stage("first reset", 20);
    ticks(10);
    release_reset(1);
    run_set(1);
    report_progress();
    finish_set(1);

    for (int edges = 2; edges <= 3; edges++) begin
      for (int offset = 0; offset < FeederResetOffsets; offset++) begin
        cut_feeder_reads(edges, offset);
        run_set(1);
        report_progress();
        finish_set(1);
      end
    end
  endtask

  // watchdog of last resort
  initial begin
    #1;
    #(period_ns * 500000.0);
    fail_now("ERROR watchdog: simulation time limit");
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", pass_limit));
    random_state = seed == 0 ? 32'h9E37_79B9 : 32'(seed) ^ 32'h5A5A_0F0F;
    repeat (8) begin
      void'(next_random());
    end
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        run_stream_test("workload");
        report_figures();
      end
      "specials", "config", "conflict", "routes": begin
        run_stream_test(test_name);
      end
      "backpressure": begin
        ready_mode = ReadyRandom;
        run_stream_test("workload");
      end
      "config_stall": begin
        ready_mode = ReadyRandom;
        run_stream_test("config");
      end
      "bursty": begin
        west_mode = WestBursty;
        run_stream_test("workload");
      end
      "reset": begin
        run_reset_test();
      end
      "short_reset": begin
        run_short_reset_test();
      end
      "reset_traffic": begin
        run_traffic_reset_test();
      end
      "feeder_reset": begin
        run_feeder_reset_test();
      end
      default: begin
        fail_now($sformatf("ERROR unknown test '%s'", test_name));
      end
    endcase
    conclude();
  end

endmodule
