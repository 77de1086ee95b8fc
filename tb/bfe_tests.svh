  // ADDRESSES AND B-VIDS
  localparam logic [47:0] MAC_A   = 48'h00_1B_21_00_00_0A;
  localparam logic [47:0] MAC_B   = 48'h01_80_C2_00_10_0B;
  localparam logic [47:0] MAC_C   = 48'h00_1B_21_00_00_C0;
  localparam logic [47:0] MAC_D   = 48'h00_1B_21_00_00_D0;
  localparam logic [47:0] MAC_E   = 48'h00_1B_21_00_00_E0;
  localparam logic [47:0] MAC_F   = 48'h00_1B_21_00_00_F0;
  localparam logic [47:0] MAC_G   = 48'h00_1B_21_00_01_00;
  localparam logic [47:0] MAC_H   = 48'h00_1B_21_00_01_10;
  localparam logic [47:0] PEER    = 48'h00_1B_21_00_00_5E;
  localparam logic [47:0] OWN     = 48'h02_00_5E_00_00_01;
  localparam logic [47:0] UNKNOWN = 48'h00_1B_21_FF_FF_FF;

  localparam logic [11:0] B10  = 12'h00A;
  localparam logic [11:0] B20  = 12'h014;
  localparam logic [11:0] B30  = 12'h01E;
  localparam logic [11:0] B123 = 12'h123;
  localparam logic [11:0] B2F0 = 12'h2F0;
  localparam logic [11:0] B400 = 12'h400;
  localparam logic [11:0] B415 = 12'h415;

  function automatic logic [63:0] hit_result(bit da_hit, bit sa_hit, bit drop, bit multicast, bit rpfc,
                                             logic [1:0] set, bit ect_valid, bit failover, bit down,
                                             bit ecc_error, bit ecc_fixed, bit multi_hit,
                                             logic [11:0] bvid, logic [15:0] tree, logic [15:0] forward);
    return {KIND_LOOKUP, 1'b1, da_hit, sa_hit, drop, multicast, rpfc, set, ect_valid, failover, down,
            1'b0, ecc_error, ecc_fixed, multi_hit, 3'b000, bvid, tree, forward};
  endfunction

  function automatic logic [63:0] miss_result(bit ecc_error, bit ecc_fixed, bit multi_hit);
    return {KIND_LOOKUP, 12'b0, ecc_error, ecc_fixed, multi_hit, 47'b0};
  endfunction

  function automatic logic [63:0] fell_back(logic [63:0] result);
    result[RES_FALLBACK] = 1'b1;
    return result;
  endfunction

  task automatic hand_expect_both(logic [143:0] descriptor, logic [63:0] base, logic [63:0] revision_b);
    hand_expect(descriptor, '1, model.revision_b ? revision_b : base);
  endtask

  // Entry placement in the lowest free way of its row
  function automatic logic [143:0] place_isid(logic [23:0] isid, logic [11:0] bvid, logic [15:0] tree,
                                              bit valid = 1'b1);
    logic [7:0] row;
    int way;
    row = isid_row(isid);
    way = free_way(isid_used[row], ISID_WAYS);
    if (way < 0) fail($sformatf("no free I-SID way in row %02h", row));
    isid_used[row][way] = 1'b1;
    return write_packet(TABLE_ISID, 3'(way), row, isid_entry(valid, isid, bvid, tree));
  endfunction

  function automatic logic [143:0] place_bmac(logic [11:0] bvid, logic [47:0] mac, logic [119:0] entry);
    logic [7:0] row;
    int way;
    row = bmac_row(mac, bvid);
    way = free_way(bmac_used[row], model.bmac_ways);
    if (way < 0) fail($sformatf("no free B-MAC way in row %02h", row));
    bmac_used[row][way] = 1'b1;
    return write_packet(TABLE_BMAC, 3'(way), row, entry);
  endfunction

  function automatic int isid_way(logic [23:0] isid);
    for (int way = 0; way < ISID_WAYS; way++)
      if (model.data_now(TABLE_ISID, 3'(way), isid_row(isid))[51:28] == isid) return way;
    return 0;
  endfunction

  // LOOKUP KINDS
  task automatic test_lookup();
    logic [143:0] packets[$];
    logic [143:0] lookups[$];
    logic [143:0] descriptor;
    logic [63:0]  answer;
    logic [119:0] row;
    logic [23:0]  s_a, s_b, s_c, s_d, s_e, s_m, s_n, s_v;
    logic [19:0]  nickname_two;

    s_a = 24'h012345;
    s_b = 24'h0ABCDE;
    s_c = 24'h100200;
    s_d = 24'h200300;
    s_e = 24'h300400;
    s_m = 24'h445566;
    s_n = 24'h665544;
    s_v = 24'h0F0F0F;

    // ECT slots
    row = ect_with_slot('0, B10[3:0], ect_slot(1'b1, 2'd1, 1'b1, 1'b1));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B10[11:4], row));
    row = ect_with_slot('0, B20[3:0], ect_slot(1'b1, 2'd2, 1'b0, 1'b0));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B20[11:4], row));
    row = ect_with_slot('0, B123[3:0], ect_slot(1'b1, 2'd3, 1'b1, 1'b0));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B123[11:4], row));
    row = ect_with_slot('0, B2F0[3:0], ect_slot(1'b0, 2'd3, 1'b1, 1'b1));
    packets.push_back(write_packet(TABLE_ECT, 3'd5, B2F0[11:4], row));

    // I-SID entries
    packets.push_back(place_isid(s_a, B10, 16'hA001));
    packets.push_back(place_isid(s_b, B20, 16'hB002));
    packets.push_back(place_isid(s_c, B123, 16'hC003));
    packets.push_back(place_isid(s_d, B30, 16'hD004));
    packets.push_back(place_isid(s_e, B2F0, 16'hE005));
    packets.push_back(place_isid(s_n, B20, 16'h0EEE));
    packets.push_back(place_isid(s_m, B10, 16'h1111));
    packets.push_back(place_isid(s_m, B20, 16'h3333));
    packets.push_back(place_isid(s_v, B10, 16'h0F0F, 1'b0));

    // B-MAC entries
    packets.push_back(place_bmac(B10, MAC_A, bmac_unicast(1'b1, B10, MAC_A, 32'h14131211, 4'b0010)));
    packets.push_back(place_bmac(B10, MAC_B, bmac_multicast(1'b1, B10, MAC_B, 16'h5A5A)));
    packets.push_back(place_bmac(B10, PEER, bmac_unicast(1'b1, B10, PEER, 32'h24230721, 4'b0000)));
    packets.push_back(place_bmac(B10, OWN, bmac_unicast(1'b1, B10, OWN, 32'h34333231, 4'b0000)));
    packets.push_back(place_bmac(B10, group_address(nickname, s_a),
                                 bmac_multicast(1'b1, B10, group_address(nickname, s_a), 16'h0777)));
    packets.push_back(place_bmac(B20, MAC_A, bmac_unicast(1'b1, B20, MAC_A, 32'h44434241, 4'b0100)));
    packets.push_back(place_bmac(B20, MAC_C, bmac_unicast(1'b1, B20, MAC_C, 32'h54535251, 4'b0000)));
    packets.push_back(place_bmac(B20, MAC_C, bmac_unicast(1'b1, B20, MAC_C, 32'h64636261, 4'b1111)));
    packets.push_back(place_bmac(B123, MAC_A, bmac_unicast(1'b1, B123, MAC_A, 32'h74737271, 4'b0000)));
    packets.push_back(place_bmac(B123, PEER, bmac_multicast(1'b1, B123, PEER, 16'h0999)));
    packets.push_back(place_bmac(B123, MAC_D, bmac_unicast(1'b0, B123, MAC_D, 32'h01010101, 4'b0000)));
    packets.push_back(place_bmac(B30, MAC_A, bmac_unicast(1'b1, B30, MAC_A, 32'h84838281, 4'b0000)));
    packets.push_back(place_bmac(B2F0, MAC_A, bmac_unicast(1'b1, B2F0, MAC_A, 32'h94939291, 4'b0000)));
    packets.push_back(nickname_packet(nickname));
    write_stream(packets);
    packets.delete();

    // Hand-computed results. B-VID 10 allows failover and MAC_A has set 1 down, so revision B
    // uses set 0, where the hop of PEER (21) no longer matches port 7.
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect_both(descriptor, hit_result(1, 1, 0, 0, 1, 2'd1, 1, 1, 1, 0, 0, 0, B10, 16'hA001, 16'h0012),
                     fell_back(hit_result(1, 1, 1, 0, 1, 2'd0, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0011)));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd8, s_a, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect_both(descriptor, hit_result(1, 1, 1, 0, 1, 2'd1, 1, 1, 1, 0, 0, 0, B10, 16'hA001, 16'h0012),
                     fell_back(hit_result(1, 1, 1, 0, 1, 2'd0, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0011)));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_A, UNKNOWN);
    lookups.push_back(descriptor);
    hand_expect_both(descriptor, hit_result(1, 0, 1, 0, 1, 2'd1, 1, 1, 1, 0, 0, 0, B10, 16'hA001, 16'h0012),
                     fell_back(hit_result(1, 0, 1, 0, 1, 2'd0, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0011)));
    for (int port = 3; port <= 4; port++) begin
      descriptor = lookup_descriptor(1'b0, 1'b0, 8'(port), s_a, MAC_A, OWN);
      lookups.push_back(descriptor);
      hand_expect_both(descriptor, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 1, 0, 0, 0, B10, 16'hA001, 16'h0012),
                       fell_back(hit_result(1, 1, 0, 0, 0, 2'd0, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0011)));
    end
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'd200, s_a, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect_both(descriptor, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 1, 0, 0, 0, B10, 16'hA001, 16'h0012),
                     fell_back(hit_result(1, 1, 0, 0, 0, 2'd0, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0011)));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_B, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 0, 1, 1, 2'd1, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h5A5A));
    descriptor = lookup_descriptor(1'b1, 1'b1, 8'd7, s_a, UNKNOWN, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 0, 1, 1, 2'd1, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0777));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'd7, s_a, UNKNOWN, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(0, 1, 0, 0, 0, 2'd1, 1, 1, 0, 0, 0, 0, B10, 16'hA001, 16'h0000));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd7, 24'hFEDCBA, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, miss_result(0, 0, 0));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'h43, s_b, MAC_A, MAC_A);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 0, 0, 0, 2'd2, 1, 0, 1, 0, 0, 0, B20, 16'hB002, 16'h0043));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'h00, s_b, MAC_C, UNKNOWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 0, 0, 0, 0, 2'd2, 1, 0, 0, 0, 0, 1, B20, 16'hB002, 16'h0053));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'h99, s_c, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 1, 0, 1, 2'd3, 1, 0, 0, 0, 0, 0, B123, 16'hC003, 16'h0074));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'h99, s_c, MAC_D, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(0, 1, 0, 0, 0, 2'd3, 1, 0, 0, 0, 0, 0, B123, 16'hC003, 16'h0000));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'h81, s_d, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 0, 0, 0, 0, 2'd0, 0, 0, 0, 0, 0, 0, B30, 16'hD004, 16'h0081));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'h00, s_e, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 0, 0, 0, 0, 2'd0, 0, 0, 0, 0, 0, 0, B2F0, 16'hE005, 16'h0091));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'h00, s_m, MAC_A, OWN);
    lookups.push_back(descriptor);
    hand_expect_both(descriptor, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 1, 0, 0, 1, B10, 16'h1111, 16'h0012),
                     fell_back(hit_result(1, 1, 0, 0, 0, 2'd0, 1, 1, 0, 0, 0, 1, B10, 16'h1111, 16'h0011)));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'h00, s_n, MAC_A, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 0, 0, 0, 0, 2'd2, 1, 0, 1, 0, 0, 0, B20, 16'h0EEE, 16'h0043));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'h00, s_v, MAC_A, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, miss_result(0, 0, 0));
    descriptor = lookup_descriptor(1'b1, 1'b1, 8'h00, s_b, MAC_A, PEER);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(0, 0, 0, 0, 0, 2'd2, 1, 0, 0, 0, 0, 0, B20, 16'hB002, 16'h0000));
    lookup_all_pipes(lookups);
    lookup_all_pipes(lookups);
    settle();

    // Errors placed by injection
    configure(injection_packet(5, -1), answer);
    packets.push_back(place_isid(24'h0000F1, B10, 16'hF001));
    packets.push_back(injection_packet(60, -1));
    packets.push_back(place_isid(24'h0000F2, B10, 16'hF002));
    packets.push_back(injection_packet(63, -1));
    packets.push_back(place_isid(24'h0000F3, B10, 16'hF003));
    packets.push_back(injection_packet(3, 40));
    packets.push_back(place_isid(24'h0000F4, B10, 16'hF004));
    packets.push_back(injection_packet(100, -1));
    packets.push_back(place_isid(24'h0000F5, B10, 16'hF005));
    packets.push_back(injection_packet(7, 90));
    packets.push_back(place_isid(24'h0000F6, B10, 16'hF006));
    packets.push_back(injection_packet(50, -1));
    packets.push_back(place_bmac(B10, MAC_E, bmac_unicast(1'b1, B10, MAC_E, 32'hE4E3E2E1, 4'b0000)));
    packets.push_back(injection_packet(50, 51));
    packets.push_back(place_bmac(B10, MAC_F, bmac_unicast(1'b1, B10, MAC_F, 32'hF4F3F2F1, 4'b0000)));
    packets.push_back(injection_packet(122, -1));
    packets.push_back(place_bmac(B10, MAC_G, bmac_unicast(1'b1, B10, MAC_G, 32'h04030201, 4'b0000)));
    packets.push_back(injection_packet(-1, 127));
    packets.push_back(place_bmac(B10, MAC_H, bmac_unicast(1'b1, B10, MAC_H, 32'h08070605, 4'b0000)));
    packets.push_back(injection_packet(1, -1));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B400[11:4],
                                   ect_with_slot('0, B400[3:0], ect_slot(1'b1, 2'd2, 1'b0, 1'b0))));
    packets.push_back(injection_packet(35, 36));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B415[11:4],
                                   ect_with_slot('0, B415[3:0], ect_slot(1'b1, 2'd1, 1'b1, 1'b0))));
    packets.push_back(place_isid(24'h0000F7, B400, 16'hF007));
    packets.push_back(place_isid(24'h0000F8, B415, 16'hF008));
    packets.push_back(place_bmac(B400, MAC_A, bmac_unicast(1'b1, B400, MAC_A, 32'hB4B3B2B1, 4'b0000)));
    packets.push_back(place_bmac(B415, MAC_A, bmac_unicast(1'b1, B415, MAC_A, 32'hC4C3C2C1, 4'b0000)));
    write_stream(packets);
    packets.delete();

    lookups.delete();
    for (int i = 1; i <= 6; i++) begin
      descriptor = lookup_descriptor(1'b0, 1'b0, 8'd3, 24'h0000F0 + 24'(i), MAC_A, OWN);
      lookups.push_back(descriptor);
      if (i == 4) hand_expect(descriptor, '1, miss_result(1, 0, 0));
      else hand_expect_both(descriptor, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 1, 0, i != 5, 0, B10,
                                                   16'hF000 + 16'(i), 16'h0012),
                            fell_back(hit_result(1, 1, 0, 0, 0, 2'd0, 1, 1, 0, 0, i != 5, 0, B10,
                                                 16'hF000 + 16'(i), 16'h0011)));
    end
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'd3, s_a, MAC_E, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 0, 0, 1, 0, B10, 16'hA001, 16'h00E2));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'd3, s_a, MAC_F, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(0, 1, 0, 0, 0, 2'd1, 1, 1, 0, 1, 0, 0, B10, 16'hA001, 16'h0000));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'd3, s_a, MAC_G, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 0, 0, 1, 0, B10, 16'hA001, 16'h0002));
    descriptor = lookup_descriptor(1'b0, 1'b0, 8'd3, s_a, OWN, MAC_H);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 1, 0, 0, 0, 2'd1, 1, 1, 0, 0, 1, 0, B10, 16'hA001, 16'h0032));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd3, 24'h0000F7, MAC_A, OWN);
    lookups.push_back(descriptor);
    hand_expect(descriptor, '1, hit_result(1, 0, 0, 0, 0, 2'd2, 1, 0, 0, 0, 1, 0, B400, 16'hF007, 16'h00B3));
    descriptor = lookup_descriptor(1'b1, 1'b0, 8'd3, 24'h0000F8, MAC_A, OWN);
    lookups.push_back(descriptor);
    // The DA row (21) also holds the MAC_H word with its parity error, hence ecc_fixed.
    hand_expect(descriptor, '1, hit_result(1, 0, 0, 0, 0, 2'd0, 0, 0, 0, 1, 1, 0, B415, 16'hF008, 16'h00C1));
    lookup_all_pipes(lookups);
    settle();

    // Injection register: a nickname write clears it, a bad register write leaves it
    nickname_two = 20'hA_BCDE;
    configure(injection_packet(9, 17), answer);
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
    configure(nickname_packet(nickname_two), answer);
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
    configure(read_packet(TABLE_NICKNAME, 3'd0, 8'd0, 2'd0), answer);
    configure(injection_packet(12, -1), answer);
    configure(config_packet(OP_REGISTER_WRITE, 2'b00, 3'b000, REG_WRITE_STATUS, 2'b00, 120'h1), answer);
    configure(config_packet(OP_REGISTER_WRITE, 2'b00, 3'b000, REG_CONFIGURATION, 2'b00, 120'h3), answer);
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
    configure(place_isid(24'h0000F9, B10, 16'hF009), answer);
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
    tick(QUIET_CYCLES);
    configure(read_packet(TABLE_ISID, 3'(isid_way(24'h0000F9)), isid_row(24'h0000F9), 2'd0), answer);
    if (answer[59:58] != ECC_FIXED) fail("injected I-SID word did not read back corrected");
    configure(nickname_packet(nickname), answer);

    // Other opcodes and addresses
    for (int opcode = 5; opcode < 8; opcode++)
      configure(config_packet(3'(opcode), 2'b01, 3'd1, 8'h10, 2'd1, 120'h5), answer);
    configure(register_read_packet(8'h03), answer);
    configure(register_read_packet(8'h0F), answer);
    configure(register_read_packet(8'h18), answer);
    configure(register_read_packet(8'h28), answer);
    configure(register_read_packet(8'hFF), answer);

    // Configuration packets and unused types on every pipe
    for (int p = 1; p < PIPES; p++) pipe_mode[p] = MODE_DIRECT;
    tick(2);
    for (int opcode = 0; opcode < 8; opcode++) begin
      for (int p = 1; p < PIPES; p++)
        send(p, config_packet(3'(opcode), TABLE_ISID, 3'd0, isid_row(s_a), 2'd0,
                              isid_entry(1'b1, s_a, B20, 16'h0BAD)));
      tick(2);
    end
    for (int p = 1; p < PIPES; p++) send(p, {2'b01, 142'(lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_A, PEER))});
    tick(2);
    for (int p = 1; p < PIPES; p++) send(p, {2'b11, 142'(lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_A, PEER))});
    tick(2);
    configure({2'b01, 142'(write_packet(TABLE_ISID, 3'd0, isid_row(s_a), '0))}, answer);
    configure({2'b11, 142'(write_packet(TABLE_ISID, 3'd0, isid_row(s_a), '0))}, answer);
    for (int p = 1; p < PIPES; p++) pipe_mode[p] = MODE_IDLE;

    // Back-to-back descriptors: the second is discarded
    pipe_mode[5] = MODE_DIRECT;
    tick(2);
    send(5, lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_A, PEER));
    tick();
    send(5, lookup_descriptor(1'b1, 1'b0, 8'd8, s_a, MAC_A, PEER));
    tick(2);
    send(5, lookup_descriptor(1'b1, 1'b0, 8'd8, s_a, MAC_A, PEER));
    tick(2);
    pipe_mode[5] = MODE_IDLE;

    // Nothing above changed the tables
    lookups.delete();
    lookups.push_back(lookup_descriptor(1'b1, 1'b0, 8'd7, s_a, MAC_A, PEER));
    lookups.push_back(lookup_descriptor(1'b0, 1'b0, 8'd7, s_b, MAC_C, PEER));
    lookup_all_pipes(lookups);
    settle();

    // Counters, exact once every pipe is quiet
    for (int p = 0; p < PIPES; p++) begin
      configure(register_read_packet(REG_DROP_COUNTER + 8'(p)), answer);
      if (answer[31:0] == 0) fail($sformatf("drop counter of pipe %0d did not count", p));
      configure(register_read_packet(REG_MISS_COUNTER + 8'(p)), answer);
      if (answer[31:0] == 0) fail($sformatf("miss counter of pipe %0d did not count", p));
    end
  endtask

  // READ-BACK
  task automatic read_word(logic [1:0] table_id, int way, logic [7:0] row);
    logic [143:0] packets[$];
    for (int part = 0; part < 4; part++) packets.push_back(read_packet(table_id, 3'(way), row, 2'(part)));
    foreach (packets[i]) void'(push_config(packets[i]));
  endtask

  task automatic test_readback();
    logic [143:0] packets[$];
    logic [143:0] group_packets[$];
    logic [63:0]  answer;
    logic [7:0]   row;

    populate(20, 6, 1);
    group_packets.push_back(nickname_packet(nickname));
    group_packets.push_back(place_isid(24'hC0FFEE, services[0].bvid, 16'h0C0F));
    group_packets.push_back(place_bmac(services[0].bvid, group_address(nickname, 24'hC0FFEE),
                                       bmac_multicast(1'b1, services[0].bvid, group_address(nickname, 24'hC0FFEE), 16'h0CC0)));
    write_stream(group_packets);
    settle();

    // Every part of every written word, and of some empty ones
    foreach (services[i]) begin
      row = isid_row(services[i].isid);
      for (int way = 0; way < ISID_WAYS; way++) read_word(TABLE_ISID, way, row);
      row = bmac_row(services[i].mac, services[i].bvid);
      for (int way = 0; way < int'(model.bmac_ways); way++) read_word(TABLE_BMAC, way, row);
      row = services[i].bvid[11:4];
      read_word(TABLE_ECT, $urandom_range(7), row);
      config_idle();
    end
    for (int i = 0; i < 4; i++) void'(push_config(config_packet(OP_TABLE_READ, TABLE_NICKNAME, 3'($urandom),
                                                              8'($urandom), 2'($urandom), '0)));

    // Ways beyond each table
    for (int way = ISID_WAYS; way < 8; way++) void'(push_config(read_packet(TABLE_ISID, 3'(way), 8'h11, 2'd0)));
    for (int way = int'(model.bmac_ways); way < 8; way++)
      void'(push_config(read_packet(TABLE_BMAC, 3'(way), 8'h22, 2'd1)));
    config_idle();

    // Single and double errors in each table
    for (int t = 0; t < 3; t++) begin
      int width;
      width = t == 0 ? 64 : 128;
      for (int kind = 0; kind < 3; kind++) begin
        int way;
        way = t == 2 ? 0 : $urandom_range(t == 0 ? ISID_WAYS - 1 : int'(model.bmac_ways) - 1);
        row = 8'($urandom);
        packets.delete();
        case (kind)
          0: packets.push_back(injection_packet($urandom_range(width - 1), -1));
          1: packets.push_back(injection_packet(-1, $urandom_range(width - 1)));
          default: begin
            int first;
            first = $urandom_range(width - 2);
            packets.push_back(injection_packet(first, $urandom_range(first + 1, width - 1)));
          end
        endcase
        packets.push_back(write_packet(2'(t), 3'(way), row, {$urandom, $urandom, $urandom, 24'($urandom)}
                                                            & (t == 0 ? {63'b0, {57{1'b1}}} : '1)));
        write_stream(packets);
        tick(QUIET_CYCLES + 2);
        read_word(2'(t), way, row);
        config_idle();
      end
    end

    // A read right behind a write to the same word gives busy or the new data. A read
    // after a quiet period is answered, and a write right behind it does not reach it.
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 4; t++) begin
        int way;
        way = t == 0 ? $urandom_range(ISID_WAYS - 1) : (t == 1 ? $urandom_range(int'(model.bmac_ways) - 1) : 0);
        row = services[$urandom_range(services.size() - 1)].bvid[11:4];
        if (round % 2 == 1) begin
          config_idle();
          tick(QUIET_CYCLES + 2);
          void'(push_config(read_packet(2'(t), 3'(way), row, 2'(round))));
        end
        void'(push_config(write_packet(2'(t), 3'(way), row,
                                       t == 3 ? 120'($urandom) : {$urandom, $urandom, $urandom, 24'($urandom)}
                                                                 & (t == 0 ? {63'b0, {57{1'b1}}} : '1))));
        void'(push_config(read_packet(2'(t), 3'(way), row, 2'(round))));
        void'(push_config(read_packet(2'(t), 3'(way), row, 2'(round + 1))));
      end
      config_idle();
    end
    settle();

    // Writes beyond the ways are discarded and still return their credit. The group
    // lookup at the end shows whether a nickname write to way 1 or above was applied.
    write_stream(group_packets);
    packets.delete();
    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0: packets.push_back(write_packet(TABLE_ISID, 3'($urandom_range(ISID_WAYS, 7)), 8'($urandom), '1));
        1: packets.push_back(write_packet(TABLE_NICKNAME, 3'($urandom_range(1, 7)), 8'h00, 120'hF_FFFF));
        default: packets.push_back(write_packet(TABLE_BMAC, 3'($urandom_range(model.bmac_ways, 7)), 8'($urandom), '1));
      endcase
    end
    for (int i = 0; i < 10; i++)
      packets.push_back(write_packet(TABLE_ECT, 3'($urandom), 8'($urandom), 120'({$urandom, $urandom})));
    foreach (packets[i]) void'(push_config(packets[i]));
    config_idle();
    settle();
    for (int i = 0; i < 12; i++) read_word(TABLE_ECT, 0, packets[packets.size() - 1 - (i % 10)][133:126]);
    read_word(TABLE_NICKNAME, 0, 8'h00);
    config_idle();
    fill_pool(2);
    pool.push_back(lookup_descriptor(1'b0, 1'b1, 8'h00, 24'hC0FFEE, MAC_A, MAC_A));
    lookup_all_pipes(pool);
    lookup_all_pipes(pool[$-7:$]);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint span;
    real rate;
    populate(48, 8, 0);
    fill_pool(4);
    settle();
    junk_idle = 0;
    for (int p = 0; p < PIPES; p += 2) pipe_mode[p] = MODE_GAPFREE;
    tick();
    for (int p = 1; p < PIPES; p += 2) pipe_mode[p] = MODE_GAPFREE;
    tick(60);
    span = 2000;
    window_start = cycle + 20;
    window_end = window_start + span;
    while (cycle < window_end + 2) tick();
    set_modes(MODE_IDLE);
    rate = real'(window_results) / (real'(span) * period_ns);
    $display("workload: %0d results in %0d cycles", window_results, span);
    $display("FIGURE desc_per_ns %.4f", rate);
  endtask

  // STICKY BUSY
  task automatic test_busy();
    logic [143:0] stuck[$];
    logic [143:0] refused[$];
    logic [63:0]  answer;
    logic [7:0]   row;

    populate(16, 4, 0);
    fill_pool(3);
    settle();

    // Pipe 3 gap-free reads its B-MAC ways in every cycle, so partition 3 keeps its writes.
    pipe_mode[3] = MODE_GAPFREE;
    tick(40);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      service_t s;
      s = services[i % services.size()];
      row = bmac_row(s.mac, s.bvid);
      stuck.push_back(write_packet(TABLE_BMAC, 3'(i % int'(model.bmac_ways)), row,
                                   bmac_unicast(1'b1, s.bvid, s.mac, random_hops(), 4'b0)));
    end
    foreach (stuck[i]) void'(push_config(stuck[i]));
    config_idle();
    configure(injection_packet(21, -1), answer);

    // Ninth write finds no credit
    allow_refusal = 1;
    refused.push_back(write_packet(TABLE_BMAC, stuck[0][136:134], stuck[0][133:126],
                                   bmac_unicast(1'b1, services[0].bvid, services[0].mac, random_hops(), 4'b0)));
    refused.push_back(place_isid(24'hB05B05, services[1].bvid, 16'h5B05));
    refused.push_back(write_packet(TABLE_ECT, 3'd0, services[2].bvid[11:4],
                                   ect_with_slot(model.data_now(TABLE_ECT, 0, services[2].bvid[11:4]),
                                                 services[2].bvid[3:0], ect_slot(1'b1, 2'd3, 1'b0, 1'b0))));
    refused.push_back(nickname_packet(20'h3_3333));
    configure(refused[0], answer);
    if (answer[61:60] != STATUS_BUSY) fail("write with partition 3 full was not refused");
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
    configure(register_read_packet(REG_WRITE_STATUS), answer);
    if (answer[11:8] != 4'(QUEUE_DEPTH)) fail($sformatf("write status count %0d with partition 3 full", answer[11:8]));
    configure(register_read_packet(REG_WRITE_STATUS), answer);
    for (int i = 1; i < refused.size(); i++) configure(refused[i], answer);
    configure(register_read_packet(REG_WRITE_STATUS), answer);

    // Partition 0 holds nothing, so a table read is answered.
    tick(QUIET_CYCLES + 4);
    configure(read_packet(TABLE_BMAC, stuck[1][136:134], stuck[1][133:126], 2'd0), answer);
    if (answer[61:60] != STATUS_DONE) fail("table read busy while partition 0 is empty");
    lookup_all_pipes(pool[0:7]);
    pipe_mode[3] = MODE_GAPFREE;
    tick(20);
    configure(refused[2], answer);

    // Drain, then resume and resend
    pipe_mode[3] = MODE_IDLE;
    settle();
    configure(register_read_packet(REG_WRITE_STATUS), answer);
    if (!answer[0]) fail("busy cleared without a resume");
    configure(resume_packet(), answer);
    configure(register_read_packet(REG_WRITE_STATUS), answer);
    write_stream(refused);
    settle();
    read_word(TABLE_BMAC, int'(refused[0][136:134]), refused[0][133:126]);
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
    config_idle();
    lookup_all_pipes(pool);

    // Streams of writes against a gap-free pipe, resumed each time
    for (int round = 0; round < 3; round++) begin
      logic [143:0] packets[$];
      pipe_mode[3 + round] = MODE_GAPFREE;
      for (int i = 0; i < 24; i++) begin
        service_t s;
        s = services[$urandom_range(services.size() - 1)];
        if (i % 3 == 2) packets.push_back(write_packet(TABLE_ISID, 3'(isid_way(s.isid)), isid_row(s.isid),
                                                       isid_entry(1'b1, s.isid, s.bvid, 16'($urandom))));
        else packets.push_back(write_packet(TABLE_BMAC, 3'($urandom_range(model.bmac_ways - 1)),
                                            bmac_row(s.mac, s.bvid),
                                            bmac_unicast(1'b1, s.bvid, s.mac, random_hops(), 4'($urandom))));
      end
      foreach (packets[i]) void'(push_config(packets[i]));
      config_idle();
      configure(register_read_packet(REG_WRITE_STATUS), answer);
      if (!answer[0]) fail($sformatf("24 writes against gap-free pipe %0d were all taken", 3 + round));
      pipe_mode[3 + round] = MODE_IDLE;
      tick(QUIET_CYCLES);
      configure(resume_packet(), answer);
      lookup_all_pipes(pool);
    end
  endtask

  // SERVICE MOVE AND NICKNAME CHANGE UNDER LOAD
  task automatic test_ordering();
    logic [143:0] packets[$];
    logic [63:0]  answer;
    logic [23:0]  isid;
    logic [47:0]  mac;
    logic [11:0]  current, target;
    logic [143:0] entry_at;
    logic [23:0]  groups [4];
    logic [11:0]  group_bvids [4];
    logic [143:0] group_entries [4];
    logic [19:0]  old_nickname;
    logic [1:0]   followers [3] = '{TABLE_BMAC, TABLE_ECT, TABLE_NICKNAME};

    allow_refusal = 1;
    isid = 24'h5E4D3C;
    mac = 48'h00_1B_21_00_77_77;
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B10[11:4], ect_with_slot('0, B10[3:0], ect_slot(1'b1, 2'd1, 1'b0, 1'b0))));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B20[11:4], ect_with_slot('0, B20[3:0], ect_slot(1'b1, 2'd2, 1'b1, 1'b0))));
    packets.push_back(place_isid(isid, B10, 16'h1234));
    entry_at = place_bmac(B10, mac, bmac_unicast(1'b1, B10, mac, 32'h10101010, 4'b0));
    packets.push_back(entry_at);
    packets.push_back(nickname_packet(nickname));
    write_stream(packets);

    // Service move between B-VID 10 and 20
    for (int i = 0; i < 8; i++) pool.push_back(lookup_descriptor(1'($urandom), 1'b0, 8'($urandom), isid, mac, random_mac()));
    watched_isid.push_back(isid);
    for (int p = 0; p < PIPES; p++) begin
      pipe_mode[p] = MODE_PATTERN;
      pattern_phase[p] = $urandom_range(24);
    end
    tick(40);
    current = B10;
    for (int move = 0; move < 8; move++) begin
      logic [143:0] added;
      target = current == B10 ? B20 : B10;
      packets.delete();
      added = place_bmac(target, mac, bmac_unicast(1'b1, target, mac, {4{8'(move + 1)}}, 4'b0));
      packets.push_back(added);
      packets.push_back(write_packet(TABLE_ISID, 3'd0, isid_row(isid), isid_entry(1'b1, isid, target, 16'(move))));
      packets.push_back(write_packet(TABLE_BMAC, entry_at[136:134], entry_at[133:126], '0));
      bmac_used[entry_at[133:126]][entry_at[136:134]] = 1'b0;
      write_stream(packets);
      entry_at = added;
      current = target;
      tick(60);
    end
    watched_isid.delete();
    settle();

    // Nickname change behind the group entries that it needs
    pool.delete();
    packets.delete();
    for (int g = 0; g < 4; g++) begin
      groups[g] = 24'h600000 + 24'(g * 24'h010203);
      group_bvids[g] = g % 2 == 0 ? B10 : B20;
      packets.push_back(place_isid(groups[g], group_bvids[g], 16'(g)));
      group_entries[g] = place_bmac(group_bvids[g], group_address(nickname, groups[g]),
                                    bmac_multicast(1'b1, group_bvids[g], group_address(nickname, groups[g]), 16'(g + 16'h700)));
      packets.push_back(group_entries[g]);
      for (int k = 0; k < 3; k++) pool.push_back(lookup_descriptor(1'($urandom), 1'b1, 8'($urandom), groups[g], random_mac(), random_mac()));
    end
    write_stream(packets);
    for (int g = 0; g < 4; g++) watched_isid.push_back(groups[g]);
    watched_group = 1;
    for (int p = 0; p < PIPES; p++) begin
      pipe_mode[p] = MODE_PATTERN;
      pattern_phase[p] = $urandom_range(24);
    end
    tick(40);
    for (int change = 0; change < 6; change++) begin
      logic [143:0] added [4];
      old_nickname = nickname;
      nickname = 20'($urandom);
      packets.delete();
      for (int g = 0; g < 4; g++) begin
        added[g] = place_bmac(group_bvids[g], group_address(nickname, groups[g]),
                              bmac_multicast(1'b1, group_bvids[g], group_address(nickname, groups[g]), 16'($urandom)));
        packets.push_back(added[g]);
      end
      packets.push_back(nickname_packet(nickname));
      for (int g = 0; g < 4; g++) begin
        packets.push_back(write_packet(TABLE_BMAC, group_entries[g][136:134], group_entries[g][133:126], '0));
        bmac_used[group_entries[g][133:126]][group_entries[g][136:134]] = 1'b0;
        group_entries[g] = added[g];
      end
      write_stream(packets);
      tick(60);
    end
    watched_isid.delete();
    watched_group = 0;
    settle();

    // An ECT or nickname write right behind an I-SID write. On gap-free pipes the I-SID
    // write lands between two lookups' I-SID reads, so only the hold that follows it keeps
    // the next write from reaching a lookup that saw the old I-SID entry.
    pool.delete();
    packets.delete();
    packets.push_back(write_packet(TABLE_ECT, 3'd0, B123[11:4], ect_with_slot('0, B123[3:0], ect_slot(1'b1, 2'd3, 1'b1, 1'b0))));
    packets.push_back(write_packet(TABLE_ISID, 3'd0, isid_row(isid), isid_entry(1'b1, isid, B10, 16'h0)));
    packets.push_back(write_packet(TABLE_ISID, 3'd0, isid_row(groups[0]), isid_entry(1'b1, groups[0], B10, 16'h0)));
    packets.push_back(place_bmac(B10, group_address(nickname, groups[0]),
                                 bmac_multicast(1'b1, B10, group_address(nickname, groups[0]), 16'h0A0A)));
    old_nickname = nickname ^ 20'h8_0001;
    packets.push_back(place_bmac(B123, group_address(old_nickname, groups[0]),
                                 bmac_multicast(1'b1, B123, group_address(old_nickname, groups[0]), 16'h0B0B)));
    write_stream(packets);
    for (int i = 0; i < 4; i++) begin
      pool.push_back(lookup_descriptor(1'b1, 1'b0, 8'($urandom), isid, mac, random_mac()));
      pool.push_back(lookup_descriptor(1'b1, 1'b1, 8'($urandom), groups[0], random_mac(), random_mac()));
    end
    for (int p = 0; p < PIPES; p += 2) pipe_mode[p] = MODE_GAPFREE;
    tick();
    for (int p = 1; p < PIPES; p += 2) pipe_mode[p] = MODE_GAPFREE;
    tick(20);
    current = B10;
    for (int round = 0; round < 12; round++) begin
      logic [11:0] other;
      logic [19:0] swapped;
      other = current == B10 ? B123 : B10;
      swapped = nickname;
      nickname = old_nickname;
      old_nickname = swapped;
      packets.delete();
      packets.push_back(write_packet(TABLE_ISID, 3'd0, isid_row(isid), isid_entry(1'b1, isid, other, 16'(round))));
      packets.push_back(write_packet(TABLE_ECT, 3'd0, current[11:4],
                                     ect_with_slot(model.data_now(TABLE_ECT, 0, current[11:4]), current[3:0],
                                                   ect_slot(1'b1, 2'(round), round % 2 == 0, 1'b0))));
      packets.push_back(write_packet(TABLE_ISID, 3'd0, isid_row(groups[0]), isid_entry(1'b1, groups[0], other, 16'(round))));
      packets.push_back(nickname_packet(nickname));
      write_stream(packets);
      current = other;
      tick(10 + $urandom_range(7));
    end
    settle();

    // I-SID hold in every partition. On pipe 0 the status reads can only follow the
    // packets, so a second phase would begin after the I-SID write had left.
    foreach (followers[k])
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int phase = 0; phase < (pipe == 0 ? 1 : 2); phase++)
          hold_trial(pipe, followers[k], phase);
    set_modes(MODE_IDLE);
  endtask

  // HOLD AFTER AN I-SID WRITE
  // The write status shows only the fullest queue, so the partition of the given pipe is
  // made the last to drain. The follower cannot leave within three edges of the I-SID write,
  // so it is alone in the queue for at least four edges, and two status reads must see it.
  task automatic hold_trial(int pipe, logic [1:0] follower, int phase);
    logic [143:0] packets[$];
    logic [63:0]  answer;
    int           ids[$];
    int           id;
    int           last_full;
    int           first_empty;
    logic [2:0]   way;
    string        name;

    way = 3'(model.bmac_ways - 1);
    packets.push_back(write_packet(TABLE_BMAC, way, 8'hE2, model.data_now(TABLE_BMAC, way, 8'hE2)));
    packets.push_back(write_packet(TABLE_ISID, 3'd3, 8'hE1, model.data_now(TABLE_ISID, 3'd3, 8'hE1)));

    // Pipe 0 carries the packets and cannot stall its partition. An I-SID table read there
    // delays the I-SID write by one edge instead.
    if (pipe == 0) packets.push_back(read_packet(TABLE_ISID, 3'd0, 8'hE0, 2'd0));
    case (follower)
      TABLE_BMAC: begin
        name = "B-MAC";
        packets.push_back(write_packet(TABLE_BMAC, 3'd0, 8'hE3, model.data_now(TABLE_BMAC, 3'd0, 8'hE3)));
      end
      TABLE_ECT: begin
        name = "ECT";
        packets.push_back(write_packet(TABLE_ECT, 3'd0, 8'hE3, model.data_now(TABLE_ECT, 3'd0, 8'hE3)));
      end
      default: begin
        name = "nickname";
        packets.push_back(nickname_packet(model.nickname_at(model.write_count())));
      end
    endcase

    // A gap-free pipe reads its B-MAC ways in every cycle, so the B-MAC write holds the queue.
    pipe_mode[0] = MODE_DIRECT;
    if (pipe != 0) pipe_mode[pipe] = MODE_GAPFREE;
    tick(12);
    foreach (packets[i]) begin
      send_config(packets[i], id);
      tick(2);
    end
    if (pipe != 0) pipe_mode[pipe] = MODE_IDLE;

    // One status read every two cycles, moved by one cycle in the second phase
    tick(phase);
    repeat (10) begin
      send_config(register_read_packet(REG_WRITE_STATUS), id);
      ids.push_back(id);
      tick(2);
    end

    // Status reads with the follower alone
    last_full = -1;
    first_empty = -1;
    foreach (ids[i]) begin
      wait_answer(ids[i], answer);
      if (trace) $display("hold trial on pipe %0d, %s, phase %0d: count %0d", pipe, name, phase, answer[11:8]);
      if (answer[11:8] >= 2) last_full = i;
      if (answer[11:8] == 0 && first_empty < 0) first_empty = i;
    end
    if (first_empty < 0)
      fail($sformatf("hold trial on pipe %0d: writes outstanding after 10 status reads", pipe));
    else if (last_full < 0 && pipe != 0)
      fail($sformatf("hold trial on pipe %0d: partition %0d drained before its pipe stopped", pipe, pipe));
    else if (last_full >= 0 && first_empty - last_full < 3)
      fail($sformatf("hold trial on pipe %0d: %s write left %0d status reads after the I-SID write",
                     pipe, name, first_empty - last_full));
    pipe_mode[0] = MODE_IDLE;
    settle();
  endtask

  // DRAIN BOUND AT 446 M/S PER PIPE
  task automatic test_drain();
    logic [63:0] answer;
    int          writes_sent;
    populate(24, 6, 0);
    configure(nickname_packet(nickname), answer);
    fill_pool(2);
    foreach (services[i]) if (i < 8) for (int k = 0; k < 6; k++)
      pool.push_back(lookup_descriptor(1'b1, 1'b0, services[i].port, services[i].isid, services[i].mac, services[i].peer));
    settle();

    drain_bound = 1;
    allow_refusal = 0;
    status_max_count = 1;
    min_write_spacing = 20;
    for (int p = 0; p < PIPES; p++) begin
      pipe_mode[p] = MODE_PATTERN;
      pattern_phase[p] = $urandom_range(24);
    end
    tick(60);

    // The queue is kept short and full, so writes leave at the 20-cycle spacing.
    writes_sent = 0;
    while (writes_sent < 100) begin
      service_t s;
      logic [7:0] row;
      if (config_queue.size() > 3) begin
        tick();
        continue;
      end
      s = services[$urandom_range(7)];
      case (writes_sent % 4)
        0: begin
          row = bmac_row(s.mac, s.bvid);
          for (int way = 0; way < int'(model.bmac_ways); way++)
            if (model.data_now(TABLE_BMAC, 3'(way), row)[83:36] == s.mac)
              void'(push_config(write_packet(TABLE_BMAC, 3'(way), row,
                                             bmac_unicast(1'b1, s.bvid, s.mac, random_hops(), 4'($urandom)))));
        end
        1: void'(push_config(write_packet(TABLE_ISID, 3'(isid_way(s.isid)), isid_row(s.isid),
                                          isid_entry(1'b1, s.isid, s.bvid, 16'($urandom)))));
        2: begin
          row = s.bvid[11:4];
          void'(push_config(write_packet(TABLE_ECT, 3'd0, row,
                                         ect_with_slot(model.data_now(TABLE_ECT, 0, row), s.bvid[3:0],
                                                       ect_slot(1'b1, 2'($urandom), 1'($urandom), 1'b0)))));
        end
        default: begin
          row = bmac_row(s.peer, s.bvid);
          for (int way = 0; way < int'(model.bmac_ways); way++)
            if (model.data_now(TABLE_BMAC, 3'(way), row)[83:36] == s.peer)
              void'(push_config(write_packet(TABLE_BMAC, 3'(way), row,
                                             bmac_unicast(1'b1, s.bvid, s.peer, random_hops(), 4'b0))));
        end
      endcase
      void'(push_config(register_read_packet(REG_WRITE_STATUS)));
      if (writes_sent % 5 == 0) void'(push_config(read_packet(TABLE_ISID, 3'($urandom_range(3)), isid_row(s.isid), 2'd1)));
      if (writes_sent % 7 == 0) void'(push_config(register_read_packet(REG_MISS_COUNTER + 8'($urandom_range(7)))));
      void'(push_config(register_read_packet(REG_WRITE_STATUS)));
      writes_sent++;
    end
    config_idle();
    set_modes(MODE_IDLE);
    drain_results();
    drain_bound = 0;
    status_max_count = 8;
    min_write_spacing = 0;
  endtask

  // RESET
  task automatic background_writes(int count);
    logic [143:0] packets[$];
    for (int i = 0; i < count; i++) begin
      service_t s;
      s = services[$urandom_range(services.size() - 1)];
      case ($urandom_range(3))
        0: packets.push_back(write_packet(TABLE_ISID, 3'($urandom_range(3)), isid_row(s.isid),
                                          isid_entry(1'b1, s.isid, s.bvid, 16'($urandom))));
        1: packets.push_back(write_packet(TABLE_BMAC, 3'($urandom_range(model.bmac_ways - 1)), bmac_row(s.mac, s.bvid),
                                          bmac_unicast(1'b1, s.bvid, s.mac, random_hops(), 4'($urandom))));
        2: packets.push_back(write_packet(TABLE_ECT, 3'd0, s.bvid[11:4], 120'({$urandom, $urandom, $urandom})));
        default: packets.push_back(nickname_packet(20'($urandom)));
      endcase
      if ($urandom_range(3) == 0) packets.push_back(register_read_packet(REG_WRITE_STATUS));
    end
    write_stream(packets);
  endtask

  task automatic after_reset_checks(logic [143:0] old_pool[$]);
    logic [63:0] answer;
    first_descriptors();
    check_startup();
    for (int i = 0; i < 6; i++) read_word(TABLE_ISID, $urandom_range(3), 8'($urandom));
    for (int i = 0; i < 4; i++) read_word(TABLE_BMAC, $urandom_range(model.bmac_ways - 1), 8'($urandom));
    read_word(TABLE_ECT, 0, 8'($urandom));
    read_word(TABLE_NICKNAME, 0, 8'h00);
    config_idle();
    pool = old_pool;
    lookup_all_pipes(pool[0:15]);
    settle();
    for (int p = 0; p < PIPES; p++) begin
      configure(register_read_packet(REG_DROP_COUNTER + 8'(p)), answer);
      configure(register_read_packet(REG_MISS_COUNTER + 8'(p)), answer);
    end
  endtask

  task automatic test_reset();
    logic [143:0] saved[$];
    int           seed;
    bit           fall_before;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    fall_before = seed % 2 == 1;
    allow_refusal = 1;

    // Mid-traffic from a random start
    populate(24, 6, 0);
    fill_pool(3);
    for (int p = 0; p < PIPES; p++) begin
      pipe_mode[p] = MODE_RANDOM;
      random_percent[p] = $urandom_range(30, 90);
    end
    background_writes($urandom_range(10, 30));
    tick($urandom_range(40, 200));
    saved = pool;
    pulse_reset(fall_before, !fall_before);
    after_reset_checks(saved);

    // Alone, with the other capture outcomes
    populate(8, 3, 0);
    saved = pool;
    settle();
    pulse_reset(!fall_before, fall_before);
    set_modes(MODE_IDLE);
    after_reset_checks(saved);

    // While busy
    populate(8, 3, 0);
    fill_pool(2);
    saved = pool;
    settle();
    pipe_mode[3] = MODE_GAPFREE;
    tick(20);
    for (int i = 0; i < 12; i++)
      void'(push_config(write_packet(TABLE_BMAC, 3'($urandom_range(model.bmac_ways - 1)), 8'($urandom), '0)));
    config_idle();
    if (!model.busy) fail("no write refused with partition 3 full");
    for (int p = 0; p < PIPES; p++) begin
      pipe_mode[p] = MODE_RANDOM;
      random_percent[p] = 60;
    end
    tick(QUIET_CYCLES);
    pulse_reset(1'($urandom), 1'($urandom));
    set_modes(MODE_IDLE);
    after_reset_checks(saved);

    // One-cycle pulses under gap-free traffic, once on each phase of the pipes. Every
    // descriptor in flight must still be discarded. Such a pulse leaves the tables partly
    // cleared, so a full reset follows before any lookup is checked again.
    for (int phase = 0; phase < 2; phase++) begin
      populate(8, 3, 0);
      fill_pool(2);
      saved = pool;
      settle();
      set_modes(MODE_GAPFREE);
      tick(30);
      while (((cycle - last_scheduled[0]) & 1) != phase) tick();
      pulse_reset(1'b1, 1'b1, 1);
      set_modes(MODE_IDLE);
      tick(FIRST_EDGE + 2);
      check_startup();
      pulse_reset(1'($urandom), 1'($urandom));
      after_reset_checks(saved);
    end
    allow_refusal = 0;
    populate(12, 4, 0);
    fill_pool(2);
    lookup_all_pipes(pool);
  endtask

  // RANDOM TRAFFIC WITH WRITES
  task automatic random_config(int count);
    logic [143:0] packets[$];
    for (int i = 0; i < count; i++) begin
      service_t s;
      int choice;
      s = services[$urandom_range(services.size() - 1)];
      choice = $urandom_range(99);
      if (choice < 8) packets.push_back(injection_packet($urandom_range(127), $urandom_range(1) ? $urandom_range(127) : -1));
      else if (choice < 30) packets.push_back(write_packet(TABLE_ISID, 3'($urandom_range(4)), isid_row(s.isid),
                                                          isid_entry(1'($urandom_range(9) > 0), s.isid,
                                                                     bvids[$urandom_range(bvids.size() - 1)], 16'($urandom))));
      else if (choice < 55) packets.push_back(write_packet(TABLE_BMAC, 3'($urandom_range(model.bmac_ways)),
                                                          bmac_row($urandom_range(1) ? s.mac : s.peer, s.bvid),
                                                          $urandom_range(4) == 0
                                                          ? bmac_multicast(1'b1, s.bvid, $urandom_range(1) ? s.mac : s.peer, 16'($urandom))
                                                          : bmac_unicast(1'($urandom_range(9) > 0), s.bvid,
                                                                         $urandom_range(1) ? s.mac : s.peer,
                                                                         {4{s.port}} ^ ($urandom & $urandom), 4'($urandom))));
      else if (choice < 65) packets.push_back(write_packet(TABLE_ECT, 3'($urandom), s.bvid[11:4],
                                                          ect_with_slot(model.data_now(TABLE_ECT, 0, s.bvid[11:4]), s.bvid[3:0],
                                                                        ect_slot(1'($urandom_range(5) > 0), 2'($urandom), 1'($urandom), 1'($urandom)))));
      else if (choice < 68) packets.push_back(nickname_packet($urandom_range(1) ? nickname : 20'($urandom)));
      else if (choice < 80) packets.push_back(read_packet(2'($urandom), 3'($urandom_range(4)), isid_row(s.isid), 2'($urandom)));
      else if (choice < 88) packets.push_back(register_read_packet(REG_WRITE_STATUS));
      else if (choice < 96) packets.push_back(register_read_packet(8'($urandom_range(1) ? 8'h10 : 8'h20) + 8'($urandom_range(7))));
      else packets.push_back(register_read_packet(REG_ERROR_INJECTION));
    end
    write_stream(packets);
  endtask

  task automatic test_random();
    allow_refusal = 1;
    populate(32, 6, 1);
    fill_pool(3);
    settle();
    for (int phase = 0; phase < 30; phase++) begin
      for (int p = 0; p < PIPES; p++) begin
        case ($urandom_range(9))
          0:       pipe_mode[p] = MODE_IDLE;
          1:       pipe_mode[p] = MODE_GAPFREE;
          2, 3:    pipe_mode[p] = MODE_PATTERN;
          default: pipe_mode[p] = MODE_RANDOM;
        endcase
        pattern_phase[p] = $urandom_range(24);
        random_percent[p] = $urandom_range(10, 95);
      end
      random_config($urandom_range(10, 40));
      if (phase % 3 == 2) begin
        settle();
        random_config(4);
      end
    end
  endtask

  // SEC-DED SWEEP
  function automatic logic [47:0] mac_at_row(logic [7:0] row, logic [11:0] bvid, logic [39:0] upper);
    logic [47:0] mac;
    mac = {upper, 8'h00};
    mac[7:0] = row ^ bmac_row(mac, bvid);
    return mac;
  endfunction

  function automatic logic [23:0] isid_at_row(logic [7:0] row, logic [15:0] upper);
    return {upper, row ^ upper[15:8] ^ upper[7:0]};
  endfunction

  // A single error on every bit of every way, each read by a lookup that uses the bit. An
  // entry written at the row of its erroneous key must not hit that key.
  task automatic test_ecc();
    logic [143:0] packets[$];
    logic [143:0] lookups[$];
    logic [11:0]  set_bvid [4];
    logic [23:0]  set_isid [4];
    logic [119:0] ect_row;

    // One B-VID for each ECT set, RPFC on
    ect_row = '0;
    for (int k = 0; k < 4; k++) begin
      set_bvid[k] = 12'h100 + 12'(k);
      set_isid[k] = 24'h7A0000 + 24'(k);
      ect_row = ect_with_slot(ect_row, 4'(k), ect_slot(1'b1, 2'(k), 1'b1, 1'b0));
      packets.push_back(place_isid(set_isid[k], set_bvid[k], 16'(k)));
    end
    packets.push_back(write_packet(TABLE_ECT, 3'd0, 8'h10, ect_row));
    write_stream(packets);

    // B-MAC ways: entry of bit b in row b, hop and down bits read through their own set
    for (int way = 0; way < int'(model.bmac_ways); way++) begin
      packets.delete();
      lookups.delete();
      for (int b = 0; b < 128; b++) begin
        int k;
        logic [47:0] mac;
        logic [31:0] hops;
        k = b < 36 ? b / 9 : $urandom_range(3);
        mac = mac_at_row(8'(b), set_bvid[k], {8'(way), 32'($urandom)});
        hops = random_hops();
        packets.push_back(injection_packet(b, -1));
        packets.push_back(write_packet(TABLE_BMAC, 3'(way), 8'(b),
                                       bmac_unicast(b != 97 || way % 2 == 0, set_bvid[k], mac, hops, 4'($urandom))));
        lookups.push_back(lookup_descriptor(1'b1, 1'b0, hops[8*k +: 8], set_isid[k], mac, mac));
      end
      for (int b = 36; b < 98; b++) begin
        logic [47:0] key;
        logic [119:0] entry;
        int k;
        k = $urandom_range(3);
        key = mac_at_row(8'(128 + b), set_bvid[k], {8'(way), 32'($urandom)});
        entry = bmac_unicast(1'b1, set_bvid[k], key, random_hops(), 4'b0);
        entry[b] ^= 1'b1;
        packets.push_back(injection_packet(b, -1));
        packets.push_back(write_packet(TABLE_BMAC, 3'(way), 8'(128 + b), entry));
        lookups.push_back(lookup_descriptor(1'b0, 1'b0, 8'h00, set_isid[k], key, key));
      end
      write_stream(packets);
      lookup_all_pipes(lookups);
      settle();
      for (int row = 0; row < 256; row++) if (row < 128 || (row >= 164 && row < 226)) read_word(TABLE_BMAC, way, 8'(row));
      config_idle();
    end
    settle();

    // ECT rows: entry of bit b in row 80 + b, read through its slot
    packets.delete();
    lookups.delete();
    for (int b = 0; b < 128; b++) begin
      logic [119:0] row_data;
      logic [11:0] bvid;
      logic [23:0] isid;
      row_data = '0;
      for (int s = 0; s < 16; s++)
        row_data = ect_with_slot(row_data, 4'(s), ect_slot($urandom_range(3) > 0, 2'($urandom), 1'($urandom), 1'($urandom)));
      bvid = {8'h80 + 8'(b), b < 112 ? 4'(b / 7) : 4'($urandom)};
      isid = 24'h7B0000 + 24'(b);
      packets.push_back(injection_packet(b, -1));
      packets.push_back(write_packet(TABLE_ECT, 3'd0, bvid[11:4], row_data));
      packets.push_back(place_isid(isid, bvid, 16'(b)));
      lookups.push_back(lookup_descriptor(1'b1, 1'b0, 8'h00, isid, MAC_A, MAC_A));
    end
    write_stream(packets);
    lookup_all_pipes(lookups);
    settle();
    for (int b = 0; b < 128; b++) read_word(TABLE_ECT, 0, 8'h80 + 8'(b));
    config_idle();

    // I-SID ways: entry of bit b of way w in row 64w + b
    packets.delete();
    lookups.delete();
    for (int way = 0; way < ISID_WAYS; way++) begin
      for (int b = 0; b < 64; b++) begin
        logic [7:0] row;
        logic [23:0] isid;
        row = 8'(64 * way + b);
        isid = isid_at_row(row, 16'($urandom));
        packets.push_back(injection_packet(b, -1));
        packets.push_back(write_packet(TABLE_ISID, 3'(way), row,
                                       isid_entry(b != 52 || way % 2 == 0, isid, 12'($urandom), 16'($urandom))));
        lookups.push_back(lookup_descriptor(1'b0, 1'b0, 8'h00, isid, MAC_A, MAC_A));
      end
      for (int b = 28; b < 53; b++) begin
        logic [7:0] row;
        logic [23:0] key;
        logic [119:0] entry;
        row = 8'(64 * ((way + 1) % 4) + b);
        key = isid_at_row(row, 16'($urandom));
        entry = isid_entry(1'b1, key, 12'($urandom), 16'($urandom));
        entry[b] ^= 1'b1;
        packets.push_back(injection_packet(b, -1));
        packets.push_back(write_packet(TABLE_ISID, 3'(way), row, entry));
        lookups.push_back(lookup_descriptor(1'b0, 1'b0, 8'h00, key, MAC_A, MAC_A));
      end
    end
    write_stream(packets);
    lookup_all_pipes(lookups);
    settle();
    for (int way = 0; way < ISID_WAYS; way++)
      for (int row = 0; row < 256; row++) begin
        void'(push_config(read_packet(TABLE_ISID, 3'(way), 8'(row), 2'd0)));
        void'(push_config(read_packet(TABLE_ISID, 3'(way), 8'(row), 2'd1)));
      end
    config_idle();
  endtask

  // REVISION B FAILOVER
  localparam logic [47:0] FAILOVER_UNKNOWN = 48'h00_1B_21_0E_EE_EE;

  logic [11:0] failover_bvid [8];
  logic [6:0]  failover_slot [8];
  logic [47:0] failover_macs [8][16][8];   // DA MAC by slot, down bits and way

  // Set used by a unicast DA hit on a slot that allows failover
  function automatic logic [1:0] failover_set(logic [1:0] slot_set, logic [3:0] downs);
    if (!model.revision_b || !downs[slot_set]) return slot_set;
    casez (downs)
      4'b???0: return 2'd0;
      4'b??01: return 2'd1;
      4'b?011: return 2'd2;
      4'b0111: return 2'd3;
      default: return slot_set;
    endcase
  endfunction

  function automatic logic [23:0] failover_isid(int index);
    return 24'hFA0000 + 24'(index);
  endfunction

  function automatic logic [47:0] failover_peer(int index);
    return {40'h00_1B_21_00_FE, 4'(index), 4'h0};
  endfunction

  // DA entry of the given slot and down bits in the given way. The way changes the upper bits of the row, so
  // that the ways do not fill the same rows, and a row whose way is taken moves the MAC to another salt. The
  // MAC used is kept for the lookups.
  function automatic logic [143:0] place_failover(int index, logic [3:0] downs, int way);
    logic [11:0] bvid;
    logic [47:0] mac;
    logic [7:0]  row;
    bvid = failover_bvid[index];
    for (int salt = 0; salt < 16; salt++) begin
      mac = {32'h00_1B_21_0F, 4'(4 * way + way / 4), 4'(salt), 4'(index), downs};
      row = bmac_row(mac, bvid);
      if (!bmac_used[row][way]) begin
        bmac_used[row][way] = 1'b1;
        failover_macs[index][downs][way] = mac;
        return write_packet(TABLE_BMAC, 3'(way), row,
                            bmac_unicast(1'b1, bvid, mac, {4'h4, downs, 4'h3, downs, 4'h2, downs, 4'h1, downs}, downs));
      end
    end
    fail($sformatf("no free row in B-MAC way %0d for slot %0d, down bits %04b", way, index, downs));
    return '0;
  endfunction

  function automatic logic [47:0] failover_group(int index);
    return {40'h01_1B_21_0F_01, 4'(index), 4'h0};
  endfunction

  // DA entry of the given down bits, SA entry with hops A0 to A3. Index 7 is the uncorrectable row.
  function automatic logic [63:0] failover_expected(int index, logic [3:0] downs, bit backbone, logic [7:0] port,
                                                    bit sa_hit);
    logic [6:0]  slot;
    logic [1:0]  set, used;
    logic [63:0] result;
    bit          valid, broken, rpfc, drop;
    slot = failover_slot[index];
    broken = index == 7;
    valid = slot[0] && !broken;
    set = valid ? slot[2:1] : 2'd0;
    used = valid && slot[4] ? failover_set(set, downs) : set;
    rpfc = backbone && valid && slot[3];
    drop = rpfc && !(sa_hit && port == 8'hA0 + 8'(used));
    result = hit_result(1, sa_hit, drop, 0, rpfc, used, valid, valid && slot[4], downs[used], broken, 0, 0,
                        failover_bvid[index], 16'hFA00 + 16'(index), {8'h00, 4'(used) + 4'h1, downs});
    return used == set ? result : fell_back(result);
  endfunction

  function automatic logic [3:0] random_downs();
    return $urandom_range(3) == 0 ? 4'b1111 : 4'($urandom);
  endfunction

  task automatic test_failover();
    logic [143:0] packets[$];
    logic [143:0] lookups[$];
    logic [143:0] descriptor;
    logic [119:0] row;
    logic [3:0]   patterns [8][$];
    logic [143:0] da_entries[$];
    logic [11:0]  da_bvids[$];
    logic [47:0]  da_macs[$];
    int           fallbacks_before;
    int           kept_before;

    // ECT slots: failover on each set, failover clear, invalid, no RPFC, and a slot in an uncorrectable row
    for (int k = 0; k < 4; k++) begin
      failover_bvid[k] = 12'h0C0 + 12'(k);
      failover_slot[k] = ect_slot(1'b1, 2'(k), 1'b1, 1'b1);
    end
    failover_bvid[4] = 12'h0C4;
    failover_slot[4] = ect_slot(1'b1, 2'd1, 1'b1, 1'b0);
    failover_bvid[5] = 12'h0C5;
    failover_slot[5] = ect_slot(1'b0, 2'd2, 1'b1, 1'b1);
    failover_bvid[6] = 12'h0C6;
    failover_slot[6] = ect_slot(1'b1, 2'd2, 1'b0, 1'b1);
    failover_bvid[7] = 12'h0D1;
    failover_slot[7] = ect_slot(1'b1, 2'd1, 1'b1, 1'b1);
    row = '0;
    for (int index = 0; index < 7; index++) row = ect_with_slot(row, failover_bvid[index][3:0], failover_slot[index]);
    packets.push_back(write_packet(TABLE_ECT, 3'd0, 8'h0C, row));
    packets.push_back(injection_packet(10, 20));
    packets.push_back(write_packet(TABLE_ECT, 3'd0, 8'h0D, ect_with_slot('0, failover_bvid[7][3:0], failover_slot[7])));

    // All sixteen down patterns behind each failover set in every B-MAC way, a few behind the other slots
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 16; d++) patterns[k].push_back(4'(d));
    patterns[4] = '{4'b0010, 4'b0011, 4'b1110, 4'b1111};
    patterns[5] = '{4'b0001, 4'b0100, 4'b0101, 4'b1111};
    patterns[6] = '{4'b0100, 4'b0111, 4'b1101, 4'b1111};
    patterns[7] = '{4'b0010, 4'b0001};

    // The SA entries have every down bit set, which RPFC must ignore.
    for (int index = 0; index < 8; index++) begin
      logic [11:0] bvid;
      bvid = failover_bvid[index];
      packets.push_back(place_isid(failover_isid(index), bvid, 16'hFA00 + 16'(index)));
      packets.push_back(place_bmac(bvid, failover_peer(index),
                                   bmac_unicast(1'b1, bvid, failover_peer(index), 32'hA3A2A1A0, 4'b1111)));
      foreach (patterns[index][i])
        for (int way = 0; way < (index < 4 ? model.bmac_ways : 1); way++)
          packets.push_back(place_failover(index, patterns[index][i], way));
    end

    // A multicast entry has the down bit of its slot's set in the overlaid fields, and must not fall back.
    for (int k = 0; k < 4; k++) begin
      logic [119:0] entry;
      entry = bmac_multicast(1'b1, failover_bvid[k], failover_group(k), 16'h00C0 + 16'(k));
      entry[9*k + 8] = 1'b1;
      packets.push_back(place_bmac(failover_bvid[k], failover_group(k), entry));
    end
    write_stream(packets);

    // Unicast hits, without and with RPFC from each hop of the SA entry
    foreach (patterns[index]) begin
      foreach (patterns[index][i]) begin
        logic [3:0] d;
        d = patterns[index][i];
        descriptor = lookup_descriptor(1'b0, 1'b0, 8'h00, failover_isid(index), failover_macs[index][d][0],
                                       failover_peer(index));
        lookups.push_back(descriptor);
        hand_expect(descriptor, '1, failover_expected(index, d, 1'b0, 8'h00, 1'b1));
        for (int j = 0; j < 4; j++) begin
          descriptor = lookup_descriptor(1'b1, 1'b0, 8'hA0 + 8'(j), failover_isid(index),
                                         failover_macs[index][d][0], failover_peer(index));
          lookups.push_back(descriptor);
          hand_expect(descriptor, '1, failover_expected(index, d, 1'b1, 8'hA0 + 8'(j), 1'b1));
        end
      end
    end

    // Each way finds its own lowest live set, so the entries in the other ways are looked up too.
    for (int index = 0; index < 4; index++)
      for (int d = 0; d < 16; d++)
        for (int way = 1; way < model.bmac_ways; way++) begin
          descriptor = lookup_descriptor(1'b0, 1'b0, 8'h00, failover_isid(index), failover_macs[index][d][way],
                                         failover_peer(index));
          lookups.push_back(descriptor);
          hand_expect(descriptor, '1, failover_expected(index, 4'(d), 1'b0, 8'h00, 1'b1));
        end

    // SA miss after a fallback
    for (int j = 0; j < 2; j++) begin
      descriptor = lookup_descriptor(1'b1, 1'b0, 8'hA0 + 8'(j), failover_isid(1), failover_macs[1][4'b0010][0],
                                     FAILOVER_UNKNOWN);
      lookups.push_back(descriptor);
      hand_expect(descriptor, '1, failover_expected(1, 4'b0010, 1'b1, 8'hA0 + 8'(j), 1'b0));
    end

    // Multicast and DA miss keep the slot's set, for RPFC too
    for (int k = 0; k < 4; k++) begin
      logic [7:0] pass_port;
      logic [7:0] drop_port;
      logic [15:0] group;
      pass_port = 8'hA0 + 8'(k);
      drop_port = 8'hA0 + 8'((k + 1) % 4);
      group = (16'h00C0 + 16'(k)) | (k == 0 ? 16'h0100 : 16'h0000);
      for (int j = 0; j < 2; j++) begin
        logic [7:0] port;
        port = j == 0 ? pass_port : drop_port;
        descriptor = lookup_descriptor(1'b1, 1'b0, port, failover_isid(k), failover_group(k), failover_peer(k));
        lookups.push_back(descriptor);
        hand_expect(descriptor, '1, hit_result(1, 1, j == 1, 1, 1, 2'(k), 1, 1, 0, 0, 0, 0, failover_bvid[k],
                                               16'hFA00 + 16'(k), group));
        descriptor = lookup_descriptor(1'b1, 1'b0, port, failover_isid(k), FAILOVER_UNKNOWN, failover_peer(k));
        lookups.push_back(descriptor);
        hand_expect(descriptor, '1, hit_result(0, 1, j == 1, 0, 1, 2'(k), 1, 1, 0, 0, 0, 0, failover_bvid[k],
                                               16'hFA00 + 16'(k), 16'h0000));
      end
    end
    lookup_all_pipes(lookups);
    settle();
    if (model.revision_b)
      for (int s = 0; s < 4; s++)
        if (fallback_by_set[s] == 0) fail($sformatf("no lookup fell back to set %0d", s));
    if (down_kept == 0) fail("no lookup kept a down next hop on a failover slot");
    if (model.revision_b && (fallback_passed == 0 || fallback_dropped == 0))
      fail($sformatf("RPFC after a fallback passed %0d and dropped %0d times", fallback_passed, fallback_dropped));

    // Link events under traffic: DA entries change their down bits, slots their failover and set.
    // SA hops differ in their low two bits, so RPFC passes from one port per set.
    allow_refusal = 1;
    packets.delete();
    pool.delete();
    for (int i = 0; i < 24; i++) begin
      logic [23:0] isid;
      logic [11:0] bvid;
      logic [47:0] mac;
      logic [47:0] peer;
      logic [7:0]  base;
      logic [31:0] hops;
      isid = {8'hFB, 8'(i), 8'($urandom)};
      bvid = failover_bvid[$urandom_range(7)];
      mac = random_mac();
      peer = random_mac();
      base = 8'($urandom) & 8'hFC;
      hops = {base | 8'd3, base | 8'd2, base | 8'd1, base};
      packets.push_back(place_isid(isid, bvid, 16'($urandom)));
      packets.push_back(place_bmac(bvid, peer, bmac_unicast(1'b1, bvid, peer, hops, 4'($urandom))));
      da_entries.push_back(place_bmac(bvid, mac, bmac_unicast(1'b1, bvid, mac, random_hops(), random_downs())));
      packets.push_back(da_entries[$]);
      da_bvids.push_back(bvid);
      da_macs.push_back(mac);
      pool.push_back(lookup_descriptor(1'b0, 1'b0, 8'($urandom), isid, mac, peer));
      for (int j = 0; j < 4; j++) pool.push_back(lookup_descriptor(1'b1, 1'b0, hops[8*j +: 8], isid, mac, peer));
      pool.push_back(lookup_descriptor(1'b1, 1'b0, hops[7:0], isid, FAILOVER_UNKNOWN, peer));
    end
    write_stream(packets);
    settle();
    fallbacks_before = fallback_by_set.sum();
    kept_before = down_kept;

    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        case ($urandom_range(9))
          0:       pipe_mode[p] = MODE_IDLE;
          1:       pipe_mode[p] = MODE_GAPFREE;
          2, 3:    pipe_mode[p] = MODE_PATTERN;
          default: pipe_mode[p] = MODE_RANDOM;
        endcase
        pattern_phase[p] = $urandom_range(24);
        random_percent[p] = $urandom_range(10, 95);
      end
      packets.delete();
      repeat ($urandom_range(4, 10)) begin
        int i;
        int choice;
        logic [119:0] entry;
        i = $urandom_range(da_entries.size() - 1);
        choice = $urandom_range(9);
        if (choice < 7) begin
          entry = bmac_unicast(1'b1, da_bvids[i], da_macs[i], random_hops(), random_downs());
        end else if (choice < 8) begin
          entry = bmac_multicast(1'b1, da_bvids[i], da_macs[i], 16'($urandom));
          entry[35:16] = 20'($urandom);
        end
        if (choice < 8) begin
          packets.push_back(write_packet(TABLE_BMAC, da_entries[i][136:134], da_entries[i][133:126], entry));
        end else begin
          logic [11:0] bvid;
          bvid = failover_bvid[$urandom_range(6)];
          packets.push_back(write_packet(TABLE_ECT, 3'd0, bvid[11:4],
                                         ect_with_slot(model.data_now(TABLE_ECT, 0, bvid[11:4]), bvid[3:0],
                                                       ect_slot($urandom_range(7) > 0, 2'($urandom), 1'($urandom),
                                                                $urandom_range(3) > 0))));
        end
      end
      write_stream(packets);
      tick($urandom_range(40, 160));
    end
    settle();
    if (model.revision_b && fallback_by_set.sum() == fallbacks_before) fail("no lookup fell back under traffic");
    if (down_kept == kept_before) fail("no lookup kept a down next hop under traffic");
  endtask
