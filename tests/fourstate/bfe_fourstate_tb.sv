// Four-state run of bfe_top from power-up, in which no control output may be unknown once reset has acted.
`timescale 1ns/1ps

// PROBES
// The Yosys model is flat and keeps each register under its full path as one escaped name.
`ifdef FOURSTATE_MODEL
`define PROBE_BUSY dut.\u_cfg_decoder.busy
`define PROBE_CREDITS dut.\u_cfg_decoder.credits
`define PROBE_WR_VALID dut.\u_cfg_decoder.wr_valid
`define PROBE_WR_CREDIT dut.\u_cfg_decoder.wr_credit
`define PROBE_DUE dut.\u_readback_merge.due
`define PROBE_DROP_FLAG dut.\u_counters.drop_flag
`define PROBE_MISS_FLAG dut.\u_counters.miss_flag
`define PROBE_MISS_COUNT dut.\u_cfg_decoder.miss_count
`define PROBE_FILL_ROW dut.\u_part0.u_table_port.fill_row
`define PROBE_ISID_RAM dut.\u_part0.g_isid[0].u_way.u_ram.u_sram
`else
`define PROBE_BUSY dut.u_cfg_decoder.busy
`define PROBE_CREDITS dut.u_cfg_decoder.credits
`define PROBE_WR_VALID dut.u_cfg_decoder.wr_valid
`define PROBE_WR_CREDIT dut.u_cfg_decoder.wr_credit
`define PROBE_DUE dut.u_readback_merge.due
`define PROBE_DROP_FLAG dut.u_counters.drop_flag
`define PROBE_MISS_FLAG dut.u_counters.miss_flag
`define PROBE_MISS_COUNT dut.u_cfg_decoder.miss_count
`define PROBE_FILL_ROW dut.u_part0.u_table_port.fill_row
`define PROBE_ISID_RAM dut.u_part0.g_isid[0].u_way.u_ram.u_sram
`endif

module bfe_fourstate_tb;
  import bfe_pkg::*;

  localparam int PIPES = 8;
  localparam int CONTROLS = 24;            // p0_res_valid to p7_res_valid, then scan_out[15:0]
  localparam int RESET_CYCLES = 300;
  localparam int WATCH_FROM = 10;          // cycles after rst_n falls, when reset has reached every output register
  localparam int IDLE_CYCLES = 300;
  localparam int PACKET_GAP = 4;
  localparam int MAX_EXPECTED = 32;
  localparam int HIGH_PS = 470;
  localparam int LOW_PS = 471;
  localparam int WATCHDOG_CYCLES = 5000;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n;
  integer cycle = 0;
  integer reset_lead;                      // cycles with rst_n high before it falls, 0 for a power-up in reset
  integer fall_cycle = -1;
  integer release_cycle = -1;
  logic   watching = 1'b0;

  initial forever begin
    #(HIGH_PS * 1ps) clk = 1'b1;
    #(LOW_PS * 1ps) clk = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(WATCHDOG_CYCLES * (HIGH_PS + LOW_PS) * 1ps);
    $display("FOURSTATE FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // DUT
  logic         desc_valid [PIPES];
  logic [143:0] desc_data [PIPES];
  wire          res_valid [PIPES];
  wire [63:0]   res_data [PIPES];
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  bfe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .p0_desc_valid (desc_valid[0]),
    .p0_desc_data  (desc_data[0]),
    .p0_res_valid  (res_valid[0]),
    .p0_res_data   (res_data[0]),
    .p1_desc_valid (desc_valid[1]),
    .p1_desc_data  (desc_data[1]),
    .p1_res_valid  (res_valid[1]),
    .p1_res_data   (res_data[1]),
    .p2_desc_valid (desc_valid[2]),
    .p2_desc_data  (desc_data[2]),
    .p2_res_valid  (res_valid[2]),
    .p2_res_data   (res_data[2]),
    .p3_desc_valid (desc_valid[3]),
    .p3_desc_data  (desc_data[3]),
    .p3_res_valid  (res_valid[3]),
    .p3_res_data   (res_data[3]),
    .p4_desc_valid (desc_valid[4]),
    .p4_desc_data  (desc_data[4]),
    .p4_res_valid  (res_valid[4]),
    .p4_res_data   (res_data[4]),
    .p5_desc_valid (desc_valid[5]),
    .p5_desc_data  (desc_data[5]),
    .p5_res_valid  (res_valid[5]),
    .p5_res_data   (res_data[5]),
    .p6_desc_valid (desc_valid[6]),
    .p6_desc_data  (desc_data[6]),
    .p6_res_valid  (res_valid[6]),
    .p6_res_data   (res_data[6]),
    .p7_desc_valid (desc_valid[7]),
    .p7_desc_data  (desc_data[7]),
    .p7_res_valid  (res_valid[7]),
    .p7_res_data   (res_data[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {scan_out, res_valid[7], res_valid[6], res_valid[5], res_valid[4],
                                 res_valid[3], res_valid[2], res_valid[1], res_valid[0]};

  function automatic [8*16-1:0] control_name(input integer bit_index);
    reg [8*16-1:0] name;
    if (bit_index < PIPES)
      $sformat(name, "p%0d_res_valid", bit_index);
    else
      $sformat(name, "scan_out[%0d]", bit_index - PIPES);
    control_name = name;
  endfunction

  // DESCRIPTORS
  function automatic [143:0] lookup(input backbone, input group, input [7:0] port, input [23:0] isid,
                                    input [47:0] b_da, input [47:0] b_sa);
    lookup = {TYPE_LOOKUP, backbone, group, port, 12'd0, isid, b_da, b_sa};
  endfunction

  function automatic [143:0] packet(input [2:0] opcode, input [1:0] table_code, input [2:0] way,
                                    input [7:0] address, input [1:0] part, input [119:0] data);
    packet = {TYPE_CONFIG, opcode, table_code, way, address, part, 4'd0, data};
  endfunction

  function automatic [63:0] answer(input [1:0] status, input [1:0] ecc, input [2:0] opcode, input [31:0] data);
    answer = {KIND_CONFIG, status, ecc, opcode, 23'd0, data};
  endfunction

  // Answer frame without ECC outcome and data
  localparam logic [63:0] ANSWER_FRAME = 64'hF3FF_FFFF_0000_0000;
  localparam logic [63:0] ALL_BITS = '1;

  // EXPECTED RESULTS
  reg [63:0]     expect_value [PIPES][MAX_EXPECTED];
  reg [63:0]     expect_care [PIPES][MAX_EXPECTED];
  reg [8*32-1:0] expect_label [PIPES][MAX_EXPECTED];
  integer        expected [PIPES];
  integer        taken [PIPES];

  initial
    for (int p = 0; p < PIPES; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      expected[p] = 0;
      taken[p] = 0;
    end

  // Call right after a falling edge, so that the descriptor is sampled at the next rising edge.
  task automatic present(input integer pipe, input [143:0] data, input [63:0] value, input [63:0] care,
                         input [8*32-1:0] label);
    desc_valid[pipe] = 1'b1;
    desc_data[pipe] = data;
    expect_value[pipe][expected[pipe]] = value;
    expect_care[pipe][expected[pipe]] = care;
    expect_label[pipe][expected[pipe]] = label;
    expected[pipe] = expected[pipe] + 1;
  endtask

  task automatic advance(input integer cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int p = 0; p < PIPES; p++) begin
        desc_valid[p] = 1'b0;
        desc_data[p] = '0;
      end
    end
  endtask

  // CHECKS
  // Index 0 counts cycles in reset, 1 after release
  integer control_unknown [2][CONTROLS];
  integer control_cycles [2];
  integer data_errors = 0;
  integer data_cycles = 0;
  integer result_errors = 0;
  integer results_known = 0;
  integer results_unknown = 0;
  integer unknown_gates = 0;

  initial
    for (int phase = 0; phase < 2; phase++) begin
      control_cycles[phase] = 0;
      for (int i = 0; i < CONTROLS; i++)
        control_unknown[phase][i] = 0;
    end

  integer phase;

  always @(negedge clk)
    if (watching) begin
      phase = release_cycle < 0 ? 0 : 1;
      control_cycles[phase] = control_cycles[phase] + 1;
      for (int i = 0; i < CONTROLS; i++)
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (control_unknown[phase][i] == 0)
            $display("FOURSTATE FAIL cycle %0d (%0s): %0s is %b", cycle, phase == 0 ? "in reset" : "after release",
                     control_name(i), control[i]);
          control_unknown[phase][i] = control_unknown[phase][i] + 1;
        end

      for (int p = 0; p < PIPES; p++) begin
        data_cycles = data_cycles + 1;
        if (res_valid[p] !== 1'b1 && res_data[p] !== 64'd0) begin
          if (data_errors < 20)
            $display("FOURSTATE FAIL cycle %0d: p%0d_res_data is %h while p%0d_res_valid is %b", cycle, p,
                     res_data[p], p, res_valid[p]);
          data_errors = data_errors + 1;
        end
        if (res_valid[p] === 1'b1)
          take_result(p);
      end
    end

  task automatic take_result(input integer p);
    reg [63:0] value;
    reg [63:0] care;
    reg [63:0] unknown;
    for (int b = 0; b < 64; b++)
      unknown[b] = res_data[p][b] !== 1'b0 && res_data[p][b] !== 1'b1;

    if (taken[p] >= expected[p]) begin
      $display("FOURSTATE FAIL cycle %0d: p%0d gave a result %h that no descriptor asked for", cycle, p, res_data[p]);
      result_errors = result_errors + 1;
    end else begin
      value = expect_value[p][taken[p]];
      care = expect_care[p][taken[p]];
      if (((res_data[p] ^ value) & care) !== 64'd0) begin
        $display("FOURSTATE FAIL cycle %0d: p%0d %0s gave %h, expected %h under %h", cycle, p,
                 expect_label[p][taken[p]], res_data[p], value, care);
        result_errors = result_errors + 1;
      end
      if (unknown != 64'd0) begin
        $display("note: cycle %0d, p%0d %0s has unknown bits %h (result %h)", cycle, p,
                 expect_label[p][taken[p]], unknown, res_data[p]);
        results_unknown = results_unknown + 1;
      end else begin
        results_known = results_known + 1;
      end
      taken[p] = taken[p] + 1;
    end
  endtask

  // INTERNAL CONTROL
  // Write control of the top and the counter enables, reported at their first unknown cycle. They do not
  // decide the verdict.
  localparam int INTERNALS = 8;
  integer internal_first [INTERNALS];

  initial
    for (int i = 0; i < INTERNALS; i++)
      internal_first[i] = -1;

  task automatic note_internal(input integer index, input [8*40-1:0] name, input unknown);
    if (unknown && internal_first[index] < 0) begin
      internal_first[index] = cycle;
      $display("note: cycle %0d, %0s is unknown", cycle, name);
    end
  endtask

  always @(negedge clk)
    if (release_cycle >= 0) begin
      note_internal(0, "u_cfg_decoder.busy", ^`PROBE_BUSY === 1'bx);
      note_internal(1, "u_cfg_decoder.credits", ^`PROBE_CREDITS === 1'bx);
      note_internal(2, "u_cfg_decoder.wr_valid", ^`PROBE_WR_VALID === 1'bx);
      note_internal(3, "u_cfg_decoder.wr_credit", ^`PROBE_WR_CREDIT === 1'bx);
      note_internal(4, "u_readback_merge.due", ^`PROBE_DUE === 1'bx);
      note_internal(5, "u_counters.drop_flag", ^`PROBE_DROP_FLAG === 1'bx);
      note_internal(6, "u_counters.miss_flag", ^`PROBE_MISS_FLAG === 1'bx);
      note_internal(7, "u_cfg_decoder.miss_count", ^`PROBE_MISS_COUNT === 1'bx);
    end

  // Rows left unknown by the reset fill
  task automatic report_fill(input [8*24-1:0] moment);
    integer rows;
    rows = 0;
    for (int r = 0; r < 256; r++)
      if (^`PROBE_ISID_RAM .mem[r] === 1'bx)
        rows = rows + 1;
    $display("note: %0s, u_part0 fill_row is %b, I-SID way 0 has %0d of 256 rows unknown, spoiled %0d times from cycle %0d",
             moment, `PROBE_FILL_ROW , rows, `PROBE_ISID_RAM .spoiled, `PROBE_ISID_RAM .first_spoiled);
  endtask

  // TABLE CONTENT
  localparam logic [23:0] ISID = 24'h0A0B0C;
  localparam logic [23:0] ISID_UNWRITTEN = 24'h000777;
  localparam logic [11:0] BVID = 12'h123;
  localparam logic [15:0] TREE = 16'hBEEF;
  localparam logic [19:0] NICKNAME = 20'h54321;
  localparam logic [47:0] B_DA = 48'h02_00_00_00_00_0A;
  localparam logic [47:0] B_SA = 48'h02_00_00_00_00_0B;
  localparam logic [7:0]  PORT = 8'h07;
  localparam logic [1:0]  SET = 2'd1;

  function automatic [7:0] isid_row(input [23:0] isid);
    isid_row = isid[7:0] ^ isid[15:8] ^ isid[23:16];
  endfunction

  function automatic [7:0] bmac_row(input [47:0] mac, input [11:0] bvid);
    bmac_row = mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0] ^ bvid[7:0] ^ {4'd0, bvid[11:8]};
  endfunction

  function automatic [119:0] bmac_entry(input [47:0] mac, input [35:0] hops);
    bmac_entry = '0;
    bmac_entry[BMAC_HOPS-1:0] = hops;
    bmac_entry[BMAC_MAC +: 48] = mac;
    bmac_entry[BMAC_BVID +: 12] = BVID;
    bmac_entry[BMAC_VALID] = 1'b1;
  endfunction

  // Hops of sets 3 to 0, down bits clear. The SA entry's hop in the set used is the ingress port, so RPFC passes.
  localparam logic [35:0] DA_HOPS = {1'b0, 8'h44, 1'b0, 8'h33, 1'b0, 8'h22, 1'b0, 8'h11};
  localparam logic [35:0] SA_HOPS = {1'b0, 8'h55, 1'b0, 8'h55, 1'b0, PORT, 1'b0, 8'h55};

  reg [119:0] isid_entry;
  reg [119:0] da_entry;
  reg [119:0] sa_entry;
  reg [119:0] ect_entry;
  reg [63:0]  hit_result;
  reg [63:0]  care;

  initial begin
    isid_entry = '0;
    isid_entry[ISID_TREE +: 16] = TREE;
    isid_entry[ISID_BVID +: 12] = BVID;
    isid_entry[ISID_ISID +: 24] = ISID;
    isid_entry[ISID_VALID] = 1'b1;
    da_entry = bmac_entry(B_DA, DA_HOPS);
    sa_entry = bmac_entry(B_SA, SA_HOPS);
    ect_entry = '0;
    ect_entry[ECT_SLOT_BITS * BVID[3:0] +: ECT_SLOT_BITS] = {2'b00, 1'b0, 1'b1, SET, 1'b1};

    hit_result = '0;
    hit_result[RES_KIND +: 2] = KIND_LOOKUP;
    hit_result[RES_ISID_HIT] = 1'b1;
    hit_result[RES_DA_HIT] = 1'b1;
    hit_result[RES_SA_HIT] = 1'b1;
    hit_result[RES_RPFC] = 1'b1;
    hit_result[RES_SET +: 2] = SET;
    hit_result[RES_ECT_VALID] = 1'b1;
    hit_result[RES_BVID +: 12] = BVID;
    hit_result[RES_TREE +: 16] = TREE;
    hit_result[RES_FORWARD +: 16] = 16'h0022;
  end

  // SEQUENCE
  initial begin
    $display("control outputs: p0_res_valid to p7_res_valid and scan_out[15:0], %0d bits", CONTROLS);

    // Reset, from power-up unless a lead is asked for
    if (!$value$plusargs("reset_lead=%d", reset_lead))
      reset_lead = 0;
    rst_n = reset_lead == 0 ? 1'b0 : 1'b1;
    if (reset_lead > 0) begin
      repeat (reset_lead) @(negedge clk);
      #(200ps) rst_n = 1'b0;
    end
    fall_cycle = cycle;

    repeat (WATCH_FROM) @(negedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - WATCH_FROM) @(negedge clk);
    report_fill("at release");
    #(200ps) rst_n = 1'b1;
    release_cycle = cycle;
    $display("note: rst_n low from cycle %0d for %0d cycles, released at cycle %0d", fall_cycle, RESET_CYCLES,
             release_cycle);

    advance(IDLE_CYCLES);

    // Registers and a read of a row that no write has reached
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h01, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h85), ALL_BITS, "configuration read");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h00, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ALL_BITS, "write status read");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_WRITE, 2'd0, 3'd0, 8'h02, 2'd0, 120'h0005),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_WRITE, 32'h0), ALL_BITS, "injection write");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h02, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0005), ALL_BITS, "injection read");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_WRITE, 2'd0, 3'd0, 8'h05, 2'd0, '0),
            answer(STATUS_ERROR, ECC_CLEAN, OP_REGISTER_WRITE, 32'h0), ALL_BITS, "bad register write");
    advance(PACKET_GAP);
    present(0, packet(OP_TABLE_READ, TABLE_ISID, 3'd0, 8'h40, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_TABLE_READ, 32'h0), ANSWER_FRAME, "unwritten row read");
    advance(PACKET_GAP);

    // Table writes
    present(0, packet(OP_WRITE, TABLE_NICKNAME, 3'd0, 8'h00, 2'd0, 120'(NICKNAME)),
            answer(STATUS_DONE, ECC_CLEAN, OP_WRITE, 32'h0), ALL_BITS, "nickname write");
    advance(PACKET_GAP);
    for (int w = 0; w < ISID_WAYS; w++) begin
      present(0, packet(OP_WRITE, TABLE_ISID, 3'(w), isid_row(ISID), 2'd0, w == 0 ? isid_entry : '0),
              answer(STATUS_DONE, ECC_CLEAN, OP_WRITE, 32'h0), ALL_BITS, "I-SID write");
      advance(PACKET_GAP);
    end
    for (int w = 0; w < BMAC_WAYS; w++) begin
      present(0, packet(OP_WRITE, TABLE_BMAC, 3'(w), bmac_row(B_DA, BVID), 2'd0, w == 0 ? da_entry : '0),
              answer(STATUS_DONE, ECC_CLEAN, OP_WRITE, 32'h0), ALL_BITS, "B-MAC DA write");
      advance(PACKET_GAP);
      present(0, packet(OP_WRITE, TABLE_BMAC, 3'(w), bmac_row(B_SA, BVID), 2'd0, w == 0 ? sa_entry : '0),
              answer(STATUS_DONE, ECC_CLEAN, OP_WRITE, 32'h0), ALL_BITS, "B-MAC SA write");
      advance(PACKET_GAP);
    end
    present(0, packet(OP_WRITE, TABLE_ECT, 3'd0, BVID[11:4], 2'd0, ect_entry),
            answer(STATUS_DONE, ECC_CLEAN, OP_WRITE, 32'h0), ALL_BITS, "ECT write");
    advance(40);

    // Reads of the written entries
    present(0, packet(OP_TABLE_READ, TABLE_ISID, 3'd0, isid_row(ISID), 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_TABLE_READ, isid_entry[31:0]), ALL_BITS, "I-SID read");
    advance(PACKET_GAP);
    present(0, packet(OP_TABLE_READ, TABLE_BMAC, 3'd0, bmac_row(B_DA, BVID), 2'd1, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_TABLE_READ, da_entry[63:32]), ALL_BITS, "B-MAC read");
    advance(PACKET_GAP);
    present(0, packet(OP_TABLE_READ, TABLE_ECT, 3'd0, BVID[11:4], 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_TABLE_READ, ect_entry[31:0]), ALL_BITS, "ECT read");
    advance(PACKET_GAP);
    present(0, packet(OP_TABLE_READ, TABLE_NICKNAME, 3'd0, 8'h00, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_TABLE_READ, 32'(NICKNAME)), ALL_BITS, "nickname read");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h00, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ALL_BITS, "write status read");
    advance(PACKET_GAP);

    // Lookups on every pipe
    for (int p = 0; p < PIPES; p++)
      present(p, lookup(1'b1, 1'b0, PORT, ISID, B_DA, B_SA), hit_result, ALL_BITS, "lookup hit");
    advance(PACKET_GAP);

    // Rows that only the reset fill has written
    care = '0;
    care[RES_KIND +: 2] = 2'b11;
    care[RES_FALLBACK] = 1'b1;
    care[46:44] = 3'b111;
    present(5, lookup(1'b1, 1'b0, PORT, ISID_UNWRITTEN, B_DA, B_SA), {KIND_LOOKUP, 62'd0}, care,
            "lookup unwritten I-SID");
    care[RES_ISID_HIT] = 1'b1;
    care[RES_SA_HIT] = 1'b1;
    care[RES_RPFC] = 1'b1;
    care[RES_SET +: 2] = 2'b11;
    care[RES_ECT_VALID] = 1'b1;
    care[RES_BVID +: 12] = '1;
    care[RES_TREE +: 16] = '1;
    present(3, lookup(1'b0, 1'b1, PORT, ISID, B_DA, B_SA), hit_result & ~(64'(1) << RES_RPFC), care,
            "lookup unwritten group DA");
    advance(PACKET_GAP);

    // Error results
    present(2, {2'b01, 142'd0}, {KIND_ERROR, 62'd0}, ALL_BITS, "type 01");
    present(4, {2'b11, 142'd0}, {KIND_ERROR, 62'd0}, ALL_BITS, "type 11");
    present(6, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h01, 2'd0, '0), {KIND_ERROR, 62'd0}, ALL_BITS,
            "packet on pipe 6");
    advance(30);

    // Counters, resume and an unused opcode
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h20, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ALL_BITS, "miss count p0");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h10, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ALL_BITS, "drop count p0");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h25, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ANSWER_FRAME, "miss count p5");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h23, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ANSWER_FRAME, "miss count p3");
    advance(PACKET_GAP);
    present(0, packet(OP_RESUME, 2'd0, 3'd0, 8'h00, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_RESUME, 32'h0), ALL_BITS, "resume");
    advance(PACKET_GAP);
    present(0, packet(3'b101, 2'd0, 3'd0, 8'h00, 2'd0, '0),
            answer(STATUS_ERROR, ECC_CLEAN, 3'b101, 32'h0), ALL_BITS, "unused opcode");
    advance(PACKET_GAP);
    present(0, packet(OP_REGISTER_READ, 2'd0, 3'd0, 8'h00, 2'd0, '0),
            answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, 32'h0), ALL_BITS, "write status read");

    advance(IDLE_CYCLES);
    report_fill("at the end");
    finish_run();
  end

  // VERDICT
  task automatic finish_run;
    integer control_total [2];
    integer missing;
    missing = 0;
    for (int phase = 0; phase < 2; phase++) begin
      control_total[phase] = 0;
      for (int i = 0; i < CONTROLS; i++)
        if (control_unknown[phase][i] != 0) begin
          $display("FOURSTATE FAIL %0s unknown in %0d cycles %0s", control_name(i), control_unknown[phase][i],
                   phase == 0 ? "in reset" : "after release");
          control_total[phase] = control_total[phase] + control_unknown[phase][i];
        end
    end
    for (int p = 0; p < PIPES; p++)
      if (taken[p] != expected[p]) begin
        $display("FOURSTATE FAIL p%0d gave %0d results for %0d descriptors", p, taken[p], expected[p]);
        missing = missing + 1;
      end

    $display("control: %0d bits, %0d cycles in reset with %0d unknown bit-cycles, %0d cycles after release with %0d",
             CONTROLS, control_cycles[0], control_total[0], control_cycles[1], control_total[1]);
    $display("data: res_data 0 while not valid in %0d pipe-cycles, %0d failures", data_cycles, data_errors);
    $display("results: %0d fully known, %0d with unknown bits, %0d not as expected", results_known,
             results_unknown, result_errors);
    $display("clock gates with an unknown enable: %0d", unknown_gates);

    if (control_total[0] == 0 && control_total[1] == 0 && data_errors == 0 && result_errors == 0 && missing == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  endtask

endmodule
