// Design and mutant of the lookup partition side by side on the same inputs.
module bfe_part_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [143:0] desc_data,
  input  logic         wr_valid,
  input  logic [1:0]   wr_table,
  input  logic [2:0]   wr_way,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in
);

  import bfe_pkg::*;

  // COPIES
  logic        original_res_valid;
  logic [63:0] original_res_data;
  logic        original_wr_credit;
  logic [7:0]  original_scan_out;
  logic        mutant_res_valid;
  logic [63:0] mutant_res_data;
  logic        mutant_wr_credit;
  logic [7:0]  mutant_scan_out;

  bfe_part original (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .res_valid  (original_res_valid),
    .res_data   (original_res_data),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (original_wr_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (original_scan_out)
  );

  bfe_part_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .res_valid  (mutant_res_valid),
    .res_data   (mutant_res_data),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (mutant_wr_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  // SHARED MACROS
  // The script removes each macro of the mutant and gives the mutant the
  // read data of the same macro in the original. Two macros that start alike
  // return the same data as long as they see the same accesses, so every
  // access is compared here from power-up on. The row of an idle macro and
  // the word of a read do not matter.
  localparam int MACROS = ISID_WAYS + BMAC_WAYS + 1;

  logic [MACROS-1:0] original_enable;
  logic [MACROS-1:0] mutant_enable;
  logic [MACROS-1:0] original_write;
  logic [MACROS-1:0] mutant_write;
  logic [MACROS-1:0] same_row;
  logic [MACROS-1:0] same_word;

  for (genvar w = 0; w < ISID_WAYS; w++) begin : g_isid
    assign original_enable[w] = original.g_isid[w].u_way.enable;
    assign mutant_enable[w] = mutant.g_isid[w].u_way.enable;
    assign original_write[w] = original.g_isid[w].u_way.write;
    assign mutant_write[w] = mutant.g_isid[w].u_way.write;
    assign same_row[w] = original.g_isid[w].u_way.row == mutant.g_isid[w].u_way.row;
    assign same_word[w] = original.g_isid[w].u_way.write_word == mutant.g_isid[w].u_way.write_word;
  end

  for (genvar w = 0; w < BMAC_WAYS; w++) begin : g_bmac
    localparam int M = ISID_WAYS + w;

    assign original_enable[M] = original.g_bmac[w].u_way.enable;
    assign mutant_enable[M] = mutant.g_bmac[w].u_way.enable;
    assign original_write[M] = original.g_bmac[w].u_way.write;
    assign mutant_write[M] = mutant.g_bmac[w].u_way.write;
    assign same_row[M] = original.g_bmac[w].u_way.row == mutant.g_bmac[w].u_way.row;
    assign same_word[M] = original.g_bmac[w].u_way.write_word == mutant.g_bmac[w].u_way.write_word;
  end

  assign original_enable[MACROS-1] = original.u_ect.enable;
  assign mutant_enable[MACROS-1] = mutant.u_ect.enable;
  assign original_write[MACROS-1] = original.u_ect.write;
  assign mutant_write[MACROS-1] = mutant.u_ect.write;
  assign same_row[MACROS-1] = original.u_ect.row == mutant.u_ect.row;
  assign same_word[MACROS-1] = original.u_ect.write_word == mutant.u_ect.write_word;

  always_comb
    for (int m = 0; m < MACROS; m++)
      assert (original_enable[m] == mutant_enable[m] && (!original_enable[m] ||
        (original_write[m] == mutant_write[m] && same_row[m] && (!original_write[m] || same_word[m]))));

  // LEGAL INPUTS
  logic last_desc_valid = 1'b0;

  always_ff @(posedge clk)
    last_desc_valid <= desc_valid;

  always_comb begin
    assume (!scan_en);
`ifndef BACK_TO_BACK
    assume (!(desc_valid && last_desc_valid));
`endif
  end

  // COMPARISON
  // Every register of both copies starts at 0, as set in the script, so the
  // copies start alike and in reset. Ports are compared from the end of that
  // reset.
  logic reset_ending;
  logic armed = 1'b0;

  assign reset_ending = !original.reset_n && !mutant.reset_n && rst_n;

  always_ff @(posedge clk)
    if (reset_ending)
      armed <= 1'b1;

  always_comb
    if (armed) begin
      assert (original_res_valid == mutant_res_valid);
      assert (original_res_data == mutant_res_data);
      assert (original_wr_credit == mutant_wr_credit);
      assert (original_scan_out == mutant_scan_out);
    end

  // REACH
  always_comb
    if (armed && original_res_valid) begin
      cover (original_res_data[RES_KIND +: 2] == KIND_LOOKUP && original_res_data[RES_ISID_HIT]);
      cover (original_res_data[RES_KIND +: 2] == KIND_CONFIG);
    end

endmodule
