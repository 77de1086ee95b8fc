// Four-state models of the kit cells and SRAM macros that the RTL instantiates.
`timescale 1ns/1ps

// CELLS
// A clock gate whose latch holds an unknown enable at a rising edge is reported, because Icarus takes a 0 to x
// edge of the gated clock as a rising edge and the registers behind it would load as if enabled.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  reg reported = 1'b0;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      open = ENA | SE;
    else if (CLK !== 1'b1)
      open = 1'bx;

  assign GCLK = CLK & open;

  always @(posedge CLK)
    if (bfe_fourstate_tb.watching && open !== 1'b0 && open !== 1'b1 && !reported) begin
      $display("note: cycle %0d, clock gate %m has an unknown enable", bfe_fourstate_tb.cycle);
      bfe_fourstate_tb.unknown_gates = bfe_fourstate_tb.unknown_gates + 1;
      reported = 1'b1;
    end
endmodule

module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule

// SRAM MACROS
// The array starts unknown. An access with an unknown enable, write or row that may write spoils the whole
// array, as the kit's model does. Read data is unknown in every cycle without a clean read, so that logic
// which takes idle or write-cycle read data shows up. An array that is wholly unknown is not spoiled again,
// which keeps the reset fill with an unknown row from costing a loop in every cycle.
`define FOURSTATE_SRAM(NAME, BITS) \
module NAME (output reg [BITS-1:0] rd_out, input [7:0] addr_in, input we_in, input [BITS-1:0] wd_in, \
             input clk, input ce_in); \
  reg [BITS-1:0] mem [0:255]; \
  integer row; \
  integer spoiled = 0; \
  integer first_spoiled = -1; \
  reg wholly_unknown = 1'b1; \
  always @(posedge clk) begin \
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) \
      rd_out <= mem[addr_in]; \
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin \
      mem[addr_in] <= wd_in; \
      wholly_unknown = 1'b0; \
      rd_out <= {BITS{1'bx}}; \
    end else begin \
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin \
        if (!wholly_unknown) \
          for (row = 0; row < 256; row = row + 1) \
            mem[row] <= {BITS{1'bx}}; \
        wholly_unknown = 1'b1; \
        if (first_spoiled < 0) \
          first_spoiled = bfe_fourstate_tb.cycle; \
        spoiled = spoiled + 1; \
      end \
      rd_out <= {BITS{1'bx}}; \
    end \
  end \
endmodule

`FOURSTATE_SRAM(fakeram_256x64, 64)
`FOURSTATE_SRAM(fakeram_256x128, 128)
