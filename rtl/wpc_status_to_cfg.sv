// Drop counter transfer to clk_cfg

module wpc_status_to_cfg #(
  parameter int TRACKS = 8
) (
  input  logic                  rww_clk,
  input  logic                  rww_rst_n,
  input  logic [16*TRACKS-1:0]  drops,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  output logic [16*TRACKS-1:0]  drops_cfg
);

  logic                  request;
  logic                  acknowledge_sync;
  logic                  idle;
  logic [16*TRACKS-1:0]  held;
  logic                  request_sync;
  logic                  acknowledge;
  logic [1:0]            reset_history;

  // Send side on clk_rww
  assign idle = !request & !acknowledge_sync;

  // A reset does not withdraw a raised request, so the held data stays put until clk_cfg
  // has acknowledged it.
  always_ff @(posedge rww_clk) begin
    if (!rww_rst_n)
      request <= request & !acknowledge_sync;
    else if (idle)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  // Snapshot the counters
  always_ff @(posedge rww_clk) begin
    if (idle)
      held <= drops;
  end

  wpc_sync u_acknowledge_sync (
    .clk (rww_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Receive side on clk_cfg
  wpc_sync u_request_sync (
    .clk (cfg_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Hold the acknowledge high in reset and for two cycles after it
  // clk_rww can raise a request just before it sees the held acknowledge, drop it at once and
  // snapshot again two of its cycles later. The two extra cycles let that request end before
  // clk_cfg can load it, so clk_cfg never loads counts that are changing.
  always_ff @(posedge cfg_clk)
    reset_history <= {reset_history[0], !cfg_rst_n};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || reset_history != 2'b00)
      acknowledge <= 1'b1;
    else
      acknowledge <= request_sync;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      drops_cfg <= '0;
    else if (request_sync & !acknowledge)
      drops_cfg <= held;
  end

endmodule
