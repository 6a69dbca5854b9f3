// Measurement FIFO stress testbench

`timescale 1ns / 100fs

module wpc_meas_fifo_stress_tb;

  localparam int RATIOS = 7;
  localparam int EVENTS = 200;
  localparam int STOP_EVERY = 25;
  localparam int MAX_OFFERS = 1 << 18;
  localparam int MAX_RESETS = 4096;
  localparam int SEQUENCE_SPAN = 1 << 14;
  localparam int FLUSH_BOUND = 32;
  localparam int FLAG_EDGES = 2;
  localparam int DENSE_EDGES = 40;
  localparam int SETTLE_EDGES = 400;
  localparam int INIT_EDGES = 64;
  localparam int MESSAGE_LIMIT = 20;
  localparam int MIN_DELIVERED = 200;
  localparam int MIN_JUDGED = 4;
  localparam real TIME_LIMIT_NS = 4.0e6;

  // Ports, with the write side on clk_rww and the read side on clk_wr
  logic        clk_rww = 1'b0;
  logic        clk_wr = 1'b0;
  logic        rst_rww_n = 1'b0;
  logic        rst_wr_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [19:0] wr_word = 20'd0;
  wire  [15:0] drop_count;
  wire         rd_empty;
  wire  [19:0] rd_word;
  logic        rd_pop = 1'b0;

  wpc_meas_fifo dut (
    .wr_clk     (clk_rww),
    .wr_rst_n   (rst_rww_n),
    .wr_valid   (wr_valid),
    .wr_word    (wr_word),
    .drop_count (drop_count),
    .rd_clk     (clk_wr),
    .rd_rst_n   (rst_wr_n),
    .rd_empty   (rd_empty),
    .rd_word    (rd_word),
    .rd_pop     (rd_pop)
  );

  // Settings
  int  seed;
  real rww_period;
  real wr_period;
  bit  rww_running;
  bit  wr_running;
  int  offer_percent;
  int  pop_percent;

  // Offered words, numbered in the order offered
  int  offers;
  real offer_time [MAX_OFFERS];
  int  offer_epoch [MAX_OFFERS];
  int  offer_edge [MAX_OFFERS];
  bit  offer_dropped [MAX_OFFERS];
  int  previous_offer;
  int  last_delivered;

  // Resets, with an epoch that every reset of either side advances
  int  epoch;
  int  write_resets;
  real write_reset_time [MAX_RESETS];
  int  write_flag_edge [MAX_RESETS];
  int  write_flag_pending;
  int  write_reset_search;
  real last_read_reset_time;
  bit  rww_in_reset_before;
  bit  wr_in_reset_before;
  int  resets_total;

  // Flush completion after the latest release of either side
  bit  judging;
  int  release_edge;
  int  first_taken;
  int  dense_until;
  int  judged;
  int  flush_longest;

  // Flush flags and the edges since each side's reset ended
  bit  write_flag_before;
  bit  read_flag_before;
  int  rww_released_edges;
  int  wr_released_edges;

  // Edges and results
  int  rww_edges;
  int  wr_edges;
  bit  write_known;
  bit  read_known;
  int  init_edge;
  int  delivered;
  int  dropped;
  int  errors;
  int  ratio_delivered;
  int  ratio_judged;
  int  ratio_longest;
  logic [15:0] drop_seen;
  bit  drop_cleared;

  function automatic void fail(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("fifo_stress: ERROR at %0.3f ns: %s", $realtime, text);
      $fflush();
    end
  endfunction

  // Word of an offer, a sequence number with a check field so that a torn word shows
  function automatic logic [5:0] check_of(int serial);
    logic [13:0] value;
    value = 14'(serial);
    return 6'(value * 37 + 11) ^ 6'(value >> 6) ^ {value[13:12], value[3:0]};
  endfunction

  function automatic logic [19:0] word_of(int serial);
    return {check_of(serial), 14'(serial)};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks, which finish their cycle and hold low when stopped

  initial begin
    forever begin
      wait (rww_running);
      #(rww_period / 2.0) clk_rww = 1'b1;
      #(rww_period / 2.0) clk_rww = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      wait (wr_running);
      #(wr_period / 2.0) clk_wr = 1'b1;
      #(wr_period / 2.0) clk_wr = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Flush completion, judged by the first word offered after a release that is taken or counted

  function automatic void judge_start();
    judging = rww_running && wr_running;
    release_edge = rww_edges;
    first_taken = -1;
    dense_until = rww_edges + DENSE_EDGES;
  endfunction

  function automatic void judge_end();
    if (judging && first_taken >= 0) begin
      judged++;
      ratio_judged++;
      if (first_taken - release_edge > flush_longest)
        flush_longest = first_taken - release_edge;
      if (first_taken - release_edge > ratio_longest)
        ratio_longest = first_taken - release_edge;
      if (first_taken - release_edge > FLUSH_BOUND)
        fail($sformatf("flush took %0d clk_rww cycles after the reset ended, bound %0d",
                       first_taken - release_edge, FLUSH_BOUND));
    end
    judging = 0;
  endfunction

  function automatic void judge_taken(int number);
    if (judging && offer_edge[number] > release_edge)
      if (first_taken < 0 || offer_edge[number] < first_taken)
        first_taken = offer_edge[number];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Write side: offers, drop counter, reset and flush flag

  function automatic bit write_state_unknown();
    return $isunknown(dut.write_pointer) || $isunknown(dut.write_binary) || $isunknown(dut.write_flush)
           || $isunknown(dut.write_ack) || $isunknown(dut.write_peer_pointer) || $isunknown(dut.write_peer_flush)
           || $isunknown(dut.write_peer_ack) || $isunknown(drop_count);
  endfunction

  always @(posedge clk_rww) begin
    rww_edges++;
    rww_released_edges = rst_rww_n ? rww_released_edges + 1 : 0;

    // Reset acts at the first edge that finds it low, and ends at the first that finds it high
    if (!rst_rww_n && !rww_in_reset_before) begin
      epoch++;
      resets_total++;
      judge_end();
      write_reset_time[write_resets] = $realtime;
      write_flag_edge[write_resets] = -1;
      write_resets++;
    end
    if (rst_rww_n && rww_in_reset_before) begin
      if (!write_known)
        init_edge = rww_edges;
      else
        judge_start();
    end
    rww_in_reset_before = !rst_rww_n;

    // Pointers known once the first flush is done, and never unknown again
    if (write_known && write_state_unknown())
      fail($sformatf("write side state unknown: pointer %b %b, flag %b %b, acknowledge %b %b, peer pointer %b, drops %h",
                     dut.write_pointer, dut.write_binary, dut.write_flush, dut.write_peer_flush, dut.write_ack,
                     dut.write_peer_ack, dut.write_peer_pointer, drop_count));
    if (!write_known && rst_rww_n && !write_state_unknown())
      write_known = 1;
    if (!write_known && rst_rww_n && rww_edges > init_edge + INIT_EDGES && init_edge > 0) begin
      fail("write side pointers still unknown after the first reset");
      init_edge = rww_edges;
    end

    // Count one drop for the measurement offered at the edge before, and clear on reset
    if (write_known) begin
      if (drop_cleared) begin
        if (drop_count !== 16'd0)
          fail($sformatf("drop counter %h after a reset", drop_count));
      end
      else if (drop_count === drop_seen + 16'd1) begin
        if (previous_offer < 0) begin
          fail("drop counted without a measurement");
        end
        else begin
          offer_dropped[previous_offer] = 1;
          dropped++;
          judge_taken(previous_offer);
        end
      end
      else if (drop_count !== drop_seen) begin
        fail($sformatf("drop counter went from %h to %h", drop_seen, drop_count));
      end
    end
    drop_seen = drop_count;
    drop_cleared = !rst_rww_n;

    // Offer of this edge
    previous_offer = -1;
    if (wr_valid) begin
      previous_offer = offers;
      offer_time[offers] = $realtime;
      offer_epoch[offers] = epoch;
      offer_edge[offers] = rww_edges;
      offer_dropped[offers] = 0;
      offers++;
    end

    // Next offer
    if (offers < MAX_OFFERS - 1 && (rww_edges < dense_until || $urandom(seed) % 100 < offer_percent)) begin
      wr_valid <= 1'b1;
      wr_word <= word_of(offers);
    end
    else begin
      wr_valid <= 1'b0;
      wr_word <= 20'($urandom(seed));
    end

    if (judging && first_taken < 0 && rww_edges > release_edge + SETTLE_EDGES) begin
      fail($sformatf("no measurement taken within %0d clk_rww cycles after a reset", SETTLE_EDGES));
      judging = 0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Read side: reset, deliveries and their checks

  function automatic bit read_state_unknown();
    return $isunknown(dut.read_pointer) || $isunknown(dut.read_binary) || $isunknown(dut.read_flush)
           || $isunknown(dut.read_ack) || $isunknown(dut.read_peer_pointer) || $isunknown(dut.read_peer_flush)
           || $isunknown(dut.read_peer_ack) || $isunknown(rd_empty);
  endfunction

  // Number of the offer that a delivered word names, or -1
  function automatic int offer_of(logic [19:0] word);
    int next;
    int number;
    next = last_delivered + 1;
    number = next + ((int'(word[13:0]) - next) % SEQUENCE_SPAN + SEQUENCE_SPAN) % SEQUENCE_SPAN;
    if (number >= offers)
      return -1;
    if (word[19:14] !== check_of(number))
      return -1;
    return number;
  endfunction

  function automatic void deliver(logic [19:0] word);
    int number;
    bit lost;
    if ($isunknown(word)) begin
      fail($sformatf("delivered word %h is unknown", word));
      return;
    end

    // Order kept, nothing duplicated, torn or invented
    number = offer_of(word);
    if (number < 0) begin
      fail($sformatf("delivered word %h is no measurement offered after the last one delivered (%0d)", word,
                     last_delivered));
      return;
    end
    if (offer_dropped[number])
      fail($sformatf("measurement %0d was counted as dropped and delivered", number));

    // A clk_wr side reset discards every word offered before it
    if (offer_time[number] < last_read_reset_time)
      fail($sformatf("measurement %0d, offered at %0.3f ns, delivered after the clk_wr side reset at %0.3f ns",
                     number, offer_time[number], last_read_reset_time));

    // A clk_rww side reset discards them once its flush flag has crossed
    while (write_reset_search < write_resets && write_reset_time[write_reset_search] <= offer_time[number])
      write_reset_search++;
    if (write_reset_search < write_resets && write_flag_edge[write_reset_search] >= 0
        && wr_edges - write_flag_edge[write_reset_search] + 1 > FLAG_EDGES)
      fail($sformatf("measurement %0d, offered at %0.3f ns, delivered %0d clk_wr edges after the flush flag of the clk_rww side reset at %0.3f ns",
                     number, offer_time[number], wr_edges - write_flag_edge[write_reset_search] + 1,
                     write_reset_time[write_reset_search]));

    // Between two words of one epoch, every other word was delivered or counted
    lost = 0;
    if (last_delivered >= 0 && offer_epoch[last_delivered] == offer_epoch[number])
      for (int i = last_delivered + 1; i < number; i++)
        if (!offer_dropped[i])
          lost = 1;
    if (lost)
      fail($sformatf("measurements between %0d and %0d lost without a reset or a drop count", last_delivered,
                     number));

    judge_taken(number);
    last_delivered = number;
    delivered++;
    ratio_delivered++;
  endfunction

  always @(posedge clk_wr) begin
    wr_edges++;
    wr_released_edges = rst_wr_n ? wr_released_edges + 1 : 0;

    if (!rst_wr_n && !wr_in_reset_before) begin
      epoch++;
      resets_total++;
      judge_end();
      last_read_reset_time = $realtime;
    end
    if (rst_wr_n && wr_in_reset_before && read_known)
      judge_start();
    wr_in_reset_before = !rst_wr_n;

    // The flush flag of a clk_rww side reset, counted from the first clk_wr edge that finds it up
    while (write_flag_pending < write_resets && dut.write_flush === 1'b1) begin
      write_flag_edge[write_flag_pending] = wr_edges;
      write_flag_pending++;
    end

    if (read_known && read_state_unknown())
      fail($sformatf("read side state unknown: pointer %b %b, flag %b %b, acknowledge %b %b, peer pointer %b, empty %b",
                     dut.read_pointer, dut.read_binary, dut.read_flush, dut.read_peer_flush, dut.read_ack,
                     dut.read_peer_ack, dut.read_peer_pointer, rd_empty));
    if (!read_known && rst_wr_n && !read_state_unknown())
      read_known = 1;

    if (read_known && rd_pop && rd_empty === 1'b0)
      deliver(rd_word);
    rd_pop <= $urandom(seed) % 100 < pop_percent;
  end

  // ---------------------------------------------------------------------------------------------
  // Flush flags, sampled at the falling edge after the registers have settled

  // A side lowers its flag no earlier than the second edge after its own reset ends, because
  // the edge that ends the reset still counts as a restart.
  always @(negedge clk_rww) begin
    if (write_known && write_flag_before && dut.write_flush === 1'b0 && rww_released_edges < 2)
      fail("clk_rww side lowered its flush flag before its reset was over");
    write_flag_before = dut.write_flush === 1'b1;
  end

  always @(negedge clk_wr) begin
    if (read_known && read_flag_before && dut.read_flush === 1'b0 && wr_released_edges < 2)
      fail("clk_wr side lowered its flush flag before its reset was over");
    read_flag_before = dut.read_flush === 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus

  task automatic rww_cycles(int count);
    repeat (count) @(posedge clk_rww);
  endtask

  task automatic wr_cycles(int count);
    repeat (count) @(posedge clk_wr);
  endtask

  task automatic pulse_rww_reset(int delay, int length);
    rww_cycles(delay);
    rst_rww_n <= 1'b0;
    rww_cycles(length);
    rst_rww_n <= 1'b1;
  endtask

  task automatic pulse_wr_reset(int delay, int length);
    wr_cycles(delay);
    rst_wr_n <= 1'b0;
    wr_cycles(length);
    rst_wr_n <= 1'b1;
  endtask

  // One reset of the clk_rww side, the clk_wr side or both, with the traffic changed
  task automatic reset_event();
    int kind;
    int rww_delay;
    int wr_delay;
    int offer_level;
    int pop_level;
    real slower;
    kind = $urandom(seed) % 3;
    rww_delay = $urandom(seed) % 4;
    wr_delay = $urandom(seed) % 4;
    offer_level = $urandom(seed) % 4;
    pop_level = $urandom(seed) % 4;
    // Drain the FIFO or fill it before some resets
    slower = (rww_period > wr_period) ? rww_period : wr_period;
    case ($urandom(seed) % 3)
      0: begin
        offer_percent = 0;
        pop_percent = 100;
        #(30.0 * slower);
      end
      1: begin
        offer_percent = 100;
        pop_percent = 0;
        #(30.0 * slower);
      end
      default: ;
    endcase
    fork
      begin
        if (kind != 1)
          pulse_rww_reset(rww_delay, 1 + $urandom(seed) % 24);
      end
      begin
        if (kind != 0)
          pulse_wr_reset(wr_delay, 1 + $urandom(seed) % 24);
      end
    join

    // Traffic until the next reset
    case (offer_level)
      0: offer_percent = 20;
      1: offer_percent = 50;
      2: offer_percent = 90;
      default: offer_percent = 100;
    endcase
    case (pop_level)
      0: pop_percent = 10;
      1: pop_percent = 40;
      2: pop_percent = 80;
      default: pop_percent = 100;
    endcase
  endtask

  // Gap after a reset, back to back or long enough to judge the flush
  task automatic gap();
    real slower;
    slower = (rww_period > wr_period) ? rww_period : wr_period;
    if ($urandom(seed) % 2 == 0)
      #(slower * (1 + $urandom(seed) % 12));
    else
      #(slower * (60 + $urandom(seed) % 100));
  endtask

  // A reset of one side while the other side's clock is stopped
  task automatic stopped_clock_event(bit stop_wr);
    judge_end();
    if (stop_wr) begin
      wr_running = 0;
      rww_cycles(20);
      pulse_rww_reset(0, 4);
      rww_cycles(20);
      wr_running = 1;
    end
    else begin
      rww_running = 0;
      wr_cycles(20);
      pulse_wr_reset(0, 4);
      wr_cycles(20);
      rww_running = 1;
    end
    #(4.0 * (rww_period + wr_period));
  endtask

  task automatic run_ratio(string name, real rww_ns, real wr_ns);
    int stop_phase;
    rww_running = 0;
    wr_running = 0;
    judge_end();
    #(2.0 * (rww_period + wr_period));
    rww_period = rww_ns;
    wr_period = wr_ns;

    // Restart the clocks apart, so that equal periods do not give coincident edges
    rww_running = 1;
    #0.37;
    wr_running = 1;
    ratio_delivered = 0;
    ratio_judged = 0;
    stop_phase = $urandom(seed) % STOP_EVERY;
    ratio_longest = 0;
    for (int i = 0; i < EVENTS; i++) begin
      reset_event();
      gap();
      if (i % STOP_EVERY == stop_phase) begin
        stopped_clock_event(1);
        stopped_clock_event(0);
      end
    end
    offer_percent = 60;
    pop_percent = 70;
    #(SETTLE_EDGES * (rww_period + wr_period) / 2.0);
    judge_end();
    $display("fifo_stress: %-20s clk_rww %6.3f ns, clk_wr %6.3f ns: %5d words delivered, %3d flushes judged, longest %2d clk_rww cycles, %0d errors so far",
             name, rww_ns, wr_ns, ratio_delivered, ratio_judged, ratio_longest, errors);

    // Flush the line, since the script shows it through a pipe
    $fflush();
    if (ratio_delivered < MIN_DELIVERED)
      fail($sformatf("only %0d words delivered at %s", ratio_delivered, name));
    if (ratio_judged < MIN_JUDGED)
      fail($sformatf("only %0d flushes judged at %s", ratio_judged, name));
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    offers = 0;
    previous_offer = -1;
    last_delivered = -1;
    epoch = 0;
    write_resets = 0;
    write_flag_pending = 0;
    write_reset_search = 0;
    last_read_reset_time = -1.0;
    rww_in_reset_before = 1;
    wr_in_reset_before = 1;
    resets_total = 0;
    judging = 0;
    judged = 0;
    flush_longest = 0;
    write_flag_before = 0;
    read_flag_before = 0;
    rww_released_edges = 0;
    wr_released_edges = 0;
    dense_until = 0;
    rww_edges = 0;
    wr_edges = 0;
    write_known = 0;
    read_known = 0;
    init_edge = 0;
    delivered = 0;
    dropped = 0;
    errors = 0;
    drop_seen = 16'd0;
    drop_cleared = 1;
    offer_percent = 60;
    pop_percent = 70;
    $display("fifo_stress: seed %0d, %0d clock ratios, %0d resets each", seed, RATIOS, EVENTS);
    $fflush();

    // Both sides reset together from power-up
    rww_period = 12.004;
    wr_period = 12.121;
    rww_running = 1;
    wr_running = 1;
    fork
      pulse_rww_reset(0, 8);
      pulse_wr_reset(0, 8);
    join
    rww_cycles(INIT_EDGES);
    if (!write_known || !read_known)
      fail("pointers still unknown after the first reset of both sides");

    run_ratio("nominal", 12.004, 12.121);
    run_ratio("clk_rww slower", 12.121, 12.004);
    run_ratio("equal periods", 12.121, 12.121);
    run_ratio("clk_rww 3x faster", 4.0, 12.121);
    run_ratio("clk_rww 2.6x slower", 31.0, 12.121);
    run_ratio("clk_wr 3x slower", 12.004, 37.0);
    run_ratio("clk_wr 2.3x faster", 12.004, 5.3);

    if (errors == 0)
      $display("fifo_stress: PASS %0d ratios, %0d resets, %0d words delivered, %0d dropped, %0d flushes judged, longest %0d clk_rww cycles (bound %0d)",
               RATIOS, resets_total, delivered, dropped, judged, flush_longest, FLUSH_BOUND);
    else
      $display("fifo_stress: FAIL %0d errors, %0d resets, %0d words delivered", errors, resets_total, delivered);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("fifo_stress: FAIL simulation still running at %0.0f ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
