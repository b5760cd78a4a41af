// Self-checking testbench of oamaru_tdi
`timescale 1ns/1ps

module tb_oamaru_tdi;

  localparam int ENSEMBLES = 8;
  localparam int ENSEMBLE_BEATS = 2048;
  localparam int ENSEMBLE_ESTIMATES = 512;
  localparam int GATES = 128;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.7;
  localparam real FLOOR_SETTLE_NS = 1000.0;
  localparam int LATENCY_BOUND = 40;
  localparam int ENABLE_BOUND = 40;
  localparam int ENABLE_TOGGLES = 40;
  localparam real GROUP_RATE_BOUND = 6.0;
  localparam real CONFIG_NS = 300.0;

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_NOISE_FLOOR = 10'd2;
  localparam logic [9:0] REG_STATUS = 10'd3;
  localparam logic [9:0] REG_TAG_ERRORS = 10'd4;
  localparam logic [9:0] REG_DROPPED = 10'd5;
  localparam logic [9:0] REG_GROUPS_READ = 10'd6;

  // Clocks

  real period_ns = 8.333;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Device under test

  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic iq_valid = 1'b0;
  logic [127:0] iq_data = '0;
  logic [1:0] iq_group = '0;
  logic [1:0] iq_tx = '0;
  logic [6:0] iq_gate = '0;
  logic est_ready = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire iq_ready;
  wire est_valid;
  wire [63:0] est_data;
  wire [1:0] est_group;
  wire [6:0] est_gate;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [7:0] scan_out;

  oamaru_tdi dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_data(iq_data),
    .iq_group(iq_group),
    .iq_tx(iq_tx),
    .iq_gate(iq_gate),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_group(est_group),
    .est_gate(est_gate),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failure reporting

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
    if (errors >= 3) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Random numbers
  // We keep our own generator, so a run repeats whatever seeds $urandom.

  int unsigned seed = 1;
  int unsigned prng_state = 1;

  function automatic int unsigned random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Vectors

  logic [127:0] iq_table [0:ENSEMBLES*ENSEMBLE_BEATS-1];
  logic [63:0] est_table [0:ENSEMBLES*ENSEMBLE_ESTIMATES-1];

  task automatic load_tables();
    string name;
    for (int i = 0; i < ENSEMBLES * ENSEMBLE_BEATS; i++)
      iq_table[i] = {4{32'hDEAD_BEEF}};
    for (int i = 0; i < ENSEMBLES * ENSEMBLE_ESTIMATES; i++)
      est_table[i] = {4{16'hDEAD}};
    for (int e = 0; e < ENSEMBLES; e++) begin
      name = $sformatf("tests/cases/iq_ens%0d.hex", e);
      $readmemh(name, iq_table, e * ENSEMBLE_BEATS, e * ENSEMBLE_BEATS + ENSEMBLE_BEATS - 1);
      name = $sformatf("tests/cases/est_ens%0d.hex", e);
      $readmemh(name, est_table, e * ENSEMBLE_ESTIMATES, e * ENSEMBLE_ESTIMATES + ENSEMBLE_ESTIMATES - 1);
    end

    // Every line must be loaded, and the full-scale ensemble is a known value.
    for (int i = 0; i < ENSEMBLES * ENSEMBLE_BEATS; i++)
      if (iq_table[i] == {4{32'hDEAD_BEEF}})
        fail($sformatf("IQ vector line %0d not loaded", i));
    for (int i = 0; i < ENSEMBLES * ENSEMBLE_ESTIMATES; i++)
      if (est_table[i] == {4{16'hDEAD}})
        fail($sformatf("estimate vector line %0d not loaded", i));
    if (iq_table[2 * ENSEMBLE_BEATS] != {8{16'h8000}} || est_table[2 * ENSEMBLE_ESTIMATES] != {4{16'h00C8}})
      fail("full-scale vectors do not hold their known first line");
  endtask

  // Counter histories
  // The registers take a snapshot over only when the core count has stood
  // still, so a read is checked against the values that the count held since
  // the latest stretch that must have been taken over by then. Times in the
  // histories are handshake times, and the core counts a few cycles later.

  localparam real STILL_NS = 400.0;
  localparam real TAKEOVER_NS = 350.0;
  localparam int LOOKBACK = 64;

  class CounterHistory;
    real times[$];
    int values[$];
    int current;
    bit saturating;

    function new(bit saturate);
      saturating = saturate;
      current = 0;
    endfunction

    function void record(real when, int value);
      current = value;
      times.push_back(when);
      values.push_back(value);
    endfunction

    function void increment(real when);
      if (saturating && current == 65535)
        return;
      record(when, (current + 1) & 65535);
    endfunction

    function int value_at(real when);
      for (int i = times.size() - 1; i >= 0; i--)
        if (times[i] <= when)
          return values[i];
      return 0;
    endfunction

    function bit increment_between(real first, real last);
      for (int i = times.size() - 1; i >= 0; i--) begin
        if (times[i] < first)
          return 0;
        if (times[i] <= last && values[i] != 0 && (i == 0 || values[i] != values[i - 1]))
          return 1;
      end
      return 0;
    endfunction

    function real oldest_kept();
      if (times.size() <= LOOKBACK)
        return -1.0;
      return times[times.size() - LOOKBACK];
    endfunction
  endclass

  CounterHistory tag_history = new(1);
  CounterHistory drop_history = new(1);
  CounterHistory done_history = new(0);
  CounterHistory start_history = new(0);
  real core_reset_events[$];
  real apb_release_time = 0.0;

  function automatic bit core_reset_between(real first, real last);
    foreach (core_reset_events[i])
      if (core_reset_events[i] >= first && core_reset_events[i] <= last)
        return 1;
    return 0;
  endfunction

  // Starts of the stretches in which both histories stood still and agreed
  // long enough to reach the registers by the horizon, newest first.
  function automatic void visible_stretches(CounterHistory low, CounterHistory high, real horizon,
                                            ref real starts[$]);
    real changes[$];
    starts.delete();
    for (int i = (low.times.size() > LOOKBACK ? low.times.size() - LOOKBACK : 0); i < low.times.size(); i++)
      changes.push_back(low.times[i]);
    if (high != low)
      for (int i = (high.times.size() > LOOKBACK ? high.times.size() - LOOKBACK : 0); i < high.times.size(); i++)
        changes.push_back(high.times[i]);
    changes.push_back(apb_release_time);
    changes.sort();
    for (int j = changes.size() - 1; j >= 0; j--) begin
      real first = changes[j];
      real last = horizon;
      for (int n = j + 1; n < changes.size(); n++)
        if (changes[n] > first) begin
          last = changes[n];
          break;
        end
      if (first < apb_release_time || (j + 1 < changes.size() && changes[j + 1] == first))
        continue;
      if (last > horizon)
        last = horizon;
      if (last - first >= STILL_NS && first + STILL_NS + TAKEOVER_NS <= horizon
          && low.value_at(first) == high.value_at(first))
        starts.push_back(first);
    end
  endfunction

  // A STATUS bit must be set when two stretches after the last clear and the
  // last APB reset show different counts with no core reset between them.
  function automatic bit status_must_set(CounterHistory history, real cleared, real now);
    real starts[$];
    int newest;
    visible_stretches(history, history, now, starts);
    if (starts.size() < 2)
      return 0;
    newest = history.value_at(starts[0]);
    if (newest == 0)
      return 0;
    for (int i = 1; i < starts.size(); i++) begin
      if (history.value_at(starts[i]) != newest) begin
        real change = now;
        for (int n = 0; n < history.times.size(); n++)
          if (history.times[n] > starts[i]) begin
            change = history.times[n];
            break;
          end
        return change > cleared + 100.0 && !core_reset_between(starts[i], starts[0] + STILL_NS + TAKEOVER_NS);
      end
    end
    return 0;
  endfunction

  // Scoreboard of marks and the read queue

  typedef struct packed {
    logic [2:0] ensemble;
    logic [1:0] group;
    logic [1:0] tx;
    logic [6:0] gate;
  } beat_t;

  typedef struct {
    int ensemble;
    int group;
    longint done_cycle;
    bit quiet;
    bit layout;
  } group_t;

  beat_t source_queue[$];
  beat_t offered;
  bit offered_valid = 0;

  bit mark [4][4];
  int mark_ensemble [4][4];
  beat_t previous;
  bit previous_valid = 0;
  bit run_intact = 0;
  bit run_mixed = 0;
  int run_ensemble = 0;

  group_t expected[$];
  int out_gate = 0;

  longint cycle_count = 0;
  int accepted_count = 0;
  int out_beat_count = 0;
  int groups_done = 0;
  int groups_started = 0;
  real last_progress = 0.0;

  // Memory layout
  // Run (g, t) of the second layout takes the words of run (t, g) of the
  // first, so a word is named by its run in the first layout.

  bit layout = 0;

  function automatic int first_layout_run(bit run_layout, int group, int tx);
    return run_layout ? 4 * tx + group : 4 * group + tx;
  endfunction

  // A beat must not be accepted while a complete group that owns its word
  // has that gate unread. The reader may take gate k while 16 estimates wait
  // in the FIFO and two more gates of the range window are in flight, so a
  // beat is early only when 18 or more estimates still leave before the
  // owner's gate k.
  function automatic void check_slot_hold(beat_t beat);
    int word = first_layout_run(layout, int'(beat.group), int'(beat.tx));
    int ahead = 0;
    foreach (expected[i]) begin
      for (int t = 0; t < 4; t++)
        if (first_layout_run(expected[i].layout, expected[i].group, t) == word
            && ahead + int'(beat.gate) - (i == 0 ? out_gate : 0) >= 18)
          fail($sformatf("beat (%0d, %0d, %0d) accepted while gate %0d of complete group %0d (ensemble %0d, transmit %0d) was %0d estimates from leaving",
                         beat.group, beat.tx, beat.gate, beat.gate, expected[i].group, expected[i].ensemble, t,
                         ahead + int'(beat.gate) - (i == 0 ? out_gate : 0)));
      ahead += GATES - (i == 0 ? out_gate : 0);
    end
  endfunction

  task automatic accept_beat(beat_t beat);
    int g = int'(beat.group);
    int t = int'(beat.tx);
    int k = int'(beat.gate);
    int next_group = previous.group == 2'd3 ? 0 : int'(previous.group) + 1;
    int next_tx = previous.group == 2'd3 ? (int'(previous.tx) + 1) % 4 : int'(previous.tx);
    bit tag_error;
    real now = $realtime;

    if (t == 0 && previous_valid && previous.tx != 2'd0)
      layout = !layout;
    check_slot_hold(beat);

    // A gate 0 must start the run after the previous one in stream order.
    if (k != 0)
      tag_error = !(previous_valid && previous.group == beat.group && previous.tx == beat.tx
                    && int'(previous.gate) + 1 == k);
    else
      tag_error = previous_valid && (previous.gate != 7'd127 || g != next_group || t != next_tx);

    if (k == 0) begin
      if (t == 0) begin
        for (int i = 0; i < 4; i++)
          mark[g][i] = 0;
      end else begin
        mark[g][t] = 0;
      end
      run_intact = 1;
      run_mixed = 0;
      run_ensemble = int'(beat.ensemble);
    end else begin
      run_intact = run_intact && !tag_error;
      if (int'(beat.ensemble) != run_ensemble)
        run_mixed = 1;
    end

    if (tag_error) begin
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          mark[i][j] = 0;
      tag_history.increment(now);
    end

    if (k == 127 && run_intact) begin
      mark[g][t] = 1;
      mark_ensemble[g][t] = run_mixed ? -1 : run_ensemble;
    end

    if (k == 127 && t == 3) begin
      if (mark[g][0] && mark[g][1] && mark[g][2] && mark[g][3]) begin
        group_t entry;
        if (mark_ensemble[g][0] < 0 || mark_ensemble[g][0] != mark_ensemble[g][1]
            || mark_ensemble[g][0] != mark_ensemble[g][2] || mark_ensemble[g][0] != mark_ensemble[g][3])
          fail($sformatf("testbench scenario completes group %0d from mixed dataset ensembles", g));
        entry.ensemble = mark_ensemble[g][0];
        entry.group = g;
        entry.done_cycle = cycle_count;
        entry.quiet = expected.size() == 0;
        entry.layout = layout;
        expected.push_back(entry);
        groups_done++;
        done_history.record(now, groups_done & 65535);
      end else begin
        drop_history.increment(now);
      end
      for (int i = 0; i < 4; i++)
        mark[g][i] = 0;
    end

    previous = beat;
    previous_valid = 1;
    accepted_count++;
  endtask

  // Noise floor candidates
  // A beat may show any floor from the oldest one still possible up to the
  // newest, and once a newer one shows, no older one may come back.

  int floor_values[$];
  int floor_lowest = 0;
  real floor_event_time = 0.0;
  longint last_ready_low_cycle = -1;
  real last_ready_low_time = 0.0;

  function automatic logic [63:0] blank(logic [63:0] raw, int floor);
    logic [63:0] result = raw;
    for (int l = 0; l < 4; l++)
      if (int'(raw[16*l +: 8]) < floor)
        result[16*l +: 16] = 16'h0000;
    return result;
  endfunction

  function automatic void new_floor(int value, real when);
    floor_values.push_back(value);
    floor_event_time = when;
  endfunction

  function automatic void check_estimate_data(logic [63:0] raw, logic [63:0] got, string where);
    int found = -1;
    real now = $realtime;
    real quiet_since = floor_event_time > last_ready_low_time ? floor_event_time : last_ready_low_time;

    if (now - quiet_since > FLOOR_SETTLE_NS) begin
      while (floor_values.size() > 1)
        void'(floor_values.pop_front());
      floor_lowest = 0;
    end
    for (int i = floor_lowest; i < floor_values.size(); i++)
      if (blank(raw, floor_values[i]) == got) begin
        found = i;
        break;
      end
    if (found < 0)
      fail($sformatf("%s: est_data %h, expected %h (model %h, NOISE_FLOOR %0d)", where, got,
                     blank(raw, floor_values[floor_values.size() - 1]), raw,
                     floor_values[floor_values.size() - 1]));
    else
      floor_lowest = found;
  endfunction

  // Core clock domain: source, sink and checks

  int source_mode = 0;
  int sink_mode = 0;
  bit sink_hold = 0;
  int burst_left = 0;
  int gap_left = 0;
  int ready_percent = 100;
  int ready_phase_left = 0;
  longint pace_next = 0;

  int lanes = 2;
  longint group_start_cycle = 0;
  longint interval_sum = 0;
  int interval_groups = 0;
  int max_latency = -1;
  longint first_ensemble_out_cycle = -1;
  longint last_out_cycle = -1;

  bit hold_previous = 0;
  logic [63:0] held_data;
  logic [1:0] held_group;
  logic [6:0] held_gate;
  int core_release_edges = 1000;

  bit enable_off = 0;
  real ctrl_write_time = 0.0;
  longint ctrl_write_cycle = 0;
  bit enable_toggling = 0;
  bit enable_watch = 0;
  int enable_fall_min = 1000000;
  int enable_fall_max = -1;
  int enable_rise_min = 1000000;
  int enable_rise_max = -1;
  real last_edge_time = -1.0;
  real accept_deadline = -1.0;
  real ready_deadline = -1.0;
  real core_release_time = 0.0;
  longint core_release_cycle = 0;
  int ready_rise_min = 1000000;
  int ready_rise_max = -1;
  bit config_in_place = 0;
  int offered_stall_cycles = 0;
  int idle_ready_low_cycles = 0;
  real first_stall_time = -1.0;
  longint last_accept_cycle = 0;

  function automatic bit source_may_offer();
    longint edge_position = (cycle_count + 1) * lanes;
    if (source_mode == 0)
      return 1;

    // Paced source, in steps of 1 / LANES cycle
    if (source_mode == 2) begin
      if (edge_position < pace_next)
        return 0;
      pace_next = (edge_position > pace_next ? edge_position : pace_next) + 6;
      return 1;
    end

    if (burst_left > 0) begin
      burst_left--;
      return 1;
    end
    if (gap_left > 0) begin
      gap_left--;
      return 0;
    end
    burst_left = random_below(4) == 0 ? random_below(400) : random_below(40);
    gap_left = random_below(8) == 0 ? 1 + random_below(200) : 1 + random_below(6);
    return 1;
  endfunction

  function automatic bit sink_ready_next();
    if (sink_hold)
      return 0;
    if (sink_mode == 0)
      return 1;
    if (ready_phase_left == 0) begin
      int choice = random_below(10);
      ready_phase_left = 20 + random_below(500);
      if (choice < 3)
        ready_percent = 10;
      else if (choice < 6)
        ready_percent = 50;
      else if (choice < 9)
        ready_percent = 90;
      else begin
        ready_percent = 0;
        ready_phase_left = 200 + random_below(1500);
      end
    end
    ready_phase_left--;
    return random_below(100) < ready_percent;
  endfunction

  task automatic check_output_beat();
    group_t head;
    logic [63:0] raw;
    string where;

    if (expected.size() == 0) begin
      fail($sformatf("estimate beat with no complete group pending: group %0d gate %0d data %h",
                     est_group, est_gate, est_data));
      return;
    end
    head = expected[0];
    where = $sformatf("ensemble %0d group %0d gate %0d", head.ensemble, head.group, out_gate);
    if (int'(est_group) != head.group || int'(est_gate) != out_gate)
      fail($sformatf("%s: est_group %0d est_gate %0d", where, est_group, est_gate));
    raw = est_table[head.ensemble * ENSEMBLE_ESTIMATES + head.group * GATES + out_gate];
    check_estimate_data(raw, est_data, where);

    if (out_gate == 0) begin
      group_start_cycle = cycle_count;
      groups_started++;
      start_history.record($realtime, groups_started & 65535);
      if (head.quiet && last_ready_low_cycle < head.done_cycle) begin
        int latency = int'(cycle_count - head.done_cycle);
        if (latency > LATENCY_BOUND)
          fail($sformatf("%s: first estimate %0d cycles after the last input beat", where, latency));
        if (latency > max_latency)
          max_latency = latency;
      end
    end

    out_beat_count++;
    last_out_cycle = cycle_count;
    if (out_beat_count == ENSEMBLE_ESTIMATES)
      first_ensemble_out_cycle = cycle_count;

    if (out_gate == GATES - 1) begin
      if (last_ready_low_cycle < group_start_cycle) begin
        longint interval = cycle_count - group_start_cycle;
        if (interval * lanes > 127 * 12 + 2 * lanes)
          fail($sformatf("%s: group took %0d cycles from gate 0 to gate 127 with %0d lanes",
                         where, interval, lanes));
        interval_sum += interval;
        interval_groups++;
      end
      void'(expected.pop_front());
      out_gate = 0;
    end else begin
      out_gate++;
    end
  endtask

  task automatic core_cycle();
    real now = $realtime;
    cycle_count++;
    last_edge_time = now;

    if (core_release_edges < 1000)
      core_release_edges++;

    if (!rst_n) begin
      if (iq_ready)
        fail("iq_ready high during core reset");
      if (est_valid)
        fail("est_valid high during core reset");
    end else if (core_release_edges <= 2 && iq_ready && !test_mode) begin
      fail($sformatf("iq_ready high %0d cycles after core reset release", core_release_edges));
    end

    // First copy of the configuration after a core reset
    if (ready_deadline > 0.0) begin
      if (iq_ready && rst_n) begin
        int rise = int'(cycle_count - core_release_cycle);
        if (rise < ready_rise_min)
          ready_rise_min = rise;
        if (rise > ready_rise_max)
          ready_rise_max = rise;
        ready_deadline = -1.0;
      end else if (now > ready_deadline) begin
        fail("iq_ready still low 300 ns after core reset release with CTRL.ENABLE set");
        ready_deadline = -1.0;
      end
    end

    // Input stalls once the configuration is in place
    if (rst_n && iq_ready)
      config_in_place = 1;
    if (rst_n && config_in_place && !iq_ready) begin
      if (iq_valid) begin
        if (offered_stall_cycles == 0)
          first_stall_time = now;
        offered_stall_cycles++;
      end else begin
        idle_ready_low_cycles++;
      end
    end

    if (enable_off && iq_ready && now - ctrl_write_time > ENABLE_BOUND * period_ns)
      fail("iq_ready high more than 40 core cycles after CTRL.ENABLE was cleared");

    // Response to the CTRL.ENABLE writes of the toggle sequence
    if (enable_watch && rst_n) begin
      int delay = int'(cycle_count - ctrl_write_cycle);
      if (enable_off && !iq_ready) begin
        if (delay < enable_fall_min)
          enable_fall_min = delay;
        if (delay > enable_fall_max)
          enable_fall_max = delay;
        enable_watch = 0;
      end else if (!enable_off && iq_ready) begin
        if (delay < enable_rise_min)
          enable_rise_min = delay;
        if (delay > enable_rise_max)
          enable_rise_max = delay;
        enable_watch = 0;
      end else if (!enable_off && now > ctrl_write_time + CONFIG_NS + 8.0 * period_ns) begin
        fail("iq_ready still low 300 ns after CTRL.ENABLE was set");
        enable_watch = 0;
      end
    end

    if (accept_deadline > 0.0) begin
      if (iq_valid && iq_ready)
        accept_deadline = -1.0;
      else if (now > accept_deadline) begin
        fail("offered beat not accepted within 300 ns of the configuration reaching the core");
        accept_deadline = -1.0;
      end
    end

    // Input handshake
    if (iq_valid && iq_ready && rst_n) begin
      accept_beat(offered);
      offered_valid = 0;
      last_progress = now;
      last_accept_cycle = cycle_count;
    end

    // Output stability and handshake
    if (hold_previous) begin
      if (!est_valid)
        fail("est_valid fell while est_ready was low");
      else if (est_data != held_data || est_group != held_group || est_gate != held_gate)
        fail($sformatf("estimate beat changed while est_ready was low: %0d/%0d %h became %0d/%0d %h",
                       held_group, held_gate, held_data, est_group, est_gate, est_data));
    end
    if (est_valid && est_ready && rst_n) begin
      check_output_beat();
      last_progress = now;
    end
    hold_previous = est_valid && !est_ready && rst_n;
    held_data = est_data;
    held_group = est_group;
    held_gate = est_gate;

    if (!est_ready) begin
      last_ready_low_cycle = cycle_count;
      last_ready_low_time = now;
    end

    // Watchdog on progress
    if ((source_queue.size() != 0 || offered_valid || expected.size() != 0)
        && now - last_progress > 40000.0) begin
      fail("no beat accepted or delivered for 40 us");
      $finish;
    end

    // Next beat
    if (!offered_valid) begin
      if (source_queue.size() != 0 && source_may_offer()) begin
        offered = source_queue.pop_front();
        offered_valid = 1;
        iq_valid <= 1'b1;
        iq_data <= iq_table[int'(offered.ensemble) * ENSEMBLE_BEATS
                            + (int'(offered.tx) * 4 + int'(offered.group)) * GATES + int'(offered.gate)];
        iq_group <= offered.group;
        iq_tx <= offered.tx;
        iq_gate <= offered.gate;
      end else begin
        iq_valid <= 1'b0;
        iq_data <= {random_word(), random_word(), random_word(), random_word()};
        iq_group <= 2'(random_word());
        iq_tx <= 2'(random_word());
        iq_gate <= 7'(random_word());
      end
    end

    est_ready <= sink_ready_next();
  endtask

  always @(posedge clk)
    core_cycle();

  // APB master and register checks

  typedef enum int { APB_IDLE, APB_SETUP, APB_ACCESS } apb_state_t;

  apb_state_t apb_state = APB_IDLE;
  bit apb_request = 0;
  bit apb_lock = 0;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  int apb_done_count = 0;
  int apb_release_edges = 1000;
  int pclk_edges = 0;

  bit ctrl_enable = 1;
  int noise_floor = 0;
  bit floor_passing = 0;
  real status_cleared [2];
  int lanes_seen = 0;

  function automatic void check_counter(string name, logic [31:0] value, CounterHistory low, CounterHistory high);
    real now = $realtime;
    real starts[$];
    real since;
    int least;
    int most;
    bit zero_allowed = 0;

    if (value[31:16] != 0)
      fail($sformatf("%s reads %h, upper bits not zero", name, value));
    visible_stretches(low, high, now, starts);
    if (starts.size() != 0) begin
      since = starts[0];
    end else begin
      since = apb_release_time;
      zero_allowed = 1;
      if (since < low.oldest_kept() || since < high.oldest_kept())
        return;
    end

    least = low.value_at(since);
    most = high.value_at(since);
    for (int i = 0; i < low.times.size(); i++)
      if (low.times[i] > since && low.values[i] < least)
        least = low.values[i];
    for (int i = 0; i < high.times.size(); i++)
      if (high.times[i] > since && high.values[i] > most)
        most = high.values[i];
    if (zero_allowed && value == 0)
      return;
    if (int'(value[15:0]) < least || int'(value[15:0]) > most)
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, value[15:0], least, most));
  endfunction

  function automatic void check_status(logic [31:0] value);
    real now = $realtime;
    real cleared;
    CounterHistory history;
    if (value[31:2] != 0)
      fail($sformatf("STATUS reads %h, unused bits not zero", value));
    for (int b = 0; b < 2; b++) begin
      history = b == 0 ? tag_history : drop_history;
      cleared = status_cleared[b] > apb_release_time ? status_cleared[b] : apb_release_time;
      if (status_must_set(history, status_cleared[b], now) && !value[b])
        fail($sformatf("STATUS bit %0d clear after a counter increment", b));
      if (!history.increment_between(cleared - STILL_NS - TAKEOVER_NS, now) && value[b])
        fail($sformatf("STATUS bit %0d set with no counter increment since its last clear", b));
    end
  endfunction

  function automatic void apb_complete();
    real now = $realtime;
    logic [9:0] index = request_addr[11:2];
    bit mapped = index <= REG_GROUPS_READ;

    result_rdata = apb_rdata;
    if (apb_slverr != !mapped)
      fail($sformatf("apb_slverr %0d for address %h", apb_slverr, request_addr));

    if (request_write) begin
      case (index)
        REG_CTRL: begin
          ctrl_enable = request_wdata[0];
          enable_off = !request_wdata[0];
          ctrl_write_time = now;
          ctrl_write_cycle = cycle_count;
          enable_watch = enable_toggling;
        end
        REG_NOISE_FLOOR: begin
          noise_floor = int'(request_wdata[7:0]);
          if (!floor_passing)
            new_floor(noise_floor, now);
        end
        REG_STATUS: begin
          for (int b = 0; b < 2; b++)
            if (request_wdata[b])
              status_cleared[b] = now;
        end
        default: ;
      endcase
    end else begin
      case (index)
        REG_ID: begin
          if (apb_rdata[31:4] != 28'h5444491 || apb_rdata[3:0] < 2 || apb_rdata[3:0] > 4)
            fail($sformatf("ID reads %h", apb_rdata));
          lanes_seen = int'(apb_rdata[3:0]);
        end
        REG_CTRL:
          if (apb_rdata != {31'd0, ctrl_enable})
            fail($sformatf("CTRL reads %h, expected %h", apb_rdata, ctrl_enable));
        REG_NOISE_FLOOR:
          if (apb_rdata != 32'(noise_floor))
            fail($sformatf("NOISE_FLOOR reads %h, expected %h", apb_rdata, noise_floor));
        REG_STATUS:
          check_status(apb_rdata);
        REG_TAG_ERRORS:
          check_counter("TAG_ERRORS", apb_rdata, tag_history, tag_history);
        REG_DROPPED:
          check_counter("DROPPED", apb_rdata, drop_history, drop_history);
        REG_GROUPS_READ:
          check_counter("GROUPS_READ", apb_rdata, start_history, done_history);
        default:
          if (apb_rdata != 0)
            fail($sformatf("unmapped address %h reads %h", request_addr, apb_rdata));
      endcase
    end
  endfunction

  // apb_ready rises at the third pclk edge after the APB reset release, and
  // at the first in test mode, where the reset skips its synchronizer.
  function automatic int apb_ready_edge();
    return test_mode ? 1 : 3;
  endfunction

  task automatic apb_cycle();
    if (apb_release_edges < 1000)
      apb_release_edges++;
    if (pclk_edges < 1000)
      pclk_edges++;

    if (!presetn) begin
      if (apb_ready)
        fail("apb_ready high during APB reset");
    end else if (apb_release_edges <= apb_ready_edge() && apb_ready) begin
      fail($sformatf("apb_ready high %0d pclk cycles after APB reset release", apb_release_edges));
    end else if (apb_release_edges > apb_ready_edge() && !apb_ready) begin
      fail($sformatf("apb_ready low %0d pclk cycles after APB reset release", apb_release_edges));
    end

    // apb_slverr has no reset, so the first edge shows its start value.
    if (pclk_edges > 1) begin
      if (apb_state != APB_ACCESS && apb_slverr)
        fail("apb_slverr high outside an access phase");
      else if (apb_state == APB_ACCESS && apb_slverr != (request_addr[11:2] > REG_GROUPS_READ))
        fail($sformatf("apb_slverr %0d in the access phase to %h", apb_slverr, request_addr));
    end

    case (apb_state)
      APB_IDLE: begin
        if (presetn && apb_request) begin
          apb_request = 0;
          apb_sel <= 1'b1;
          apb_enable <= 1'b0;
          apb_write <= request_write;
          apb_addr <= request_addr;
          apb_wdata <= request_wdata;
          apb_state = APB_SETUP;
        end else begin
          apb_sel <= 1'b0;
          apb_enable <= 1'b0;
          apb_write <= 1'(random_word());
          apb_addr <= 12'(random_word());
          apb_wdata <= random_word();
        end
      end
      APB_SETUP: begin
        apb_enable <= 1'b1;
        apb_state = APB_ACCESS;
      end
      default: begin
        if (apb_ready && presetn) begin
          apb_complete();
          apb_done_count++;
          apb_sel <= 1'b0;
          apb_enable <= 1'b0;
          apb_state = APB_IDLE;
        end else if (presetn && apb_release_edges > apb_ready_edge()) begin
          fail($sformatf("apb_ready low in the access phase to %h", request_addr));
        end
      end
    endcase
  endtask

  always @(posedge pclk)
    apb_cycle();

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int done;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    done = apb_done_count;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    apb_request = 1;
    wait (apb_done_count != done);
    rdata = result_rdata;
    apb_lock = 0;
  endtask

  task automatic apb_write_register(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    apb_access(1, addr, wdata, unused);
  endtask

  task automatic apb_read_register(logic [11:0] addr, output logic [31:0] rdata);
    apb_access(0, addr, 32'h0, rdata);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int i = 0; i <= 6; i++)
      apb_read_register(12'(4 * i), value);
  endtask

  // Reads the counters once they have stood still long enough to reach the registers.
  task automatic check_counters_exact(int tag_errors, int dropped, int groups_read);
    logic [31:0] value;
    #(STILL_NS + TAKEOVER_NS + 300.0);
    if (tag_history.current != tag_errors || drop_history.current != dropped
        || done_history.current != groups_read)
      fail($sformatf("testbench scoreboard predicts %0d/%0d/%0d, scenario expects %0d/%0d/%0d",
                     tag_history.current, drop_history.current, done_history.current,
                     tag_errors, dropped, groups_read));
    apb_read_register(12'h010, value);
    if (value != 32'(tag_history.current))
      fail($sformatf("TAG_ERRORS reads %0d at rest, expected %0d", value, tag_history.current));
    apb_read_register(12'h014, value);
    if (value != 32'(drop_history.current))
      fail($sformatf("DROPPED reads %0d at rest, expected %0d", value, drop_history.current));
    apb_read_register(12'h018, value);
    if (value != 32'(done_history.current))
      fail($sformatf("GROUPS_READ reads %0d at rest, expected %0d", value, done_history.current));
    apb_read_register(12'h00C, value);
  endtask

  // Background reads of the counters, checked against their windows
  bit poller_on = 0;

  task automatic poll_registers();
    logic [31:0] value;
    forever begin
      #(500.0 + random_below(3000));
      if (poller_on && presetn)
        apb_read_register(12'(12 + 4 * random_below(4)), value);
    end
  endtask

  // Resets

  task automatic on_core_reset();
    real now = $realtime;
    expected.delete();
    out_gate = 0;
    previous_valid = 0;
    run_intact = 0;
    layout = 0;
    for (int g = 0; g < 4; g++)
      for (int t = 0; t < 4; t++)
        mark[g][t] = 0;
    tag_history.record(now, 0);
    drop_history.record(now, 0);
    done_history.record(now, 0);
    start_history.record(now, 0);
    groups_done = 0;
    groups_started = 0;
    core_reset_events.push_back(now);
    hold_previous = 0;
    config_in_place = 0;
  endtask

  // With ENABLE set, iq_ready must rise once the first copy of the
  // configuration is in, whether a beat is offered or not.
  function automatic void note_core_release();
    real since;
    core_release_time = $realtime;
    core_release_cycle = cycle_count;
    since = apb_release_time > core_release_time ? apb_release_time : core_release_time;
    if (ctrl_enable && presetn)
      ready_deadline = since + CONFIG_NS + 8.0 * period_ns;
    else
      ready_deadline = -1.0;
  endfunction

  // Asserts the core reset a third of a cycle after an edge.
  task automatic core_reset_pulse(int hold_cycles);
    if ($realtime != last_edge_time)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    on_core_reset();
    #0.5;
    if (iq_ready || est_valid)
      fail("iq_ready or est_valid not low right after core reset assertion");
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_release_edges = 0;
    core_reset_events.push_back($realtime);
    last_progress = $realtime;
    note_core_release();
    if (offered_valid && ctrl_enable && presetn)
      accept_deadline = $realtime + CONFIG_NS + 8.0 * period_ns;
  endtask

  task automatic on_apb_reset();
    ctrl_enable = 1;
    enable_off = 0;
    noise_floor = 0;
    new_floor(0, 1.0e15);
    ready_deadline = -1.0;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    on_apb_reset();
    #0.5;
    if (apb_ready)
      fail("apb_ready not low right after APB reset assertion");
  endtask

  task automatic apb_reset_release();
    real now;
    presetn = 1'b1;
    now = $realtime;
    apb_release_edges = 0;
    apb_release_time = now;
    floor_event_time = now;
    status_cleared[0] = now;
    status_cleared[1] = now;
  endtask

  // Asserts the APB reset a quarter cycle after a pclk edge.
  task automatic apb_reset_pulse(int hold_cycles);
    @(posedge pclk);
    #(PCLK_NS * 0.25);
    apb_reset_assert();
    repeat (hold_cycles) @(posedge pclk);
    #(PCLK_NS * 0.3);
    apb_reset_release();
  endtask

  // Stimulus helpers

  task automatic push_beat(int ensemble, int group, int tx, int gate);
    beat_t beat;
    beat.ensemble = 3'(ensemble);
    beat.group = 2'(group);
    beat.tx = 2'(tx);
    beat.gate = 7'(gate);
    source_queue.push_back(beat);
  endtask

  task automatic push_run(int ensemble, int group, int tx, int first = 0, int last = 127);
    for (int k = first; k <= last; k++)
      push_beat(ensemble, group, tx, k);
  endtask

  task automatic push_ensemble(int ensemble);
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        push_run(ensemble, g, t);
  endtask

  task automatic wait_accepted(int count);
    wait (accepted_count >= count);
  endtask

  task automatic wait_out_beats(int count);
    wait (out_beat_count >= count);
  endtask

  task automatic wait_idle();
    while (source_queue.size() != 0 || offered_valid || expected.size() != 0)
      @(posedge clk);
    repeat (200) @(posedge clk);
  endtask

  task automatic expect_scoreboard(int tag_errors, int dropped, int groups_read);
    if (tag_history.current != tag_errors || drop_history.current != dropped || done_history.current != groups_read)
      fail($sformatf("testbench scoreboard predicts %0d/%0d/%0d, scenario expects %0d/%0d/%0d",
                     tag_history.current, drop_history.current, done_history.current,
                     tag_errors, dropped, groups_read));
  endtask

  // Start of every run: both resets, then the configuration and ID.
  task automatic start_run();
    logic [31:0] value;
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    on_core_reset();
    on_apb_reset();
    floor_values.delete();
    new_floor(0, 0.0);
    repeat (6) @(posedge pclk);
    #(PCLK_NS * 0.3);
    apb_reset_release();
    repeat (7) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    core_release_edges = 0;
    core_reset_events.push_back($realtime);
    last_progress = $realtime;
    note_core_release();
    apb_read_register(12'h000, value);
    lanes = lanes_seen;
    if (lanes < 2 || lanes > 4)
      lanes = 2;
  endtask

  task automatic finish_run();
    wait_idle();
    #2000.0;
    if (expected.size() != 0 || out_gate != 0)
      fail("estimate beats missing at the end of the run");
    if (ready_rise_max >= 0)
      $display("iq_ready rose %0d to %0d core cycles after a core reset release", ready_rise_min, ready_rise_max);
    if (enable_fall_max >= 0)
      $display("iq_ready fell %0d to %0d and rose %0d to %0d core cycles after CTRL.ENABLE writes",
               enable_fall_min, enable_fall_max, enable_rise_min, enable_rise_max);
    check_counters_exact(tag_history.current, drop_history.current, done_history.current);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    int order[5] = '{0, 5, 2, 4, 0};
    real group_rate;
    real sustained;
    real ensemble_bound = 4.0 * 130.0 * 12.0 / lanes / 512.0;

    source_mode = 0;
    sink_mode = 0;
    poller_on = 1;
    foreach (order[i])
      push_ensemble(order[i]);
    wait_idle();
    poller_on = 0;

    group_rate = real'(interval_sum) / (127.0 * interval_groups);
    sustained = real'(last_out_cycle - first_ensemble_out_cycle) / real'(out_beat_count - ENSEMBLE_ESTIMATES);
    $display("FIGURE group_cycles_per_gate %0.3f", group_rate);
    $display("FIGURE sustained_cycles_per_gate %0.3f", sustained);
    $display("FIGURE first_estimate_latency %0d", max_latency);

    if (interval_groups != 20)
      fail($sformatf("only %0d of 20 groups were read with an always-ready sink", interval_groups));
    if (group_rate > GROUP_RATE_BOUND)
      fail($sformatf("group_cycles_per_gate %0.3f above 6.0", group_rate));
    if (max_latency < 0 || max_latency > LATENCY_BOUND)
      fail($sformatf("first_estimate_latency %0d not measured or above 40", max_latency));
    if (sustained > 1.05 * ensemble_bound)
      fail($sformatf("sustained_cycles_per_gate %0.3f, expected about %0.3f", sustained, ensemble_bound));
    check_counters_exact(0, 0, 20);
  endtask

  task automatic run_backpressure();
    int order[$];
    int count = ENSEMBLES + 1;

    source_mode = 1;
    sink_mode = 1;
    poller_on = 1;
    // Every dataset ensemble once in random order, never one twice in a row
    for (int i = 0; i < ENSEMBLES; i++)
      order.push_back(i);
    for (int i = ENSEMBLES - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    order.push_back((order[ENSEMBLES - 1] + 1 + random_below(ENSEMBLES - 1)) % ENSEMBLES);

    foreach (order[i])
      push_ensemble(order[i]);

    // One long stall of the sink
    wait_out_beats(700 + random_below(600));
    sink_hold = 1;
    #(10000.0 + random_below(5000));
    sink_hold = 0;

    if (seed % 2 == 0) begin
      wait_out_beats(2000);
      apb_write_register(12'h008, 32'(20 + random_below(100)));
    end
    wait_idle();
    poller_on = 0;
    check_counters_exact(0, 0, 4 * count);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int base;

    poller_on = 0;

    // Tag error first, so the core reset must leave STATUS alone
    #(2.0 * (STILL_NS + TAKEOVER_NS));
    push_beat(1, 3, 3, 126);
    push_beat(1, 3, 3, 127);
    push_ensemble(0);
    wait_idle();
    expect_scoreboard(1, 1, 4);
    apb_write_register(12'h008, 32'd20);
    check_counters_exact(1, 1, 4);
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h after a tag error and a drop, expected 3", value));

    // Core reset with the stream at rest
    core_reset_pulse(4);
    apb_read_register(12'h004, value);
    apb_read_register(12'h008, value);
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h after a core reset, expected it unchanged", value));
    check_counters_exact(0, 0, 0);

    // Start of transmit 0: after gate 0 of group 0
    base = accepted_count;
    push_ensemble(2);
    wait_accepted(base + 1);
    core_reset_pulse(3);
    wait_idle();
    expect_scoreboard(1, 1, 3);
    check_counters_exact(1, 1, 3);

    // Middle of transmit 0, during a NOISE_FLOOR change
    base = accepted_count;
    push_ensemble(4);
    wait_accepted(base + 2 * GATES + 65);
    apb_write_register(12'h008, 32'd40);
    #(random_below(60));
    core_reset_pulse(6);
    wait_idle();
    expect_scoreboard(1, 3, 1);

    // Last gate of a transmit 0 run, next run starts clean
    base = accepted_count;
    push_ensemble(5);
    wait_accepted(base + 2 * GATES);
    core_reset_pulse(2);
    wait_idle();
    expect_scoreboard(0, 2, 2);

    // Last gate of transmit 0 cut off
    base = accepted_count;
    push_ensemble(0);
    wait_accepted(base + 4 * GATES - 1);
    core_reset_pulse(5);
    wait_idle();
    expect_scoreboard(1, 4, 0);
    check_counters_exact(1, 4, 0);

    // Middle of the read of group 1, with the next transmit 1 trailing it
    // Every run of the next transmit 0 is in by then, so all its groups drop.
    base = out_beat_count;
    push_ensemble(0);
    push_ensemble(3);
    wait_out_beats(base + GATES + 64);
    core_reset_pulse(8);
    wait_idle();
    expect_scoreboard(1, 4, 0);

    // Clean ensemble afterwards
    apb_write_register(12'h008, 32'd0);
    push_ensemble(2);
    push_ensemble(4);
    wait_idle();
    check_counters_exact(1, 4, 8);
    read_all_registers();

    // Long core reset with a beat offered across it, so the configuration
    // request toggle is high at the release
    fork
      core_reset_pulse(40);
      begin
        #(10.0 * period_ns);
        push_ensemble(6);
      end
    join
    wait_idle();
    check_counters_exact(0, 0, 4);

    // Reset inside a transmit 1 run, with reads of the previous ensemble in
    // progress
    poller_on = 1;
    push_ensemble(0);
    reset_during_run(1, 40, 61);
    push_ensemble(3);
    push_ensemble(6);
    wait_idle();
    expect_scoreboard(1, 4, 8);
    check_counters_exact(1, 4, 8);

    // Reset inside a transmit 1 run, next ensemble without its group 0,
    // transmit 2 run
    reset_during_run(5, 90, 100);
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g != 0 || t != 2)
          push_run(2, g, t);
    push_ensemble(4);
    push_ensemble(7);
    wait_idle();
    expect_scoreboard(2, 8, 8);
    check_counters_exact(2, 8, 8);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;

    poller_on = 0;

    // Counter not zero before the APB reset
    #(2.0 * (STILL_NS + TAKEOVER_NS));
    push_beat(0, 3, 3, 126);
    push_beat(0, 3, 3, 127);
    push_ensemble(0);
    push_ensemble(3);
    push_ensemble(5);
    #3000.0;
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h after a tag error and a drop, expected 3", value));

    // During a NOISE_FLOOR change, then an access in the first cycle after release
    wait_accepted(1000);
    apb_write_register(12'h008, 32'd30);
    #60.0;
    apb_reset_pulse(12);
    apb_access(0, 12'h004, 32'h0, value);
    if (apb_release_edges != apb_ready_edge() + 1)
      fail($sformatf("first access after APB reset completed %0d pclk edges after release", apb_release_edges));
    read_all_registers();
    #(STILL_NS + TAKEOVER_NS + 300.0);
    apb_read_register(12'h00C, value);
    if (value != 32'h0)
      fail($sformatf("STATUS reads %h after an APB reset, expected 0", value));
    apb_read_register(12'h010, value);
    if (value != 32'h1)
      fail($sformatf("TAG_ERRORS reads %h after an APB reset, expected the core's count 1", value));

    // During reads shortly after a NOISE_FLOOR write, with a write as the first access after release
    wait_accepted(ENSEMBLE_BEATS + 1700);
    apb_write_register(12'h008, 32'd45);
    #20.0;
    apb_reset_pulse(3);
    apb_access(1, 12'h008, 32'd7, value);
    if (apb_release_edges != apb_ready_edge() + 1)
      fail($sformatf("first access after APB reset completed %0d pclk edges after release", apb_release_edges));
    apb_read_register(12'h008, value);

    // With ENABLE cleared the stream stops, and the reset value resumes it
    // within 300 ns of the release
    wait_accepted(2 * ENSEMBLE_BEATS + 600);
    apb_write_register(12'h004, 32'd0);
    #3000.0;
    while (expected.size() != 0)
      @(posedge clk);
    apb_reset_pulse(5);
    if (!offered_valid)
      fail("testbench scenario has no beat waiting at the APB reset");
    accept_deadline = apb_release_time + CONFIG_NS + 8.0 * period_ns;
    read_all_registers();
    wait_idle();
    check_counters_exact(1, 1, 12);

    // A second APB reset with the stream at rest, then fresh traffic
    apb_reset_pulse(2);
    push_ensemble(2);
    push_ensemble(4);
    wait_idle();
    check_counters_exact(1, 1, 20);
  endtask

  task automatic run_tag_errors();
    logic [31:0] value;
    int tag_errors = 0;
    int dropped = 0;
    int groups_read = 0;

    poller_on = 1;

    push_ensemble(0);
    wait_idle();
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);

    // Skipped gate: the tag error clears every mark, so the whole ensemble drops
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == 1 && t == 1) begin
          push_run(2, g, t, 0, 49);
          push_run(2, g, t, 51, 127);
        end else begin
          push_run(2, g, t);
        end
    push_ensemble(4);
    wait_idle();
    tag_errors += 1;
    dropped += 4;
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);

    // Repeated gate
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == 2 && t == 2) begin
          push_run(4, g, t, 0, 77);
          push_run(4, g, t, 77, 127);
        end else begin
          push_run(4, g, t);
        end
    push_ensemble(5);
    wait_idle();
    tag_errors += 1;
    dropped += 4;
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);
    check_counters_exact(tag_errors, dropped, groups_read);

    // STATUS sticky bits and write-one-to-clear
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h, expected 3", value));
    apb_write_register(12'h00C, 32'h0);
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h after writing 0, expected 3", value));
    apb_write_register(12'h00C, 32'h1);
    #(STILL_NS + TAKEOVER_NS + 300.0);
    apb_read_register(12'h00C, value);
    if (value != 32'h2)
      fail($sformatf("STATUS reads %h after clearing bit 0, expected 2", value));
    apb_write_register(12'h00C, 32'hFFFF_FFFE);
    #(STILL_NS + TAKEOVER_NS + 300.0);
    apb_read_register(12'h00C, value);
    if (value != 32'h0)
      fail($sformatf("STATUS reads %h after clearing bit 1, expected 0", value));

    // Cut run: the next run's gate 0 is the tag error and starts unbroken
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == 3 && t == 0)
          push_run(5, g, t, 0, 100);
        else
          push_run(5, g, t);
    push_ensemble(3);
    wait_idle();
    tag_errors += 1;
    dropped += 4;
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);
    check_counters_exact(tag_errors, dropped, groups_read);
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h after a cut run, expected 3", value));

    // Missing transmit
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (!(g == 1 && t == 2))
          push_run(0, g, t);
    push_ensemble(2);
    wait_idle();
    tag_errors += 1;
    dropped += 4;
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);

    // Transmit 1 without transmit 0: group 3 starts afresh after the tag error
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (!(g == 2 && t == 0))
          push_run(3, g, t);
    push_ensemble(5);
    wait_idle();
    tag_errors += 1;
    dropped += 3;
    groups_read += 5;
    expect_scoreboard(tag_errors, dropped, groups_read);

    // Partial ensemble, then a full one out of stream order
    for (int t = 0; t < 2; t++)
      for (int g = 0; g < 4; g++)
        push_run(2, g, t);
    push_ensemble(4);
    wait_idle();
    tag_errors += 1;
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);

    // Stray beats inside a transmit 2 run
    push_beat(1, 0, 2, 126);
    push_beat(1, 0, 2, 127);
    push_ensemble(5);
    wait_idle();
    tag_errors += 2;
    groups_read += 4;
    expect_scoreboard(tag_errors, dropped, groups_read);
    check_counters_exact(tag_errors, dropped, groups_read);

    // Both counters saturate
    poller_on = 0;
    for (int i = 0; i < 65540; i++)
      push_beat(1, i % 4, 3, 127);
    push_ensemble(0);
    wait_idle();
    groups_read += 4;
    expect_scoreboard(65535, 65535, groups_read);
    check_counters_exact(65535, 65535, groups_read);
    apb_write_register(12'h00C, 32'h3);
    #(2.0 * (STILL_NS + TAKEOVER_NS));
    apb_read_register(12'h00C, value);
    if (value != 32'h0)
      fail($sformatf("STATUS reads %h with both counters saturated and still, expected 0", value));
  endtask

  // Cases from the corner-turn protocol models
  task automatic run_protocol();
    int base;
    int stalled;

    poller_on = 1;

    // Cut last transmit, lost transmit 0
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == 0 && t == 3)
          push_run(0, g, t, 0, 99);
        else
          push_run(0, g, t);
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (!(g == 0 && t == 0))
          push_run(5, g, t);
    wait_idle();
    expect_scoreboard(2, 4, 3);
    check_counters_exact(2, 4, 3);

    // Lost last transmit, lost transmit 0
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (!(g == 0 && t == 3))
          push_run(2, g, t);
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (!(g == 0 && t == 0))
          push_run(4, g, t);
    wait_idle();
    expect_scoreboard(4, 8, 6);

    // Cut run before a clean group
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == 0 && t == 0)
          push_run(3, g, t, 0, 126);
        else
          push_run(3, g, t);
    wait_idle();
    expect_scoreboard(5, 9, 9);
    check_counters_exact(5, 9, 9);

    // Completion order with the sink stalled for a whole ensemble
    push_ensemble(0);
    wait_idle();
    sink_hold = 1;
    base = accepted_count;
    push_ensemble(5);
    wait_accepted(base + ENSEMBLE_BEATS);
    #2000.0;
    sink_hold = 0;
    wait_idle();
    expect_scoreboard(5, 9, 17);

    // Stalled sink during the steady-state overlap: writes stop at unread gates
    base = groups_done;
    push_ensemble(1);
    push_ensemble(2);
    wait (groups_done > base);
    sink_hold = 1;
    wait_accepted(accepted_count + 3 * GATES + 1);
    #5000.0;
    stalled = accepted_count;
    #15000.0;
    if (accepted_count != stalled)
      fail($sformatf("%0d beats accepted with the sink stalled and the next transmit 0 on unread gates",
                     accepted_count - stalled));
    if (iq_ready)
      fail("iq_ready high with the next transmit 0 held on unread gates");
    sink_hold = 0;
    wait_idle();
    expect_scoreboard(5, 9, 25);

    // Writes to transmits 0 to 2 of an undecided group while three groups are read
    sink_mode = 1;
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == 3 && t == 3)
          push_run(0, g, t, 0, 100);
        else
          push_run(0, g, t);
    for (int i = 0; i < 2; i++)
      for (int t = 0; t < 3; t++)
        push_run(5, 3, t);
    wait_idle();
    sink_mode = 0;
    expect_scoreboard(11, 9, 28);

    // Reader runs while the writer waits
    push_ensemble(3);
    push_ensemble(4);
    push_ensemble(2);
    wait_idle();
    check_counters_exact(12, 9, 40);
  endtask

  task automatic run_paced_source();
    int order[4] = '{1, 6, 3, 7};
    longint first_cycle;

    source_mode = 2;
    sink_mode = 0;
    poller_on = 1;
    first_cycle = cycle_count;
    foreach (order[i])
      push_ensemble(order[i]);
    wait_idle();
    poller_on = 0;

    $display("FIGURE paced_stall_cycles %0d", offered_stall_cycles);
    $display("paced source: %0d beats in %0d cycles, iq_ready low on %0d cycles with no beat offered",
             accepted_count, last_accept_cycle - first_cycle, idle_ready_low_cycles);
    if (offered_stall_cycles != 0)
      fail($sformatf("paced source held back on %0d cycles, first at %0.3f ns", offered_stall_cycles,
                     first_stall_time));
    check_counters_exact(0, 0, 16);
  endtask

  // Core reset released during group 0, transmit 1, with the source going
  // on at a later gate of that run. The rest of the ensemble follows.
  task automatic reset_during_run(int ensemble, int last_before, int first_after);
    int base = accepted_count + source_queue.size() + int'(offered_valid);
    for (int g = 0; g < 4; g++)
      push_run(ensemble, g, 0);
    push_run(ensemble, 0, 1, 0, last_before);
    wait_accepted(base + 4 * GATES + last_before + 1);
    fork
      core_reset_pulse(6);
      begin
        #(3.0 * period_ns);
        push_run(ensemble, 0, 1, first_after, 127);
        for (int t = 1; t < 4; t++)
          for (int g = 0; g < 4; g++)
            if (t != 1 || g != 0)
              push_run(ensemble, g, t);
      end
    join
  endtask

  task automatic push_ensemble_losing(int ensemble, int group, int tx, int gate);
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g == group && t == tx) begin
          push_run(ensemble, g, t, 0, gate - 1);
          push_run(ensemble, g, t, gate + 1, 127);
        end else begin
          push_run(ensemble, g, t);
        end
  endtask

  task automatic run_unread_tag_error();
    int base;

    poller_on = 1;

    // Group 1 at the head of the read queue and held by the sink
    // The stream starts at group 1 after the core reset, so group 0 drops.
    sink_hold = 1;
    base = accepted_count;
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 4; g++)
        if (g != 0 || t != 0)
          push_run(3, g, t);
    push_ensemble_losing(5, 1, 0, 1);
    push_ensemble(0);
    wait_accepted(base + 15 * GATES + GATES + 2);
    expect_scoreboard(1, 1, 3);
    #5000.0;
    if (expected.size() != 3 || expected[0].group != 1 || expected[0].ensemble != 3 || out_gate != 0)
      fail("testbench scenario does not hold group 1 unread at the head of the read queue");

    // No complete group owns the words of the next transmit 0, so every one
    // of its beats and gate 0 of the transmit 1 run after it must be in.
    if (accepted_count < base + 19 * GATES)
      fail($sformatf("stream held at beat %0d of the next ensemble with only group 1 unread",
                     accepted_count - base - 15 * GATES));
    sink_hold = 0;
    wait_idle();
    expect_scoreboard(1, 3, 9);
    check_counters_exact(1, 3, 9);

    // Group 1 queued behind group 0, whose read the sink holds
    // The tag error can only arrive once the next ensemble's transmit 0 has
    // passed the read of group 0, so it meets group 0 still leaving.
    sink_hold = 1;
    base = accepted_count;
    push_ensemble(6);
    push_ensemble_losing(7, 1, 0, 1);
    push_ensemble(2);
    wait_accepted(base + ENSEMBLE_BEATS);
    #5000.0;
    if (expected.size() != 4 || expected[0].group != 0 || out_gate != 0 || !iq_valid || iq_ready)
      fail("testbench scenario does not hold the next transmit 0 behind an unread group 0");
    sink_hold = 0;
    wait_accepted(base + ENSEMBLE_BEATS + GATES + 2);
    if (expected.size() < 2 || expected[0].group != 0 || expected[1].group != 1 || expected[1].ensemble != 6)
      fail("testbench scenario: the tag error does not meet group 1 queued behind group 0");
    wait_idle();
    expect_scoreboard(2, 5, 19);
    check_counters_exact(2, 5, 19);
  endtask

  // Ensembles with no transmit 0 beat between them

  task automatic push_transmits(int ensemble, int first_tx);
    for (int t = first_tx; t < 4; t++)
      for (int g = 0; g < 4; g++)
        push_run(ensemble, g, t);
  endtask

  // Holds the sink for 2,000 cycles, then checks where the source waits.
  // The FIFO fills with 16 estimates, so the owner's gates up to 16 past the
  // last estimate out are read and free their words.
  task automatic expect_source_wait(int ensemble, int group, int tx, int least_gate);
    string state;
    sink_hold = 1;
    repeat (2000) @(posedge clk);
    state = offered_valid && !iq_ready ? "waits" : "does not wait";
    if (!offered_valid || iq_ready || int'(offered.ensemble) != ensemble
        || int'(offered.group) != group || int'(offered.tx) != tx || int'(offered.gate) < least_gate)
      fail($sformatf("sink held: source %s at (%0d, %0d, %0d) of ensemble %0d, expected a wait in run (%0d, %0d) of ensemble %0d at gate %0d or later",
                     state, offered.group, offered.tx, offered.gate, offered.ensemble, group, tx, ensemble, least_gate));
    else
      $display("sink held: source waits at (%0d, %0d, %0d) of ensemble %0d with %0d estimates out",
               offered.group, offered.tx, offered.gate, offered.ensemble, out_beat_count);
    sink_hold = 0;
  endtask

  task automatic run_lost_transmit_0();
    logic [31:0] value;
    int out_base;
    int done_base;

    poller_on = 1;
    out_base = out_beat_count;
    done_base = groups_done;

    // Ensemble 5 has no transmit 0 runs, so its transmit 1 follows transmit 3
    // of ensemble 0 as a tag error, the layout stays the first one, and every
    // one of its groups drops. Ensemble 2 then flips to the second layout,
    // ensemble 3 keeps it in the same way, and ensemble 7 flips back.
    push_ensemble(0);
    push_transmits(5, 1);
    push_ensemble(2);
    push_transmits(3, 1);
    push_ensemble(7);

    // First layout kept
    // Beat (g, t, k) of ensemble 5 takes the word of run (g, t) of ensemble
    // 0, so it waits for group g. A wait for group t, or a layout flip at
    // transmit 1, stops the source in run (0, 1) while group 1 is unread.
    sink_hold = 1;
    wait (groups_done >= done_base + 1);
    expect_source_wait(5, 0, 1, 16);
    wait_out_beats(out_base + GATES + 32);
    expect_source_wait(5, 1, 1, 48);

    // Second layout kept
    // Group g of ensemble 2 owns the words of runs (t, g) of the first
    // layout, which is where beat (g, t, k) of ensemble 3 goes.
    wait (groups_done >= done_base + 5);
    expect_scoreboard(1, 4, 5);
    expect_source_wait(3, 0, 1, 16);
    wait_out_beats(out_base + ENSEMBLE_ESTIMATES + GATES + 32);
    expect_source_wait(3, 1, 1, 48);

    wait_idle();
    expect_scoreboard(2, 8, 12);
    check_counters_exact(2, 8, 12);
    apb_read_register(12'h00C, value);
    if (value != 32'h3)
      fail($sformatf("STATUS reads %h after two lost transmit 0 ensembles, expected 3", value));
  endtask

  task automatic run_config();
    logic [31:0] value;
    int base;

    poller_on = 0;
    push_ensemble(0);
    push_ensemble(5);
    push_ensemble(2);

    // NOISE_FLOOR changes during reads
    wait_accepted(1700);
    apb_write_register(12'h008, 32'd100);
    #3000.0;
    apb_write_register(12'h008, 32'd150);
    #2500.0;
    apb_write_register(12'h008, 32'd255);
    #2000.0;
    apb_write_register(12'h008, 32'd1);
    #1500.0;
    apb_write_register(12'h008, 32'd183);
    #1200.0;
    apb_write_register(12'h008, 32'd60);

    // NOISE_FLOOR values that stand for one write only
    // The next write follows three pclk cycles later, and a handshake crosses
    // to the core and back through synchronizers in at least that time, so no
    // two handshakes deliver the passing value and it never reaches a beat.
    #1500.0;
    for (int i = 0; i < 12; i++) begin
      floor_passing = 1;
      apb_write_register(12'h008, 32'd255);
      floor_passing = 0;
      apb_write_register(12'h008, 32'd60);
      #(200.0 + 20.0 * i + random_below(20));
    end

    // ENABLE cleared while groups are read, then set again mid-run
    wait_accepted(2 * ENSEMBLE_BEATS + 300);
    apb_write_register(12'h004, 32'hFFFF_FFFE);
    apb_read_register(12'h004, value);
    while (expected.size() != 0)
      @(posedge clk);
    #3000.0;
    base = accepted_count;
    apb_write_register(12'h004, 32'h1);
    accept_deadline = $realtime + CONFIG_NS + 8.0 * period_ns;
    wait_idle();
    if (accepted_count == base)
      fail("no beat accepted after CTRL.ENABLE was set again");
    check_counters_exact(0, 0, 12);

    // Core reset with ENABLE cleared: no beat is accepted until it is set
    apb_write_register(12'h008, 32'd0);
    apb_write_register(12'h004, 32'h0);
    #1000.0;
    push_ensemble(4);
    core_reset_pulse(3);
    #4000.0;
    apb_write_register(12'h004, 32'h1);
    push_ensemble(3);
    wait_idle();
    check_counters_exact(0, 0, 8);

    // CTRL.ENABLE cleared and set again with no group unread
    // We spread the writes over the phases of the configuration handshake,
    // because a take-over that is late at only some phases passes one write.
    enable_toggling = 1;
    for (int i = 0; i < ENABLE_TOGGLES; i++) begin
      repeat (random_below(8)) @(posedge pclk);
      apb_write_register(12'h004, 32'h0);
      #(ENABLE_BOUND * period_ns + 100.0 + random_below(400));
      enable_watch = 0;
      repeat (random_below(8)) @(posedge pclk);
      apb_write_register(12'h004, 32'h1);
      wait (!enable_watch);
      #(random_below(300));
    end
    enable_toggling = 0;
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] unmapped [13] = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200,
                                12'h400, 12'h404, 12'h808, 12'h80C, 12'hFFC, 12'h01F, 12'hC04};

    poller_on = 0;

    // Reset values
    read_all_registers();
    for (int i = 0; i <= 6; i++) begin
      apb_read_register(12'(4 * i), value);
      if (i != 0 && value != (i == 1 ? 32'h1 : 32'h0))
        fail($sformatf("register %h reads %h after reset", 4 * i, value));
    end

    // Read and write
    apb_write_register(12'h004, 32'h0);
    apb_read_register(12'h004, value);
    apb_write_register(12'h004, 32'hFFFF_FFFF);
    apb_read_register(12'h004, value);
    for (int b = 0; b < 8; b++) begin
      apb_write_register(12'h008, 32'h1 << b);
      apb_read_register(12'h008, value);
    end
    apb_write_register(12'h008, 32'hFFFF_FF5A);
    apb_read_register(12'h008, value);
    apb_write_register(12'h008, 32'hA5);
    apb_read_register(12'h008, value);

    // Read-only registers ignore writes
    apb_write_register(12'h000, 32'h0);
    apb_write_register(12'h010, 32'hFFFF);
    apb_write_register(12'h014, 32'h1234);
    apb_write_register(12'h018, 32'hFFFF_FFFF);
    apb_write_register(12'h00C, 32'hFFFF_FFFF);
    read_all_registers();

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_write_register(unmapped[i], 32'h0);
      apb_read_register(unmapped[i], value);
    end
    apb_write_register(12'h808, 32'hFF);
    apb_write_register(12'h404, 32'h0);
    read_all_registers();

    // Byte offsets within a word are ignored
    apb_read_register(12'h001, value);
    apb_read_register(12'h002, value);
    apb_read_register(12'h003, value);
    apb_write_register(12'h00A, 32'h33);
    apb_read_register(12'h00B, value);
    apb_write_register(12'h005, 32'h1);
    apb_read_register(12'h007, value);
    apb_read_register(12'h019, value);

    // Traffic with full-scale and edge data under a floor
    push_ensemble(2);
    push_ensemble(4);
    wait_idle();
    apb_write_register(12'h008, 32'h0);
    push_ensemble(1);
    push_ensemble(3);
    push_ensemble(6);
    wait_idle();
    check_counters_exact(0, 0, 20);
    read_all_registers();

    // In test mode both resets act straight from their pins
    apb_write_register(12'h008, 32'h55);
    apb_write_register(12'h004, 32'h0);
    test_mode = 1'b1;
    #100.0;
    apb_reset_pulse(3);
    read_all_registers();
    core_reset_pulse(4);
    push_ensemble(4);
    wait_idle();
    test_mode = 1'b0;
    #100.0;
    push_ensemble(0);
    wait_idle();
    check_counters_exact(0, 0, 8);
    read_all_registers();
  endtask

  // Main sequence

  initial begin : main
    string test;
    real limit_ns;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (prng_state == 0)
      prng_state = 1;

    limit_ns = test == "tag_errors" ? 3.0e6 : 1.5e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test, limit_ns));
        $finish;
      end
    join_none
    fork
      poll_registers();
    join_none

    load_tables();
    start_run();
    $display("run %s seed %0d, %0d lanes, core period %0.3f ns", test, seed, lanes, period_ns);

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "tag_errors": run_tag_errors();
      "config": run_config();
      "registers": run_registers();
      "protocol": run_protocol();
      "paced_source": run_paced_source();
      "unread_tag_error": run_unread_tag_error();
      "lost_transmit_0": run_lost_transmit_0();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
