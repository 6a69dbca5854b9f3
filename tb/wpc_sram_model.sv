// Table SRAM model for simulation

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Read data 3 ns after the falling edge, unknown from 1 ns after the rising edge, as in the
  // kit's model
  localparam real READ_DELAY = 3.0;
  localparam real HOLD_DELAY = 1.0;

  logic [31:0] words [512];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;
  logic        collision;

  // Read-write port: register the inputs
  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    #(HOLD_DELAY) dout0 = 'x;
  end

  // Read port: register the inputs and note a write of the same word at this edge
  // The macro leaves the read data undefined then. The kit's model returns the old or the new
  // word, which would hide a missing bypass, so this model returns an unknown word.
  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    collision = !csb1 && !csb0 && !web0 && addr1 == addr0;
    #(HOLD_DELAY) dout1 = 'x;
  end

  // Write on the falling edge, byte by byte
  always @(negedge clk0) begin
    if (select0 && write0)
      for (int i = 0; i < 4; i++)
        if (mask0[i])
          words[address0][8*i +: 8] = data0[8*i +: 8];
  end

  // Read on the falling edges
  always @(negedge clk0) begin
    if (select0 && !write0)
      dout0 <= #(READ_DELAY) words[address0];
  end

  always @(negedge clk1) begin
    if (select1 && collision)
      dout1 <= #(READ_DELAY) 'x;
    else if (select1)
      dout1 <= #(READ_DELAY) words[address1];
  end

endmodule
