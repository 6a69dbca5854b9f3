// Write precompensation block

// Track count: seven unless the design description defines WPC_TRACKS (eight for wpc8)
`ifndef WPC_TRACKS
`define WPC_TRACKS 7
`endif

module wpc #(
  parameter int TRACKS = `WPC_TRACKS
) (
  input  logic                 clk_wr,
  input  logic                 rst_wr_n,
  input  logic [TRACKS-1:0]    fmt_data,
  input  logic                 fmt_valid,
  output logic [16*TRACKS-1:0] drv_data,
  output logic                 drv_valid,

  input  logic                 clk_rww,
  input  logic                 rst_rww_n,
  input  logic                 rb_lol,
  input  logic [8*TRACKS-1:0]  rb_sample,
  input  logic [TRACKS-1:0]    rb_bit,
  input  logic                 rb_valid,

  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,
  input  logic [15:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [15:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  input  logic                 clk_scan,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic                 scan_trigger,
  // Scan chains are stitched at scan insertion
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]          scan_out
);

  logic                 clk_wr_core;
  logic                 clk_rww_core;
  logic                 clk_cfg_core;
  logic                 wr_rst_n;
  logic                 rww_rst_n;
  logic                 cfg_rst_n;

  logic                 req_toggle;
  logic                 req_write;
  logic [3:0]           req_track;
  logic [8:0]           req_word;
  logic [31:0]          req_wdata;
  logic [3:0]           req_wstrb;
  logic                 ans_toggle;
  logic [31:0]          ans_rdata;
  logic                 ctrl_enable;
  logic [2:0]           ctrl_k;
  logic [3:0]           ctrl_step_shift;
  logic                 clear_toggle;
  logic [15:0]          pol_offset0;
  logic [15:0]          pol_offset1;
  logic [16*TRACKS-1:0] track_offset;
  logic [8*TRACKS-1:0]  gain;
  logic [10:0]          clamp;
  logic                 gain_clamp_write;
  logic                 rww_in_reset;
  logic [8*TRACKS-1:0]  gain_active;
  logic [10:0]          clamp_active;
  logic [16*TRACKS-1:0] drops;
  logic [16*TRACKS-1:0] drops_cfg;

  logic [TRACKS-1:0]    host_valid;
  logic                 host_write;
  logic [8:0]           host_word;
  logic [31:0]          host_wdata;
  logic [3:0]           host_wstrb;
  logic [TRACKS-1:0]    host_done;
  logic [32*TRACKS-1:0] host_rdata;
  logic                 sweep_start;
  logic [TRACKS-1:0]    sweep_busy;
  logic                 sweeping;
  logic [2:0]           k_active;

  logic [TRACKS-1:0]    bits;
  logic                 valid_late;
  logic [16*TRACKS-1:0] words;
  logic                 sample_valid;

  assign scan_out = 16'd0;

  // Clocks
  wpc_clock_ctrl u_ctrl_wr (
    .clk          (clk_wr),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_trigger (scan_trigger),
    .clk_out      (clk_wr_core)
  );

  wpc_clock_ctrl u_ctrl_rww (
    .clk          (clk_rww),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_trigger (scan_trigger),
    .clk_out      (clk_rww_core)
  );

  wpc_clock_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_cfg_core)
  );

  // Resets
  wpc_reset_sync u_rst_wr (
    .clk        (clk_wr_core),
    .rst_port_n (rst_wr_n),
    .scan_mode  (scan_mode),
    .rst_n      (wr_rst_n)
  );

  wpc_reset_sync u_rst_cfg (
    .clk        (clk_cfg_core),
    .rst_port_n (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_n      (cfg_rst_n)
  );

  wpc_reset_sync u_rst_rww (
    .clk        (clk_rww_core),
    .rst_port_n (rst_rww_n),
    .scan_mode  (scan_mode),
    .rst_n      (rww_rst_n)
  );

  // Host interface
  wpc_host #(
    .TRACKS (TRACKS)
  ) u_host (
    .clk              (clk_cfg_core),
    .rst_n            (cfg_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .wr_rst_n         (wr_rst_n),
    .rww_rst_n        (rww_rst_n),
    .rb_lol           (rb_lol),
    .sweeping         (sweeping),
    .drops            (drops_cfg),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_track        (req_track),
    .req_word         (req_word),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ans_toggle       (ans_toggle),
    .ans_rdata        (ans_rdata),
    .ctrl_enable      (ctrl_enable),
    .ctrl_k           (ctrl_k),
    .ctrl_step_shift  (ctrl_step_shift),
    .clear_toggle     (clear_toggle),
    .pol_offset0      (pol_offset0),
    .pol_offset1      (pol_offset1),
    .track_offset     (track_offset),
    .gain             (gain),
    .clamp            (clamp),
    .gain_clamp_write (gain_clamp_write),
    .rww_in_reset     (rww_in_reset)
  );

  wpc_cfg_to_rww #(
    .TRACKS (TRACKS)
  ) u_cfg_to_rww (
    .cfg_clk      (clk_cfg_core),
    .cfg_rst_n    (cfg_rst_n),
    .gain         (gain),
    .clamp        (clamp),
    .changed      (gain_clamp_write),
    .rww_in_reset (rww_in_reset),
    .rww_clk      (clk_rww_core),
    .rww_rst_n    (rww_rst_n),
    .gain_active  (gain_active),
    .clamp_active (clamp_active)
  );

  wpc_status_to_cfg #(
    .TRACKS (TRACKS)
  ) u_status (
    .rww_clk   (clk_rww_core),
    .rww_rst_n (rww_rst_n),
    .drops     (drops),
    .cfg_clk   (clk_cfg_core),
    .cfg_rst_n (cfg_rst_n),
    .drops_cfg (drops_cfg)
  );

  wpc_wr_control #(
    .TRACKS (TRACKS)
  ) u_wr_control (
    .clk          (clk_wr_core),
    .rst_n        (wr_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_track    (req_track),
    .req_word     (req_word),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ans_toggle   (ans_toggle),
    .ans_rdata    (ans_rdata),
    .ctrl_k       (ctrl_k),
    .clear_toggle (clear_toggle),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_word    (host_word),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_done    (host_done),
    .host_rdata   (host_rdata),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .sweeping     (sweeping),
    .k_active     (k_active)
  );

  // Edge ports
  wpc_format_port #(
    .TRACKS (TRACKS)
  ) u_format (
    .clk        (clk_wr_core),
    .rst_n      (wr_rst_n),
    .fmt_data   (fmt_data),
    .fmt_valid  (fmt_valid),
    .bits       (bits),
    .valid_late (valid_late)
  );

  wpc_drive_port #(
    .TRACKS (TRACKS)
  ) u_drive (
    .clk       (clk_wr_core),
    .rst_n     (wr_rst_n),
    .words     (words),
    .valid     (valid_late),
    .drv_data  (drv_data),
    .drv_valid (drv_valid)
  );

  wpc_readback_port u_readback (
    .clk          (clk_rww_core),
    .rst_n        (rww_rst_n),
    .rb_valid     (rb_valid),
    .rb_lol       (rb_lol),
    .sample_valid (sample_valid)
  );

  // Tracks
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    logic        rd_en;
    logic [8:0]  rd_addr;
    logic [31:0] rd_data;
    logic        cell_transition;
    logic        cell_level;
    logic        rw_en;
    logic        rw_write;
    logic [8:0]  rw_addr;
    logic [31:0] rw_wdata;
    logic [31:0] rw_rdata;
    logic        meas_valid;
    logic [19:0] meas_word;
    logic        fifo_empty;
    logic [19:0] fifo_word;
    logic        fifo_pop;

    wpc_window u_window (
      .clk             (clk_wr_core),
      .rst_n           (wr_rst_n),
      .bit_in          (bits[t]),
      .rd_en           (rd_en),
      .rd_addr         (rd_addr),
      .cell_transition (cell_transition),
      .cell_level      (cell_level)
    );

    wpc_sram u_sram (
      .clk      (clk_wr_core),
      .rd_en    (rd_en),
      .rd_addr  (rd_addr),
      .rd_data  (rd_data),
      .rw_en    (rw_en),
      .rw_write (rw_write),
      .rw_addr  (rw_addr),
      .rw_wdata (rw_wdata),
      .rw_rdata (rw_rdata)
    );

    wpc_shaper u_shaper (
      .clk             (clk_wr_core),
      .rst_n           (wr_rst_n),
      .rd_data         (rd_data),
      .rd_en           (rd_en),
      .rd_addr         (rd_addr),
      .rw_en           (rw_en),
      .rw_write        (rw_write),
      .rw_addr         (rw_addr),
      .rw_wdata        (rw_wdata),
      .cell_transition (cell_transition),
      .cell_level      (cell_level),
      .track_offset    (track_offset[16*t +: 16]),
      .pol_offset0     (pol_offset0),
      .pol_offset1     (pol_offset1),
      .word            (words[16*t +: 16])
    );

    wpc_adapt u_adapt (
      .clk         (clk_wr_core),
      .rst_n       (wr_rst_n),
      .fifo_empty  (fifo_empty),
      .fifo_word   (fifo_word),
      .fifo_pop    (fifo_pop),
      .enable      (ctrl_enable),
      .k_active    (k_active),
      .step_shift  (ctrl_step_shift),
      .sweeping    (sweeping),
      .sweep_start (sweep_start),
      .sweep_busy  (sweep_busy[t]),
      .host_valid  (host_valid[t]),
      .host_write  (host_write),
      .host_word   (host_word),
      .host_wdata  (host_wdata),
      .host_wstrb  (host_wstrb),
      .host_done   (host_done[t]),
      .host_rdata  (host_rdata[32*t +: 32]),
      .rw_en       (rw_en),
      .rw_write    (rw_write),
      .rw_addr     (rw_addr),
      .rw_wdata    (rw_wdata),
      .rw_rdata    (rw_rdata)
    );

    wpc_measure u_measure (
      .clk          (clk_rww_core),
      .rst_n        (rww_rst_n),
      .rb_sample    (rb_sample[8*t +: 8]),
      .rb_bit       (rb_bit[t]),
      .sample_valid (sample_valid),
      .gain         (gain_active[8*t +: 8]),
      .clamp        (clamp_active),
      .meas_valid   (meas_valid),
      .meas_word    (meas_word)
    );

    wpc_meas_fifo u_fifo (
      .wr_clk     (clk_rww_core),
      .wr_rst_n   (rww_rst_n),
      .wr_valid   (meas_valid),
      .wr_word    (meas_word),
      .drop_count (drops[16*t +: 16]),
      .rd_clk     (clk_wr_core),
      .rd_rst_n   (wr_rst_n),
      .rd_empty   (fifo_empty),
      .rd_word    (fifo_word),
      .rd_pop     (fifo_pop)
    );
  end

endmodule
