// Drop and miss counters of the eight pipes.
module bfe_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      res_valid,
  input  logic [7:0][1:0] res_kind,
  input  logic [7:0]      res_isid_hit,
  input  logic [7:0]      res_da_hit,
  input  logic [7:0]      res_drop,
  output logic [7:0][31:0] drop_count,
  output logic [7:0][31:0] miss_count
);

  // COUNT FLAGS
  // The flags are registered with the output spine and the counters add
  // them at the edge that drives the result. This keeps the 32-bit
  // increments off the long wires from the partitions. The flags have no
  // reset of their own, because the spine's valid is held low through reset
  // and clears them one edge later. The top's reset reached the flags under
  // the far partitions 67 ps late (run top-12).
  logic [7:0] lookup;
  logic [7:0] drop_flag;
  logic [7:0] miss_flag;

  always_comb begin
    for (int p = 0; p < 8; p++)
      lookup[p] = res_valid[p] && res_kind[p] == bfe_pkg::KIND_LOOKUP;
  end

  always_ff @(posedge clk) begin
    drop_flag <= lookup & res_drop;
    miss_flag <= lookup & ~(res_isid_hit & res_da_hit);
  end

  // COUNTERS
  for (genvar p = 0; p < 8; p++) begin : g_pipe
    logic        drop_clk;
    logic        miss_clk;
    logic [31:0] drops;
    logic [31:0] misses;

    bfe_clock_gate u_drop_gate (
      .clk       (clk),
      .enable    (drop_flag[p] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (drop_clk)
    );

    bfe_clock_gate u_miss_gate (
      .clk       (clk),
      .enable    (miss_flag[p] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (miss_clk)
    );

    always_ff @(posedge drop_clk) begin
      if (!rst_n)
        drops <= '0;
      else
        drops <= drops + 32'd1;
    end

    always_ff @(posedge miss_clk) begin
      if (!rst_n)
        misses <= '0;
      else
        misses <= misses + 32'd1;
    end

    assign drop_count[p] = drops;
    assign miss_count[p] = misses;
  end

endmodule
