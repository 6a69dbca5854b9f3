// Capture pulse bench

`timescale 1ps / 1ps

module capture_pulse_sim;

  localparam int     PHASES = 200;
  localparam int     DOMAINS = 3;
  localparam int     WR = 0;
  localparam int     RWW = 1;
  localparam int     CFG = 2;
  localparam longint WR_PERIOD = 12122;
  localparam longint RWW_PERIOD = 12004;

  // Give the sources a 49% duty cycle, so a pulse taken from the wrong phase shows in its width.
  localparam longint WR_HIGH = 5940;
  localparam longint RWW_HIGH = 5882;

  localparam longint WR_START = 1000;
  localparam longint RWW_START = 3000;
  localparam int     SHIFT_CYCLES = 8;
  localparam int     QUIET_CYCLES = 16;
  localparam int     TRIGGER_CYCLES = 12;
  localparam int     WINDOW_CYCLES = 8;
  localparam longint TOLERANCE = 20;
  localparam int     MAX_PULSES = 4;
  localparam int     MAX_DETAILS = 20;

  // Triggers 26 clk_wr cycles apart also spread evenly over the clk_rww period, with no gap
  // between neighbouring clk_rww phases much above period / 200.
  localparam int     CAPTURE_CYCLES = 26;

  logic clk_wr = 1'b0;
  logic clk_rww = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic scan_trigger = 1'b0;

  // Netlist in scan mode with every reset inactive and clk_scan held low
  wpc dut (
    .clk_wr        (clk_wr),
    .rst_wr_n      (1'b1),
    .fmt_data      ('0),
    .fmt_valid     (1'b0),
    .drv_data      (),
    .drv_valid     (),
    .clk_rww       (clk_rww),
    .rst_rww_n     (1'b1),
    .rb_lol        (1'b0),
    .rb_sample     ('0),
    .rb_bit        ('0),
    .rb_valid      (1'b0),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (1'b1),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .clk_scan      (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_trigger  (scan_trigger),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Clock pins under watch
  `include "capture_probes.svh"

  localparam int PROBES = WR_PROBES + RWW_PROBES + CFG_PROBES;

  wire [PROBES-1:0] probe = {cfg_probe, rww_probe, wr_probe};

  // Source clocks
  // clk_cfg rises on every second clk_wr rising edge, as at the block's ports.
  initial begin
    #(WR_START);
    forever begin
      clk_wr = 1'b1;
      #(WR_HIGH) clk_wr = 1'b0;
      #(WR_PERIOD - WR_HIGH);
    end
  end

  initial begin
    #(WR_START);
    forever begin
      clk_cfg = 1'b1;
      #(WR_PERIOD) clk_cfg = 1'b0;
      #(WR_PERIOD);
    end
  end

  initial begin
    #(RWW_START);
    forever begin
      clk_rww = 1'b1;
      #(RWW_HIGH) clk_rww = 1'b0;
      #(RWW_PERIOD - RWW_HIGH);
    end
  end

  // Pulse records
  // Slot 0 holds the quiet time before the first trigger, slot k + 1 capture k.
  bit     watching = 1'b0;
  int     current = -1;
  longint trigger_time [PHASES];
  int     count [(PHASES + 1) * PROBES];
  int     stray [(PHASES + 1) * PROBES];
  longint rise_time [(PHASES + 1) * PROBES * MAX_PULSES];
  longint fall_time [(PHASES + 1) * PROBES * MAX_PULSES];
  int     last_slot [PROBES];
  int     last_pulse [PROBES];
  int     unknown [PROBES];
  longint first_stray_time = -1;
  int     first_stray_probe = -1;

  function automatic int domain_of(input int index);
    if (index < WR_PROBES)
      return WR;
    if (index < WR_PROBES + RWW_PROBES)
      return RWW;
    return CFG;
  endfunction

  function automatic int index_in_domain(input int index);
    if (index < WR_PROBES)
      return index;
    if (index < WR_PROBES + RWW_PROBES)
      return index - WR_PROBES;
    return index - WR_PROBES - RWW_PROBES;
  endfunction

  function automatic string full_name(input int index);
    string domain_name [DOMAINS] = '{"clk_wr", "clk_rww", "cfg"};
    return {domain_name[domain_of(index)], " ", probe_name(domain_of(index), index_in_domain(index))};
  endfunction

  function automatic longint period_of(input int domain);
    return domain == RWW ? RWW_PERIOD : WR_PERIOD;
  endfunction

  function automatic longint start_of(input int domain);
    return domain == RWW ? RWW_START : WR_START;
  endfunction

  // Record a rising edge
  // A pulse counts for the capture whose trigger came at most WINDOW_CYCLES before it, and
  // any other pulse lies between captures.
  task automatic record_rise(input int index);
    int     slot;
    longint now;
    now = $time;
    slot = (current + 1) * PROBES + index;
    last_slot[index] = -1;
    if (current < 0 || now - trigger_time[current] > WINDOW_CYCLES * period_of(domain_of(index))) begin
      stray[slot]++;
      if (first_stray_time < 0) begin
        first_stray_time = now;
        first_stray_probe = index;
      end
    end else begin
      if (count[slot] < MAX_PULSES) begin
        rise_time[slot * MAX_PULSES + count[slot]] = now;
        last_slot[index] = slot;
        last_pulse[index] = count[slot];
      end
      count[slot]++;
    end
  endtask

  // Record a falling edge
  task automatic record_fall(input int index);
    if (last_slot[index] >= 0)
      fall_time[last_slot[index] * MAX_PULSES + last_pulse[index]] = $time;
    last_slot[index] = -1;
  endtask

  for (genvar i = 0; i < PROBES; i++) begin : g_watch
    always @(probe[i]) begin
      if (watching) begin
        if (probe[i] === 1'b1)
          record_rise(i);
        else if (probe[i] === 1'b0)
          record_fall(i);
        else
          unknown[i]++;
      end
    end
  end

  // Phase of a time against a source clock
  function automatic longint phase_of(input longint moment, input int domain);
    return (moment - start_of(domain)) % period_of(domain);
  endfunction

  // Largest gap between the trigger phases of one clock
  function automatic longint largest_gap(input int domain);
    longint period;
    longint phase;
    longint next;
    longint gap;
    longint largest;
    period = period_of(domain);
    largest = 0;
    for (int k = 0; k < PHASES; k++) begin
      phase = phase_of(trigger_time[k], domain);
      next = -1;
      for (int j = 0; j < PHASES; j++) begin
        longint other;
        other = phase_of(trigger_time[j], domain);
        if (other <= phase)
          other = other + period;
        if (next < 0 || other < next)
          next = other;
      end
      gap = next - phase;
      if (gap > largest)
        largest = gap;
    end
    return largest;
  endfunction

  initial begin
    string  table_file;
    int     table_handle;
    longint first_trigger;
    longint high_expected [DOMAINS];
    longint low_expected [DOMAINS];
    int     domain_pass [DOMAINS];
    int     edge_histogram [DOMAINS][8];
    longint high_min [DOMAINS];
    longint high_max [DOMAINS];
    longint low_min [DOMAINS];
    longint low_max [DOMAINS];
    int     probe_count [DOMAINS];
    int     stray_total;
    int     unknown_total;
    int     failed_captures;
    int     details;
    string  domain_name [DOMAINS];

    domain_name = '{"clk_wr", "clk_rww", "cfg"};
    probe_count = '{WR_PROBES, RWW_PROBES, CFG_PROBES};
    high_expected = '{WR_HIGH, RWW_HIGH, 0};
    low_expected = '{WR_PERIOD - WR_HIGH, RWW_PERIOD - RWW_HIGH, 0};
    if (!$value$plusargs("table=%s", table_file)) begin
      $display("capture_pulse: FAIL, no +table= file");
      $finish;
    end
    table_handle = $fopen(table_file, "w");
    if (table_handle == 0) begin
      $display("capture_pulse: FAIL, cannot open %s", table_file);
      $finish;
    end
    for (int i = 0; i < PROBES; i++) begin
      last_slot[i] = -1;
      unknown[i] = 0;
    end
    for (int i = 0; i < (PHASES + 1) * PROBES; i++) begin
      count[i] = 0;
      stray[i] = 0;
    end
    for (int i = 0; i < (PHASES + 1) * PROBES * MAX_PULSES; i++) begin
      rise_time[i] = -1;
      fall_time[i] = -1;
    end
    $display("capture_pulse: clk_wr %0d ps high %0d ps, clk_rww %0d ps high %0d ps, clk_cfg %0d ps, clk_scan held low, %0d phases",
             WR_PERIOD, WR_HIGH, RWW_PERIOD, RWW_HIGH, 2 * WR_PERIOD, PHASES);
    $fflush;

    // Leave shift for capture with the controllers cleared
    #(WR_START + SHIFT_CYCLES * WR_PERIOD / 2);
    watching = 1'b1;
    #(SHIFT_CYCLES * WR_PERIOD / 2);
    scan_en = 1'b0;

    // Trigger once per phase
    // Capture k moves the trigger by k / PHASES of a clk_wr period against clk_wr.
    first_trigger = WR_START + (SHIFT_CYCLES + QUIET_CYCLES) * WR_PERIOD;
    for (int k = 0; k < PHASES; k++) begin
      trigger_time[k] = first_trigger + k * CAPTURE_CYCLES * WR_PERIOD + k * WR_PERIOD / PHASES;
      #(trigger_time[k] - $time);
      current = k;
      scan_trigger = 1'b1;
      #(TRIGGER_CYCLES * WR_PERIOD) scan_trigger = 1'b0;
      if ((k + 1) % 20 == 0) begin
        $display("capture_pulse: capture %0d of %0d at %0.1f us", k + 1, PHASES, $time / 1.0e6);
        $fflush;
      end
    end
    #(trigger_time[PHASES-1] + CAPTURE_CYCLES * WR_PERIOD - $time);
    watching = 1'b0;

    // Judge every capture
    stray_total = 0;
    unknown_total = 0;
    for (int i = 0; i < (PHASES + 1) * PROBES; i++)
      stray_total += stray[i];
    for (int i = 0; i < PROBES; i++)
      unknown_total += unknown[i];
    for (int d = 0; d < DOMAINS; d++) begin
      domain_pass[d] = 0;
      high_min[d] = -1;
      high_max[d] = -1;
      low_min[d] = -1;
      low_max[d] = -1;
      for (int e = 0; e < 8; e++)
        edge_histogram[d][e] = 0;
    end
    failed_captures = 0;
    details = 0;
    $fdisplay(table_handle, "%-7s %9s %6s %6s  %-26s  %-26s  %-6s %-5s %s",
              "capture", "trigger", "clk_wr", "clk_rww", "clk_wr", "clk_rww", "cfg", "stray", "result");
    $fdisplay(table_handle, "%-7s %9s %6s %6s  %-26s  %-26s  %-6s %-5s %s",
              "", "ns", "ps", "ps", "pulses edge   high    low", "pulses edge   high    low",
              "pulses", "", "");
    for (int k = 0; k < PHASES; k++) begin
      string columns [DOMAINS];
      int    capture_pass;
      int    capture_stray;
      capture_pass = 1;
      capture_stray = 0;
      for (int i = 0; i < PROBES; i++)
        capture_stray += stray[(k + 1) * PROBES + i];
      if (capture_stray > 0)
        capture_pass = 0;
      for (int d = 0; d < DOMAINS; d++) begin
        int     expected;
        int     fewest;
        int     most;
        int     first_edge;
        int     pass;
        longint shortest_high;
        longint shortest_low;
        expected = d == CFG ? 0 : 2;
        fewest = -1;
        most = -1;
        first_edge = -1;
        shortest_high = -1;
        shortest_low = -1;
        pass = 1;
        for (int i = 0; i < PROBES; i++) begin
          int     slot;
          int     pulses;
          string  problem;
          if (domain_of(i) != d)
            continue;
          slot = (k + 1) * PROBES + i;
          pulses = count[slot];
          problem = "";
          if (fewest < 0 || pulses < fewest)
            fewest = pulses;
          if (pulses > most)
            most = pulses;
          if (pulses != expected)
            problem = $sformatf("%0d pulses, expected %0d", pulses, expected);
          for (int n = 0; n < pulses && n < MAX_PULSES; n++) begin
            longint rise;
            longint fall;
            longint high;
            rise = rise_time[slot * MAX_PULSES + n];
            fall = fall_time[slot * MAX_PULSES + n];
            if (n == 0 && index_in_domain(i) == 0)
              first_edge = (rise - start_of(d)) / period_of(d) - (trigger_time[k] - start_of(d)) / period_of(d);
            high = fall < 0 ? -1 : fall - rise;
            if (shortest_high < 0 || high < shortest_high)
              shortest_high = high;
            if (high >= 0 && (high_min[d] < 0 || high < high_min[d]))
              high_min[d] = high;
            if (high > high_max[d])
              high_max[d] = high;
            if (d != CFG && (high < 0 || high > high_expected[d] + TOLERANCE || high < high_expected[d] - TOLERANCE))
              if (problem == "")
                problem = $sformatf("pulse %0d high for %0d ps, expected %0d ps", n + 1, high, high_expected[d]);
            if (n > 0) begin
              longint low;
              low = rise - fall_time[slot * MAX_PULSES + n - 1];
              if (shortest_low < 0 || low < shortest_low)
                shortest_low = low;
              if (low_min[d] < 0 || low < low_min[d])
                low_min[d] = low;
              if (low > low_max[d])
                low_max[d] = low;
              if (d != CFG && (low > low_expected[d] + TOLERANCE || low < low_expected[d] - TOLERANCE))
                if (problem == "")
                  problem = $sformatf("low for %0d ps before pulse %0d, expected %0d ps", low, n + 1, low_expected[d]);
            end
          end
          if (problem != "") begin
            pass = 0;
            if (details < MAX_DETAILS)
              $display("capture_pulse: capture %0d, %s, %s", k, full_name(i), problem);
            details++;
          end
        end
        if (pass)
          domain_pass[d]++;
        else
          capture_pass = 0;
        if (first_edge >= 0 && first_edge < 8)
          edge_histogram[d][first_edge]++;
        if (fewest == most)
          columns[d] = $sformatf("%0d", most);
        else
          columns[d] = $sformatf("%0d-%0d", fewest, most);
        if (d != CFG && first_edge >= 0)
          columns[d] = $sformatf("%-6s %4d %6.3f %6.3f", columns[d], first_edge,
                                 shortest_high / 1000.0, shortest_low / 1000.0);
        else if (d != CFG)
          columns[d] = $sformatf("%-6s %4s %6s %6s", columns[d], "-", "-", "-");
      end
      if (!capture_pass)
        failed_captures++;
      $fdisplay(table_handle, "%7d %9.3f %6d %6d  %-26s  %-26s  %-6s %5d %s",
                k, trigger_time[k] / 1000.0, phase_of(trigger_time[k], WR), phase_of(trigger_time[k], RWW),
                columns[WR], columns[RWW], columns[CFG], capture_stray, capture_pass ? "pass" : "fail");
    end
    if (details > MAX_DETAILS)
      $display("capture_pulse: %0d more faults in the phase table", details - MAX_DETAILS);

    // Report each domain
    for (int d = 0; d < DOMAINS; d++) begin
      string edges;
      edges = "";
      for (int e = 0; e < 8; e++) begin
        if (edge_histogram[d][e] > 0 && edges != "")
          edges = {edges, ", "};
        if (edge_histogram[d][e] > 0)
          edges = {edges, $sformatf("edge %0d in %0d", e, edge_histogram[d][e])};
      end
      if (edges == "")
        edges = "no edge";
      if (d == CFG)
        $display("capture_pulse: cfg domain, %0d probes, no pulse in %0d of %0d captures",
                 probe_count[d], domain_pass[d], PHASES);
      else if (high_min[d] < 0 || low_min[d] < 0)
        $display("capture_pulse: %s, %0d probes, 2 full pulses in %0d of %0d captures, no pair of pulses measured",
                 domain_name[d], probe_count[d], domain_pass[d], PHASES);
      else
        $display("capture_pulse: %s, %0d probes, 2 full pulses in %0d of %0d captures, high %0.3f to %0.3f ns and low %0.3f to %0.3f ns against %0.3f and %0.3f ns at the source, first pulse at %s after the trigger",
                 domain_name[d], probe_count[d], domain_pass[d], PHASES,
                 high_min[d] / 1000.0, high_max[d] / 1000.0, low_min[d] / 1000.0, low_max[d] / 1000.0,
                 high_expected[d] / 1000.0, low_expected[d] / 1000.0, edges);
    end
    if (first_stray_time >= 0)
      $display("capture_pulse: %0d pulses outside a capture, the first at %0.3f ns on %s",
               stray_total, first_stray_time / 1000.0, full_name(first_stray_probe));
    else
      $display("capture_pulse: no pulse outside a capture, none before the first trigger");
    $display("capture_pulse: %0d unknown values on the probes", unknown_total);
    $display("capture_pulse: trigger phases, largest gap %0d ps of %0d ps against clk_wr, %0d ps of %0d ps against clk_rww",
             largest_gap(WR), WR_PERIOD, largest_gap(RWW), RWW_PERIOD);
    $fclose(table_handle);

    // Give the verdict
    if (failed_captures == 0 && stray_total == 0 && unknown_total == 0)
      $display("capture_pulse: PASS, %0d phases, 2 full-width pulses per capture on clk_wr (%0d probes) and clk_rww (%0d probes), none on the cfg domain (%0d probes) or between captures",
               PHASES, WR_PROBES, RWW_PROBES, CFG_PROBES);
    else
      $display("capture_pulse: FAIL, %0d of %0d captures wrong, %0d pulses outside a capture, %0d unknown values",
               failed_captures, PHASES, stray_total, unknown_total);
    $finish;
  end

endmodule
