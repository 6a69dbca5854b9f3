// Top-level testbench of wpc

`timescale 1ns / 1ps

module wpc_tb;

  import wpc_model::*;
  import wpc_bench_pkg::*;

  localparam int LOOP_RING = 256;

  typedef enum int {
    FMT_IDLE,
    FMT_ZEROS,
    FMT_RANDOM,
    FMT_RLL,
    FMT_ONES,
    FMT_SPACED,
    FMT_BLOCKS
  } format_mode_t;

  typedef enum int {
    RB_IDLE,
    RB_QUIET,
    RB_BURSTS,
    RB_ISOLATED,
    RB_DENSE,
    RB_LOOPBACK
  } readback_mode_t;

  // Ports
  logic clk_wr;
  logic rst_wr_n;
  logic [MAX-1:0] fmt_data;
  logic fmt_valid;
  wire [16*MAX-1:0] drv_data;
  wire drv_valid;
  logic clk_rww;
  logic rst_rww_n;
  logic rb_lol;
  logic [8*MAX-1:0] rb_sample;
  logic [MAX-1:0] rb_bit;
  logic rb_valid;
  logic clk_cfg;
  logic rst_cfg_n;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic clk_scan;
  logic scan_en;
  logic scan_mode;
  logic scan_trigger;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Design under test; the track buses are sized for the largest track count
  /* verilator lint_off WIDTHTRUNC */
  /* verilator lint_off WIDTHEXPAND */
  wpc dut (
    .clk_wr(clk_wr),
    .rst_wr_n(rst_wr_n),
    .fmt_data(fmt_data),
    .fmt_valid(fmt_valid),
    .drv_data(drv_data),
    .drv_valid(drv_valid),
    .clk_rww(clk_rww),
    .rst_rww_n(rst_rww_n),
    .rb_lol(rb_lol),
    .rb_sample(rb_sample),
    .rb_bit(rb_bit),
    .rb_valid(rb_valid),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .clk_scan(clk_scan),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_trigger(scan_trigger),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  /* verilator lint_on WIDTHEXPAND */
  /* verilator lint_on WIDTHTRUNC */

  // Run settings
  string test_name;
  int seed;
  real period_wr;
  real period_rww;
  real phase_rww;
  real watchdog_us;
  bit clocks_on;
  bit wr_run;
  bit rww_run;
  bit started = 1'b0;

  // Model state and checks
  wpc_scoreboard board;

  // Reset synchronizer of each domain, as the specification draws it
  typedef struct {
    bit stage1;
    bit stage2;
    bit stage3;
    bit known1;
    bit known2;
    bit known3;
  } reset_sync_t;

  reset_sync_t wr_sync;
  reset_sync_t cfg_sync;
  reset_sync_t rww_sync;
  bit wr_cleared;
  bit cfg_cleared;
  bit rww_cleared;

  function automatic void reset_sync_edge(ref reset_sync_t sync, input bit port, input bit cleared);
    bit first;
    bit second;
    bit first_known;
    bit second_known;
    first = sync.stage1;
    second = sync.stage2;
    first_known = sync.known1;
    second_known = sync.known2;

    // A falling port clears the first two stages at once, and a port found low clears them at the edge.
    if (cleared) begin
      first = 0;
      second = 0;
      first_known = 1;
      second_known = 1;
    end
    sync.stage3 = second;
    sync.known3 = second_known;
    sync.stage2 = port ? first : 1'b0;
    sync.known2 = port ? first_known : 1'b1;
    sync.stage1 = port;
    sync.known1 = 1;
  endfunction

  // Domain reset after the latest edge; unknown counts as in reset
  function automatic bit domain_in_reset(reset_sync_t sync);
    return !(sync.known3 && sync.stage3);
  endfunction

  function automatic bit domain_known_in_reset(reset_sync_t sync);
    return sync.known3 && !sync.stage3;
  endfunction

  always @(negedge rst_wr_n) wr_cleared = 1;
  always @(negedge rst_cfg_n) cfg_cleared = 1;
  always @(negedge rst_rww_n) rww_cleared = 1;

  // Cycle counters and reset history
  longint wr_cycle;
  longint cfg_cycle;
  longint rww_cycle;
  longint wr_reset_change_cycle;
  longint wr_release_cycle;
  longint rww_reset_change_cycle;
  longint lol_change_cycle;

  // Format traffic; a block of the closed-loop case is a transition pair 1001 or a single transition
  format_mode_t format_mode;
  int format_gap_percent;
  int format_spacing;
  bit format_gap_ones;
  int rll_run[MAX];
  int block_position[MAX];
  bit block_pair[MAX];
  logic [MAX-1:0] format_script_bits[$];
  bit format_script_valid[$];

  // Read-back traffic
  readback_mode_t readback_mode;
  bit readback_track_on[MAX];
  bit readback_level[MAX];
  int readback_countdown[MAX];
  int readback_burst_left[MAX];
  int readback_spacing;
  int readback_gap_min;
  int readback_gap_max;
  int readback_amplitude;
  int readback_noise;
  int readback_offset;
  readback_record readback_script[$];
  readback_record readback_after_reset[$];

  // Closed loop through the driver
  bit loopback_on;
  bit loop_transition[MAX][LOOP_RING];
  bit loop_level[MAX][LOOP_RING];
  int loop_shift[MAX][LOOP_RING];
  longint loop_newest;
  longint loop_next;
  int planted_error[ENTRIES];

  // Loss of lock at the port, per clk_rww cycle
  bit lol_history[64];

  // At-speed capture state
  bit capture_on;
  longint capture_cell;
  real rww_edge_time;
  real rww_edge_before;

  // Latest clk_wr and clk_cfg edges, for resets timed against them
  real wr_edge_time;
  real wr_edge_before;
  real cfg_edge_time;

  // Host transactions
  axi_transaction write_queue[$];
  axi_transaction read_queue[$];
  axi_transaction write_active;
  axi_transaction read_active;
  bit write_in_address;
  bit read_in_address;
  bit sample_awready;
  bit sample_wready;
  bit sample_bvalid;
  logic [1:0] sample_bresp;
  bit sample_arready;
  bit sample_rvalid;
  logic [1:0] sample_rresp;
  logic [31:0] sample_rdata;
  bit cfg_reset_at_edge;
  bit cfg_reset_known_at_edge;
  bit cfg_reset_before_edge;
  bit cfg_defined;
  longint cfg_release_cycle;
  bit ignore_responses;
  bit random_ready;
  bit random_valid;
  int address_countdown;
  int data_countdown;
  string grant_log;
  bit hammer_on;
  bit hammer_running;
  bit hold_read_response;

  // Settings from the plusargs
  task automatic read_settings();
    real phase;
    process this_process;
    test_name = "workload";
    seed = 1;
    period_wr = 12.121;
    period_rww = 12.004;
    watchdog_us = 1500.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_wr));
    this_process = process::self();
    this_process.srandom(seed);
    phase = 0.37 + seed * 2.713;
    phase_rww = phase - 12.0 * $floor(phase / 12.0);
    void'($value$plusargs("rww_phase_ns=%f", phase_rww));
  endtask

  // Wait tasks; the test thread acts 2 ns after a clk_wr edge
  task automatic wr_wait(int cycles);
    repeat (cycles) @(posedge clk_wr);
    #2;
  endtask

  task automatic rww_wait(int cycles);
    longint target;
    target = rww_cycle + cycles;
    while (rww_cycle < target)
      wr_wait(1);
  endtask

  // Wait on clk_rww alone, for times when clk_wr is stopped
  task automatic rww_edges(int cycles);
    repeat (cycles) @(posedge clk_rww);
    #2;
  endtask

  function automatic logic [15:0] drive_of(int t);
    return drv_data[16*t +: 16];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Write path

  // Next format bits of every track
  function automatic void next_format(output logic [MAX-1:0] bits, output bit valid);
    bits = 0;
    valid = 1;
    if (format_script_bits.size() > 0) begin
      bits = format_script_bits.pop_front();
      valid = format_script_valid.pop_front();
      return;
    end
    case (format_mode)
      FMT_IDLE: begin
        valid = 0;
        bits = MAX'($urandom());
      end
      FMT_RANDOM:
        bits = MAX'($urandom());
      FMT_ZEROS:
        bits = 0;
      FMT_ONES:
        bits = '1;
      FMT_SPACED:
        for (int t = 0; t < MAX; t++) begin
          if (rll_run[t] <= 0) begin
            bits[t] = 1;
            rll_run[t] = format_spacing - 1;
          end
          else begin
            rll_run[t]--;
          end
        end
      FMT_RLL:
        for (int t = 0; t < MAX; t++) begin
          if (rll_run[t] <= 0) begin
            bits[t] = 1;
            rll_run[t] = $urandom_range(7, 2);
          end
          else begin
            rll_run[t]--;
          end
        end
      FMT_BLOCKS:
        for (int t = 0; t < MAX; t++) begin
          if (block_position[t] == 0)
            block_pair[t] = $urandom_range(2, 0) != 0;
          bits[t] = block_position[t] == 0 || (block_pair[t] && block_position[t] == 3);
          block_position[t] = (block_position[t] + 1) % 16;
        end
      default:
        ;
    endcase

    // Insert a gap; its bits are held at 1 when asked, and must enter as 0
    if (format_mode != FMT_IDLE && format_gap_percent > 0 && $urandom_range(99, 0) < format_gap_percent) begin
      valid = 0;
      if (format_gap_ones)
        bits = '1;
    end
  endfunction

  // clk_wr domain: reset model, drive check, format traffic
  always @(posedge clk_wr) begin
    logic [MAX-1:0] bits;
    bit valid;
    bit in_reset;
    bit was_in_reset;
    int slot;
    #1;
    wr_cycle++;
    board.wr_cycle = wr_cycle;
    wr_edge_before = wr_edge_time;
    wr_edge_time = $realtime - 1.0;
    was_in_reset = domain_in_reset(wr_sync);
    reset_sync_edge(wr_sync, rst_wr_n, wr_cleared);
    wr_cleared = 0;
    in_reset = domain_in_reset(wr_sync);
    slot = int'(wr_cycle % 64);
    board.wr_reset_history[slot] = in_reset;
    board.wr_reset_known[slot] = wr_sync.known3;
    if (in_reset != was_in_reset)
      wr_reset_change_cycle = wr_cycle;
    // A sweep starts in the first cycle after a clk_wr reset ends, and the FIFOs flush
    if (was_in_reset && !in_reset) begin
      wr_release_cycle = wr_cycle;
      board.sweep_begin(wr_cycle);
      board.flush_end_cycle = rww_cycle + FLUSH_BOUND;
    end
    if (!was_in_reset && in_reset && wr_sync.known3)
      board.wr_reset_started();

    // In capture the capture run drives the formatter and checks the drive port itself
    if (!capture_on) begin
      board.check_drive(wr_cycle, drv_data, drv_valid);
      next_format(bits, valid);
      fmt_data = bits;
      fmt_valid = valid;
      board.write_path.enter(wr_cycle, bits, valid, in_reset);
      for (int t = 0; t < MAX; t++)
        if (board.probe_on && bits[t] && valid && !in_reset)
          board.probe_sent[t] = wr_cycle;
      if (board.probe_on && !valid && !in_reset)
        board.probe_invalid_sent = wr_cycle;
      if (loopback_on)
        loopback_push(wr_cycle - LATENCY);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Closed loop: the written cells come back as read-back samples

  function automatic void loopback_push(longint cell_number);
    logic [15:0] word;
    bit transition;
    bit previous;
    int slot;
    if (!board.write_path.judged(cell_number))
      return;
    slot = int'(cell_number % LOOP_RING);
    for (int t = 0; t < board.tracks; t++) begin
      word = drive_of(t);
      transition = word[15:8] != NO_TRANSITION_SHIFT;
      previous = loop_level[t][int'((cell_number - 1) % LOOP_RING)];
      loop_transition[t][slot] = transition;
      loop_level[t][slot] = transition ? !previous : word[0];
      loop_shift[t][slot] = signed_field(word >> 8, 8);
    end
    loop_newest = cell_number;
  endfunction

  function automatic void loopback_start();
    longint cell_number;
    cell_number = wr_cycle - LATENCY;
    for (int t = 0; t < MAX; t++)
      for (int i = 0; i < LOOP_RING; i++) begin
        loop_transition[t][i] = 0;
        loop_level[t][i] = (t < board.tracks) ? board.write_path.level(cell_number, t) : 1'b0;
        loop_shift[t][i] = 0;
      end
    loop_newest = cell_number;
    loop_next = cell_number + 8;
    loopback_on = 1;
  endfunction

  function automatic bit loop_lvl(int t, longint cell_number);
    return loop_level[t][int'(cell_number % LOOP_RING)];
  endfunction

  function automatic bit loop_dif(int t, longint cell_number);
    return loop_lvl(t, cell_number) ^ loop_lvl(t, cell_number - 1);
  endfunction

  // Lateness of the written transition at a cell: its planted error plus its shift
  function automatic int loop_lateness(int t, longint cell_number);
    logic [7:0] pattern;
    pattern = pattern_index(loop_lvl(t, cell_number),
                            {loop_dif(t, cell_number - 4), loop_dif(t, cell_number - 3), loop_dif(t, cell_number - 2), loop_dif(t, cell_number - 1)},
                            {loop_dif(t, cell_number + 1), loop_dif(t, cell_number + 2), loop_dif(t, cell_number + 3)});
    return planted_error[pattern] + loop_shift[t][int'(cell_number % LOOP_RING)];
  endfunction

  // A late edge at cell k pulls samples k-1 and k toward the old level
  function automatic void next_loopback(output bit valid, output logic [MAX-1:0] levels,
                                        output logic [8*MAX-1:0] samples);
    longint cell_number;
    int value;
    bit level;
    valid = loop_next + 4 <= loop_newest;
    cell_number = loop_next;
    levels = 0;
    samples = 0;
    for (int t = 0; t < MAX; t++) begin
      level = (t < board.tracks && valid) ? loop_lvl(t, cell_number) : readback_level[t];
      value = level ? readback_amplitude : -readback_amplitude;
      if (t < board.tracks && valid) begin
        if (loop_transition[t][int'(cell_number % LOOP_RING)])
          value = value - (level ? 1 : -1) * loop_lateness(t, cell_number);
        if (loop_transition[t][int'((cell_number + 1) % LOOP_RING)])
          value = value - (loop_lvl(t, cell_number + 1) ? 1 : -1) * loop_lateness(t, cell_number + 1);
      end
      levels[t] = level;
      readback_level[t] = level;
      samples[8*t +: 8] = 8'(saturate(value, -128, 127));
    end
    if (valid)
      loop_next++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Read-back path

  function automatic int noise();
    if (readback_noise == 0)
      return 0;
    return int'($urandom_range(2 * readback_noise, 0)) - readback_noise;
  endfunction

  function automatic int level_sample(bit level);
    return saturate((level ? readback_amplitude : -readback_amplitude) + readback_offset + noise(), -128, 127);
  endfunction

  // Next read-back sample of every track
  function automatic void next_readback(output bit valid, output logic [MAX-1:0] levels,
                                        output logic [8*MAX-1:0] samples);
    readback_record record;
    bit transition;
    valid = 1;
    levels = 0;
    samples = 0;
    rb_lol = 0;
    if (readback_script.size() > 0) begin
      record = readback_script.pop_front();
      valid = record.valid;
      levels = record.level;
      samples = record.sample;
      rb_lol = record.lol;
      for (int t = 0; t < MAX; t++)
        readback_level[t] = levels[t];
      return;
    end
    if (readback_mode == RB_LOOPBACK) begin
      next_loopback(valid, levels, samples);
      return;
    end
    for (int t = 0; t < MAX; t++) begin
      transition = 0;
      if (readback_track_on[t]) begin
        case (readback_mode)
          RB_BURSTS:
            if (readback_countdown[t] > 0) begin
              readback_countdown[t]--;
            end
            else if (readback_burst_left[t] > 0) begin
              transition = 1;
              readback_burst_left[t]--;
              if (readback_burst_left[t] > 0)
                readback_countdown[t] = $urandom_range(readback_gap_max, readback_gap_min) - 1;
              else
                readback_countdown[t] = $urandom_range(60, 40);
            end
            else begin
              readback_burst_left[t] = $urandom_range(4, 2);
            end
          RB_ISOLATED:
            if (readback_countdown[t] > 0) begin
              readback_countdown[t]--;
            end
            else begin
              transition = 1;
              readback_countdown[t] = readback_spacing - 1;
            end
          RB_DENSE:
            transition = 1;
          default:
            ;
        endcase
      end
      if (transition)
        readback_level[t] = !readback_level[t];
      levels[t] = readback_level[t];
      samples[8*t +: 8] = 8'(level_sample(readback_level[t]));
    end
    valid = readback_mode != RB_IDLE;
  endfunction

  // Loss of lock acts after its synchronizer: certain after four samples, open before
  function automatic void lock_state(output bit invalid, output bit uncertain);
    int high;
    high = 0;
    for (int i = 0; i < 5; i++)
      if (lol_history[int'((rww_cycle - i) % 64)])
        high++;
    invalid = high == 5;
    uncertain = high > 0 && high < 5;
  endfunction

  // clk_rww domain: reset model, loss of lock, read-back traffic, measurement model
  always @(posedge clk_rww) begin
    bit valid;
    logic [MAX-1:0] levels;
    logic [8*MAX-1:0] samples;
    bit in_reset;
    bit was_in_reset;
    bit lol_invalid;
    bit lol_uncertain;
    bit effective;
    bit uncertain;
    #1;
    rww_cycle++;
    board.rww_cycle = rww_cycle;
    was_in_reset = domain_in_reset(rww_sync);
    reset_sync_edge(rww_sync, rst_rww_n, rww_cleared);
    rww_cleared = 0;
    in_reset = domain_in_reset(rww_sync);
    if (in_reset != was_in_reset)
      rww_reset_change_cycle = wr_cycle;
    if (was_in_reset && !in_reset) begin
      board.readback_settle_cycle = rww_cycle + CONFIG_SETTLE;
      board.flush_end_cycle = rww_cycle + FLUSH_BOUND;
      while (readback_after_reset.size() > 0)
        readback_script.push_back(readback_after_reset.pop_front());
    end
    rww_edge_before = rww_edge_time;
    rww_edge_time = $realtime - 1.0;
    if (!capture_on) begin
      next_readback(valid, levels, samples);
      if (lol_history[int'((rww_cycle - 1) % 64)] != rb_lol)
        lol_change_cycle = wr_cycle;
      lol_history[int'(rww_cycle % 64)] = rb_lol;
      rb_valid = valid;
      rb_bit = levels;
      rb_sample = samples;
      lock_state(lol_invalid, lol_uncertain);
      effective = valid && !in_reset && !lol_invalid && !lol_uncertain;
      uncertain = valid && !in_reset && lol_uncertain;
      model_readback(levels, samples, effective, uncertain);
    end
  end

  // One sample of every track through the measurement model
  function automatic void model_readback(logic [MAX-1:0] levels, logic [8*MAX-1:0] samples, bit effective,
                                         bit uncertain);
    measurement_t result;
    for (int t = 0; t < board.tracks; t++) begin
      result = board.measure_of[t].sample(samples[8*t +: 8], levels[t], effective, uncertain,
                                          board.regs.gain_value(t), board.regs.clamp_value());
      if (result.uncertain)
        board.fail($sformatf("bench: track %0d transition of sample %0d has an open outcome", t, rww_cycle - 3));
      if (result.written)
        board.handle_measurement(t, result.pattern, result.error);
      else if (result.transition && !result.uncertain)
        board.unmeasured[t][result.pattern] = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Host: AXI4-Lite master

  function automatic bit transaction_accepted(axi_transaction transaction);
    if (transaction == null)
      return 0;
    return transaction.accepted;
  endfunction

  function automatic bit transaction_answered(axi_transaction transaction);
    if (transaction == null)
      return 0;
    return transaction.first_response_cycle != 0;
  endfunction

  function automatic bit transaction_late(axi_transaction transaction);
    if (transaction == null)
      return 0;
    return cfg_cycle - transaction.issue_cycle > TRANSACTION_TIMEOUT;
  endfunction

  // Handshakes at this edge, from the outputs sampled just before it
  function automatic void axi_edge();
    // Judge nothing that was sampled before the clk_cfg reset acted
    if (!cfg_defined && !cfg_reset_known_at_edge)
      return;
    if (ignore_responses) begin
      if (cfg_reset_known_at_edge)
        ignore_responses = 0;
      return;
    end
    if (cfg_defined && cfg_reset_known_at_edge && (sample_awready || sample_wready || sample_arready))
      board.fail("AXI ready high while clk_cfg is in reset");

    // Check both readies, raised together and only with both valids
    if (cfg_defined && sample_awready != sample_wready)
      board.fail($sformatf("s_axi_awready %b and s_axi_wready %b differ", sample_awready, sample_wready));
    if (cfg_defined && (sample_awready || sample_wready) && !(s_axi_awvalid && s_axi_wvalid))
      board.fail($sformatf("write ready with s_axi_awvalid %b and s_axi_wvalid %b", s_axi_awvalid, s_axi_wvalid));
    if (write_in_address && s_axi_awvalid && s_axi_wvalid) begin
      if (sample_awready && sample_wready) begin
        write_in_address = 0;
        write_active.accepted = 1;
        write_active.accept_cycle = cfg_cycle;
        write_active.accept_wr_cycle = wr_cycle;
        grant_log = {grant_log, read_in_address ? "W" : "w"};
        board.note_track_access(write_active);
      end
    end

    // Write response, held until taken
    if (sample_bvalid) begin
      if (!transaction_accepted(write_active)) begin
        board.fail("s_axi_bvalid without a write in flight");
      end
      else begin
        if (write_active.first_response_cycle == 0) begin
          write_active.first_response_cycle = cfg_cycle;
          write_active.first_response_wr_cycle = wr_cycle;
        end
        else if (sample_bresp !== write_active.response)
          board.fail("s_axi_bresp changed while waiting for s_axi_bready");
        write_active.response = sample_bresp;
        if (s_axi_bready) begin
          write_active.response_cycle = cfg_cycle;
          write_active.response_wr_cycle = wr_cycle;
          write_active.done = 1;
          board.check_latency(write_active);
          write_active = null;
        end
      end
    end
    else if (transaction_answered(write_active)) begin
      board.fail("s_axi_bvalid dropped before s_axi_bready");
    end

    // Read address
    if (read_in_address && sample_arready) begin
      read_in_address = 0;
      read_active.accepted = 1;
      read_active.accept_cycle = cfg_cycle;
      read_active.accept_wr_cycle = wr_cycle;
      grant_log = {grant_log, write_in_address ? "R" : "r"};
      board.note_track_access(read_active);
    end

    // Read data, held until taken
    if (sample_rvalid) begin
      if (!transaction_accepted(read_active)) begin
        board.fail("s_axi_rvalid without a read in flight");
      end
      else begin
        if (read_active.first_response_cycle == 0) begin
          read_active.first_response_cycle = cfg_cycle;
          read_active.first_response_wr_cycle = wr_cycle;
        end
        else if (sample_rresp !== read_active.response || sample_rdata !== read_active.read_data)
          board.fail("s_axi_rdata or s_axi_rresp changed while waiting for s_axi_rready");
        read_active.response = sample_rresp;
        read_active.read_data = sample_rdata;
        if (s_axi_rready) begin
          read_active.response_cycle = cfg_cycle;
          read_active.response_wr_cycle = wr_cycle;
          read_active.done = 1;
          board.check_latency(read_active);
          read_active = null;
        end
      end
    end
    else if (transaction_answered(read_active)) begin
      board.fail("s_axi_rvalid dropped before s_axi_rready");
    end

    // Every access completes
    if (transaction_late(write_active)) begin
      board.fail($sformatf("write of %h never completed", write_active.address));
      write_active.aborted = 1;
      write_active.done = 1;
      write_active = null;
      write_in_address = 0;
    end
    if (transaction_late(read_active)) begin
      board.fail($sformatf("read of %h never completed", read_active.address));
      read_active.aborted = 1;
      read_active.done = 1;
      read_active = null;
      read_in_address = 0;
    end
  endfunction

  // Inputs for the next edge
  function automatic void axi_drive();
    if (write_active == null && write_queue.size() > 0) begin
      write_active = write_queue.pop_front();
      write_active.issue_cycle = cfg_cycle;
      if (random_valid) begin
        write_active.address_delay = $urandom_range(3, 0);
        write_active.data_delay = $urandom_range(3, 0);
      end
      address_countdown = write_active.address_delay;
      data_countdown = write_active.data_delay;
      write_in_address = 1;
    end
    if (read_active == null && read_queue.size() > 0) begin
      read_active = read_queue.pop_front();
      read_active.issue_cycle = cfg_cycle;
      read_in_address = 1;
    end

    // Present address and data in either order
    s_axi_awvalid = write_in_address && address_countdown == 0;
    s_axi_wvalid = write_in_address && data_countdown == 0;
    if (address_countdown > 0)
      address_countdown--;
    if (data_countdown > 0)
      data_countdown--;
    s_axi_awaddr = s_axi_awvalid ? write_active.address : 16'($urandom());
    s_axi_wdata = s_axi_wvalid ? write_active.data : $urandom();
    s_axi_wstrb = s_axi_wvalid ? write_active.strobe : 4'($urandom());
    s_axi_arvalid = read_in_address;
    s_axi_araddr = read_in_address ? read_active.address : 16'($urandom());
    s_axi_bready = random_ready ? 1'($urandom()) : 1'b1;
    if (hold_read_response)
      s_axi_rready = 1'b0;
    else
      s_axi_rready = random_ready ? 1'($urandom()) : 1'b1;
  endfunction

  // The master is reset with its clk_cfg domain: transactions in flight are dropped
  function automatic void axi_abort();
    if (write_active != null) begin
      write_active.aborted = 1;
      write_active.done = 1;
    end
    if (read_active != null) begin
      read_active.aborted = 1;
      read_active.done = 1;
    end
    write_active = null;
    read_active = null;
    write_in_address = 0;
    read_in_address = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    ignore_responses = 1;
  endfunction

  // clk_cfg domain: reset model and the AXI master
  always @(posedge clk_cfg) begin
    #1.5;
    cfg_cycle++;
    cfg_edge_time = $realtime - 1.5;
    cfg_reset_at_edge = domain_in_reset(cfg_sync);
    cfg_reset_known_at_edge = domain_known_in_reset(cfg_sync);
    reset_sync_edge(cfg_sync, rst_cfg_n, cfg_cleared);
    cfg_cleared = 0;
    if (cfg_reset_at_edge && !domain_in_reset(cfg_sync))
      cfg_release_cycle = cfg_cycle + 1;
    if (cfg_reset_known_at_edge && !cfg_reset_before_edge)
      board.cfg_reset_acted(!domain_in_reset(wr_sync));
    cfg_reset_before_edge = cfg_reset_known_at_edge;
    axi_edge();
    axi_drive();
    if (cfg_reset_known_at_edge)
      cfg_defined = 1;
    #(2.0 * period_wr - 2.5);
    sample_awready = s_axi_awready === 1'b1;
    sample_wready = s_axi_wready === 1'b1;
    sample_bvalid = s_axi_bvalid === 1'b1;
    sample_bresp = s_axi_bresp;
    sample_arready = s_axi_arready === 1'b1;
    sample_rvalid = s_axi_rvalid === 1'b1;
    sample_rresp = s_axi_rresp;
    sample_rdata = s_axi_rdata;
    if (!domain_in_reset(cfg_sync) && !cfg_reset_at_edge
        && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      board.fail("AXI handshake output unknown after reset");
  end

  // ---------------------------------------------------------------------------------------------
  // Host access tasks with their expected outcome

  task automatic axi_wait(axi_transaction transaction);
    while (!transaction.done) begin
      @(posedge clk_cfg);
      #2;
    end
  endtask

  function automatic axi_transaction post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_transaction transaction;
    transaction = new(1, address, data, strobe);
    write_queue.push_back(transaction);
    return transaction;
  endfunction

  function automatic axi_transaction post_read(logic [15:0] address);
    axi_transaction transaction;
    transaction = new(0, address, 0, 0);
    read_queue.push_back(transaction);
    return transaction;
  endfunction

  function automatic logic [15:0] sram_address(int t, int word);
    return 16'(ADDR_SRAM + SRAM_STRIDE * t + 4 * word);
  endfunction

  function automatic axi_transaction post_sram_write(int t, int word, logic [31:0] data, logic [3:0] strobe);
    axi_transaction transaction;
    logic [15:0] address;
    address = sram_address(t, word);
    transaction = new(1, address, data, strobe);
    board.sram_write_begin(transaction, t, word);
    write_queue.push_back(transaction);
    return transaction;
  endfunction

  // Register write with the model's effects
  task automatic do_reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_transaction transaction;
    decoded_t where;
    wpc_versioned offset;
    logic [31:0] offset_value;
    int old_k;
    bit clear;

    // An offset may act on the drive words as soon as the write is accepted
    where = board.regs.decode(address);
    offset = null;
    if (where.kind == REG_TRACK_OFFSET)
      offset = board.track_offset_seen[where.track];
    if (where.kind == REG_POL_OFFSET)
      offset = board.pol_offset_seen[where.index];
    if (offset != null) begin
      offset_value = board.regs.merge(offset.latest(), data, strobe, 32'h0000_FFFF);
      offset.schedule(offset_value, NEVER);
    end

    transaction = post_write(address, data, strobe);
    axi_wait(transaction);
    if (transaction.aborted)
      return;
    if (transaction.response !== board.regs.response(address))
      board.fail($sformatf("write of %h: response %b, expected %b", address, transaction.response,
                           board.regs.response(address)));
    old_k = board.regs.k();
    clear = board.regs.write(address, data, strobe);
    if (offset != null)
      offset.set_deadline(offset_value, transaction.response_wr_cycle + OFFSET_BOUND);
    case (where.kind)
      REG_CTRL: begin
        board.adapt_enable = board.regs.enable();
        board.adapt_step_shift = board.regs.step_shift();
        if (board.regs.k() != old_k)
          board.sweep_begin(transaction.accept_wr_cycle);
      end
      REG_CMD:
        if (clear)
          board.sweep_begin(transaction.accept_wr_cycle);
      REG_GAIN, REG_CLAMP:
        board.readback_settle_cycle = rww_cycle + CONFIG_SETTLE;
      default:
        ;
    endcase
  endtask

  // Register read checked against the model
  task automatic do_reg_read_check(logic [15:0] address);
    axi_transaction transaction;
    transaction = post_read(address);
    axi_wait(transaction);
    if (transaction.aborted)
      return;
    if (transaction.response !== board.regs.response(address))
      board.fail($sformatf("read of %h: response %b, expected %b", address, transaction.response, board.regs.response(address)));
    if (transaction.read_data !== board.regs.read(address))
      board.fail($sformatf("read of %h: %h, expected %h", address, transaction.read_data, board.regs.read(address)));
  endtask

  task automatic do_reg_read(logic [15:0] address, output logic [31:0] data);
    axi_transaction transaction;
    transaction = post_read(address);
    axi_wait(transaction);
    data = transaction.read_data;
    if (!transaction.aborted && transaction.response !== RESP_OKAY)
      board.fail($sformatf("read of %h: response %b", address, transaction.response));
  endtask

  task automatic do_sram_write(int t, int word, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_transaction transaction;
    transaction = post_sram_write(t, word, data, strobe);
    axi_wait(transaction);
    board.sram_write_effect(transaction, t, word);
  endtask

  task automatic do_sram_read_check(int t, int word);
    axi_transaction transaction;
    transaction = post_read(sram_address(t, word));
    axi_wait(transaction);
    if (transaction.aborted)
      return;
    board.sram_read_effect(transaction, t, word);
  endtask

  task automatic do_sram_read(int t, int word, output logic [31:0] data, output logic [1:0] response);
    axi_transaction transaction;
    transaction = post_read(sram_address(t, word));
    axi_wait(transaction);
    data = transaction.read_data;
    response = transaction.response;
  endtask

  // STATUS read with its fixed bits checked
  task automatic do_status_read(output logic [31:0] value, output longint at_cycle);
    axi_transaction transaction;
    transaction = post_read(16'(ADDR_STATUS));
    axi_wait(transaction);
    value = transaction.read_data;
    at_cycle = transaction.accept_wr_cycle;
    if (transaction.aborted)
      return;
    if (transaction.response !== RESP_OKAY)
      board.fail($sformatf("STATUS read: response %b", transaction.response));
    if (value[31:4] !== 0)
      board.fail($sformatf("STATUS read: undefined bits set in %h", value));
    if (wr_cycle - wr_reset_change_cycle > 12 && wr_sync.known3 && value[2] !== domain_in_reset(wr_sync))
      board.fail($sformatf("STATUS.wr_reset %b, clk_wr %s", value[2], domain_in_reset(wr_sync) ? "in reset" : "running"));
    if (wr_cycle - rww_reset_change_cycle > 24 && rww_sync.known3 && rww_run
        && value[3] !== domain_in_reset(rww_sync))
      board.fail($sformatf("STATUS.rww_reset %b, clk_rww %s", value[3], domain_in_reset(rww_sync) ? "in reset" : "running"));
    if (wr_cycle - lol_change_cycle > 24 && rww_run && value[1] !== rb_lol)
      board.fail($sformatf("STATUS.lol %b, rb_lol %b", value[1], rb_lol));
  endtask

  // Poll STATUS until the sweep ends, holding it to its length of 256 frames plus host frames
  task automatic do_wait_sweep_done();
    logic [31:0] value;
    longint at_cycle;
    longint elapsed;
    longint longest;
    int most;
    forever begin
      do_status_read(value, at_cycle);
      elapsed = at_cycle - board.sweep_start;
      most = 0;
      foreach (board.sweep_host_accesses[t])
        if (board.sweep_host_accesses[t] > most)
          most = board.sweep_host_accesses[t];
      longest = SWEEP_CYCLES + 4 * most + 40;
      if (value[0]) begin
        if (elapsed > longest) begin
          board.fail($sformatf("sweep still running %0d cycles after its start, bound %0d", elapsed, longest));
          break;
        end
      end
      else if (elapsed > 12) begin
        if (elapsed < SWEEP_CYCLES - 16)
          board.fail($sformatf("sweep ended %0d cycles after its start, expected at least %0d", elapsed, SWEEP_CYCLES));
        break;
      end
      wr_wait(4);
    end
    for (int t = 0; t < MAX; t++)
      for (int p = 0; p < ENTRIES; p++)
        board.table_of[t].accumulator(p).commit(board.table_of[t].accumulator(p).candidates() - 1);
    board.sweeping = 0;
    board.adapt_k = board.regs.k();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Host steps: the runs queue them, one process carries them out

  host_command host_queue[$];

  task automatic host_run(host_command command);
    host_queue.push_back(command);
    while (!command.done)
      wr_wait(1);
  endtask

  // Register and single-word steps
  initial begin
    host_command command;
    wait (started);
    forever begin
      while (host_queue.size() == 0 || host_queue[0].kind > HOST_STATUS_READ)
        wr_wait(1);
      command = host_queue.pop_front();
      case (command.kind)
        HOST_REG_WRITE:
          do_reg_write(command.address, command.data, command.strobe);
        HOST_REG_READ_CHECK:
          do_reg_read_check(command.address);
        HOST_REG_READ:
          do_reg_read(command.address, command.read_data);
        HOST_SRAM_WRITE:
          do_sram_write(command.track, command.word, command.data, command.strobe);
        HOST_SRAM_READ_CHECK:
          do_sram_read_check(command.track, command.word);
        HOST_SRAM_READ:
          do_sram_read(command.track, command.word, command.read_data, command.response);
        default:
          do_status_read(command.read_data, command.at_cycle);
      endcase
      command.done = 1;
    end
  end

  // Steps of many accesses
  initial begin
    host_command command;
    wait (started);
    forever begin
      while (host_queue.size() == 0 || host_queue[0].kind <= HOST_STATUS_READ)
        wr_wait(1);
      command = host_queue.pop_front();
      case (command.kind)
        HOST_WAIT_SWEEP_DONE:
          do_wait_sweep_done();
        HOST_CHECK_TOUCHED:
          do_check_touched();
        HOST_CHECK_WRITTEN:
          do_check_written();
        HOST_RESOLVE_ALL_LOOSE:
          do_resolve_all_loose(command.track, command.bound);
        default:
          do_program_ctrl(command.enable, command.k, command.step_shift);
      endcase
      command.done = 1;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    host_command command;
    command = new(HOST_REG_WRITE);
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    host_run(command);
  endtask

  task automatic reg_read_check(logic [15:0] address);
    host_command command;
    command = new(HOST_REG_READ_CHECK);
    command.address = address;
    host_run(command);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    host_command command;
    command = new(HOST_REG_READ);
    command.address = address;
    host_run(command);
    data = command.read_data;
  endtask

  task automatic sram_write(int t, int word, logic [31:0] data, logic [3:0] strobe = 4'hF);
    host_command command;
    command = new(HOST_SRAM_WRITE);
    command.track = t;
    command.word = word;
    command.data = data;
    command.strobe = strobe;
    host_run(command);
  endtask

  task automatic sram_read_check(int t, int word);
    host_command command;
    command = new(HOST_SRAM_READ_CHECK);
    command.track = t;
    command.word = word;
    host_run(command);
  endtask

  task automatic sram_read(int t, int word, output logic [31:0] data, output logic [1:0] response);
    host_command command;
    command = new(HOST_SRAM_READ);
    command.track = t;
    command.word = word;
    host_run(command);
    data = command.read_data;
    response = command.response;
  endtask

  task automatic status_read(output logic [31:0] value, output longint at_cycle);
    host_command command;
    command = new(HOST_STATUS_READ);
    host_run(command);
    value = command.read_data;
    at_cycle = command.at_cycle;
  endtask

  task automatic wait_sweep_done();
    host_command command;
    command = new(HOST_WAIT_SWEEP_DONE);
    host_run(command);
  endtask

  task automatic check_touched();
    host_command command;
    command = new(HOST_CHECK_TOUCHED);
    host_run(command);
  endtask

  task automatic check_written();
    host_command command;
    command = new(HOST_CHECK_WRITTEN);
    host_run(command);
  endtask

  task automatic resolve_all_loose(int t, int bound);
    host_command command;
    command = new(HOST_RESOLVE_ALL_LOOSE);
    command.track = t;
    command.bound = bound;
    host_run(command);
  endtask

  task automatic program_ctrl(bit enable, int k, int step_shift);
    host_command command;
    command = new(HOST_PROGRAM_CTRL);
    command.enable = enable;
    command.k = k;
    command.step_shift = step_shift;
    host_run(command);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Shared steps of the runs

  // Entries of RLL(2,7) data: {level, d[n-4], d[n-3], 0, 0, 0, 0, d[n+3]}
  function automatic logic [7:0] rll_index(int i);
    logic [3:0] bits;
    bits = 4'(i);
    return {bits[3], bits[2], bits[1], 4'b0000, bits[0]};
  endfunction

  function automatic logic [31:0] random_entry(int shift_span, int boost_span);
    int shift;
    int boost;
    shift = int'($urandom_range(2 * shift_span, 0)) - shift_span;
    boost = int'($urandom_range(2 * boost_span, 0)) - boost_span;
    return make_entry(shift, boost);
  endfunction

  task automatic write_rll_entries(int shift_span, int boost_span);
    for (int t = 0; t < board.tracks; t++)
      for (int i = 0; i < 16; i++)
        sram_write(t, rll_index(i), random_entry(shift_span, boost_span));
  endtask

  // Reset of every domain, then the track count from the ID register
  task automatic start_block();
    logic [31:0] id;
    wr_wait(12);
    rst_cfg_n = 1;
    rst_wr_n = 1;
    rst_rww_n = 1;
    wr_wait(8);
    reg_read(16'(ADDR_ID), id);
    board.tracks = int'(id[7:0]);
    $display("bench: ID %h, %0d tracks", id, board.tracks);
    if (id[31:8] !== {ID_UPPER, ID_LETTER})
      board.fail($sformatf("ID %h, expected 575043xx", id));
    if (board.tracks < 6 || board.tracks > MAX) begin
      board.fail($sformatf("track count %0d outside 6..10", board.tracks));
      board.tracks = 8;
    end
    board.regs.tracks = board.tracks;
    board.drive_check_on = 1;
  endtask

  // Read back every accumulator that measurements touched or had to leave alone, and its entry
  task automatic do_check_touched();
    for (int t = 0; t < board.tracks; t++)
      for (int p = 0; p < ENTRIES; p++)
        if ((board.touched[t][p] || board.unmeasured[t][p]) && board.loose_count[t][p] == 0) begin
          do_sram_read_check(t, ENTRIES + p);
          if (board.touched[t][p] && (board.table_of[t].entry(p).known || board.table_of[t].entry(p).candidates() > 1))
            do_sram_read_check(t, p);
          board.touched[t][p] = 0;
          board.unmeasured[t][p] = 0;
        end
  endtask

  // Read back every word that the host wrote
  task automatic do_check_written();
    for (int t = 0; t < board.tracks; t++)
      for (int w = 0; w < WORDS; w++)
        if (board.written_word[t][w])
          do_sram_read_check(t, w);
  endtask

  // Accumulator of loosely counted measurements: any count up to the bound, sum by the count
  task automatic do_resolve_loose(int t, int pattern, int bound);
    logic [31:0] data;
    logic [1:0] response;
    wpc_versioned value;
    int count;
    int sum;
    int model_count;
    int model_sum;
    value = board.table_of[t].accumulator(pattern);
    value.settle(NEVER - 1);
    do_sram_read(t, ENTRIES + pattern, data, response);
    if (response !== RESP_OKAY)
      board.fail($sformatf("read of track %0d accumulator %h: response %b", t, pattern, response));
    model_count = accumulator_count(value.latest());
    model_sum = accumulator_sum(value.latest());
    count = accumulator_count(data) - model_count;
    sum = accumulator_sum(data) - model_sum;
    if (count < 0 || count > bound || count > board.loose_count[t][pattern])
      board.fail($sformatf("track %0d accumulator %h: %0d extra measurements, at most %0d expected", t, pattern, count,
                     bound < board.loose_count[t][pattern] ? bound : board.loose_count[t][pattern]));
    else if (!board.loose_mixed[t][pattern] && sum != count * board.loose_error[t][pattern])
      board.fail($sformatf("track %0d accumulator %h: sum %0d for %0d measurements of error %0d", t, pattern, sum, count,
                     board.loose_error[t][pattern]));
    value.set(data);
    board.loose_count[t][pattern] = 0;
    board.loose_mixed[t][pattern] = 0;
  endtask

  // Every loosely counted pattern of a track; words counted before a snapshot must not arrive
  task automatic do_resolve_all_loose(int t, int bound);
    int fresh;
    for (int p = 0; p < ENTRIES; p++)
      if (board.loose_count[t][p] > 0) begin
        fresh = board.loose_count[t][p] - board.loose_stale[t][p];
        board.loose_count[t][p] = fresh;
        if (fresh == 0)
          do_sram_read_check(t, ENTRIES + p);
        else
          do_resolve_loose(t, p, bound);
        board.loose_stale[t][p] = 0;
      end
  endtask

  task automatic set_fate(fate_t value);
    for (int t = 0; t < MAX; t++)
      board.fate[t] = value;
  endtask

  // Stop read-back transitions and wait until every measurement has been taken
  task automatic readback_quiet(int cycles = 250);
    readback_mode = RB_QUIET;
    wr_wait(cycles);
  endtask

  task automatic readback_bursts(int gap_min, int gap_max);
    readback_gap_min = gap_min;
    readback_gap_max = gap_max;
    for (int t = 0; t < MAX; t++) begin
      readback_countdown[t] = $urandom_range(20, 0);
      readback_burst_left[t] = 0;
    end
    readback_mode = RB_BURSTS;
  endtask

  task automatic readback_isolated(int spacing);
    readback_spacing = spacing;
    for (int t = 0; t < MAX; t++)
      readback_countdown[t] = $urandom_range(spacing - 1, 0);
    readback_mode = RB_ISOLATED;
  endtask

  function automatic readback_record quiet_record(bit valid, logic [MAX-1:0] levels);
    logic [8*MAX-1:0] samples;
    readback_record record;
    for (int t = 0; t < MAX; t++)
      samples[8*t +: 8] = 8'(level_sample(levels[t]));
    record = new(valid, 10'(levels), 80'(samples));
    return record;
  endfunction

  task automatic wait_script_done();
    while (readback_script.size() > 0)
      wr_wait(4);
  endtask

  // Pulse of one domain reset at the port, in its own clock's cycles
  task automatic pulse_wr_reset(int cycles);
    rst_wr_n = 0;
    wr_wait(cycles);
    rst_wr_n = 1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    axi_abort();
    rst_cfg_n = 0;
    wr_wait(2 * cycles);
    rst_cfg_n = 1;
  endtask

  task automatic wait_wr_running();
    while (domain_in_reset(wr_sync))
      wr_wait(1);
  endtask

  // Check of the gain and clamp in use: after the settle time, measurements use the host's values
  task automatic measure_and_check(int cycles);
    set_fate(FATE_ACCEPT);
    readback_bursts(3, 3);
    wr_wait(cycles);
    readback_quiet();
    check_touched();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // Program the adapter and wait for the sweep that a new k starts
  task automatic do_program_ctrl(bit enable, int k, int step_shift);
    do_reg_write(16'(ADDR_CTRL), {20'b0, 4'(step_shift), 1'b0, 3'(k), 3'b0, enable});
    if (board.sweeping)
      do_wait_sweep_done();
  endtask

  // Sustained traffic on every track with adaptation running
  task automatic run_workload();
    longint start_cells;
    longint end_cells;
    real start_ns;
    real end_ns;
    real throughput;
    int shift;
    int boost;
    start_block();

    // Offsets, gain and clamp
    $display("bench: programming registers");
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), {16'b0, 8'($urandom_range(40, 0) - 20), 8'($urandom_range(40, 0) - 20)});
      reg_write(16'(ADDR_GAIN + 4 * t), 32'($urandom_range(96, 48)));
    end
    reg_write(16'(ADDR_POL_OFFSET0), {16'b0, 8'($urandom_range(30, 0) - 15), 8'($urandom_range(30, 0) - 15)});
    reg_write(16'(ADDR_POL_OFFSET1), {16'b0, 8'($urandom_range(30, 0) - 15), 8'($urandom_range(30, 0) - 15)});
    reg_write(16'(ADDR_CLAMP), 32'($urandom_range(2047, 150)));

    // Every table entry of every track
    $display("bench: writing %0d table entries", board.tracks * ENTRIES);
    for (int t = 0; t < board.tracks; t++)
      for (int w = 0; w < ENTRIES; w++) begin
        if ($urandom_range(9, 0) == 0) begin
          shift = ($urandom_range(1, 0) != 0) ? 32767 - int'($urandom_range(200, 0)) : -32768 + int'($urandom_range(200, 0));
          boost = int'($urandom_range(400, 0)) - 200;
          sram_write(t, w, make_entry(shift, boost));
        end
        else begin
          sram_write(t, w, random_entry(90, 90));
        end
      end
    program_ctrl(1, $urandom_range(3, 2), $urandom_range(2, 1));
    if (board.sweeping)
      wait_sweep_done();

    // Traffic
    $display("bench: sustained traffic, k %0d, step shift %0d", board.adapt_k, board.adapt_step_shift);
    format_mode = FMT_RANDOM;
    set_fate(FATE_ACCEPT);
    readback_bursts(2, 5);
    wr_wait(LATENCY + 2);
    start_cells = board.valid_out_cells;
    start_ns = $realtime;
    $display("FIGURE traffic_start_ns %0.0f", start_ns);
    for (int i = 0; i < 60; i++) begin
      wr_wait($urandom_range(60, 20));
      case ($urandom_range(3, 0))
        0:
          reg_read_check(16'(ADDR_DROPS + 4 * $urandom_range(board.tracks - 1, 0)));
        1:
          sram_read_check($urandom_range(board.tracks - 1, 0), $urandom_range(ENTRIES - 1, 0));
        2:
          sram_read_check($urandom_range(board.tracks - 1, 0), ENTRIES + $urandom_range(ENTRIES - 1, 0));
        default:
          reg_read_check(16'(ADDR_GAIN + 4 * $urandom_range(board.tracks - 1, 0)));
      endcase
    end
    end_cells = board.valid_out_cells;
    end_ns = $realtime;
    $display("FIGURE traffic_end_ns %0.0f", end_ns);
    throughput = board.tracks * (end_cells - start_cells) / ((end_ns - start_ns) / 1000.0);
    $display("bench: %0d valid cells per track in %0.0f ns", end_cells - start_cells, end_ns - start_ns);
    $display("FIGURE throughput_mbps %0.2f", throughput);
    $display("FIGURE tracks %0d", board.tracks);
    $display("FIGURE cycles %0d", int'((end_ns - start_ns) / period_wr));

    // Every measurement taken, none dropped
    readback_quiet();
    for (int t = 0; t < board.tracks; t++)
      reg_read_check(16'(ADDR_DROPS + 4 * t));
    $display("bench: reading back %0d touched accumulators", board.measurements_accepted);
    check_touched();
    if (board.measurements_accepted < 50 * board.tracks)
      board.fail($sformatf("only %0d measurements taken", board.measurements_accepted));
  endtask

  // Latency at the pins, equal on every track
  task automatic run_latency();
    int first;
    start_block();
    write_rll_entries(100, 100);
    if (board.sweeping)
      wait_sweep_done();
    format_mode = FMT_ZEROS;
    wr_wait(20);
    board.probe_on = 1;
    for (int step = 0; step < 24 * board.tracks + 40; step++) begin
      logic [MAX-1:0] bits;
      bits = 0;
      if (step % 24 == 10 && step / 24 < board.tracks)
        bits[step / 24] = 1;
      format_script_bits.push_back(bits);
      format_script_valid.push_back(step != 24 * board.tracks + 12);
    end
    while (format_script_bits.size() > 0)
      wr_wait(1);
    wr_wait(20);
    board.probe_on = 0;
    first = board.probe_latency[0];
    for (int t = 0; t < board.tracks; t++) begin
      $display("bench: track %0d latency %0d cycles", t, board.probe_latency[t]);
      if (board.probe_latency[t] != LATENCY)
        board.fail($sformatf("track %0d latency %0d cycles, expected %0d", t, board.probe_latency[t], LATENCY));
      if (board.probe_latency[t] < 0 || board.probe_latency[t] > LATENCY_BOUND)
        board.fail($sformatf("track %0d latency %0d cycles, bound %0d", t, board.probe_latency[t], LATENCY_BOUND));
      if (board.probe_latency[t] != first)
        board.fail("latency differs between tracks");
    end
    $display("bench: drv_valid latency %0d cycles", board.probe_valid_latency);
    if (board.probe_valid_latency != LATENCY)
      board.fail($sformatf("drv_valid latency %0d cycles, expected %0d", board.probe_valid_latency, LATENCY));
    $display("FIGURE latency_cycles %0d", first);

    // Traffic with gaps through the same pipeline
    format_mode = FMT_RLL;
    format_gap_percent = 10;
    wr_wait(900);
  endtask

  // Saturation of both fields, and gaps with the data held at 1
  task automatic run_saturation();
    int shifts[12] = '{32767, -32768, 300, -300, 127, -127, 128, -129, 0, 100, -100, 1};
    int boosts[12] = '{32767, -32768, 127, -128, 128, -129, 0, 200, -200, 90, -90, -1};
    start_block();
    for (int t = 0; t < board.tracks; t++)
      for (int i = 0; i < 16; i++)
        sram_write(t, rll_index(i), make_entry(shifts[(i + t) % 12], boosts[(i + 3 * t) % 12]));
    if (board.sweeping)
      wait_sweep_done();
    format_mode = FMT_RLL;
    format_gap_percent = 20;
    format_gap_ones = 1;

    $display("bench: offsets at zero");
    wr_wait(500);

    $display("bench: offsets at their limits");
    for (int t = 0; t < board.tracks; t++)
      reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), (t % 2 == 0) ? 32'h7F7F : 32'h8080);
    reg_write(16'(ADDR_POL_OFFSET0), 32'h7F80);
    reg_write(16'(ADDR_POL_OFFSET1), 32'h807F);
    wr_wait(500);

    $display("bench: offsets at random");
    for (int t = 0; t < board.tracks; t++)
      reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), $urandom() & 32'hFFFF);
    reg_write(16'(ADDR_POL_OFFSET0), $urandom() & 32'hFFFF);
    reg_write(16'(ADDR_POL_OFFSET1), $urandom() & 32'hFFFF);
    wr_wait(500);

    $display("bench: saturated words: shift +%0d -%0d, boost +%0d -%0d", board.shift_saturated_high,
             board.shift_saturated_low, board.boost_saturated_high, board.boost_saturated_low);
    if (board.shift_saturated_high == 0 || board.shift_saturated_low == 0 || board.boost_saturated_high == 0 || board.boost_saturated_low == 0)
      board.fail("a saturation limit was never reached");
  endtask

  // Closed loop: a planted late error on one pattern of each polarity must shrink
  task automatic run_adapt();
    logic [7:0] contexts[6] = '{8'h00, 8'h80, 8'h01, 8'h81, 8'h20, 8'hA0};
    int planted[2] = '{16, 24};
    int first;
    int last;
    int offset_shift;
    logic [31:0] entry;
    logic [1:0] response;
    start_block();
    board.planted_context = 7'h20;
    planted_error[8'h20] = planted[0];
    planted_error[8'hA0] = planted[1];
    readback_amplitude = 40;
    readback_noise = 0;
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), {16'b0, 8'(t - 4), 8'($urandom_range(20, 0))});
      for (int i = 0; i < 6; i++)
        sram_write(t, contexts[i], (contexts[i][6:0] == board.planted_context) ? make_entry(0, 5) : random_entry(12, 40));
    end
    reg_write(16'(ADDR_POL_OFFSET0), 32'hFE00);
    reg_write(16'(ADDR_POL_OFFSET1), 32'h0300);
    if (board.sweeping)
      wait_sweep_done();
    program_ctrl(0, 2, 2);

    // Adaptation off: every measurement is discarded
    $display("bench: closed loop with adaptation disabled");
    format_mode = FMT_BLOCKS;
    wr_wait(40);
    set_fate(FATE_DISCARD);
    loopback_start();
    readback_mode = RB_LOOPBACK;
    wr_wait(600);
    readback_mode = RB_QUIET;
    loopback_on = 0;
    wr_wait(100);
    if (board.measurements_discarded == 0)
      board.fail("no measurement was made with adaptation disabled");

    // Adaptation on
    $display("bench: closed loop with adaptation enabled");
    program_ctrl(1, 2, 2);
    set_fate(FATE_ACCEPT);
    loopback_start();
    readback_mode = RB_LOOPBACK;
    wr_wait(3200);
    readback_mode = RB_QUIET;
    loopback_on = 0;
    wr_wait(250);
    check_touched();

    // The mean error of each polarity shrinks and the entry moves against it
    for (int polarity = 0; polarity < 2; polarity++) begin
      first = 0;
      last = 0;
      foreach (board.planted_first[polarity][i])
        first += board.planted_first[polarity][i];
      foreach (board.planted_last[polarity][i])
        last += board.planted_last[polarity][i];
      if (board.planted_first[polarity].size() > 0)
        first = first / board.planted_first[polarity].size();
      if (board.planted_last[polarity].size() > 0)
        last = last / board.planted_last[polarity].size();
      $display("bench: polarity %0d planted error %0d: mean measured error %0d at the start, %0d at the end",
               polarity, planted[polarity], first, last);
      if (first < planted[polarity] || last > 4 || last < -4)
        board.fail($sformatf("polarity %0d: error did not shrink (%0d to %0d)", polarity, first, last));
      for (int t = 0; t < board.tracks; t++) begin
        sram_read(t, {polarity[0], board.planted_context}, entry, response);
        offset_shift = (t - 4) + (polarity == 0 ? -2 : 3);
        if (entry_shift(entry) >= 0 || entry_shift(entry) + offset_shift + planted[polarity] > 3
            || entry_shift(entry) + offset_shift + planted[polarity] < -3)
          board.fail($sformatf("track %0d polarity %0d: entry shift %0d after adaptation", t, polarity, entry_shift(entry)));
      end
    end
  endtask

  // A word with a known value: any entry of track 0, an RLL entry elsewhere
  function automatic int reset_test_word(int t);
    if (t == 0)
      return $urandom_range(ENTRIES - 1, 0);
    return rll_index($urandom_range(15, 0));
  endfunction

  // A host write meets a clk_wr reset at a range of offsets; only its own word may change
  task automatic host_write_meets_reset(int t, int offset);
    axi_transaction transaction;
    int word;
    word = reset_test_word(t);
    transaction = post_sram_write(t, word, $urandom(), 4'hF);
    while (!transaction.accepted)
      wr_wait(1);
    wr_wait(offset);
    rst_wr_n = 0;
    axi_wait(transaction);
    board.sram_write_effect(transaction, t, word);
    wr_wait(6);
    rst_wr_n = 1;
    wait_wr_running();
  endtask

  // A host access posted a few cycles after rst_wr_n falls, before or while the domain reset acts
  task automatic host_access_after_reset(int t, int delay, bit write);
    axi_transaction transaction;
    int word;
    word = reset_test_word(t);
    rst_wr_n = 0;
    wr_wait(delay);
    if (write) begin
      transaction = post_sram_write(t, word, $urandom(), 4'hF);
      axi_wait(transaction);
      board.sram_write_effect(transaction, t, word);
    end
    else begin
      transaction = post_read(sram_address(t, word));
      axi_wait(transaction);
      board.sram_read_effect(transaction, t, word);
    end
    wr_wait(4);
    rst_wr_n = 1;
    wait_wr_running();
  endtask

  // rst_rww_n timed so that the FIFO write sides raise their flush flags just after a clk_wr edge
  // This is the alignment at which the read side takes the flag at its very next edge, so a
  // pointer that jumped to zero could only be seen with the flag if its synchronizer were short.
  // The clk_wr edge after the flag opens a frame phase of the caller's choice.
  task automatic rww_reset_after_wr_edge(int frame_phase);
    real wr_period_seen;
    real rww_period_seen;
    real flag_edge;
    real lead;
    real margin;
    real rww_miss;
    real wr_miss;
    longint edges_before;
    bit found;
    margin = 0.015;
    found = 0;
    flag_edge = 0.0;

    // Take the periods from the edges, because each half period is rounded to the picosecond
    wr_period_seen = wr_edge_time - wr_edge_before;
    rww_period_seen = rww_edge_time - rww_edge_before;

    // Find the clk_rww edge
    for (int k = 3; k < 4000 && !found; k++) begin
      flag_edge = rww_edge_time + k * rww_period_seen;
      edges_before = longint'($floor((flag_edge - wr_edge_time) / wr_period_seen));
      lead = flag_edge - (wr_edge_time + edges_before * wr_period_seen);
      found = lead > margin && lead < wr_period_seen - rww_period_seen - margin
              && (wr_cycle + edges_before + 1 - wr_release_cycle) % 4 == frame_phase;
    end
    if (!found) begin
      board.fail("bench: no clk_rww edge found just after a clk_wr edge");
      return;
    end

    // The domain reset acts at the first edge after the port falls, the flag rises at the second
    #(flag_edge - 1.5 * rww_period_seen - $realtime);
    rst_rww_n = 0;
    #(1.5 * rww_period_seen + 1.5);

    // Check that the flag edge came where it was aimed, or the case was not tested
    rww_miss = rww_edge_time - flag_edge;
    wr_miss = wr_edge_time - (flag_edge - lead);
    if (rww_miss > 0.002 || rww_miss < -0.002 || wr_miss > 0.002 || wr_miss < -0.002)
      board.fail($sformatf("bench: clk_rww edge at %0.3f ns and clk_wr edge at %0.3f ns, aimed at %0.3f and %0.3f ns",
                           rww_edge_time, wr_edge_time, flag_edge, flag_edge - lead));
    #(1.5 * rww_period_seen - 1.5);
    rst_rww_n = 1;
    wr_wait(1);
  endtask

  // rst_rww_n pulse whose domain reset of two clk_rww cycles falls between two clk_cfg edges
  // clk_cfg then never sees clk_rww in reset, so only the request that clk_rww raises itself
  // brings gain and clamp back.
  task automatic rww_reset_between_cfg_edges();
    real cfg_period_seen;
    real rww_period_seen;
    real reset_edge;
    real lead;
    real margin;
    longint edges_before;
    bit found;
    margin = 0.02;
    found = 0;
    reset_edge = 0.0;
    cfg_period_seen = 2.0 * (wr_edge_time - wr_edge_before);
    rww_period_seen = rww_edge_time - rww_edge_before;

    // Find the clk_rww edge at which the domain reset asserts
    for (int k = 3; k < 8000 && !found; k++) begin
      reset_edge = rww_edge_time + k * rww_period_seen;
      edges_before = longint'($floor((reset_edge - cfg_edge_time) / cfg_period_seen));
      lead = reset_edge - (cfg_edge_time + edges_before * cfg_period_seen);
      found = lead > margin && lead + 2.0 * rww_period_seen < cfg_period_seen - margin;
    end
    if (!found) begin
      board.fail("bench: no two clk_rww cycles found between clk_cfg edges");
      return;
    end

    // Pulse the port between two clk_rww edges
    #(reset_edge - 3.0 - $realtime);
    rst_rww_n = 0;
    #2.0;
    rst_rww_n = 1;
    #2.5;

    // Check that the edge came where it was aimed, or the case was not tested
    if (rww_edge_time - reset_edge > 0.002 || rww_edge_time - reset_edge < -0.002
        || cfg_edge_time + cfg_period_seen < reset_edge + 2.0 * rww_period_seen)
      board.fail($sformatf("bench: clk_rww edge at %0.3f ns and clk_cfg edge at %0.3f ns, aimed at %0.3f ns",
                           rww_edge_time, cfg_edge_time, reset_edge));
    wr_wait(1);
  endtask

  // Each domain reset alone, in mid-traffic, with an access right after it
  task automatic run_resets();
    axi_transaction transaction;
    axi_transaction during[$];
    logic [31:0] data;
    logic [1:0] response;
    logic [MAX-1:0] levels;
    logic [MAX-1:0] now_levels;
    logic [8*MAX-1:0] samples;
    readback_record record;
    int position;
    longint release_at;
    start_block();

    // Full table on track 0, data entries and spare words elsewhere
    for (int w = 0; w < ENTRIES; w++)
      sram_write(0, w, random_entry(60, 60));
    for (int t = 1; t < board.tracks; t++) begin
      for (int i = 0; i < 16; i++)
        sram_write(t, rll_index(i), random_entry(60, 60));
      sram_write(t, 8'h7F, $urandom());
      sram_write(t, 8'hFF, $urandom());
      sram_write(t, 8'h55, $urandom());
      sram_write(t, 8'hAA, $urandom());
    end
    program_ctrl(1, 7, 0);
    format_mode = FMT_RLL;
    format_gap_percent = 5;
    measure_and_check(500);

    // rst_rww_n alone, after an even number of gain and clamp writes
    $display("bench: rst_rww_n alone");
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_GAIN + 4 * t), 90);
      reg_write(16'(ADDR_GAIN + 4 * t), 40 + t);
    end
    reg_write(16'(ADDR_CLAMP), 900);
    reg_write(16'(ADDR_CLAMP), 15);
    wr_wait(CONFIG_SETTLE + 10);
    measure_and_check(500);
    readback_noise = 0;
    readback_offset = 6;
    set_fate(FATE_LOOSE);
    readback_isolated(6);
    rww_wait(30);
    rst_rww_n = 0;
    readback_mode = RB_QUIET;

    // First samples after the reset: a transition at the fifth is never measured, one at the sixth only once
    // the FIFO's flush has completed, so the bench takes it as either
    rww_wait(6);
    for (int t = 0; t < MAX; t++)
      levels[t] = readback_level[t];
    for (int i = 0; i < 24; i++) begin
      for (int t = 0; t < MAX; t++) begin
        position = 4 + t % 2;
        now_levels[t] = levels[t] ^ (i >= position) ^ (i >= position + 3);
        if (i == position - 1 || i == position || i == position + 2 || i == position + 3)
          samples[8*t +: 8] = 8'd0;
        else
          samples[8*t +: 8] = 8'(level_sample(now_levels[t]));
      end
      record = new(1, 10'(now_levels), 80'(samples));
      readback_after_reset.push_back(record);
    end
    set_fate(FATE_ACCEPT);
    rst_rww_n = 1;
    wr_wait(CONFIG_SETTLE + 60);
    readback_quiet();
    for (int t = 0; t < board.tracks; t++) begin
      resolve_all_loose(t, WORDS);
      reg_read_check(16'(ADDR_DROPS + 4 * t));
    end
    readback_noise = 12;
    readback_offset = 0;
    measure_and_check(500);

    // rst_cfg_n alone, with a track write in flight and requests waiting during the reset
    $display("bench: rst_cfg_n alone");
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_GAIN + 4 * t), 100);
      reg_write(16'(ADDR_GAIN + 4 * t), 50 + t);
    end
    reg_write(16'(ADDR_CLAMP), 2000);
    reg_write(16'(ADDR_CLAMP), 25);
    wr_wait(CONFIG_SETTLE + 10);
    readback_noise = 0;
    readback_offset = 6;
    set_fate(FATE_LOOSE);
    readback_isolated(6);
    transaction = post_sram_write(1, 8'h55, $urandom(), 4'hF);
    while (!transaction.accepted)
      wr_wait(1);
    wr_wait($urandom_range(6, 0));
    pulse_cfg_reset(4);
    board.sram_write_effect(transaction, 1, 8'h55);
    during.push_back(post_read(16'(ADDR_GAIN)));
    during.push_back(post_sram_write(2, 8'hAA, 32'h1234_5678, 4'hF));
    foreach (during[i])
      axi_wait(during[i]);
    if (during[0].read_data !== GAIN_RESET || during[0].response !== RESP_OKAY)
      board.fail($sformatf("first read after rst_cfg_n: %h, response %b", during[0].read_data, during[0].response));
    board.sram_write_effect(during[1], 2, 8'hAA);
    $display("bench: requests accepted %0d and %0d cycles after the end of rst_cfg_n",
             during[0].accept_cycle - cfg_release_cycle, during[1].accept_cycle - cfg_release_cycle);
    if (during[0].accept_cycle > cfg_release_cycle + 2 && during[1].accept_cycle > cfg_release_cycle + 2)
      board.fail("no request was accepted in the first cycles after rst_cfg_n");
    wr_wait(60);
    readback_quiet();
    for (int t = 0; t < board.tracks; t++) begin
      reg_read_check(16'(ADDR_GAIN + 4 * t));
      reg_read_check(16'(ADDR_TRACK_OFFSET + 4 * t));
    end
    reg_read_check(16'(ADDR_CTRL));
    reg_read_check(16'(ADDR_CLAMP));
    if (board.sweeping)
      wait_sweep_done();
    board.clear_loose();
    for (int t = 0; t < board.tracks; t++) begin
      sram_read_check(t, ENTRIES + 8'h00);
      sram_read_check(t, ENTRIES + 8'h80);
    end
    check_touched();
    readback_noise = 12;
    readback_offset = 0;
    program_ctrl(1, 7, 0);
    measure_and_check(500);

    // rst_wr_n alone: words in the FIFO at the reset are never delivered afterwards
    $display("bench: rst_wr_n alone");
    readback_noise = 0;
    readback_offset = 6;
    set_fate(FATE_LOOSE);
    readback_mode = RB_DENSE;
    rww_wait(40);
    readback_isolated(6);
    transaction = post_sram_write(0, 8'hFF, $urandom(), 4'hF);
    while (!transaction.accepted)
      wr_wait(1);
    wr_wait($urandom_range(8, 2));
    board.snapshot_loose();
    rst_wr_n = 0;
    wr_wait(14);
    during.delete();
    during.push_back(post_read(sram_address(3, 8'h55)));
    during.push_back(post_sram_write(3, 8'h55, $urandom(), 4'hF));
    during.push_back(post_read(16'(ADDR_GAIN + 4)));
    foreach (during[i])
      axi_wait(during[i]);
    if (during[0].response !== RESP_SLVERR || during[1].response !== RESP_SLVERR)
      board.fail("track access during rst_wr_n did not answer SLVERR");
    if (during[2].response !== RESP_OKAY || during[2].read_data !== board.regs.read(16'(ADDR_GAIN + 4)))
      board.fail("register read during rst_wr_n not served");
    board.sram_write_effect(during[1], 3, 8'h55);
    axi_wait(transaction);
    board.sram_write_effect(transaction, 0, 8'hFF);
    status_read(data, release_at);
    if (data[2] !== 1'b1)
      board.fail("STATUS does not show clk_wr in reset");
    rst_wr_n = 1;
    wait_wr_running();
    during.delete();
    during.push_back(post_sram_write(4, 8'h7F, $urandom(), 4'hF));
    axi_wait(during[0]);
    if (during[0].response !== RESP_OKAY)
      board.fail($sformatf("first track write after rst_wr_n: response %b", during[0].response));
    board.sram_write_effect(during[0], 4, 8'h7F);
    wr_wait(100);
    readback_mode = RB_QUIET;
    wait_sweep_done();
    wr_wait(200);
    for (int t = 0; t < board.tracks; t++)
      resolve_all_loose(t, FIFO_DEPTH);
    board.clear_loose();

    // Host accesses meet rst_wr_n at every offset of their frame, with responses taken late
    $display("bench: rst_wr_n at host accesses");
    random_ready = 1;
    random_valid = 1;
    for (int offset = 0; offset < 10; offset++)
      host_write_meets_reset(offset % board.tracks, offset);
    for (int delay = 0; delay < 6; delay++) begin
      host_access_after_reset(delay % board.tracks, delay, 1);
      host_access_after_reset((delay + 3) % board.tracks, delay, 0);
    end
    random_ready = 0;
    random_valid = 0;
    if (board.sweeping)
      wait_sweep_done();
    readback_noise = 12;
    readback_offset = 0;
    measure_and_check(400);

    // Reset clk_rww alone just after clk_wr edges, with the FIFOs drained
    $display("bench: rst_rww_n just after clk_wr edges, FIFOs drained");
    for (int frame_phase = 0; frame_phase < 4; frame_phase++) begin
      set_fate(FATE_ACCEPT);
      readback_isolated(6);
      rww_wait(40);
      readback_quiet(80);
      set_fate(FATE_FORBID);
      rww_reset_after_wr_edge(frame_phase);
      rww_wait(CONFIG_SETTLE + 20);
    end

    // A clk_rww reset that clk_cfg never sees, with gain and clamp away from their reset values
    $display("bench: rst_rww_n of two clk_rww cycles between clk_cfg edges");
    for (int t = 0; t < board.tracks; t++)
      reg_write(16'(ADDR_GAIN + 4 * t), 40 + 3 * t);
    reg_write(16'(ADDR_CLAMP), 30);
    wr_wait(CONFIG_SETTLE + 10);
    measure_and_check(200);
    set_fate(FATE_FORBID);
    rww_reset_between_cfg_edges();
    rww_wait(CONFIG_SETTLE + 20);
    measure_and_check(400);

    // Read every accumulator that took a measurement, so that a word taken twice shows
    for (int t = 0; t < board.tracks; t++)
      for (int p = 0; p < ENTRIES; p++)
        if (board.measured[t][p] > 0)
          board.touched[t][p] = 1;
    check_touched();
    $display("bench: reading back every written word");
    check_written();
  endtask

  // clk_rww stopped during traffic and configuration writes, then restarted
  task automatic stop_rww();
    readback_mode = RB_QUIET;
    rww_wait(20);
    rww_run = 0;
    wr_wait(4);
  endtask

  task automatic restart_rww();
    #($urandom_range(11000, 0) / 1000.0);
    rww_run = 1;
    wr_wait(4);
  endtask

  task automatic run_rww_stop();
    logic [31:0] drops_before[MAX];
    logic [31:0] drops_after[MAX];
    axi_transaction transaction;
    logic [31:0] data;
    longint at_cycle;
    start_block();
    write_rll_entries(60, 60);
    for (int t = 0; t < board.tracks; t++) begin
      sram_write(t, 8'h7F, $urandom());
      sram_write(t, 8'hFF, $urandom());
      reg_write(16'(ADDR_GAIN + 4 * t), 70 + t);
    end
    reg_write(16'(ADDR_CLAMP), 1500);
    program_ctrl(1, 7, 0);
    format_mode = FMT_RLL;
    wr_wait(CONFIG_SETTLE + 10);
    measure_and_check(400);

    // Measurements taken before the stop, then gain and clamp written twice while stopped
    $display("bench: clk_rww stopped, configuration written");
    set_fate(FATE_ACCEPT);
    readback_bursts(3, 3);
    wr_wait(150);
    stop_rww();
    wr_wait(100);
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_GAIN + 4 * t), 90);
      reg_write(16'(ADDR_GAIN + 4 * t), 30 + t);
    end
    reg_write(16'(ADDR_CLAMP), 800);
    reg_write(16'(ADDR_CLAMP), 20);
    status_read(data, at_cycle);
    wr_wait(250);
    check_touched();

    // rst_wr_n while clk_rww is stopped: no consumed word may come back
    $display("bench: rst_wr_n while clk_rww is stopped");
    pulse_wr_reset(8);
    wait_wr_running();
    transaction = post_sram_write(1, 8'h7F, $urandom(), 4'hF);
    axi_wait(transaction);
    board.sram_write_effect(transaction, 1, 8'h7F);
    if (transaction.response !== RESP_OKAY)
      board.fail($sformatf("first track write after rst_wr_n: response %b", transaction.response));
    wait_sweep_done();
    wr_wait(200);
    restart_rww();
    $display("bench: clk_rww restarted");
    wr_wait(CONFIG_SETTLE + 150);
    for (int t = 0; t < board.tracks; t++)
      for (int p = 0; p < ENTRIES; p++)
        if (board.measured[t][p] > 0)
          board.touched[t][p] = 1;
    check_touched();
    measure_and_check(400);

    // rst_rww_n while clk_rww is stopped acts once it runs, and the host's values return
    $display("bench: rst_rww_n while clk_rww is stopped");
    stop_rww();
    wr_wait(50);
    rst_rww_n = 0;
    wr_wait(20);
    rst_rww_n = 1;
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_GAIN + 4 * t), 80);
      reg_write(16'(ADDR_GAIN + 4 * t), 45 + t);
    end
    wr_wait(50);
    restart_rww();
    wr_wait(CONFIG_SETTLE + 60);
    for (int t = 0; t < board.tracks; t++)
      reg_read_check(16'(ADDR_DROPS + 4 * t));
    measure_and_check(400);

    // Stop in the middle of a burst that fills the FIFO, with every word accounted for
    $display("bench: clk_rww stopped with the FIFO full");
    for (int t = 0; t < board.tracks; t++)
      reg_read(16'(ADDR_DROPS + 4 * t), drops_before[t]);
    readback_noise = 0;
    readback_offset = 6;
    set_fate(FATE_LOOSE);
    readback_mode = RB_DENSE;
    rww_wait(30);
    rww_run = 0;
    wr_wait(300);
    rww_run = 1;
    readback_mode = RB_QUIET;
    wr_wait(300);
    account_drops(drops_before, drops_after);
    board.clear_loose();
    readback_noise = 12;
    readback_offset = 0;
    measure_and_check(300);

    // clk_wr stops after the flush of a clk_rww reset has been acknowledged, but before the
    // reset ends. The write side lowers its flag when its reset ends, so the FIFO fills and
    // counts its drops while clk_wr is still stopped.
    $display("bench: clk_wr stopped after the flush of rst_rww_n is acknowledged");
    for (int t = 0; t < board.tracks; t++)
      reg_write(16'(ADDR_GAIN + 4 * t), GAIN_RESET);
    reg_write(16'(ADDR_CLAMP), 2047);
    wr_wait(CONFIG_SETTLE + 10);
    readback_quiet();
    board.clear_loose();
    rst_rww_n = 0;
    rww_wait(24);
    @(negedge clk_cfg);
    wr_run = 0;
    rww_edges(10);
    rst_rww_n = 1;
    readback_noise = 0;
    readback_offset = 6;
    set_fate(FATE_LOOSE);
    readback_mode = RB_DENSE;
    rww_edges(48);
    readback_mode = RB_QUIET;
    rww_edges(16);
    wr_run = 1;
    wr_wait(300);
    for (int t = 0; t < MAX; t++)
      drops_before[t] = 0;
    account_drops(drops_before, drops_after);
    readback_noise = 12;
    readback_offset = 0;
    check_written();
  endtask

  // Build one read-back record per sample from per-track levels
  function automatic readback_record level_record(bit valid, logic [MAX-1:0] levels, bit lol = 0);
    readback_record record;
    record = quiet_record(valid, levels);
    record.lol = lol;
    return record;
  endfunction

  // Gaps, loss of lock and a full FIFO
  task automatic run_lock();
    logic [MAX-1:0] start_level;
    logic [MAX-1:0] stale;
    logic [MAX-1:0] levels;
    int position;
    int gap;
    logic [31:0] drops[MAX];
    logic [31:0] data;
    int limits[4];
    longint total_at;
    start_block();
    write_rll_entries(60, 60);
    program_ctrl(1, 7, 0);
    format_mode = FMT_RLL;
    set_fate(FATE_ACCEPT);
    readback_mode = RB_QUIET;
    wr_wait(40);

    // A transition at the fifth sample after a gap is not measured, at the sixth it is
    $display("bench: transitions after rb_valid gaps");
    for (int variant = 0; variant < 4; variant++) begin
      gap = (variant < 2) ? 5 : 1;
      for (int t = 0; t < MAX; t++) begin
        start_level[t] = $urandom_range(1, 0);
        stale[t] = start_level[t] ^ (((t / 2) + variant) % 2);
      end
      for (int i = 0; i < 12; i++)
        readback_script.push_back(level_record(1, stale));
      for (int i = 0; i < gap; i++)
        readback_script.push_back(level_record(0, stale));
      for (int i = 0; i < 24; i++) begin
        for (int t = 0; t < MAX; t++) begin
          position = 4 + (t + variant) % 2;
          levels[t] = start_level[t] ^ (i >= position);
        end
        readback_script.push_back(level_record(1, levels));
      end
      wait_script_done();
    end
    readback_quiet();
    for (int t = 0; t < board.tracks; t++) begin
      board.touched[t][8'h40] = 1;
      board.touched[t][8'hC0] = 1;
      board.touched[t][8'h00] = 1;
      board.touched[t][8'h80] = 1;
    end
    check_touched();

    // Loss of lock: no measurement whose nine samples meet it
    $display("bench: transitions after loss of lock");
    for (int variant = 0; variant < 2; variant++) begin
      for (int t = 0; t < MAX; t++)
        start_level[t] = (t + variant) % 2;
      levels = start_level;
      for (int i = 0; i < 16; i++)
        readback_script.push_back(level_record(1, levels));
      for (int i = 0; i < 8; i++)
        readback_script.push_back(level_record(1, levels, 1));
      for (int i = 0; i < 30; i++) begin
        if (i == 3 || i == 14 || i == 20)
          levels = ~levels;
        readback_script.push_back(level_record(1, levels));
      end
      wait_script_done();
    end

    // Short gaps at random among sparse transitions
    $display("bench: random rb_valid gaps");
    levels = start_level;
    for (int i = 0; i < 400; i++) begin
      for (int t = 0; t < MAX; t++)
        if ($urandom_range(99, 0) < 12)
          levels[t] = !levels[t];
      readback_script.push_back(level_record($urandom_range(5, 0) != 0, levels));
    end
    for (int i = 0; i < 12; i++)
      readback_script.push_back(level_record(1, levels));
    wait_script_done();

    // Loss of lock held long enough to read it in STATUS
    for (int i = 0; i < 60; i++)
      readback_script.push_back(level_record(1, levels, 1));
    rww_wait(40);
    status_read(data, total_at);
    if (data[1] !== 1'b1)
      board.fail("STATUS does not show loss of lock");
    wait_script_done();
    readback_quiet();
    status_read(data, total_at);
    if (data[1] !== 1'b0)
      board.fail("STATUS shows loss of lock after it ended");
    check_touched();

    // Outlier clamp at zero, small, middle and large limits, with errors past it both ways
    $display("bench: outlier clamp");
    limits = '{0, $urandom_range(40, 1), $urandom_range(300, 64), $urandom_range(900, 500)};
    readback_noise = 60;
    foreach (limits[i]) begin
      for (int t = 0; t < board.tracks; t++)
        reg_write(16'(ADDR_GAIN + 4 * t), 32'($urandom_range(255, 100)));
      reg_write(16'(ADDR_CLAMP), 32'(limits[i]));
      wr_wait(CONFIG_SETTLE + 10);
      measure_and_check(400);
    end
    readback_noise = 12;

    // Dense read-back fills the FIFO: every measurement is taken or counted as a drop
    $display("bench: FIFO overflow");
    overflow_check(120, drops);

    // DROPS keeps the counts of clk_rww through a clk_cfg reset
    $display("bench: DROPS around rst_cfg_n alone");
    pulse_cfg_reset(4);
    reg_read(16'(ADDR_DROPS), data);
    if (data !== 0 && data !== drops[0])
      board.fail($sformatf("first DROPS[0] read after rst_cfg_n: %h, expected 0 or %h", data, drops[0]));
    wr_wait(40);
    for (int t = 0; t < board.tracks; t++) begin
      reg_read(16'(ADDR_DROPS + 4 * t), data);
      if (data !== drops[t])
        board.fail($sformatf("DROPS[%0d] after rst_cfg_n: %h, expected %h", t, data, drops[t]));
    end
    if (board.sweeping)
      wait_sweep_done();
    program_ctrl(1, 7, 0);

    // A clk_rww reset clears the counters, and counting starts again from zero
    $display("bench: DROPS around rst_rww_n alone");
    rst_rww_n = 0;
    rww_wait(8);
    rst_rww_n = 1;
    wr_wait(CONFIG_SETTLE + 20);
    for (int t = 0; t < board.tracks; t++)
      reg_read_check(16'(ADDR_DROPS + 4 * t));
    overflow_check(200, drops);

    // A clk_rww reset discards the words in the FIFOs
    // A sweep reads no FIFO, so the words written during it stay there until the reset.
    $display("bench: rst_rww_n with the FIFOs full during a sweep");
    reg_write(16'(ADDR_CMD), 32'd1);
    set_fate(FATE_DISCARD);
    readback_mode = RB_DENSE;
    rww_wait(40);
    readback_mode = RB_QUIET;
    rww_wait(12);
    rst_rww_n = 0;
    rww_wait(8);
    rst_rww_n = 1;
    wait_sweep_done();
    wr_wait(200);
    for (int t = 0; t < board.tracks; t++) begin
      sram_read_check(t, ENTRIES + 8'h7F);
      sram_read_check(t, ENTRIES + 8'hFF);
      reg_read_check(16'(ADDR_DROPS + 4 * t));
    end
  endtask

  // Overflow on every track, with DROPS read as it moves
  task automatic overflow_check(int samples, output logic [31:0] drops_after[MAX]);
    logic [31:0] drops_before[MAX];
    logic [31:0] seen[MAX];
    logic [31:0] data;
    bit moved[MAX];
    longint target;
    for (int t = 0; t < board.tracks; t++) begin
      reg_read(16'(ADDR_DROPS + 4 * t), drops_before[t]);
      seen[t] = drops_before[t];
      moved[t] = 0;
    end
    readback_noise = 0;
    readback_offset = 6;
    set_fate(FATE_LOOSE);
    readback_mode = RB_DENSE;
    target = rww_cycle + samples;
    while (rww_cycle < target)
      for (int t = 0; t < board.tracks; t++) begin
        reg_read(16'(ADDR_DROPS + 4 * t), data);
        if (data < seen[t])
          board.fail($sformatf("DROPS[%0d] went back from %h to %h", t, seen[t], data));
        if (data > drops_before[t])
          moved[t] = 1;
        seen[t] = data;
      end
    readback_mode = RB_QUIET;
    wr_wait(300);
    account_drops(drops_before, drops_after);
    for (int t = 0; t < board.tracks; t++) begin
      if (!moved[t])
        board.fail($sformatf("DROPS[%0d] did not move while measurements were dropped", t));
      if (seen[t] > drops_after[t])
        board.fail($sformatf("DROPS[%0d] read %h during the overflow and %h after it", t, seen[t], drops_after[t]));
    end
  endtask

  // Every loosely counted measurement since the DROPS snapshot is either accumulated or dropped
  task automatic account_drops(logic [31:0] drops_before[MAX], output logic [31:0] drops_after[MAX]);
    logic [31:0] data;
    logic [1:0] response;
    int extra;
    int total;
    for (int t = 0; t < board.tracks; t++) begin
      reg_read(16'(ADDR_DROPS + 4 * t), drops_after[t]);
      total = 0;
      extra = 0;
      for (int p = 0; p < ENTRIES; p++)
        if (board.loose_count[t][p] > 0) begin
          total += board.loose_count[t][p];
          sram_read(t, ENTRIES + p, data, response);
          extra += accumulator_count(data) - accumulator_count(board.table_of[t].accumulator(p).latest());
        end
      $display("bench: track %0d: %0d measurements, %0d taken, %0d dropped", t, total, extra,
               drops_after[t] - drops_before[t]);
      if (extra + int'(drops_after[t] - drops_before[t]) != total)
        board.fail($sformatf("track %0d: %0d taken and %0d dropped of %0d measurements", t, extra,
                       drops_after[t] - drops_before[t], total));
      if (drops_after[t] == drops_before[t] || extra < FIFO_DEPTH)
        board.fail($sformatf("track %0d: the FIFO did not fill (%0d taken)", t, extra));
      resolve_all_loose(t, WORDS);
    end
    board.clear_loose();
  endtask

  // ---------------------------------------------------------------------------------------------
  // At-speed capture, two pulses of clk_wr and of clk_rww per trigger

  localparam int CAPTURE_TRIGGERS = 40;
  localparam int CAPTURE_LEAD = 3;
  localparam int CAPTURE_TAIL = 6;
  localparam int CAPTURE_WAIT = 10;

  logic [MAX-1:0] plan_bits[CAPTURE_TRIGGERS];
  bit plan_valid[CAPTURE_TRIGGERS];
  logic [MAX-1:0] plan_level[CAPTURE_TRIGGERS];
  logic [8*MAX-1:0] plan_sample[CAPTURE_TRIGGERS];

  // Plan of one capture session
  function automatic void plan_capture();
    int j;
    int kind;
    bit level;
    bit change[CAPTURE_TRIGGERS];
    for (j = 0; j < CAPTURE_TRIGGERS; j++) begin
      plan_bits[j] = 0;
      plan_valid[j] = (j < CAPTURE_LEAD || j >= CAPTURE_TRIGGERS - CAPTURE_TAIL) ? 1'b1 : ($urandom_range(5, 0) != 0);
    end

    // Formatter bits in short groups
    for (int t = 0; t < board.tracks; t++) begin
      j = CAPTURE_LEAD;
      forever begin
        j += $urandom_range(4, 2);
        kind = $urandom_range(2, 0);
        if (j + 3 > CAPTURE_TRIGGERS - CAPTURE_TAIL)
          break;
        plan_bits[j][t] = 1;
        if (kind == 1)
          plan_bits[j + 2][t] = 1;
        if (kind == 2)
          plan_bits[j + 1][t] = 1;
        j += kind + 1;
      end
    end

    // Read-back level changes, alone or in pairs
    for (int t = 0; t < board.tracks; t++) begin
      foreach (change[i])
        change[i] = 0;
      j = CAPTURE_LEAD;
      forever begin
        j += $urandom_range(6, 3);
        kind = $urandom_range(2, 0);
        if (j + 3 > CAPTURE_TRIGGERS - CAPTURE_TAIL)
          break;
        change[j] = 1;
        if (kind > 0)
          change[j + kind] = 1;
        j += kind + 1;
      end
      level = readback_level[t];
      for (j = 0; j < CAPTURE_TRIGGERS; j++) begin
        level ^= change[j];
        plan_level[j][t] = level;
        plan_sample[j][8*t +: 8] = 8'(saturate((level ? readback_amplitude : -readback_amplitude)
                                               + int'($urandom_range(48, 0)) - 24, -128, 127));
      end
    end
  endfunction

  // Write the entries that the session looks up
  task automatic write_capture_entries();
    bit cells[$];
    bit used[ENTRIES];
    bit level;
    logic [7:0] index;
    for (int t = 0; t < board.tracks; t++) begin
      cells.delete();
      repeat (4)
        cells.push_back(0);
      for (int j = 0; j < CAPTURE_TRIGGERS; j++)
        repeat (2)
          cells.push_back(plan_bits[j][t] && plan_valid[j]);
      repeat (4)
        cells.push_back(0);
      foreach (used[p])
        used[p] = 0;
      level = board.write_path.current_level[t];
      for (int c = 4; c < cells.size() - 4; c++)
        if (cells[c]) begin
          level = !level;
          index = pattern_index(level, {cells[c - 4], cells[c - 3], cells[c - 2], cells[c - 1]},
                                {cells[c + 1], cells[c + 2], cells[c + 3]});
          used[index] = 1;
        end
      foreach (used[p])
        if (used[p])
          sram_write(t, p, random_entry(100, 100));
    end
  endtask

  // Switch modes while clk_cfg is low
  // A switch while clk_cfg is high would give the cfg domain a rising edge.
  task automatic capture_enter();
    while (clk_cfg !== 1'b0)
      wr_wait(1);
    capture_on = 1;
    capture_cell = wr_cycle;
    scan_mode = 1;
  endtask

  task automatic capture_leave();
    while (clk_cfg !== 1'b0)
      wr_wait(1);
    scan_mode = 0;
    for (int t = 0; t < MAX; t++)
      readback_level[t] = plan_level[CAPTURE_TRIGGERS - 1][t];
    capture_on = 0;
    board.defer_deadlines(wr_cycle + STEP_BOUND);
    board.drive_check_on = 0;
    wr_wait(LATENCY + 16);
    board.drive_check_on = 1;
  endtask

  // Trigger time clear of both clocks' rising edges
  function automatic real trigger_delay(real wanted);
    real rise;
    real next_rww;
    real delay;
    bit near_rww;
    bit near_wr;
    delay = wanted;
    for (int attempt = 0; attempt < 8; attempt++) begin
      rise = $realtime + delay;
      next_rww = rww_edge_time;
      while (next_rww < rise - 0.2)
        next_rww += period_rww;
      near_rww = next_rww - rise < 0.2;
      near_wr = 2.0 + delay > period_wr - 0.2 && 2.0 + delay < period_wr + 0.2;
      if (!near_rww && !near_wr)
        break;
      delay += 0.45;
    end
    return delay;
  endfunction

  // One trigger and its check
  task automatic capture_trigger(int j, real phase);
    fmt_data = plan_bits[j];
    fmt_valid = plan_valid[j];

    // The first pulse takes the read-back sample that the last functional cycle drove, and the model
    // holds that sample already.
    if (j > 0) begin
      rb_valid = 1;
      rb_bit = plan_level[j];
      rb_sample = plan_sample[j];
    end
    #(trigger_delay(phase));
    scan_trigger = 1;
    wr_wait(CAPTURE_WAIT);
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (capture_cell > board.write_path.newest)
        board.write_path.enter(capture_cell, fmt_data, fmt_valid, 0);
      capture_cell++;
      if (j > 0 || pulse > 0)
        model_readback(rb_bit, rb_sample, 1, 0);
    end
    board.check_drive(capture_cell, drv_data, drv_valid);
    scan_trigger = 0;
    wr_wait(5);
  endtask

  task automatic run_capture();
    real phase;
    int session_measurements;
    int triggers;
    start_block();
    for (int t = 0; t < board.tracks; t++) begin
      reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), {16'b0, 8'($urandom_range(40, 0) - 20), 8'($urandom_range(40, 0) - 20)});
      reg_write(16'(ADDR_GAIN + 4 * t), 32'($urandom_range(96, 48)));
    end
    reg_write(16'(ADDR_POL_OFFSET0), {16'b0, 8'($urandom_range(30, 0) - 15), 8'($urandom_range(30, 0) - 15)});
    reg_write(16'(ADDR_POL_OFFSET1), {16'b0, 8'($urandom_range(30, 0) - 15), 8'($urandom_range(30, 0) - 15)});
    reg_write(16'(ADDR_CLAMP), 32'($urandom_range(200, 40)));
    write_rll_entries(60, 60);
    program_ctrl(1, 7, 0);
    format_mode = FMT_RLL;
    measure_and_check(300);
    triggers = 0;
    for (int session = 0; session < 3; session++) begin
      $display("bench: capture session %0d", session);

      // Quiet inputs across the change of mode
      format_mode = FMT_ZEROS;
      readback_mode = RB_QUIET;
      wr_wait(40);
      plan_capture();
      write_capture_entries();
      session_measurements = board.measurements_accepted;
      capture_enter();
      for (int j = 0; j < CAPTURE_TRIGGERS; j++) begin
        phase = (session * CAPTURE_TRIGGERS + j) * 2.917 + seed * 0.731;
        capture_trigger(j, phase - period_wr * $floor(phase / period_wr));
        triggers++;
      end
      capture_leave();
      $display("bench: %0d triggers, %0d measurements in capture", CAPTURE_TRIGGERS,
               board.measurements_accepted - session_measurements);
      if (board.measurements_accepted - session_measurements < board.tracks)
        board.fail("bench: capture made too few measurements");

      // Check accumulators and drops, then run functional traffic
      readback_quiet();
      check_touched();
      for (int t = 0; t < board.tracks; t++)
        reg_read_check(16'(ADDR_DROPS + 4 * t));
      format_mode = FMT_RLL;
      measure_and_check(300);
    end
    $display("FIGURE capture_triggers %0d", triggers);
  endtask

  localparam real SCAN_PERIOD = 40.0;
  localparam int SHIFT_PULSES = 8;

  // Reset synchronizers in shift, where every domain runs on clk_scan
  always @(posedge clk_scan) begin
    #1;
    if (scan_mode && scan_en) begin
      reset_sync_edge(wr_sync, rst_wr_n, wr_cleared);
      reset_sync_edge(cfg_sync, rst_cfg_n, cfg_cleared);
      reset_sync_edge(rww_sync, rst_rww_n, rww_cleared);
      wr_cleared = 0;
      cfg_cleared = 0;
      rww_cleared = 0;
    end
  end

  task automatic scan_pulses(int count);
    repeat (count) begin
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 0;
    end
  endtask

  // Stop clk_wr and clk_cfg after a clk_cfg falling edge, and clk_rww, all three low
  task automatic stop_clocks();
    rww_run = 0;
    @(negedge clk_cfg);
    wr_run = 0;
    #(2.0 * period_wr);
  endtask

  // Domain resets carried by clk_scan in shift
  // With the functional clocks stopped, only clk_scan can move a reset through a domain's
  // synchronizer, and each domain must show that reset at its ports before its own clock runs
  // again. In a netlist the scan chains overwrite the registers in shift and may drive the
  // macros, so nothing else is judged across the shift.
  task automatic run_shift();
    axi_transaction pending;
    logic [31:0] status;
    longint at_cycle;
    start_block();
    format_mode = FMT_ZEROS;
    wr_wait(2 * LATENCY);

    // Leave a read response waiting
    hold_read_response = 1;
    pending = post_read(16'(ADDR_ID));
    while (!transaction_answered(pending))
      wr_wait(1);
    if (s_axi_rvalid !== 1'b1)
      board.fail("bench: no read response waiting before the shift");

    // Stop the clocks and shift with every reset asserted at its port
    $display("bench: clk_wr, clk_cfg and clk_rww stopped, %0d clk_scan pulses in shift with every reset asserted",
             SHIFT_PULSES);
    board.drive_check_on = 0;
    stop_clocks();
    scan_mode = 1;
    scan_en = 1;
    axi_abort();
    hold_read_response = 0;
    rst_wr_n = 0;
    rst_cfg_n = 0;
    rst_rww_n = 0;
    #(SCAN_PERIOD);
    scan_pulses(SHIFT_PULSES);

    // Return to functional mode and release the ports, clocks still stopped
    #(SCAN_PERIOD / 2.0);
    scan_en = 0;
    scan_mode = 0;
    #(SCAN_PERIOD / 2.0);
    rst_wr_n = 1;
    rst_cfg_n = 1;
    rst_rww_n = 1;
    #(SCAN_PERIOD / 2.0);

    // Mark every domain as reset and every table word as unknown
    board.wr_reset_started();
    wr_reset_change_cycle = wr_cycle;
    rww_reset_change_cycle = wr_cycle;
    for (int t = 0; t < MAX; t++)
      board.table_of[t] = new();
    foreach (board.written_word[t, w])
      board.written_word[t][w] = 0;

    // Check that the waiting read response stays masked
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      board.fail($sformatf("AXI ready and valid %b after the shift, expected 0 from the clk_cfg reset taken on clk_scan",
                           {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}));

    // Check that the clk_wr reset clears drv_valid at the first edge
    wr_run = 1;
    wr_wait(1);
    if (drv_valid !== 1'b0)
      board.fail($sformatf("drv_valid %b at the first clk_wr edge after the shift, expected 0 from the clk_wr reset taken on clk_scan",
                           drv_valid));

    // Check that clk_rww stays in reset until its clock runs
    wr_wait(20);
    status_read(status, at_cycle);
    $display("bench: STATUS %h with clk_rww stopped", status);
    if (status[3] !== 1'b1)
      board.fail($sformatf("STATUS.rww_reset %b after the shift with clk_rww stopped, expected 1 from the clk_rww reset taken on clk_scan",
                           status[3]));
    restart_rww();
    wr_wait(40);
    status_read(status, at_cycle);
    $display("bench: STATUS %h with clk_rww running", status);
    if (status[3] !== 1'b0)
      board.fail($sformatf("STATUS.rww_reset %b with clk_rww running again", status[3]));
    wr_wait(LATENCY + 16);
    board.drive_check_on = 1;

    // Write the tables again and run traffic with adaptation
    $display("bench: tables written again, traffic after the shift");
    if (board.sweeping)
      wait_sweep_done();
    write_rll_entries(60, 60);
    program_ctrl(1, 7, 0);
    format_mode = FMT_RLL;
    wr_wait(CONFIG_SETTLE + 10);
    measure_and_check(300);
    check_written();
  endtask

  // Host collisions on one word, and the order of host requests
  task automatic run_collide();
    axi_transaction writes[$];
    axi_transaction reads[$];
    logic [31:0] expected;
    logic [3:0] strobe;
    int t;
    int word;
    int tracks_of[$];
    int words_of[$];
    logic [3:0] ones_preceding[5] = '{4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111};
    logic [2:0] ones_following[4] = '{3'b000, 3'b100, 3'b110, 3'b111};
    start_block();

    // Write and read waiting together alternate, write first after the reset
    $display("bench: read and write alternation");
    for (int i = 0; i < 6; i++) begin
      writes.push_back(post_write(16'(ADDR_GAIN), 32'(10 + i), 4'hF));
      reads.push_back(post_read(16'(ADDR_GAIN)));
    end
    foreach (reads[i])
      axi_wait(reads[i]);
    foreach (writes[i])
      axi_wait(writes[i]);
    $display("bench: grants %s", grant_log);
    for (int i = 0; i < 10; i++)
      if (grant_log.substr(grant_log.len() - 12 + i, grant_log.len() - 12 + i) != ((i % 2 == 0) ? "W" : "R"))
        board.fail($sformatf("grant order %s, expected alternation starting with the write", grant_log));
    foreach (reads[i])
      if (reads[i].read_data !== 32'(10 + i))
        board.fail($sformatf("read %0d after write %0d returned %h", i, i, reads[i].read_data));
    void'(board.regs.write(16'(ADDR_GAIN), 32'(15), 4'hF));
    writes.delete();
    reads.delete();

    // Entries of the data below: RLL, all ones, and the edges of a run of ones
    write_rll_entries(100, 100);
    for (int i = 0; i < board.tracks; i++)
      for (int level = 0; level < 2; level++)
        foreach (ones_preceding[j])
          foreach (ones_following[k])
            sram_write(i, {level[0], ones_preceding[j], ones_following[k]}, random_entry(100, 100));
    program_ctrl(1, 0, 2);

    // Partial-strobe host writes to words that are looked up in every cycle
    $display("bench: partial host writes against lookups");
    format_mode = FMT_ZEROS;
    wr_wait(10);
    format_mode = FMT_ONES;
    wr_wait(20);
    for (int i = 0; i < 40; i++) begin
      do
        strobe = 4'($urandom());
      while (strobe == 4'h0 || strobe == 4'hF);
      sram_write($urandom_range(board.tracks - 1, 0), ($urandom_range(1, 0) != 0) ? 8'h7F : 8'hFF, $urandom(), strobe);
      wr_wait($urandom_range(6, 0));
    end

    // Table steps against lookups of the same entry
    $display("bench: table steps against lookups");
    format_mode = FMT_ZEROS;
    wr_wait(10);
    format_mode = FMT_SPACED;
    format_spacing = 5;
    set_fate(FATE_ACCEPT);
    readback_isolated(6);
    wr_wait(2500);
    readback_quiet();
    check_touched();

    // Back-to-back reads of different words return their own data
    $display("bench: back-to-back reads");
    for (int i = 0; i < 24; i++) begin
      tracks_of.push_back($urandom_range(board.tracks - 1, 0));
      words_of.push_back(rll_index($urandom_range(15, 0)) + (($urandom_range(1, 0) != 0) ? ENTRIES : 0));
      reads.push_back(post_read(sram_address(tracks_of[i], words_of[i])));
      if (i % 4 == 3)
        reads.push_back(post_read(16'(ADDR_GAIN + 4 * tracks_of[i])));
    end
    foreach (reads[i])
      axi_wait(reads[i]);
    for (int i = 0, j = 0; i < reads.size(); i++) begin
      if (reads[i].address[15:12] == 0) begin
        if (reads[i].read_data !== board.regs.read(reads[i].address))
          board.fail($sformatf("back-to-back read of %h returned %h", reads[i].address, reads[i].read_data));
      end
      else begin
        board.sram_read_effect(reads[i], tracks_of[j], words_of[j]);
        j++;
      end
    end
    reads.delete();

    // Writes and reads of one word, back to back
    for (int i = 0; i < 8; i++) begin
      t = $urandom_range(board.tracks - 1, 0);
      word = rll_index($urandom_range(15, 0));
      expected = $urandom();
      writes.push_back(post_sram_write(t, word, expected, 4'hF));
      reads.push_back(post_read(sram_address(t, word)));
      axi_wait(writes[0]);
      axi_wait(reads[0]);
      board.sram_write_effect(writes[0], t, word);
      if (reads[0].read_data !== expected)
        board.fail($sformatf("read after write of track %0d word %0d: %h, expected %h", t, word, reads[0].read_data,
                       expected));
      board.sram_read_effect(reads[0], t, word);
      writes.delete();
      reads.delete();
    end
    wr_wait(40);
  endtask

  // Set count: k of 7, a lowered k in mid-run, and the clear command
  task automatic run_setcount();
    logic [31:0] data;
    longint at_cycle;
    bit window;
    int discards_before;
    start_block();
    write_rll_entries(2000, 100);
    program_ctrl(1, 7, 0);
    format_mode = FMT_RLL;

    // k of 7: every pattern steps exactly at its 128th measurement
    $display("bench: set count 128");
    set_fate(FATE_ACCEPT);
    readback_isolated(6);
    while (accumulator_count(board.table_of[0].accumulator(8'h00).latest()) < 100
           || board.measured[0][8'h00] < 160 || board.measured[0][8'h80] < 160)
      wr_wait(50);
    readback_quiet();
    check_touched();

    // Lower k with large counts: a sweep, discards until every track is done, then the new k
    $display("bench: k lowered in mid-run");
    for (int t = 0; t < board.tracks; t++)
      if (accumulator_count(board.table_of[t].accumulator(8'h00).latest()) < 20)
        board.fail($sformatf("bench: track %0d accumulator not filled before the change of k", t));
    readback_track_on[0] = 0;
    for (int t = 1; t < MAX; t++)
      readback_track_on[t] = 0;
    board.fate[0] = FATE_FORBID;
    for (int t = 1; t < MAX; t++)
      board.fate[t] = FATE_DISCARD;
    readback_isolated(6);
    reg_write(16'(ADDR_CTRL), {20'b0, 4'd0, 1'b0, 3'd1, 3'b0, 1'b1});
    hammer_on = 1;
    discards_before = board.measurements_discarded;
    fork
      hammer_track(0);
    join_none
    while (board.sweeping && wr_cycle < board.sweep_start + 4 * SWEEP_CYCLES) begin
      window = wr_cycle > board.sweep_start + SWEEP_CYCLES + 40
               && board.sweep_start + SWEEP_CYCLES + 4 * board.sweep_host_accesses[0] > wr_cycle + 80;
      for (int t = 1; t < MAX; t++)
        readback_track_on[t] = window;
      if (wr_cycle > board.sweep_start + SWEEP_CYCLES + 40 && !window)
        break;
      wr_wait(1);
    end
    for (int t = 1; t < MAX; t++)
      readback_track_on[t] = 0;
    hammer_on = 0;
    while (hammer_running)
      wr_wait(1);
    $display("bench: %0d measurements discarded while track 0 was still sweeping",
             board.measurements_discarded - discards_before);
    if (board.measurements_discarded - discards_before < board.tracks)
      board.fail("bench: no measurement fell in the window where only track 0 was sweeping");
    wait_sweep_done();
    readback_quiet(100);
    for (int t = 0; t < MAX; t++)
      readback_track_on[t] = 1;
    for (int t = 0; t < board.tracks; t++) begin
      sram_read_check(t, ENTRIES + 8'h00);
      sram_read_check(t, ENTRIES + 8'h80);
    end

    // New k in use: a step every two measurements
    $display("bench: set count 2");
    set_fate(FATE_ACCEPT);
    readback_isolated(6);
    wr_wait(600);
    readback_quiet();
    check_touched();

    // The clear command sweeps, and a second one restarts the sweep
    $display("bench: clear command");
    readback_isolated(6);
    wr_wait(100);
    readback_quiet();
    set_fate(FATE_FORBID);
    reg_write(16'(ADDR_CMD), 32'h1);
    wr_wait(300);
    reg_write(16'(ADDR_CMD), 32'h1);
    wait_sweep_done();
    for (int t = 0; t < board.tracks; t++) begin
      sram_read_check(t, ENTRIES + 8'h00);
      sram_read_check(t, ENTRIES + 8'h80);
    end

    // Writing the same k starts no sweep
    reg_write(16'(ADDR_CTRL), {20'b0, 4'd0, 1'b0, 3'd1, 3'b0, 1'b1});
    for (int i = 0; i < 5; i++) begin
      status_read(data, at_cycle);
      if (data[0] !== 1'b0)
        board.fail("a write of the same k started a sweep");
      wr_wait(20);
    end
    check_written();
  endtask

  // Back-to-back host reads of one track's accumulators
  task automatic hammer_track(int t);
    axi_transaction transaction;
    int word;
    hammer_running = 1;
    while (hammer_on) begin
      word = ENTRIES + $urandom_range(ENTRIES - 1, 0);
      transaction = post_read(sram_address(t, word));
      axi_wait(transaction);
      board.sram_read_effect(transaction, t, word);
    end
    hammer_running = 0;
  endtask

  // Writes to the first half of the tracks and to registers that the reader leaves alone
  task automatic host_writer(int count);
    int words[5] = '{0, ENTRIES - 1, ENTRIES, WORDS - 1, 8'h3C};
    int t;
    for (int i = 0; i < count; i++) begin
      t = $urandom_range(board.tracks / 2 - 1, 0);
      case ($urandom_range(5, 0))
        0:
          do_reg_write(16'(ADDR_CLAMP), $urandom(), 4'($urandom()));
        1:
          do_reg_write(16'(ADDR_POL_OFFSET0 + 4 * $urandom_range(1, 0)), $urandom(), 4'($urandom()));
        2:
          do_reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), $urandom(), 4'($urandom()));
        3:
          do_reg_write(($urandom_range(1, 0) != 0) ? 16'h0040 : 16'(ADDR_SRAM + SRAM_STRIDE * board.tracks + 4 * i),
                       $urandom(), 4'hF);
        default:
          do_sram_write(t, words[$urandom_range(4, 0)], $urandom(), 4'($urandom()));
      endcase
    end
  endtask

  // Reads of the other half of the tracks and of registers that the writer leaves alone
  task automatic host_reader(int count);
    int words[5] = '{0, ENTRIES - 1, ENTRIES, WORDS - 1, 8'h3C};
    int t;
    for (int i = 0; i < count; i++) begin
      t = board.tracks / 2 + $urandom_range(board.tracks - board.tracks / 2 - 1, 0);
      case ($urandom_range(4, 0))
        0:
          do_reg_read_check(16'(ADDR_ID));
        1:
          do_reg_read_check(16'(ADDR_GAIN + 4 * $urandom_range(board.tracks - 1, 0)));
        2:
          do_reg_read_check(($urandom_range(1, 0) != 0) ? 16'h0080
                                                         : 16'(ADDR_SRAM + SRAM_STRIDE * board.tracks + 4 * i));
        default:
          do_sram_read_check(t, words[$urandom_range(4, 0)]);
      endcase
    end
  endtask

  // Address map, reset values, byte strobes and responses
  task automatic run_registers();
    logic [15:0] writable[$];
    logic [15:0] unused[$];
    logic [15:0] outside[$];
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [3:0] strobe;
    axi_transaction transaction;
    longint at_cycle;
    start_block();

    // Reset values
    $display("bench: reset values");
    reg_read_check(16'(ADDR_ID));
    reg_read_check(16'(ADDR_CTRL));
    reg_read_check(16'(ADDR_CMD));
    reg_read_check(16'(ADDR_CLAMP));
    reg_read_check(16'(ADDR_POL_OFFSET0));
    reg_read_check(16'(ADDR_POL_OFFSET1));
    for (int t = 0; t < 16; t++) begin
      reg_read_check(16'(ADDR_TRACK_OFFSET + 4 * t));
      reg_read_check(16'(ADDR_GAIN + 4 * t));
      reg_read_check(16'(ADDR_DROPS + 4 * t));
    end
    status_read(data, at_cycle);
    if (data[0] !== 1'b1)
      board.fail("STATUS does not show the sweep after reset");

    // Low address bits are ignored
    reg_read_check(16'(ADDR_ID + 1));
    reg_read_check(16'(ADDR_ID + 2));
    reg_read_check(16'(ADDR_ID + 3));
    reg_write(16'(ADDR_CLAMP + 3), 32'h0000_0123, 4'h1);
    reg_read_check(16'(ADDR_CLAMP));

    // Every writable register with random data and strobes, address and data apart, responses taken late
    $display("bench: register writes with byte strobes");
    random_ready = 1;
    random_valid = 1;
    for (int round = 0; round < 3; round++) begin
      address = 16'(ADDR_CTRL);
      reg_write(address, $urandom(), 4'($urandom()));
      reg_read_check(address);
      reg_write(16'(ADDR_CLAMP), $urandom(), 4'($urandom()));
      reg_read_check(16'(ADDR_CLAMP));
      reg_write(16'(ADDR_POL_OFFSET0), $urandom(), 4'($urandom()));
      reg_write(16'(ADDR_POL_OFFSET1), $urandom(), 4'($urandom()));
      reg_read_check(16'(ADDR_POL_OFFSET0));
      reg_read_check(16'(ADDR_POL_OFFSET1));
      for (int t = 0; t < board.tracks; t++) begin
        reg_write(16'(ADDR_TRACK_OFFSET + 4 * t), $urandom(), 4'($urandom()));
        reg_write(16'(ADDR_GAIN + 4 * t), $urandom(), 4'($urandom()));
      end
      for (int t = 0; t < board.tracks; t++) begin
        reg_read_check(16'(ADDR_TRACK_OFFSET + 4 * t));
        reg_read_check(16'(ADDR_GAIN + 4 * t));
      end
    end
    reg_write(16'(ADDR_CTRL), 32'h0000_0271);
    reg_read_check(16'(ADDR_CTRL));

    // Each byte strobe alone, ones over zeros and zeros over ones
    $display("bench: single byte strobes");
    writable = '{16'(ADDR_CTRL), 16'(ADDR_CLAMP), 16'(ADDR_POL_OFFSET0), 16'(ADDR_POL_OFFSET1)};
    for (int t = 0; t < board.tracks; t++) begin
      writable.push_back(16'(ADDR_TRACK_OFFSET + 4 * t));
      writable.push_back(16'(ADDR_GAIN + 4 * t));
    end
    foreach (writable[i])
      for (int ones = 0; ones < 2; ones++) begin
        reg_write(writable[i], ones ? 32'h0 : 32'hFFFF_FFFF);
        for (int b = 0; b < 4; b++) begin
          reg_write(writable[i], ones ? 32'hFFFF_FFFF : 32'h0, 4'(1 << b));
          reg_read_check(writable[i]);
        end
      end
    reg_write(16'(ADDR_CTRL), 32'h0000_0271);

    // Read-only registers ignore writes, and CMD reads 0
    reg_write(16'(ADDR_ID), 32'hFFFF_FFFF);
    reg_read_check(16'(ADDR_ID));
    reg_write(16'(ADDR_DROPS), 32'hFFFF_FFFF);
    reg_read_check(16'(ADDR_DROPS));
    reg_write(16'(ADDR_STATUS), 32'hFFFF_FFFF);
    reg_write(16'(ADDR_CMD), 32'h0000_0000);
    reg_read_check(16'(ADDR_CMD));

    // Unused addresses and register slots of missing tracks: OKAY, read 0, writes ignored
    $display("bench: unused addresses");
    unused = '{16'h001C, 16'h0020, 16'h0040, 16'h0080, 16'h00FC, 16'h0400, 16'h0800, 16'h0FFC};
    for (int t = board.tracks; t < 64; t += 7) begin
      unused.push_back(16'(ADDR_TRACK_OFFSET + 4 * t));
      unused.push_back(16'(ADDR_GAIN + 4 * t));
      unused.push_back(16'(ADDR_DROPS + 4 * t));
    end
    foreach (unused[i]) begin
      reg_write(unused[i], $urandom());
      reg_read_check(unused[i]);
    end
    for (int t = 0; t < board.tracks; t++) begin
      reg_read_check(16'(ADDR_TRACK_OFFSET + 4 * t));
      reg_read_check(16'(ADDR_GAIN + 4 * t));
    end
    reg_read_check(16'(ADDR_CTRL));
    reg_read_check(16'(ADDR_CLAMP));
    if (board.sweeping)
      wait_sweep_done();

    // SRAM words of every track, with byte strobes
    $display("bench: SRAM words");
    for (int t = 0; t < board.tracks; t++) begin
      sram_write(t, 0, $urandom());
      sram_write(t, ENTRIES - 1, $urandom());
      sram_write(t, ENTRIES, $urandom());
      sram_write(t, WORDS - 1, $urandom());
      sram_write(t, 8'h3C, $urandom());
    end
    for (int i = 0; i < 24; i++) begin
      strobe = 4'($urandom());
      sram_write($urandom_range(board.tracks - 1, 0), ($urandom_range(1, 0) != 0) ? 0 : WORDS - 1, $urandom(), strobe);
    end
    for (int t = 0; t < board.tracks; t++)
      for (int ones = 0; ones < 2; ones++) begin
        sram_write(t, 8'h3C, ones ? 32'h0 : 32'hFFFF_FFFF);
        for (int b = 0; b < 4; b++) begin
          sram_write(t, 8'h3C, ones ? 32'hFFFF_FFFF : 32'h0, 4'(1 << b));
          sram_read_check(t, 8'h3C);
        end
      end
    check_written();

    // Reads and writes at once, on separate registers and tracks, so that every outcome is fixed
    $display("bench: reads and writes at once");
    fork
      host_writer(80);
      host_reader(80);
    join

    random_ready = 0;
    random_valid = 0;

    // Addresses past the last track: DECERR, read 0, no effect
    $display("bench: addresses outside the map");
    outside = '{16'(ADDR_SRAM + SRAM_STRIDE * board.tracks), 16'(ADDR_SRAM + SRAM_STRIDE * board.tracks + 4 * (WORDS - 1)),
                16'hFFFC, 16'hC000, 16'(ADDR_SRAM + SRAM_STRIDE * board.tracks + 4 * 8'h3C)};
    foreach (outside[i]) begin
      transaction = post_write(outside[i], $urandom(), 4'hF);
      axi_wait(transaction);
      if (transaction.response !== RESP_DECERR)
        board.fail($sformatf("write of %h: response %b, expected DECERR", outside[i], transaction.response));
      transaction = post_read(outside[i]);
      axi_wait(transaction);
      if (transaction.response !== RESP_DECERR || transaction.read_data !== 0)
        board.fail($sformatf("read of %h: %h response %b, expected 0 and DECERR", outside[i], transaction.read_data,
                       transaction.response));
    end
    check_written();

    // Track access while clk_wr is in reset: SLVERR at once and no effect; registers still served
    $display("bench: host access during rst_wr_n");
    rst_wr_n = 0;
    wr_wait(12);
    transaction = post_sram_write(0, 8'h3C, ~board.table_of[0].word[8'h3C].latest(), 4'hF);
    axi_wait(transaction);
    board.sram_write_effect(transaction, 0, 8'h3C);
    if (transaction.response !== RESP_SLVERR)
      board.fail($sformatf("track write during rst_wr_n: response %b, expected SLVERR", transaction.response));
    sram_read(1, 8'h3C, data, response);
    if (response !== RESP_SLVERR)
      board.fail($sformatf("track read during rst_wr_n: response %b, expected SLVERR", response));
    reg_read_check(16'(ADDR_CLAMP));
    reg_write(16'(ADDR_GAIN), 32'h55);
    reg_read_check(16'(ADDR_GAIN));
    status_read(value, at_cycle);
    if (value[2] !== 1'b1)
      board.fail("STATUS does not show clk_wr in reset");
    rst_wr_n = 1;
    wait_wr_running();
    sram_read_check(0, 8'h3C);

    // STATUS shows clk_rww in reset
    rst_rww_n = 0;
    wr_wait(40);
    status_read(value, at_cycle);
    if (value[3] !== 1'b1)
      board.fail("STATUS does not show clk_rww in reset");
    rst_rww_n = 1;
    wr_wait(40);
    status_read(value, at_cycle);
    if (value[3] !== 1'b0)
      board.fail("STATUS shows clk_rww in reset after it ended");
    if (board.sweeping)
      wait_sweep_done();
    check_written();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Start, watchdog and verdict

  initial begin
    read_settings();
    board = new();
    for (int t = 0; t < MAX; t++) begin
      readback_track_on[t] = 1;
      readback_level[t] = 0;
      readback_countdown[t] = 0;
      readback_burst_left[t] = 0;
      rll_run[t] = 0;
      block_position[t] = 0;
      block_pair[t] = 0;
    end
    foreach (planted_error[p])
      planted_error[p] = 0;
    foreach (lol_history[i])
      lol_history[i] = 0;
    capture_on = 0;
    capture_cell = 0;
    rww_edge_time = 0.0;
    rww_edge_before = 0.0;
    wr_edge_time = 0.0;
    wr_edge_before = 0.0;
    cfg_edge_time = 0.0;
    wr_release_cycle = 0;
    wr_cycle = 0;
    cfg_cycle = 0;
    rww_cycle = 0;
    wr_sync = '{default: 0};
    cfg_sync = '{default: 0};
    rww_sync = '{default: 0};
    wr_cleared = 0;
    cfg_cleared = 0;
    rww_cleared = 0;
    wr_reset_change_cycle = 0;
    rww_reset_change_cycle = 0;
    lol_change_cycle = 0;
    format_mode = FMT_IDLE;
    format_gap_percent = 0;
    format_gap_ones = 0;
    format_spacing = 5;
    cfg_release_cycle = 0;
    hammer_on = 0;
    hammer_running = 0;
    hold_read_response = 0;
    readback_mode = RB_IDLE;
    readback_spacing = 8;
    readback_gap_min = 3;
    readback_gap_max = 3;
    readback_amplitude = 48;
    readback_noise = 12;
    readback_offset = 0;
    loopback_on = 0;
    loop_newest = 0;
    loop_next = 0;
    write_active = null;
    read_active = null;
    write_in_address = 0;
    read_in_address = 0;
    sample_awready = 0;
    sample_wready = 0;
    sample_bvalid = 0;
    sample_bresp = 0;
    sample_arready = 0;
    sample_rvalid = 0;
    sample_rresp = 0;
    sample_rdata = 0;
    cfg_reset_at_edge = 1;
    cfg_reset_known_at_edge = 0;
    cfg_reset_before_edge = 0;
    cfg_defined = 0;
    ignore_responses = 0;
    random_ready = 0;
    random_valid = 0;
    address_countdown = 0;
    data_countdown = 0;
    grant_log = "";

    // Ports: every domain in reset, test inputs held, clk_scan held low
    rst_wr_n = 0;
    rst_cfg_n = 0;
    rst_rww_n = 0;
    fmt_data = 0;
    fmt_valid = 0;
    rb_lol = 0;
    rb_sample = 0;
    rb_bit = 0;
    rb_valid = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    clk_scan = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_trigger = 0;
    scan_in = 0;
    clk_wr = 0;
    clk_cfg = 0;
    clk_rww = 0;
    clocks_on = 1;
    wr_run = 1;
    rww_run = 1;
    $display("bench: test %s, seed %0d, clk_wr %0.3f ns, clk_rww %0.3f ns at phase %0.3f ns",
             test_name, seed, period_wr, period_rww, phase_rww);

    started = 1;
    if (!(test_name inside {"workload", "latency", "saturation", "adapt", "resets", "rww_stop", "lock", "collide",
                            "setcount", "registers", "capture", "shift", "resets_shift"})) begin
      board.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process per run
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "saturation") begin
      run_saturation();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "adapt") begin
      run_adapt();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rww_stop") begin
      run_rww_stop();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lock") begin
      run_lock();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "collide") begin
      run_collide();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "setcount") begin
      run_setcount();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capture") begin
      run_capture();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "shift") begin
      run_shift();
      finish_run();
    end
  end

  // The shift session follows a second draw of the reset run, because the bench holds twelve runs
  initial begin
    wait (started);
    if (test_name == "resets_shift") begin
      run_resets();
      run_shift();
      finish_run();
    end
  end

  // Clocks: clk_cfg rises with every other clk_wr rising edge
  initial begin
    wait (started);
    while (clocks_on) begin
      #(period_wr / 2.0);
      if (wr_run) begin
        clk_wr = 1;
        clk_cfg = !clk_cfg;
      end
      #(period_wr / 2.0);
      clk_wr = 0;
    end
  end

  initial begin
    wait (started);
    #(phase_rww);
    while (clocks_on) begin
      if (rww_run) begin
        #(period_rww / 2.0);
        clk_rww = 1;
        #(period_rww / 2.0);
        clk_rww = 0;
      end
      else begin
        #(period_rww / 2.0);
      end
    end
  end

  initial begin
    wait (started);
    #(watchdog_us * 1000.0);
    board.fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    $display("bench: %0d drive words and %0d transitions checked, %0d measurements taken, %0d discarded",
             board.words_checked, board.transitions_checked, board.measurements_accepted, board.measurements_discarded);
    clocks_on = 0;
    #100;
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", board.errors);
    $finish;
  endtask

endmodule
