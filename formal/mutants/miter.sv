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
`ifdef ARBITRARY_START
  ,
  input  logic [bfe_pkg::ISID_WAYS+bfe_pkg::BMAC_WAYS:0][127:0] other_read_data   // after a differing access
`endif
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
  // the word of a read do not matter. The arbitrary start compares them
  // differently, below.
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

  logic [MACROS-1:0] same_access;

  always_comb
    for (int m = 0; m < MACROS; m++)
      same_access[m] = original_enable[m] == mutant_enable[m] && (!original_enable[m] ||
        (original_write[m] == mutant_write[m] && same_row[m] && (!original_write[m] || same_word[m])));

`ifndef ARBITRARY_START
  always_comb
    for (int m = 0; m < MACROS; m++)
      assert (same_access[m]);
`endif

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

`define SAME(name) (original.name == mutant.name)

`ifdef ARBITRARY_START
  // ARBITRARY START
  // The script leaves every register of the design without an initial value
  // and gives each flop of the mutant the value of its partner in the
  // original in the first cycle, so both copies start from one free state.
  (* keep *) logic first = 1'b1;   // read only by the start multiplexers

  always_ff @(posedge clk)
    first <= 1'b0;

  // MACROS
  // Before the first reset the copies can read different rows, so only the
  // writes are compared from power-up on. They keep the contents alike. The
  // mutant takes the original's read data after an edge at which both
  // copies accessed the macro alike, and free data otherwise. Data after an
  // idle edge can be shared because the original loads it only after a read.
  logic [MACROS-1:0] original_writes;
  logic [MACROS-1:0] mutant_writes;
  logic [MACROS-1:0] read_alike = '1;

  assign original_writes = original_enable & original_write;
  assign mutant_writes = mutant_enable & mutant_write;

  always_ff @(posedge clk)
    read_alike <= same_access;

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      assert (original_writes[m] == mutant_writes[m] && (!original_writes[m] || (same_row[m] && same_word[m])));
    if (armed)
      for (int m = 0; m < MACROS; m++)
        assert (same_access[m]);
  end

  for (genvar w = 0; w < ISID_WAYS; w++) begin : g_isid_data
    logic [63:0] mutant_read_data;

    assign mutant_read_data = read_alike[w] ? original.g_isid[w].u_way.u_ram.read_data : other_read_data[w][63:0];
  end

  for (genvar w = 0; w < BMAC_WAYS; w++) begin : g_bmac_data
    logic [127:0] mutant_read_data;

    assign mutant_read_data = read_alike[ISID_WAYS + w] ? original.g_bmac[w].u_way.u_ram.read_data :
      other_read_data[ISID_WAYS + w];
  end

  logic [127:0] ect_mutant_read_data;

  assign ect_mutant_read_data = read_alike[MACROS-1] ? original.u_ect.u_ram.read_data : other_read_data[MACROS-1];

`ifdef ARBITRARY_LEMMAS
  // LEMMAS FROM AN ARBITRARY START
  // Registers that a mutation reaches hold stale and different values after
  // the first reset, so each is compared only at the stages that read it.
  // The same lemmas serve every mutant, since registers that a mutation
  // cannot reach are equal anyway. All of them hold from the end of the
  // first reset on.
  logic [8:0]      stage;
  logic [7:3][3:0] original_flags;
  logic [7:3][3:0] mutant_flags;
  logic [7:3]      flags_alike;
  logic [7:3]      flags_clear;
  logic            bmac_words_alike;
  logic            bmac_results_alike;
  logic            ect_slot_alike;
  logic            select_alike;

  assign stage = original.valid;

  // stage flags: I-SID hit, ECC error, ECC fix, multiple hit
  assign original_flags[3] = {original.u_isid_select.isid_hit, original.u_isid_select.ecc_error,
    original.u_isid_select.ecc_fixed, original.u_isid_select.multi_hit};
  assign mutant_flags[3] = {mutant.u_isid_select.isid_hit, mutant.u_isid_select.ecc_error,
    mutant.u_isid_select.ecc_fixed, mutant.u_isid_select.multi_hit};

  for (genvar n = 4; n < 7; n++) begin : g_flags
    assign original_flags[n] = {original.isid_hit[n], original.ecc_error[n], original.ecc_fixed[n],
      original.multi_hit[n]};
    assign mutant_flags[n] = {mutant.isid_hit[n], mutant.ecc_error[n], mutant.ecc_fixed[n], mutant.multi_hit[n]};
  end

  assign original_flags[7] = {original.isid_hit[7], 3'b000};
  assign mutant_flags[7] = {mutant.isid_hit[7], 3'b000};

  always_comb
    for (int n = 3; n < 8; n++) begin
      flags_alike[n] = original_flags[n] == mutant_flags[n];
      flags_clear[n] = original_flags[n] == '0 && mutant_flags[n] == '0;
    end

  logic [ISID_WAYS-1:0] isid_word_alike;
  logic [BMAC_WAYS-1:0] bmac_word_alike;
  logic [BMAC_WAYS-1:0] bmac_result_alike;

  for (genvar w = 0; w < ISID_WAYS; w++) begin : g_isid_alike
    assign isid_word_alike[w] = `SAME(g_isid[w].u_way.word);
  end

  for (genvar w = 0; w < BMAC_WAYS; w++) begin : g_bmac_alike
    assign bmac_word_alike[w] = `SAME(g_bmac[w].u_way.word);
    assign bmac_result_alike[w] = `SAME(g_bmac[w].u_way.hit) && `SAME(g_bmac[w].u_way.corrected) &&
      `SAME(g_bmac[w].u_way.uncorrectable) && `SAME(g_bmac[w].u_way.multicast) &&
      `SAME(g_bmac[w].u_way.fields);
  end

  assign bmac_words_alike = &bmac_word_alike;
  assign bmac_results_alike = &bmac_result_alike;

  assign ect_slot_alike = `SAME(u_ect.slot_valid) && `SAME(u_ect.slot_set) && `SAME(u_ect.slot_rpfc) &&
    `SAME(u_ect.slot_failover) && `SAME(u_ect.corrected) && `SAME(u_ect.uncorrectable);

  // The fallback flag of revision B loads from the ways with the DA flags.
`ifdef REVISION_B
  assign select_alike = `SAME(da_hit) && `SAME(da_multicast) && `SAME(da_down) && `SAME(da_forward) &&
    `SAME(set_used) && `SAME(ect_valid) && `SAME(failover) && `SAME(rpfc) && `SAME(u_bmac_select.fallback);
`else
  assign select_alike = `SAME(da_hit) && `SAME(da_multicast) && `SAME(da_down) && `SAME(da_forward) &&
    `SAME(set_used) && `SAME(ect_valid) && `SAME(failover) && `SAME(rpfc);
`endif

  // spacing and shared reads
  always_comb
    if (armed) begin
      for (int n = 0; n < 8; n++)
        assert (!(stage[n] && stage[n+1]));
      assert (!stage[0] || last_desc_valid);
      assert (&read_alike);
    end

  // read registers loaded one cycle after each read
  always_comb
    if (armed) begin
      if (stage[1] && (original.p0_lookup || original.p0_read_isid))
        assert (original.isid_read_done);
      if (stage[4] && (original.p4_lookup || original.p4_read_bmac))
        assert (original.bmac_read_done);
      if (stage[4] && (original.p4_lookup || original.p4_read_ect))
        assert (original.ect_read_done);
      if (stage[5] && original.p4_lookup)
        assert (original.bmac_read_done);
      if (stage[5] && (original.p4_lookup || original.p4_read_bmac))
        assert (original.bmac_result_load);
      if (stage[6] && original.p6_lookup)
        assert (original.bmac_result_load);
    end

  // stage flags, clear at the stages next to a descriptor
  always_comb
    if (armed) begin
      if (stage[2])
        assert (flags_clear[3]);
      for (int n = 3; n < 8; n++)
        if (stage[n]) begin
          assert (flags_alike[n]);
          if (n > 3)
            assert (flags_clear[n-1]);
          if (n < 7)
            assert (flags_clear[n+1]);
        end
      if (stage[3] && original.u_isid_select.isid_hit)
        assert (original.p2_lookup);
      if ((stage[4] && original.isid_hit[4]) || (stage[5] && original.isid_hit[5]))
        assert (original.p4_lookup);
      if ((stage[6] && original.isid_hit[6]) || (stage[7] && (original.isid_hit[7] || original.rpfc)))
        assert (original.p6_lookup);
    end

  // words and keys
  always_comb
    if (armed) begin
      if (stage[2] && (original.p2_lookup || original.p2_read_isid))
        assert (&isid_word_alike);
      if (stage[3] || stage[4])
        assert (`SAME(u_isid_select.word));
      if (stage[5] || stage[6])
        assert (`SAME(p5_word) && `SAME(key_bvid));
      if ((stage[5] && (original.p4_lookup || original.p4_read_bmac)) || (stage[6] && original.p6_lookup))
        assert (bmac_words_alike);
      if ((stage[5] && (original.p4_lookup || original.p4_read_ect)) || (stage[6] && original.p6_read_ect))
        assert (`SAME(u_ect.word));
    end

  // way results, ECT slot and the select stage
  always_comb
    if (armed) begin
      if ((stage[6] && (original.p6_lookup || original.p6_read_bmac)) || (stage[7] && original.p6_lookup))
        assert (bmac_results_alike);
      if (stage[6] && (original.p6_lookup || original.p6_read_ect))
        assert (ect_slot_alike);
      if (stage[7] || stage[8])
        assert (select_alike && `SAME(p7_word));
      if (stage[7])
        assert (`SAME(ecc_error[7]) && `SAME(ecc_fixed[7]) && `SAME(multi_hit[7]));
      if (stage[8])
        assert (`SAME(u_result.p8_isid_hit) && `SAME(u_result.p8_sa_hit) && `SAME(u_result.p8_drop) &&
          `SAME(u_result.p8_ecc_error) && `SAME(u_result.p8_ecc_fixed) && `SAME(u_result.p8_multi_hit) &&
          `SAME(p8_config));
    end

`ifdef MUTANT96
  // The mutant's p8_config loads one cycle early.
  always_comb
    if (armed && stage[7])
      assert (mutant.p8_config == original.p6_config);
`endif
`endif
`endif

`ifdef MUTANT7_LEMMAS
  // LEMMAS OF MUTANT 7
  // Way 0 of the mutant loads its result register in every cycle, so the
  // copies differ in that register and in the flags taken from it. Each of
  // these is equal wherever a result uses it. The comparison alone is not
  // inductive, and with these properties, proved beside it, it is.
  logic [8:0] valid;
  logic       way_loaded;
  logic       lookup_at_6;
  logic       lookup_at_7;
  logic       lookup_at_8;
  logic       bmac_read_at_6;

  assign valid = original.valid;
  assign way_loaded = original.bmac_result_load;
  assign lookup_at_6 = valid[6] && original.p6_lookup;
  assign lookup_at_7 = valid[7] && original.p6_lookup;
  assign lookup_at_8 = valid[8] && original.p8_lookup;
  assign bmac_read_at_6 = valid[6] && original.p6_read_bmac;

  // spacing and way loads
  always_comb begin
    for (int n = 0; n < 8; n++)
      assert (!(valid[n] && valid[n+1]));
    assert (!valid[0] || last_desc_valid);
    assert (!(valid[4] && (original.p4_lookup || original.p4_read_bmac)) || original.bmac_read_done);
    assert (!(valid[5] && original.p4_lookup) || original.bmac_read_done);
    assert (!(valid[5] && (original.p4_lookup || original.p4_read_bmac)) || way_loaded);
    assert (!lookup_at_6 || way_loaded);
  end

  // way 0 bits taken from the word alone
  always_comb begin
    assert (way_loaded || (original.g_bmac[0].u_way.corrected == original.g_bmac[0].u_way.word_corrected &&
      original.g_bmac[0].u_way.uncorrectable == original.g_bmac[0].u_way.word_uncorrectable &&
      original.g_bmac[0].u_way.multicast == original.g_bmac[0].u_way.data[BMAC_MULTICAST]));
    assert (`SAME(g_bmac[0].u_way.corrected) && `SAME(g_bmac[0].u_way.uncorrectable) &&
      `SAME(g_bmac[0].u_way.multicast));
  end

  // way 0 bits that also depend on the key and the part
  always_comb
    if (lookup_at_6 || lookup_at_7 || bmac_read_at_6)
      assert (`SAME(g_bmac[0].u_way.hit) && `SAME(g_bmac[0].u_way.fields));

  // flags and answer bits taken from the ways
  always_comb begin
    if (lookup_at_7 || lookup_at_8)
      assert (`SAME(da_hit) && `SAME(da_multicast) && `SAME(da_down) && `SAME(da_forward));
`ifdef REVISION_B
    // The fallback choice reads the down bits of the selected way, so the set
    // register and the fallback flag load from way 0 like the DA flags.
    if (lookup_at_7 || lookup_at_8)
      assert (`SAME(set_used) && `SAME(u_bmac_select.fallback));
`endif
    if (lookup_at_7)
      assert (`SAME(multi_hit[7]));
    if (lookup_at_8)
      assert (`SAME(u_result.p8_sa_hit) && `SAME(u_result.p8_drop) && `SAME(u_result.p8_multi_hit));
  end

  // every other register
  always_comb begin
    assert (`SAME(reset_n) && `SAME(valid) && `SAME(desc));
    assert (`SAME(p2_isid) && `SAME(p2_bda) && `SAME(p2_bsa) && `SAME(p2_port) && `SAME(p2_backbone) &&
      `SAME(p2_use_group) && `SAME(p2_way) && `SAME(p2_address) && `SAME(p2_part) && `SAME(p2_lookup) &&
      `SAME(p2_config) && `SAME(p2_opcode) && `SAME(p2_read_isid) && `SAME(p2_read_bmac) &&
      `SAME(p2_read_ect) && `SAME(p2_read_nickname) && `SAME(p2_read_error));
    assert (`SAME(p4_da) && `SAME(p4_bsa) && `SAME(p4_port) && `SAME(p4_backbone) && `SAME(p4_way) &&
      `SAME(p4_part) && `SAME(p4_lookup) && `SAME(p4_config) && `SAME(p4_opcode) && `SAME(p4_read_bmac) &&
      `SAME(p4_read_ect) && `SAME(p4_read_nickname) && `SAME(p4_read_error));
    assert (`SAME(p6_port) && `SAME(p6_backbone) && `SAME(p6_way) && `SAME(p6_part) && `SAME(p6_lookup) &&
      `SAME(p6_config) && `SAME(p6_opcode) && `SAME(p6_read_bmac) && `SAME(p6_read_ect) &&
      `SAME(p6_read_error));
    assert (`SAME(p8_lookup) && `SAME(p8_config) && `SAME(p8_opcode) && `SAME(p8_read_error));
    assert (`SAME(isid_read_done) && `SAME(ect_read_done) && `SAME(bmac_read_done) &&
      `SAME(bmac_result_load));
    assert (`SAME(p5_word) && `SAME(p7_word) && `SAME(key_bvid) && `SAME(key_mac));
    assert (`SAME(isid_hit) && `SAME(ecc_error) && `SAME(ecc_fixed) && `SAME(multi_hit[6:4]));
    assert (`SAME(u_isid_select.isid_hit) && `SAME(u_isid_select.ecc_error) &&
      `SAME(u_isid_select.ecc_fixed) && `SAME(u_isid_select.multi_hit) && `SAME(u_isid_select.word));
    assert (`SAME(u_ect.word) && `SAME(u_ect.slot_valid) && `SAME(u_ect.slot_set) && `SAME(u_ect.slot_rpfc) &&
      `SAME(u_ect.slot_failover) && `SAME(u_ect.corrected) && `SAME(u_ect.uncorrectable));
`ifdef REVISION_B
    assert (`SAME(u_bmac_select.ect_valid) && `SAME(u_bmac_select.failover) && `SAME(u_bmac_select.rpfc));
`else
    assert (`SAME(u_bmac_select.set_used) && `SAME(u_bmac_select.ect_valid) &&
      `SAME(u_bmac_select.failover) && `SAME(u_bmac_select.rpfc));
`endif
    assert (`SAME(u_result.p8_isid_hit) && `SAME(u_result.p8_ecc_error) && `SAME(u_result.p8_ecc_fixed) &&
      `SAME(u_result.res_valid) && `SAME(u_result.result_high) && `SAME(u_result.result_low) &&
      `SAME(u_result.fallback_q));
    assert (`SAME(u_table_port.in_valid) && `SAME(u_table_port.in_table) && `SAME(u_table_port.in_way) &&
      `SAME(u_table_port.in_addr) && `SAME(u_table_port.in_data) && `SAME(u_table_port.head) &&
      `SAME(u_table_port.tail) && `SAME(u_table_port.isid_hold) && `SAME(u_table_port.wr_credit) &&
      `SAME(u_table_port.nickname) && `SAME(u_table_port.fill_row));
    assert (`SAME(u_table_port.queue_table) && `SAME(u_table_port.queue_way) &&
      `SAME(u_table_port.queue_row) && `SAME(u_table_port.queue_word));
  end

  for (genvar w = 0; w < ISID_WAYS; w++) begin : g_isid_lemma
    always_comb
      assert (`SAME(g_isid[w].u_way.word));
  end

  for (genvar w = 0; w < BMAC_WAYS; w++) begin : g_bmac_lemma
    always_comb begin
      assert (`SAME(g_bmac[w].u_way.word));
      if (w > 0)
        assert (`SAME(g_bmac[w].u_way.hit) && `SAME(g_bmac[w].u_way.corrected) &&
          `SAME(g_bmac[w].u_way.uncorrectable) && `SAME(g_bmac[w].u_way.multicast) &&
          `SAME(g_bmac[w].u_way.fields));
    end
  end
`endif

  // REACH
  always_comb
    if (armed && original_res_valid) begin
      cover (original_res_data[RES_KIND +: 2] == KIND_LOOKUP && original_res_data[RES_ISID_HIT]);
      cover (original_res_data[RES_KIND +: 2] == KIND_CONFIG);
    end

endmodule
