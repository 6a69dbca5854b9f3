// Host interface against its write-address mutant

module host_write_state_miter #(
  parameter int TRACKS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  input  logic                 s_axi_bready,
  input  logic [15:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  input  logic                 s_axi_rready,
  input  logic                 wr_rst_n,
  input  logic                 rww_rst_n,
  input  logic                 rb_lol,
  input  logic                 sweeping,
  input  logic [16*TRACKS-1:0] drops,
  input  logic                 ans_toggle,
  input  logic [31:0]          ans_rdata
);

  localparam int WIDTH = 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 1 + 4 + 9 + 32 + 4 + 1 + 3 + 4 + 1
                         + 16 + 16 + 16 * TRACKS + 8 * TRACKS + 11 + 1 + 1;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutant;

  wpc_host #(
    .TRACKS (TRACKS)
  ) u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (original[0]),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (original[1]),
    .s_axi_bresp      (original[3:2]),
    .s_axi_bvalid     (original[4]),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (original[5]),
    .s_axi_rdata      (original[37:6]),
    .s_axi_rresp      (original[39:38]),
    .s_axi_rvalid     (original[40]),
    .s_axi_rready     (s_axi_rready),
    .wr_rst_n         (wr_rst_n),
    .rww_rst_n        (rww_rst_n),
    .rb_lol           (rb_lol),
    .sweeping         (sweeping),
    .drops            (drops),
    .req_toggle       (original[41]),
    .req_write        (original[42]),
    .req_track        (original[46:43]),
    .req_word         (original[55:47]),
    .req_wdata        (original[87:56]),
    .req_wstrb        (original[91:88]),
    .ans_toggle       (ans_toggle),
    .ans_rdata        (ans_rdata),
    .ctrl_enable      (original[92]),
    .ctrl_k           (original[95:93]),
    .ctrl_step_shift  (original[99:96]),
    .clear_toggle     (original[100]),
    .pol_offset0      (original[116:101]),
    .pol_offset1      (original[132:117]),
    .track_offset     (original[132+16*TRACKS:133]),
    .gain             (original[132+24*TRACKS:133+16*TRACKS]),
    .clamp            (original[143+24*TRACKS:133+24*TRACKS]),
    .gain_clamp_write (original[144+24*TRACKS]),
    .rww_in_reset     (original[145+24*TRACKS])
  );

  wpc_host_mutant #(
    .TRACKS (TRACKS)
  ) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (mutant[0]),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (mutant[1]),
    .s_axi_bresp      (mutant[3:2]),
    .s_axi_bvalid     (mutant[4]),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (mutant[5]),
    .s_axi_rdata      (mutant[37:6]),
    .s_axi_rresp      (mutant[39:38]),
    .s_axi_rvalid     (mutant[40]),
    .s_axi_rready     (s_axi_rready),
    .wr_rst_n         (wr_rst_n),
    .rww_rst_n        (rww_rst_n),
    .rb_lol           (rb_lol),
    .sweeping         (sweeping),
    .drops            (drops),
    .req_toggle       (mutant[41]),
    .req_write        (mutant[42]),
    .req_track        (mutant[46:43]),
    .req_word         (mutant[55:47]),
    .req_wdata        (mutant[87:56]),
    .req_wstrb        (mutant[91:88]),
    .ans_toggle       (ans_toggle),
    .ans_rdata        (ans_rdata),
    .ctrl_enable      (mutant[92]),
    .ctrl_k           (mutant[95:93]),
    .ctrl_step_shift  (mutant[99:96]),
    .clear_toggle     (mutant[100]),
    .pol_offset0      (mutant[116:101]),
    .pol_offset1      (mutant[132:117]),
    .track_offset     (mutant[132+16*TRACKS:133]),
    .gain             (mutant[132+24*TRACKS:133+16*TRACKS]),
    .clamp            (mutant[143+24*TRACKS:133+24*TRACKS]),
    .gain_clamp_write (mutant[144+24*TRACKS]),
    .rww_in_reset     (mutant[145+24*TRACKS])
  );

  // Every output in every cycle
  always_comb
    assert (original == mutant);

endmodule
