// Unit test of wpc_cfg_to_rww: the transfer sends only on a change, a reset or a stale flag
//
// After both resets the first transfer loads gain and clamp. The gain and clamp inputs then
// move without a change pulse, and gain_active and clamp_active must keep the values sent.
// A change pulse must then bring the new values within 16 clk_rww cycles.

`timescale 1ns / 1ps

module cfg_to_rww_idle_tb;

  localparam int TRACKS = 2;

  logic                cfg_clk = 1'b0;
  logic                rww_clk = 1'b0;
  logic                cfg_rst_n = 1'b0;
  logic                rww_rst_n = 1'b0;
  logic [8*TRACKS-1:0] gain = 16'h2a15;
  logic [10:0]         clamp = 11'd300;
  logic                changed = 1'b0;
  logic                rww_in_reset = 1'b0;
  logic [8*TRACKS-1:0] gain_active;
  logic [10:0]         clamp_active;
  int                  failures = 0;

  // clk_cfg at 41.25 MHz, clk_rww at 83.3 MHz
  always #12.121 cfg_clk = !cfg_clk;
  always #6.002 rww_clk = !rww_clk;

  wpc_cfg_to_rww #(.TRACKS(TRACKS)) dut (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .gain         (gain),
    .clamp        (clamp),
    .changed      (changed),
    .rww_in_reset (rww_in_reset),
    .rww_clk      (rww_clk),
    .rww_rst_n    (rww_rst_n),
    .gain_active  (gain_active),
    .clamp_active (clamp_active)
  );

  task automatic expect_values(input string what, input logic [8*TRACKS-1:0] g, input logic [10:0] c);
    if (gain_active !== g || clamp_active !== c) begin
      $display("cfg_to_rww_idle: fail  %s: gain_active %h clamp_active %0d, expected %h and %0d",
               what, gain_active, clamp_active, g, c);
      failures++;
    end else begin
      $display("cfg_to_rww_idle: pass  %s", what);
    end
  endtask

  initial begin
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    rww_rst_n = 1'b1;

    // The first transfer after the resets
    repeat (40) @(posedge rww_clk);
    expect_values("values sent after the resets", 16'h2a15, 11'd300);

    // Inputs move without a change pulse
    @(posedge cfg_clk);
    gain = 16'h7f01;
    clamp = 11'd1000;
    repeat (200) @(posedge rww_clk);
    expect_values("no transfer without a change", 16'h2a15, 11'd300);

    // A change pulse sends the new values
    @(posedge cfg_clk);
    changed = 1'b1;
    @(posedge cfg_clk);
    changed = 1'b0;
    repeat (16) @(posedge rww_clk);
    expect_values("transfer after a change", 16'h7f01, 11'd1000);

    if (failures == 0)
      $display("cfg_to_rww_idle: PASS");
    else
      $display("cfg_to_rww_idle: FAIL, %0d checks", failures);
    $finish;
  end

endmodule
