// Descriptor and result port registers of one pipe, placed right behind the pins.
module bfe_pipe_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [143:0] desc_data,
  output logic         in_valid,
  output logic [143:0] in_data,
  input  logic         out_valid,
  input  logic [63:0]  out_data,
  output logic         res_valid,
  output logic [63:0]  res_data
);

  // DESCRIPTOR REGISTER
  // A descriptor that follows a sampled one in the next cycle is dropped. The
  // raw valid is kept for this, so a third descriptor in a row is dropped too.
  // The data register loads in every cycle. A clock gate here would take the
  // pin's valid as its enable in the same cycle, after the 380 ps input delay.
  logic sampled;
  logic accept;

  assign accept = desc_valid && !sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      sampled <= desc_valid;
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk)
    in_data <= desc_data;

  // RESULT REGISTER
  // The data is held at 0 while no result is driven, and loads in every
  // cycle. A clock gate here must open ahead of 65 registers spread along the
  // edge, and its enable missed setup by 77 ps at global route (run top-09).
  logic res_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= out_valid;
  end

  assign res_load = rst_n && out_valid;

  always_ff @(posedge clk)
    res_data <= res_load ? out_data : '0;

endmodule
