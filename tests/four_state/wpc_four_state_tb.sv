// Four-state reset testbench of wpc

`timescale 1ns / 100fs

module wpc_four_state_tb;

  parameter int TRACKS = 7;
  parameter int RESET_CYCLES = 32;
  parameter int RUN_CYCLES = 400;
  parameter int DRAIN_CYCLES = 40;
  parameter int TIMEOUT_CYCLES = 64;
  parameter int SWEEP_TIMEOUT_CYCLES = 1600;

  localparam real WR_PERIOD = 12.121;
  localparam real RWW_PERIOD = 12.004;
  localparam real RWW_OFFSET = 2.3;

  // Inputs change this long after the clock edge at the port. With the layout's delays the
  // script sets each to its domain's mean clock arrival plus 1 ns, as the functional
  // constraints time the inputs from that arrival.
  parameter real RWW_INPUT_DELAY = 1.0;
  parameter real CFG_INPUT_DELAY = 1.0;

  // The logic of a domain holds its reset state from the fourth rising edge after its reset
  // port falls, at the latest.
  localparam int RESET_ACTED_EDGES = 4;

  localparam int CONTROLS = 8;
  localparam int PHASES = 3;
  localparam int PHASE_RESET = 0;
  localparam int PHASE_RUN = 1;
  localparam int PHASE_ACCESS = 2;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [15:0] REGISTER_ADDRESS = 16'h0018;
  localparam logic [31:0] REGISTER_DATA = 32'h1234_5AC3;
  localparam logic [31:0] REGISTER_EXPECTED = 32'h0000_5AC3;
  localparam logic [15:0] TRACK_ADDRESS = 16'(32'h1000 + 32'h800 * (TRACKS - 1) + 4 * 42);
  localparam logic [31:0] TRACK_DATA = 32'h3C5A_96E1;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] CLAMP_ADDRESS = 16'h0010;
  localparam logic [15:0] GAIN_ADDRESS = 16'h0200;
  localparam logic [15:0] DROPS_ADDRESS = 16'h0300;

  // Crossing test: adaptation on with a set count of 128, so no measurement steps an entry
  localparam logic [31:0] CTRL_ADAPT = 32'h0000_0071;
  localparam int CLAMP = 70;
  localparam int GAIN_FIRST = 80;
  localparam int GAIN_STEP = 8;

  // Read-back stream: levels in runs of four, so every measured transition has one transition
  // four samples before it and none within three after it. Its tag is 8'h40 when falling and
  // 8'hC0 when rising. The samples around a rising transition are -64 and +32, which gives an
  // error of GAIN - GAIN / 2 under the clamp, and around a falling one +100 and -20, which
  // gives more than the clamp at every gain used here.
  localparam int STREAM_SAMPLES = 72;
  localparam int MEASURED = 16;
  localparam int FIFO_DEPTH = 8;
  localparam logic [7:0] FALLING_TAG = 8'h40;
  localparam logic [7:0] RISING_TAG = 8'hC0;
  localparam logic [15:0] SRAM_ADDRESS = 16'h1000;
  localparam int SRAM_STRIDE = 16'h0800;

  // Ports
  logic                 clk_wr;
  logic                 rst_wr_n;
  logic [TRACKS-1:0]    fmt_data;
  logic                 fmt_valid;
  wire [16*TRACKS-1:0]  drv_data;
  wire                  drv_valid;
  logic                 clk_rww;
  logic                 rst_rww_n;
  logic                 rb_lol;
  logic [8*TRACKS-1:0]  rb_sample;
  logic [TRACKS-1:0]    rb_bit;
  logic                 rb_valid;
  logic                 clk_cfg;
  logic                 rst_cfg_n;
  logic [15:0]          s_axi_awaddr;
  logic                 s_axi_awvalid;
  wire                  s_axi_awready;
  logic [31:0]          s_axi_wdata;
  logic [3:0]           s_axi_wstrb;
  logic                 s_axi_wvalid;
  wire                  s_axi_wready;
  wire [1:0]            s_axi_bresp;
  wire                  s_axi_bvalid;
  logic                 s_axi_bready;
  logic [15:0]          s_axi_araddr;
  logic                 s_axi_arvalid;
  wire                  s_axi_arready;
  wire [31:0]           s_axi_rdata;
  wire [1:0]            s_axi_rresp;
  wire                  s_axi_rvalid;
  logic                 s_axi_rready;
  logic                 clk_scan;
  logic                 scan_en;
  logic                 scan_mode;
  logic                 scan_trigger;
  logic [15:0]          scan_in;
  wire [15:0]           scan_out;

  int                   phase;
  int                   wr_edges;
  int                   cfg_edges;
  int                   rww_edges;
  int                   passed;
  int                   failed;
  int                   checked [CONTROLS][PHASES];
  int                   unknown [CONTROLS][PHASES];
  realtime              first_unknown [CONTROLS];
  int                   drv_data_checked [PHASES];
  int                   drv_data_unknown [PHASES];
  int                   scan_out_unknown [PHASES];
  int                   rdata_checked [PHASES];
  int                   rdata_unknown [PHASES];
  bit                   stream_on;
  int                   stream_index;

`ifdef NETLIST
  wpc dut (
`else
  wpc #(
    .TRACKS (TRACKS)
  ) dut (
`endif
    .clk_wr        (clk_wr),
    .rst_wr_n      (rst_wr_n),
    .fmt_data      (fmt_data),
    .fmt_valid     (fmt_valid),
    .drv_data      (drv_data),
    .drv_valid     (drv_valid),
    .clk_rww       (clk_rww),
    .rst_rww_n     (rst_rww_n),
    .rb_lol        (rb_lol),
    .rb_sample     (rb_sample),
    .rb_bit        (rb_bit),
    .rb_valid      (rb_valid),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .clk_scan      (clk_scan),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_trigger  (scan_trigger),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The layout's cell delays, one $sdf_annotate call for each cell
  // The wire delays are delayed assignments in the netlist itself.
`ifdef FOUR_STATE_SDF
  initial begin
`include `FOUR_STATE_SDF
  end
`endif

  // Clocks
  // clk_cfg toggles on every rising edge of clk_wr, so each of its rising edges is one of
  // clk_wr's.
  initial begin
    clk_wr = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(WR_PERIOD / 2);
      clk_wr = 1'b1;
      clk_cfg = !clk_cfg;
      #(WR_PERIOD / 2);
      clk_wr = 1'b0;
    end
  end

  initial begin
    clk_rww = 1'b0;
    #(RWW_OFFSET);
    forever begin
      #(RWW_PERIOD / 2);
      clk_rww = !clk_rww;
    end
  end

  // Read-back stream, presented after each clk_rww edge
  function automatic bit stream_level(input int index);
    return (index / 4) % 2 == 1;
  endfunction

  function automatic logic [7:0] stream_sample(input int index);
    bit level;
    level = stream_level(index);
    if (index % 4 == 3)
      return level ? 8'sd100 : -8'sd64;
    if (index % 4 == 0 && index > 0)
      return level ? 8'sd32 : -8'sd20;
    return level ? 8'sd40 : -8'sd40;
  endfunction

  always @(posedge clk_rww) begin
    #(RWW_INPUT_DELAY);
    if (stream_on && stream_index < STREAM_SAMPLES) begin
      rb_valid = 1'b1;
      rb_bit = {TRACKS{stream_level(stream_index)}};
      rb_sample = {TRACKS{stream_sample(stream_index)}};
      stream_index++;
    end else if (stream_on) begin
      rb_valid = 1'b0;
      rb_bit = 'x;
      rb_sample = 'x;
    end
  end

  // Idle inputs
  // Payloads stay unknown whenever their valid is low, as a master or a front end may leave
  // them, so no control output can depend on them.
  initial begin
    rst_wr_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rww_n = 1'b0;
    fmt_valid = 1'b0;
    fmt_data = 'x;
    rb_valid = 1'b0;
    rb_lol = 1'b0;
    rb_sample = 'x;
    rb_bit = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b0;
    clk_scan = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_trigger = 1'b0;
    scan_in = 'x;
  end

  // Release each reset after its own clock's cycles
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_wr);
    @(negedge clk_wr);
    rst_wr_n = 1'b1;
    $display("four-state: %0t: rst_wr_n released after %0d clk_wr cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("four-state: %0t: rst_cfg_n released after %0d clk_cfg cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_rww);
    @(negedge clk_rww);
    rst_rww_n = 1'b1;
    $display("four-state: %0t: rst_rww_n released after %0d clk_rww cycles", $realtime, RESET_CYCLES);
  end

  // Names of the control outputs
  function automatic string control_name(input int index);
    case (index)
      0:       return "drv_valid";
      1:       return "s_axi_awready";
      2:       return "s_axi_wready";
      3:       return "s_axi_bvalid";
      4:       return "s_axi_arready";
      5:       return "s_axi_rvalid";
      6:       return "s_axi_bresp";
      default: return "s_axi_rresp";
    endcase
  endfunction

  function automatic string phase_name(input int index);
    case (index)
      PHASE_RESET: return "reset";
      PHASE_RUN:   return "run";
      default:     return "access";
    endcase
  endfunction

  // Show the registers behind an unknown output
  task automatic explain(input int index);
`ifdef NETLIST
    $display("four-state: netlist run, look up the driver of %s in the netlist", control_name(index));
`else
    case (index)
      0: $display("four-state:   u_drive.drv_valid=%b wr_rst_n=%b u_format.valid_delay=%b",
                  dut.u_drive.drv_valid, dut.wr_rst_n, dut.u_format.valid_delay);
      1, 2: $display("four-state:   u_host.write_ready=%b cfg_rst_n=%b u_host.state=%b",
                     dut.u_host.write_ready, dut.cfg_rst_n, dut.u_host.state);
      3: $display("four-state:   u_host.write_response=%b cfg_rst_n=%b u_host.state=%b",
                  dut.u_host.write_response, dut.cfg_rst_n, dut.u_host.state);
      4: $display("four-state:   u_host.read_ready=%b cfg_rst_n=%b u_host.state=%b",
                  dut.u_host.read_ready, dut.cfg_rst_n, dut.u_host.state);
      5: $display("four-state:   u_host.read_response=%b cfg_rst_n=%b u_host.state=%b",
                  dut.u_host.read_response, dut.cfg_rst_n, dut.u_host.state);
      default: $display("four-state:   u_host.response=%b cfg_rst_n=%b u_host.state=%b",
                        dut.u_host.response, dut.cfg_rst_n, dut.u_host.state);
    endcase
`endif
  endtask

  // Record one sample of a control output
  task automatic sample(input int index, input logic [15:0] value);
    checked[index][phase]++;
    if ($isunknown(value)) begin
      unknown[index][phase]++;
      if (first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
        $display("four-state: %0t: %s unknown in the %s phase",
                 $realtime, control_name(index), phase_name(phase));
        explain(index);
      end
    end
  endtask

  // Sample at each rising edge the values left by the previous one
  always @(posedge clk_wr) begin
    if (wr_edges >= RESET_ACTED_EDGES) begin
      sample(0, 16'(drv_valid));
      drv_data_checked[phase]++;
      if ($isunknown(drv_data))
        drv_data_unknown[phase]++;
      if ($isunknown(scan_out))
        scan_out_unknown[phase]++;
    end
    wr_edges++;
  end

  always @(posedge clk_cfg) begin
    if (cfg_edges >= RESET_ACTED_EDGES) begin
      sample(1, 16'(s_axi_awready));
      sample(2, 16'(s_axi_wready));
      sample(3, 16'(s_axi_bvalid));
      sample(4, 16'(s_axi_arready));
      sample(5, 16'(s_axi_rvalid));
      sample(6, 16'(s_axi_bresp));
      sample(7, 16'(s_axi_rresp));
      rdata_checked[phase]++;
      if ($isunknown(s_axi_rdata))
        rdata_unknown[phase]++;
    end
    cfg_edges++;
  end

  always @(posedge clk_rww)
    rww_edges++;

  // Count a check
  task automatic verdict(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("four-state: pass  %s", text);
    end else begin
      failed++;
      $display("four-state: FAIL  %s", text);
    end
  endtask

  // Expected error and accumulator word of one stream transition on a track
  function automatic int stream_gain(input int track);
    return GAIN_FIRST + GAIN_STEP * track;
  endfunction

  function automatic int trimmed(input int sample, input int gain);
    return (sample * gain) >>> 6;
  endfunction

  function automatic int stream_error(input int track, input bit rising);
    int error;
    if (rising)
      error = -(trimmed(32, stream_gain(track)) + trimmed(-64, stream_gain(track)));
    else
      error = trimmed(-20, stream_gain(track)) + trimmed(100, stream_gain(track));
    if (error > CLAMP)
      return CLAMP;
    if (error < -CLAMP)
      return -CLAMP;
    return error;
  endfunction

  function automatic logic [31:0] stream_accumulator(input int track, input bit rising);
    logic [23:0] sum;
    sum = 24'(FIFO_DEPTH / 2 * stream_error(track, rising));
    return {sum, 8'(FIFO_DEPTH / 2)};
  endfunction

  // AXI write
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input string label);
    int  cycles;
    bit  accepted;
    bit  answered;
    logic [1:0] response;

    @(posedge clk_cfg);
    #(CFG_INPUT_DELAY);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    accepted = 1'b0;
    for (cycles = 0; cycles < TIMEOUT_CYCLES && !accepted; cycles++) begin
      @(posedge clk_cfg);
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    end
    #(CFG_INPUT_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    answered = 1'b0;
    response = 'x;
    for (cycles = 0; cycles < TIMEOUT_CYCLES && accepted && !answered; cycles++) begin
      @(posedge clk_cfg);
      answered = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
    end
    #(CFG_INPUT_DELAY);
    s_axi_bready = 1'b0;
    $display("four-state: %0t: write %s 0x%h = 0x%h, accepted %0d, response %b",
             $realtime, label, address, data, accepted, response);
    verdict(accepted && answered && response === OKAY,
            $sformatf("write of the %s completes with OKAY", label));
  endtask

  // AXI read that returns its data, judged by the caller
  task automatic axi_fetch(input logic [15:0] address, output logic [31:0] data, output bit ok);
    int  cycles;
    bit  accepted;
    bit  answered;
    logic [1:0] response;

    @(posedge clk_cfg);
    #(CFG_INPUT_DELAY);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    for (cycles = 0; cycles < TIMEOUT_CYCLES && !accepted; cycles++) begin
      @(posedge clk_cfg);
      accepted = s_axi_arready === 1'b1;
    end
    #(CFG_INPUT_DELAY);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    answered = 1'b0;
    response = 'x;
    data = 'x;
    for (cycles = 0; cycles < TIMEOUT_CYCLES && accepted && !answered; cycles++) begin
      @(posedge clk_cfg);
      answered = s_axi_rvalid === 1'b1;
      response = s_axi_rresp;
      data = s_axi_rdata;
    end
    #(CFG_INPUT_DELAY);
    s_axi_rready = 1'b0;
    ok = accepted && answered && response === OKAY;
  endtask

  // AXI read
  task automatic axi_read(input logic [15:0] address, input logic [31:0] expected, input bit judge_data,
                         input string label);
    int  cycles;
    bit  accepted;
    bit  answered;
    logic [1:0]  response;
    logic [31:0] data;

    @(posedge clk_cfg);
    #(CFG_INPUT_DELAY);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    for (cycles = 0; cycles < TIMEOUT_CYCLES && !accepted; cycles++) begin
      @(posedge clk_cfg);
      accepted = s_axi_arready === 1'b1;
    end
    #(CFG_INPUT_DELAY);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    answered = 1'b0;
    response = 'x;
    data = 'x;
    for (cycles = 0; cycles < TIMEOUT_CYCLES && accepted && !answered; cycles++) begin
      @(posedge clk_cfg);
      answered = s_axi_rvalid === 1'b1;
      response = s_axi_rresp;
      data = s_axi_rdata;
    end
    #(CFG_INPUT_DELAY);
    s_axi_rready = 1'b0;
    $display("four-state: %0t: read %s 0x%h = 0x%h, accepted %0d, response %b",
             $realtime, label, address, data, accepted, response);
    if (judge_data) begin
      verdict(accepted && answered && response === OKAY && data === expected,
              $sformatf("read of the %s returns 0x%h with OKAY", label, expected));
    end else begin
      verdict(accepted && answered && response === OKAY,
              $sformatf("read of the %s completes with OKAY", label));
      if ($isunknown(data))
        $display("four-state: note  read data of the %s is unknown", label);
      else
        $display("four-state: note  read data of the %s is known", label);
    end
  endtask

  // Send gain and clamp to clk_rww, and read their effect and the drop counts back
  // A new set count starts a sweep, which reads no FIFO, so each FIFO keeps the first eight
  // measurements of the stream and counts the rest as drops. When the sweep ends, the eight
  // are accumulated into zeroed words, four per tag.
  task automatic cross_values();
    logic [31:0] data;
    logic [31:0] expected;
    bit          ok;
    int          cycles;
    bit          rising;
    logic [15:0] address;

    axi_write(CTRL_ADDRESS, CTRL_ADAPT, "register CTRL");
    for (int t = 0; t < TRACKS; t++)
      axi_write(16'(GAIN_ADDRESS + 4 * t), 32'(stream_gain(t)), $sformatf("register GAIN[%0d]", t));
    axi_write(CLAMP_ADDRESS, 32'(CLAMP), "register CLAMP");
    repeat (64) @(posedge clk_rww);

    $display("four-state: %0t: read-back stream of %0d samples, %0d measurements per track",
             $realtime, STREAM_SAMPLES, MEASURED);
    stream_index = 0;
    stream_on = 1'b1;
    wait (stream_index == STREAM_SAMPLES);
    repeat (64) @(posedge clk_rww);

    // Drop counts, read while the sweep still runs
    for (int t = 0; t < TRACKS; t++) begin
      axi_fetch(16'(DROPS_ADDRESS + 4 * t), data, ok);
      $display("four-state: %0t: read register DROPS[%0d] = 0x%h", $realtime, t, data);
      verdict(ok && data === 32'(MEASURED - FIFO_DEPTH),
              $sformatf("DROPS[%0d] crosses from clk_rww as %0d", t, MEASURED - FIFO_DEPTH));
    end

    // Wait for the sweep to end and the FIFOs to drain
    ok = 1'b0;
    for (cycles = 0; cycles < SWEEP_TIMEOUT_CYCLES && !ok; cycles += 8) begin
      axi_fetch(STATUS_ADDRESS, data, ok);
      ok = ok && data[0] === 1'b0;
      repeat (4) @(posedge clk_cfg);
    end
    verdict(ok, "the sweep of the new set count ends");
    repeat (64) @(posedge clk_wr);

    // Gain and clamp as the measurements used them
    for (int t = 0; t < TRACKS; t++)
      for (int r = 0; r < 2; r++) begin
        rising = r == 1;
        address = 16'(SRAM_ADDRESS + SRAM_STRIDE * t + 4 * (256 + (rising ? RISING_TAG : FALLING_TAG)));
        expected = stream_accumulator(t, rising);
        axi_fetch(address, data, ok);
        $display("four-state: %0t: read track %0d accumulator %h = 0x%h, expected 0x%h", $realtime, t,
                 rising ? RISING_TAG : FALLING_TAG, data, expected);
        verdict(ok && data === expected,
                $sformatf("track %0d accumulator %h shows gain %0d and clamp %0d", t,
                          rising ? RISING_TAG : FALLING_TAG, stream_gain(t), CLAMP));
      end
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    phase = PHASE_RESET;
    for (int i = 0; i < CONTROLS; i++)
      first_unknown[i] = -1.0;
    $display("four-state: TRACKS %0d, resets low for %0d cycles of each clock", TRACKS, RESET_CYCLES);

    wait (rst_wr_n && rst_cfg_n && rst_rww_n);
    phase = PHASE_RUN;
    $display("four-state: %0t: all resets released, running %0d clk_wr cycles idle",
             $realtime, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk_wr);

    phase = PHASE_ACCESS;
    $display("four-state: %0t: AXI accesses", $realtime);
    axi_write(REGISTER_ADDRESS, REGISTER_DATA, "register POL_OFFSET1");
    axi_read(REGISTER_ADDRESS, REGISTER_EXPECTED, 1'b1, "register POL_OFFSET1");
    axi_write(TRACK_ADDRESS, TRACK_DATA, $sformatf("track %0d word 42", TRACKS - 1));
    axi_read(TRACK_ADDRESS, TRACK_DATA, 1'b1, $sformatf("track %0d word 42", TRACKS - 1));

    // Gain, clamp and drop counts across clk_rww
    cross_values();
    repeat (DRAIN_CYCLES) @(posedge clk_cfg);

    // Judge every control output in every phase
    for (int index = 0; index < CONTROLS; index++) begin
      for (int p = 0; p < PHASES; p++) begin
        verdict(checked[index][p] > 0 && unknown[index][p] == 0,
                $sformatf("%-13s known in %0d of %0d cycles of the %s phase", control_name(index),
                          checked[index][p] - unknown[index][p], checked[index][p], phase_name(p)));
      end
    end

    // Report the data outputs without judging them
    // In functional mode scan_out shows the last flip-flop of each chain, which in a netlist with
    // scan can be a data register that nothing has written since power-up.
    for (int p = 0; p < PHASES; p++) begin
      $display("four-state: note  drv_data      known in %0d of %0d cycles of the %s phase",
               drv_data_checked[p] - drv_data_unknown[p], drv_data_checked[p], phase_name(p));
      $display("four-state: note  scan_out      known in %0d of %0d cycles of the %s phase",
               drv_data_checked[p] - scan_out_unknown[p], drv_data_checked[p], phase_name(p));
      $display("four-state: note  s_axi_rdata   known in %0d of %0d cycles of the %s phase",
               rdata_checked[p] - rdata_unknown[p], rdata_checked[p], phase_name(p));
    end

    $display("four-state: %0d clk_wr, %0d clk_cfg and %0d clk_rww edges simulated",
             wr_edges, cfg_edges, rww_edges);
    $display("four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
