// Capture pulse bench

// Icarus scales SDF wire delays by the bench's time unit rather than the netlist's, so the bench
// keeps the cell models' unit of 1 ns and counts time in whole picoseconds.
`timescale 1ns / 1ps

module capture_pulse_sim;

  localparam int     PHASES = 200;
  localparam int     DOMAINS = 3;
  localparam int     WR = 0;
  localparam int     RWW = 1;
  localparam int     CFG = 2;
  localparam longint WR_PERIOD = 12121;
  localparam longint RWW_PERIOD = 12004;

  // Give the sources a 49% duty cycle, so a pulse taken from the wrong phase shows in its width.
  localparam longint WR_HIGH = 5940;
  localparam longint RWW_HIGH = 5882;

  localparam longint WR_START = 1000;
  localparam longint RWW_START = 3000;
  localparam int     REFERENCE_CYCLES = 8;
  localparam int     SHIFT_CYCLES = 8;
  localparam int     QUIET_CYCLES = 16;
  localparam int     TRIGGER_CYCLES = 12;
  localparam int     WINDOW_CYCLES = 8;
  localparam longint TOLERANCE = 20;
  localparam int     MAX_PULSES = 4;
  localparam int     MAX_DETAILS = 20;

  // Triggers 25 clk_wr cycles apart also spread evenly over the clk_rww period, with no gap
  // between neighbouring clk_rww phases much above period / 200.
  localparam int     CAPTURE_CYCLES = 25;

  logic clk_wr = 1'b0;
  logic clk_rww = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_trigger = 1'b0;

  // Netlist with every reset inactive and clk_scan held low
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

  // Delays of the clock networks
`ifdef CAPTURE_SDF
  initial $sdf_annotate(`CAPTURE_SDF, dut);
`endif

  // Clock pins under watch
  // Probe 0 of each domain is its controller output.
  `include "capture_probes.svh"

  localparam int PROBES = WR_PROBES + RWW_PROBES + CFG_PROBES;

  wire [PROBES-1:0] probe = {cfg_probe, rww_probe, wr_probe};

  // Time in picoseconds
  function automatic longint now();
    return $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  function automatic real ps(input longint value);
    return value / 1000.0;
  endfunction

  // Source clocks
  // clk_cfg rises on every second clk_wr rising edge, as at the block's ports.
  longint source_rise [DOMAINS] = '{-1, -1, -1};

  initial begin
    #(ps(WR_START));
    forever begin
      clk_wr = 1'b1;
      source_rise[WR] = now();
      #(ps(WR_HIGH)) clk_wr = 1'b0;
      #(ps(WR_PERIOD - WR_HIGH));
    end
  end

  initial begin
    #(ps(WR_START));
    forever begin
      clk_cfg = 1'b1;
      source_rise[CFG] = now();
      #(ps(WR_PERIOD)) clk_cfg = 1'b0;
      #(ps(WR_PERIOD));
    end
  end

  initial begin
    #(ps(RWW_START));
    forever begin
      clk_rww = 1'b1;
      source_rise[RWW] = now();
      #(ps(RWW_HIGH)) clk_rww = 1'b0;
      #(ps(RWW_PERIOD - RWW_HIGH));
    end
  end

  // Free-running reference
  // In functional mode every gate is open, so each probe shows the high and low widths and
  // the delay from its port that a full clock pulse has at that pin.
  bit     referencing = 1'b0;
  longint reference_rise [PROBES];
  longint reference_fall [PROBES];
  longint reference_high [PROBES];
  longint reference_low [PROBES];
  longint reference_delay [PROBES];
  int     reference_pulses [PROBES];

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
    string domain_name [DOMAINS] = '{"clk_wr", "clk_rww", "clk_cfg"};
    return {domain_name[domain_of(index)], " ", probe_name(domain_of(index), index_in_domain(index))};
  endfunction

  function automatic longint period_of(input int domain);
    if (domain == CFG)
      return 2 * WR_PERIOD;
    return domain == RWW ? RWW_PERIOD : WR_PERIOD;
  endfunction

  function automatic longint start_of(input int domain);
    return domain == RWW ? RWW_START : WR_START;
  endfunction

  // Record a free-running edge
  task automatic reference_edge(input int index, input bit rising);
    longint moment;
    moment = now();
    if (rising) begin
      if (reference_fall[index] >= 0 && reference_rise[index] >= 0)
        reference_low[index] = moment - reference_fall[index];
      reference_rise[index] = moment;
      reference_delay[index] = source_rise[domain_of(index)] < 0 ? -1 : moment - source_rise[domain_of(index)];
    end else if (reference_rise[index] >= 0) begin
      reference_high[index] = moment - reference_rise[index];
      reference_fall[index] = moment;
      reference_pulses[index]++;
    end
  endtask

  // Record a rising edge
  // A pulse counts for the capture whose trigger came at most WINDOW_CYCLES before it, and
  // any other pulse lies between captures.
  task automatic record_rise(input int index);
    int     slot;
    longint moment;
    moment = now();
    slot = (current + 1) * PROBES + index;
    last_slot[index] = -1;
    if (current < 0 || moment - trigger_time[current] > WINDOW_CYCLES * period_of(domain_of(index))) begin
      stray[slot]++;
      if (first_stray_time < 0) begin
        first_stray_time = moment;
        first_stray_probe = index;
      end
    end else begin
      if (count[slot] < MAX_PULSES) begin
        rise_time[slot * MAX_PULSES + count[slot]] = moment;
        last_slot[index] = slot;
        last_pulse[index] = count[slot];
      end
      count[slot]++;
    end
  endtask

  // Record a falling edge
  task automatic record_fall(input int index);
    if (last_slot[index] >= 0)
      fall_time[last_slot[index] * MAX_PULSES + last_pulse[index]] = now();
    last_slot[index] = -1;
  endtask

  for (genvar i = 0; i < PROBES; i++) begin : g_watch
    always @(probe[i]) begin
      if (referencing && probe[i] === 1'b1)
        reference_edge(i, 1'b1);
      else if (referencing && probe[i] === 1'b0)
        reference_edge(i, 1'b0);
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

  function automatic string ns(input longint value);
    string text;
    text = "-";
    if (value >= 0)
      text = $sformatf("%0.3f", value / 1000.0);
    return text;
  endfunction

  initial begin
    string  table_file;
    int     table_handle;
    longint first_trigger;
    longint shift_start;
    int     domain_pass [DOMAINS];
    int     edge_histogram [DOMAINS][8];
    longint high_min [PROBES];
    longint high_max [PROBES];
    longint low_min [PROBES];
    longint low_max [PROBES];
    int     pulse_total [PROBES];
    int     probe_count [DOMAINS];
    int     reference_faults;
    int     stray_total;
    int     unknown_total;
    int     failed_captures;
    int     details;
    string  domain_name [DOMAINS];

    domain_name = '{"clk_wr", "clk_rww", "clk_cfg"};
    probe_count = '{WR_PROBES, RWW_PROBES, CFG_PROBES};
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
      reference_rise[i] = -1;
      reference_fall[i] = -1;
      reference_high[i] = -1;
      reference_low[i] = -1;
      reference_delay[i] = -1;
      reference_pulses[i] = 0;
      high_min[i] = -1;
      high_max[i] = -1;
      low_min[i] = -1;
      low_max[i] = -1;
      pulse_total[i] = 0;
    end
    for (int i = 0; i < (PHASES + 1) * PROBES; i++) begin
      count[i] = 0;
      stray[i] = 0;
    end
    for (int i = 0; i < (PHASES + 1) * PROBES * MAX_PULSES; i++) begin
      rise_time[i] = -1;
      fall_time[i] = -1;
    end
    for (int d = 0; d < DOMAINS; d++)
      $display("capture_pulse: source %s, period %0d ps, high %0d ps", domain_name[d], period_of(d),
               d == WR ? WR_HIGH : d == RWW ? RWW_HIGH : WR_PERIOD);
    $display("capture_pulse: clk_scan held low, %0d trigger phases", PHASES);
    $fflush;

    // Measure the free-running clocks in functional mode
    #(ps(WR_START));
    referencing = 1'b1;
    #(ps(REFERENCE_CYCLES * WR_PERIOD));
    referencing = 1'b0;
    reference_faults = 0;
    for (int i = 0; i < PROBES; i++) begin
      int d;
      d = domain_of(i);
      if (reference_pulses[i] < 2 || reference_low[i] < 0) begin
        $display("capture_pulse: %s, %0d free-running pulses, no reference", full_name(i), reference_pulses[i]);
        reference_faults++;
      end else if (reference_high[i] + reference_low[i] > period_of(d) + TOLERANCE
                   || reference_high[i] + reference_low[i] < period_of(d) - TOLERANCE) begin
        $display("capture_pulse: %s, free-running period %0d ps, expected %0d ps",
                 full_name(i), reference_high[i] + reference_low[i], period_of(d));
        reference_faults++;
      end
    end
    $display("capture_pulse: free-running reference of %0d probes, %0d faults", PROBES, reference_faults);
    $fflush;

    // Enter shift in a clk_wr low phase, then leave it for capture with the controllers cleared
    shift_start = WR_START + REFERENCE_CYCLES * WR_PERIOD + WR_HIGH + (WR_PERIOD - WR_HIGH) / 2;
    #(ps(shift_start - now()));
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(ps(SHIFT_CYCLES * WR_PERIOD / 2));
    watching = 1'b1;
    #(ps(SHIFT_CYCLES * WR_PERIOD / 2));
    scan_en = 1'b0;

    // Trigger once per phase
    // Capture k moves the trigger by k / PHASES of a clk_wr period against clk_wr.
    first_trigger = shift_start + (SHIFT_CYCLES + QUIET_CYCLES) * WR_PERIOD;
    for (int k = 0; k < PHASES; k++) begin
      trigger_time[k] = first_trigger + k * CAPTURE_CYCLES * WR_PERIOD + k * WR_PERIOD / PHASES;
      #(ps(trigger_time[k] - now()));
      current = k;
      scan_trigger = 1'b1;
      #(ps(TRIGGER_CYCLES * WR_PERIOD)) scan_trigger = 1'b0;
      if ((k + 1) % 20 == 0) begin
        $display("capture_pulse: capture %0d of %0d at %0.1f us", k + 1, PHASES, now() / 1.0e6);
        $fflush;
      end
    end
    #(ps(trigger_time[PHASES-1] + CAPTURE_CYCLES * WR_PERIOD - now()));
    watching = 1'b0;

    // Judge every capture
    // Each pulse must match the free-running pulse at its pin in high and low width, and its
    // rising edge must follow the one before by a full period.
    stray_total = 0;
    unknown_total = 0;
    for (int i = 0; i < (PHASES + 1) * PROBES; i++)
      stray_total += stray[i];
    for (int i = 0; i < PROBES; i++)
      unknown_total += unknown[i];
    for (int d = 0; d < DOMAINS; d++) begin
      domain_pass[d] = 0;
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
          pulse_total[i] += pulses;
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
            if (high >= 0 && (high_min[i] < 0 || high < high_min[i]))
              high_min[i] = high;
            if (high > high_max[i])
              high_max[i] = high;
            if (high < 0 || high > reference_high[i] + TOLERANCE || high < reference_high[i] - TOLERANCE)
              if (problem == "")
                problem = $sformatf("pulse %0d high for %0d ps, free-running %0d ps", n + 1, high, reference_high[i]);
            if (n > 0) begin
              longint low;
              longint cycle;
              low = rise - fall_time[slot * MAX_PULSES + n - 1];
              cycle = rise - rise_time[slot * MAX_PULSES + n - 1];
              if (shortest_low < 0 || low < shortest_low)
                shortest_low = low;
              if (low_min[i] < 0 || low < low_min[i])
                low_min[i] = low;
              if (low > low_max[i])
                low_max[i] = low;
              if (low > reference_low[i] + TOLERANCE || low < reference_low[i] - TOLERANCE)
                if (problem == "")
                  problem = $sformatf("low for %0d ps before pulse %0d, free-running %0d ps", low, n + 1, reference_low[i]);
              if (cycle > period_of(d) + TOLERANCE || cycle < period_of(d) - TOLERANCE)
                if (problem == "")
                  problem = $sformatf("pulse %0d rises %0d ps after pulse %0d, period %0d ps", n + 1, cycle, n, period_of(d));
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

    // Report every probe
    // Widths are in ns, and the delay runs from the port's rising edge to the pin's.
    for (int i = 0; i < PROBES; i++)
      $display("capture_pulse: probe %s, %0d pulses, high %s to %s, low %s to %s, free-running high %s low %s delay %s",
               full_name(i), pulse_total[i], ns(high_min[i]), ns(high_max[i]), ns(low_min[i]), ns(low_max[i]),
               ns(reference_high[i]), ns(reference_low[i]), ns(reference_delay[i]));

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
      else
        $display("capture_pulse: %s, %0d probes, 2 full pulses in %0d of %0d captures, period %0.3f ns, first pulse at %s after the trigger",
                 domain_name[d], probe_count[d], domain_pass[d], PHASES, period_of(d) / 1000.0, edges);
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
    if (failed_captures == 0 && stray_total == 0 && unknown_total == 0 && reference_faults == 0)
      $display("capture_pulse: PASS, %0d phases, 2 full-width pulses per capture on clk_wr (%0d probes) and clk_rww (%0d probes), none on the cfg domain (%0d probes) or between captures",
               PHASES, WR_PROBES, RWW_PROBES, CFG_PROBES);
    else
      $display("capture_pulse: FAIL, %0d of %0d captures wrong, %0d pulses outside a capture, %0d unknown values, %0d probes without a free-running reference",
               failed_captures, PHASES, stray_total, unknown_total, reference_faults);
    $finish;
  end

endmodule
