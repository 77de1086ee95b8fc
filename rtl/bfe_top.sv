// Rime-BFE top: eight lookup partitions with their pipe ports, spine, configuration and counters.
module bfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p0_desc_valid,
  input  logic [143:0] p0_desc_data,
  output logic         p0_res_valid,
  output logic [63:0]  p0_res_data,
  input  logic         p1_desc_valid,
  input  logic [143:0] p1_desc_data,
  output logic         p1_res_valid,
  output logic [63:0]  p1_res_data,
  input  logic         p2_desc_valid,
  input  logic [143:0] p2_desc_data,
  output logic         p2_res_valid,
  output logic [63:0]  p2_res_data,
  input  logic         p3_desc_valid,
  input  logic [143:0] p3_desc_data,
  output logic         p3_res_valid,
  output logic [63:0]  p3_res_data,
  input  logic         p4_desc_valid,
  input  logic [143:0] p4_desc_data,
  output logic         p4_res_valid,
  output logic [63:0]  p4_res_data,
  input  logic         p5_desc_valid,
  input  logic [143:0] p5_desc_data,
  output logic         p5_res_valid,
  output logic [63:0]  p5_res_data,
  input  logic         p6_desc_valid,
  input  logic [143:0] p6_desc_data,
  output logic         p6_res_valid,
  output logic [63:0]  p6_res_data,
  input  logic         p7_desc_valid,
  input  logic [143:0] p7_desc_data,
  output logic         p7_res_valid,
  output logic [63:0]  p7_res_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // PIN GROUPS
  logic [7:0]         pin_desc_valid;
  logic [7:0][143:0]  pin_desc_data;
  logic [7:0]         pin_res_valid;
  logic [7:0][63:0]   pin_res_data;

  assign pin_desc_valid = {p7_desc_valid, p6_desc_valid, p5_desc_valid, p4_desc_valid, p3_desc_valid, p2_desc_valid, p1_desc_valid, p0_desc_valid};
  assign pin_desc_data = {p7_desc_data, p6_desc_data, p5_desc_data, p4_desc_data, p3_desc_data, p2_desc_data, p1_desc_data, p0_desc_data};

  assign p0_res_valid = pin_res_valid[0];
  assign p1_res_valid = pin_res_valid[1];
  assign p2_res_valid = pin_res_valid[2];
  assign p3_res_valid = pin_res_valid[3];
  assign p4_res_valid = pin_res_valid[4];
  assign p5_res_valid = pin_res_valid[5];
  assign p6_res_valid = pin_res_valid[6];
  assign p7_res_valid = pin_res_valid[7];
  assign p0_res_data = pin_res_data[0];
  assign p1_res_data = pin_res_data[1];
  assign p2_res_data = pin_res_data[2];
  assign p3_res_data = pin_res_data[3];
  assign p4_res_data = pin_res_data[4];
  assign p5_res_data = pin_res_data[5];
  assign p6_res_data = pin_res_data[6];
  assign p7_res_data = pin_res_data[7];

  // RESET
  logic [7:0] part_rst_n;
  logic [7:0] port_rst_n;
  logic [7:0] spine_rst_n;
  logic       top_rst_n;

  bfe_reset_dist u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_rst_n  (part_rst_n),
    .port_rst_n  (port_rst_n),
    .spine_rst_n (spine_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // PIPE PORTS AND SPINE
  logic [7:0]         port_valid;
  logic [7:0][143:0]  port_data;
  logic [7:0]         desc_valid;
  logic [7:0][143:0]  desc_data;
  logic [7:0]         part_res_valid;
  logic [7:0][63:0]   part_res_data;
  logic [7:0]         spine_res_valid;
  logic [7:0][63:0]   spine_res_data;
  logic [7:0]         out_valid;
  logic [7:0][63:0]   out_data;

  for (genvar p = 0; p < 8; p++) begin : g_pipe
    bfe_pipe_port u_port (
      .clk        (clk),
      .rst_n      (port_rst_n[p]),
      .desc_valid (pin_desc_valid[p]),
      .desc_data  (pin_desc_data[p]),
      .in_valid   (port_valid[p]),
      .in_data    (port_data[p]),
      .out_valid  (out_valid[p]),
      .out_data   (out_data[p]),
      .res_valid  (pin_res_valid[p]),
      .res_data   (pin_res_data[p])
    );

    bfe_spine #(.REWRITE_CONFIG(p != 0)) u_spine (
      .clk        (clk),
      .rst_n      (spine_rst_n[p]),
      .scan_en    (scan_en),
      .in_valid   (port_valid[p]),
      .in_data    (port_data[p]),
      .desc_valid (desc_valid[p]),
      .desc_data  (desc_data[p]),
      .part_valid (spine_res_valid[p]),
      .part_data  (spine_res_data[p]),
      .out_valid  (out_valid[p]),
      .out_data   (out_data[p])
    );
  end

  // Pipes 1 to 7 take their results straight from the partition. Pipe 0
  // goes through the read-back merge.
  assign spine_res_valid[7:1] = part_res_valid[7:1];
  assign spine_res_data[7:1] = part_res_data[7:1];

  // CONFIGURATION
  logic         wr_valid;
  logic [1:0]   wr_table;
  logic [2:0]   wr_way;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [7:0]   wr_credit;
  logic [7:0][31:0] drop_count;
  logic [7:0][31:0] miss_count;
  logic         answer_valid;
  logic         answer_pass;
  logic [1:0]   answer_status;
  logic [2:0]   answer_opcode;
  logic [31:0]  answer_data;

  bfe_cfg_decoder u_cfg_decoder (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (desc_valid[0]),
    .cfg_type      (desc_data[0][143:142]),
    .cfg_opcode    (desc_data[0][141:139]),
    .cfg_table     (desc_data[0][138:137]),
    .cfg_way       (desc_data[0][136:134]),
    .cfg_address   (desc_data[0][133:126]),
    .cfg_entry     (desc_data[0][119:0]),
    .wr_valid      (wr_valid),
    .wr_table      (wr_table),
    .wr_way        (wr_way),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_credit     (wr_credit),
    .drop_count    (drop_count),
    .miss_count    (miss_count),
    .answer_valid  (answer_valid),
    .answer_pass   (answer_pass),
    .answer_status (answer_status),
    .answer_opcode (answer_opcode),
    .answer_data   (answer_data)
  );

  bfe_readback_merge u_readback_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .answer_valid  (answer_valid),
    .answer_pass   (answer_pass),
    .answer_status (answer_status),
    .answer_opcode (answer_opcode),
    .answer_data   (answer_data),
    .part_valid    (part_res_valid[0]),
    .part_data     (part_res_data[0]),
    .res_valid     (spine_res_valid[0]),
    .res_data      (spine_res_data[0])
  );

  // COUNTERS
  logic [7:0][1:0] out_kind;
  logic [7:0]      out_isid_hit;
  logic [7:0]      out_da_hit;
  logic [7:0]      out_drop;

  // The flags are taken at the output spine's input, under each partition,
  // so that they share no gate with the result port band.
  for (genvar p = 0; p < 8; p++) begin : g_flags
    assign out_kind[p] = spine_res_data[p][63:62];
    assign out_isid_hit[p] = spine_res_data[p][61];
    assign out_da_hit[p] = spine_res_data[p][60];
    assign out_drop[p] = spine_res_data[p][58];
  end

  bfe_counters u_counters (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .res_valid    (spine_res_valid),
    .res_kind     (out_kind),
    .res_isid_hit (out_isid_hit),
    .res_da_hit   (out_da_hit),
    .res_drop     (out_drop),
    .drop_count   (drop_count),
    .miss_count   (miss_count)
  );

  // PARTITIONS
  // Top chain 2p+h runs through partition chains 4h to 4h+3 of partition p.
  logic [7:0][7:0] part_scan_in;
  logic [7:0][7:0] part_scan_out;

  for (genvar p = 0; p < 8; p++) begin : g_scan
    assign part_scan_in[p] = {part_scan_out[p][6:4], scan_in[2*p+1], part_scan_out[p][2:0], scan_in[2*p]};
    assign scan_out[2*p] = part_scan_out[p][3];
    assign scan_out[2*p+1] = part_scan_out[p][7];
  end

  bfe_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .desc_valid (desc_valid[0]),
    .desc_data  (desc_data[0]),
    .res_valid  (part_res_valid[0]),
    .res_data   (part_res_data[0]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[0]),
    .scan_out   (part_scan_out[0])
  );

  bfe_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .desc_valid (desc_valid[1]),
    .desc_data  (desc_data[1]),
    .res_valid  (part_res_valid[1]),
    .res_data   (part_res_data[1]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[1]),
    .scan_out   (part_scan_out[1])
  );

  bfe_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .desc_valid (desc_valid[2]),
    .desc_data  (desc_data[2]),
    .res_valid  (part_res_valid[2]),
    .res_data   (part_res_data[2]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[2]),
    .scan_out   (part_scan_out[2])
  );

  bfe_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .desc_valid (desc_valid[3]),
    .desc_data  (desc_data[3]),
    .res_valid  (part_res_valid[3]),
    .res_data   (part_res_data[3]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[3]),
    .scan_out   (part_scan_out[3])
  );

  bfe_part u_part4 (
    .clk        (clk),
    .rst_n      (part_rst_n[4]),
    .desc_valid (desc_valid[4]),
    .desc_data  (desc_data[4]),
    .res_valid  (part_res_valid[4]),
    .res_data   (part_res_data[4]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[4]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[4]),
    .scan_out   (part_scan_out[4])
  );

  bfe_part u_part5 (
    .clk        (clk),
    .rst_n      (part_rst_n[5]),
    .desc_valid (desc_valid[5]),
    .desc_data  (desc_data[5]),
    .res_valid  (part_res_valid[5]),
    .res_data   (part_res_data[5]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[5]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[5]),
    .scan_out   (part_scan_out[5])
  );

  bfe_part u_part6 (
    .clk        (clk),
    .rst_n      (part_rst_n[6]),
    .desc_valid (desc_valid[6]),
    .desc_data  (desc_data[6]),
    .res_valid  (part_res_valid[6]),
    .res_data   (part_res_data[6]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[6]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[6]),
    .scan_out   (part_scan_out[6])
  );

  bfe_part u_part7 (
    .clk        (clk),
    .rst_n      (part_rst_n[7]),
    .desc_valid (desc_valid[7]),
    .desc_data  (desc_data[7]),
    .res_valid  (part_res_valid[7]),
    .res_data   (part_res_data[7]),
    .wr_valid   (wr_valid),
    .wr_table   (wr_table),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[7]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[7]),
    .scan_out   (part_scan_out[7])
  );

endmodule
