// Formal models of the kit cells and SRAM macros that the partition instantiates.

// CELLS
// The gate is a latch that is open while the clock is low. formalff -declockgate turns it into a clock enable
// on the registers behind it, so that the model has one clock.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch
    if (~CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule

// SRAM MACROS
// Read data is free in every cycle, so no table contents are assumed.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = $anyseq;

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = $anyseq;

endmodule
