// Gain and clamp transfer to clk_rww

module wpc_cfg_to_rww #(
  parameter int TRACKS = 8
) (
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic [8*TRACKS-1:0]   gain,
  input  logic [10:0]           clamp,
  input  logic                  changed,
  input  logic                  rww_in_reset,
  input  logic                  rww_clk,
  input  logic                  rww_rst_n,
  output logic [8*TRACKS-1:0]   gain_active,
  output logic [10:0]           clamp_active
);

  localparam int WIDTH = 8 * TRACKS + 11;

  logic             dirty;
  logic             request;
  logic             acknowledge_sync;
  logic             idle;
  logic             send;
  logic [WIDTH-1:0] held;
  logic             request_sync;
  logic             acknowledge;
  logic             stale;
  logic             stale_sync;

  // Send side on clk_cfg
  assign idle = !request & !acknowledge_sync;
  assign send = dirty & idle;

  // A reset does not withdraw a raised request. It waits for the acknowledge instead, so a
  // request pulse cut short can never reach clk_rww while the held data changes.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      dirty <= 1'b1;
      request <= request & !acknowledge_sync;
    end else begin
      dirty <= changed | rww_in_reset | stale_sync | (dirty & !send);
      if (send)
        request <= 1'b1;
      else if (acknowledge_sync)
        request <= 1'b0;
    end
  end

  // Held data
  always_ff @(posedge cfg_clk) begin
    if (send)
      held <= {gain, clamp};
  end

  wpc_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  wpc_sync u_stale_sync (
    .clk (cfg_clk),
    .d   (stale),
    .q   (stale_sync)
  );

  // Receive side on clk_rww
  wpc_sync u_request_sync (
    .clk (rww_clk),
    .d   (request),
    .q   (request_sync)
  );

  // A reset holds the acknowledge high, so that the handshake starts from a known state. The
  // send side takes it for the acknowledge of any raised request and waits for it to fall
  // before it sends again. A transfer that meets a reset here is not loaded, and the stale
  // flag below has it sent again.
  always_ff @(posedge rww_clk) begin
    if (!rww_rst_n)
      acknowledge <= 1'b1;
    else
      acknowledge <= request_sync;
  end

  always_ff @(posedge rww_clk) begin
    if (!rww_rst_n) begin
      gain_active <= {TRACKS{8'd64}};
      clamp_active <= 11'd2047;
    end else if (request_sync & !acknowledge) begin
      {gain_active, clamp_active} <= held;
    end
  end

  // Ask for the values again after a reset
  // A reset of two clk_rww cycles can fall between two clk_cfg edges and escape
  // rww_in_reset, so clk_rww keeps its own flag until it has loaded.
  always_ff @(posedge rww_clk) begin
    if (!rww_rst_n)
      stale <= 1'b1;
    else if (request_sync & !acknowledge)
      stale <= 1'b0;
  end

endmodule
