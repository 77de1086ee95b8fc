// Shifts random bits through every scan chain of the top netlist and its partitions and checks them at scan_out.
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;       // cycles checked after the longest chain has filled
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bfe_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .p0_desc_valid (1'b0),
    .p0_desc_data  ('0),
    .p0_res_valid  (),
    .p0_res_data   (),
    .p1_desc_valid (1'b0),
    .p1_desc_data  ('0),
    .p1_res_valid  (),
    .p1_res_data   (),
    .p2_desc_valid (1'b0),
    .p2_desc_data  ('0),
    .p2_res_valid  (),
    .p2_res_data   (),
    .p3_desc_valid (1'b0),
    .p3_desc_data  ('0),
    .p3_res_valid  (),
    .p3_res_data   (),
    .p4_desc_valid (1'b0),
    .p4_desc_data  ('0),
    .p4_res_valid  (),
    .p4_res_data   (),
    .p5_desc_valid (1'b0),
    .p5_desc_data  ('0),
    .p5_res_valid  (),
    .p5_res_data   (),
    .p6_desc_valid (1'b0),
    .p6_desc_data  ('0),
    .p6_res_valid  (),
    .p6_res_data   (),
    .p7_desc_valid (1'b0),
    .p7_desc_data  ('0),
    .p7_res_valid  (),
    .p7_res_data   ()
  );

  int length [CHAINS];
  int longest;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  initial begin
    string path;
    int handle;
    int failed;

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths file");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(handle, "%d", length[c]) != 1) $fatal(1, "%s has no length for chain %0d", path, c);
      if (length[c] > longest) longest = length[c];
      first_error[c] = -1;
    end
    $fclose(handle);
    if (longest + EXTRA > MAX_CYCLES) $fatal(1, "chains of %0d flops are too long for this testbench", longest);

    // SHIFT
    // Each SDFH stage inverts, so a chain of odd length returns its input inverted.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      scan_in = $urandom;
      sent[cycle] = scan_in;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle + 1 >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[cycle + 1 - length[c]][c] ^ (length[c] % 2))) begin
            if (errors[c] == 0) first_error[c] = cycle + 1;
            errors[c]++;
          end
        end
      end
    end

    // VERDICT
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] < EXTRA) begin
        failed = 1;
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, first after %0d cycles FAIL",
                 c, length[c], checked[c], errors[c], first_error[c]);
      end
      else $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
