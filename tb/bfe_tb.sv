`timescale 1ns/1ps

module bfe_tb;
  import bfe_model_pkg::*;

  localparam int PIPES        = 8;
  localparam int RESULT_EDGE  = 13;      // result driven after edge t + 13
  localparam int RACE_WINDOW  = 6;       // a write sampled this late may still reach a lookup
  localparam int QUIET_CYCLES = 48;
  localparam int SEND_DELAY   = 12;      // a write is sent before its answer is formed
  localparam int RESET_CYCLES = 300;
  localparam int ENTER_EDGE   = 6;       // reset takes effect, counted from the rst_n change
  localparam int FIRST_EDGE   = 7;       // first descriptor that must be accepted
  localparam int MAX_ERRORS   = 20;

  // CLOCK
  real    period_ns;
  int     high_ps;
  int     low_ps;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  event   cycle_done;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #(low_ps * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         desc_valid [PIPES];
  logic [143:0] desc_data [PIPES];
  wire          res_valid [PIPES];
  wire [63:0]   res_data [PIPES];
  wire [15:0]   scan_out;

  bfe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .p0_desc_valid  (desc_valid[0]),
    .p0_desc_data   (desc_data[0]),
    .p0_res_valid   (res_valid[0]),
    .p0_res_data    (res_data[0]),
    .p1_desc_valid  (desc_valid[1]),
    .p1_desc_data   (desc_data[1]),
    .p1_res_valid   (res_valid[1]),
    .p1_res_data    (res_data[1]),
    .p2_desc_valid  (desc_valid[2]),
    .p2_desc_data   (desc_data[2]),
    .p2_res_valid   (res_valid[2]),
    .p2_res_data    (res_data[2]),
    .p3_desc_valid  (desc_valid[3]),
    .p3_desc_data   (desc_data[3]),
    .p3_res_valid   (res_valid[3]),
    .p3_res_data    (res_data[3]),
    .p4_desc_valid  (desc_valid[4]),
    .p4_desc_data   (desc_data[4]),
    .p4_res_valid   (res_valid[4]),
    .p4_res_data    (res_data[4]),
    .p5_desc_valid  (desc_valid[5]),
    .p5_desc_data   (desc_data[5]),
    .p5_res_valid   (res_valid[5]),
    .p5_res_data    (res_data[5]),
    .p6_desc_valid  (desc_valid[6]),
    .p6_desc_data   (desc_data[6]),
    .p6_res_valid   (res_valid[6]),
    .p6_res_data    (res_data[6]),
    .p7_desc_valid  (desc_valid[7]),
    .p7_desc_data   (desc_data[7]),
    .p7_res_valid   (res_valid[7]),
    .p7_res_data    (res_data[7]),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // MODEL AND CHECK STATE
  bfe_model model = new();
  int       errors = 0;
  int       worst_latency = 0;
  bit       trace = 0;
  string    test_name;

  typedef struct {
    logic [143:0] data;
    longint       sample_edge;
    bit           optional;
    int           id;
  } sent_t;

  typedef struct {
    sent_t       sent;
    logic [63:0] result;
  } observed_t;

  typedef struct {
    longint after;
    int     prefix;
  } floor_t;

  typedef struct {
    longint driven;
    bit     drop;
    bit     miss;
  } counted_t;

  sent_t     in_flight [PIPES][$];
  observed_t deferred [PIPES][$];
  int        pipe_prefix [PIPES];
  floor_t    floors[$];
  bit        drain_bound = 0;
  bit        ways_known = 0;             // BMAC_WAYS is taken from the configuration register
  counted_t  counted [PIPES][$];
  longint    drop_total [PIPES];
  longint    miss_total [PIPES];
  longint    activity [PIPES][$];        // sample edges of lookups and table reads
  longint    lookups_checked = 0;

  logic [63:0] hand_mask [string];
  logic [63:0] hand_value [string];
  logic [23:0] watched_isid [$];         // lookups that must hit in I-SID and DA
  bit          watched_group = 0;

  // FAILOVER REACH
  int fallback_by_set [4];               // fallback results by set used
  int fallback_passed = 0;
  int fallback_dropped = 0;
  int down_kept = 0;                     // failover slot, next hop down, no fallback

  // CONFIGURATION QUEUE
  logic [143:0] config_queue[$];
  int           config_queue_id[$];
  int           next_config_id = 0;
  logic [63:0]  config_answers [int];
  int           config_in_flight = 0;
  bit           allow_refusal = 0;
  int           min_write_spacing = 0;
  longint       last_write_scheduled = -1000;
  int           refusals = 0;
  int           status_max_count = 8;

  // TRAFFIC
  typedef enum {MODE_IDLE, MODE_GAPFREE, MODE_PATTERN, MODE_RANDOM, MODE_DIRECT} mode_t;
  mode_t        pipe_mode [PIPES];
  int           pattern_phase [PIPES];
  int           random_percent [PIPES];
  logic [143:0] pool[$];
  logic         next_valid [PIPES];
  logic [143:0] next_data [PIPES];
  int           next_id [PIPES];
  longint       last_scheduled [PIPES];
  logic         sampled_last [PIPES];
  bit           junk_idle = 1;

  // RESET AND WINDOWS
  longint reset_fall = 1;                // first edge after the rst_n change
  longint reset_rise = 1000000000;
  longint reset_apply = -1;
  bit     monitor_on = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_results = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic string key_of(logic [143:0] descriptor);
    return $sformatf("%036h", descriptor);
  endfunction

  // COUNTERS
  function automatic longint count_until(int pipe, bit drop, longint limit);
    longint total;
    total = drop ? drop_total[pipe] : miss_total[pipe];
    for (int i = counted[pipe].size() - 1; i >= 0 && counted[pipe][i].driven > limit; i--)
      if (drop ? counted[pipe][i].drop : counted[pipe][i].miss) total--;
    return total;
  endfunction

  function automatic longint last_activity_before(int pipe, longint limit);
    for (int i = activity[pipe].size() - 1; i >= 0; i--)
      if (activity[pipe][i] < limit) return activity[pipe][i];
    return -1000;
  endfunction

  function automatic bit partitions_quiet(longint sampled);
    if (sampled - model.last_write_edge() <= QUIET_CYCLES) return 0;
    for (int p = 0; p < PIPES; p++)
      if (sampled - last_activity_before(p, sampled) <= QUIET_CYCLES) return 0;
    return 1;
  endfunction

  // LOOKUP CHECK
  // A lookup may see any prefix of the writes from the newest one that its pipe has seen
  // or that is known applied, up to the writes sampled shortly after it.
  function automatic void check_lookup(int pipe, observed_t item);
    int low, high, match;
    longint sampled;
    string key;
    sampled = item.sent.sample_edge;
    check_fallback(pipe, item);
    low = pipe_prefix[pipe];
    foreach (floors[i]) if (floors[i].after < sampled && floors[i].prefix > low) low = floors[i].prefix;
    if (drain_bound) begin
      int applied = model.writes_sampled_by(sampled - 25);
      if (applied > low) low = applied;
    end

    // A partition whose pipe has been idle has applied every write sent before.
    if (sampled - last_activity_before(pipe, sampled) > QUIET_CYCLES) begin
      int applied = model.writes_sampled_by(sampled - QUIET_CYCLES);
      if (applied > low) low = applied;
    end
    high = model.writes_sampled_by(sampled + RACE_WINDOW);
    match = -1;
    for (int prefix = low; prefix <= high && match < 0; prefix++)
      if (model.lookup(item.sent.data, prefix) === item.result) match = prefix;
    lookups_checked++;
    if (match < 0) begin
      fail($sformatf("pipe %0d lookup sampled at %0d: descriptor %036h result %016h, model %016h at write %0d, %016h at write %0d",
                     pipe, sampled, item.sent.data, item.result, model.lookup(item.sent.data, low), low,
                     model.lookup(item.sent.data, high), high));
      $display("  words at write %0d: %s", high, model.describe(item.sent.data, high));
      return;
    end
    pipe_prefix[pipe] = match;

    key = key_of(item.sent.data);
    if (hand_mask.exists(key) && (item.result & hand_mask[key]) !== hand_value[key])
      fail($sformatf("pipe %0d lookup %036h: result %016h, expected %016h under mask %016h",
                     pipe, item.sent.data, item.result, hand_value[key], hand_mask[key]));
    foreach (watched_isid[i])
      if (item.sent.data[119:96] == watched_isid[i] && (!watched_group || item.sent.data[140])
          && !(item.result[RES_ISID_HIT] && item.result[RES_DA_HIT]))
        fail($sformatf("pipe %0d lookup of I-SID %06h missed during the move: %016h",
                       pipe, watched_isid[i], item.result));
  endfunction

  // Fallback rule on the result bits alone, so that it holds even where the model is wrong
  function automatic void check_fallback(int pipe, observed_t item);
    logic [63:0] result;
    bit unicast_hit;
    result = item.result;
    unicast_hit = result[RES_ISID_HIT] && result[RES_DA_HIT] && !result[RES_MULTICAST];
    if (result[RES_FALLBACK] && !model.revision_b)
      fail($sformatf("pipe %0d lookup %036h: fallback set in the base revision, result %016h",
                     pipe, item.sent.data, result));
    if (result[RES_FALLBACK] && !(unicast_hit && result[RES_ECT_VALID] && result[RES_FAILOVER] && !result[RES_DOWN]))
      fail($sformatf("pipe %0d lookup %036h: fallback outside its rule, result %016h",
                     pipe, item.sent.data, result));
    if (result[RES_FALLBACK]) begin
      fallback_by_set[result[55:54]]++;
      if (result[RES_RPFC] && result[RES_DROP]) fallback_dropped++;
      if (result[RES_RPFC] && !result[RES_DROP]) fallback_passed++;
    end else if (unicast_hit && result[RES_ECT_VALID] && result[RES_FAILOVER] && result[RES_DOWN]) begin
      down_kept++;
    end
  endfunction

  function automatic void run_deferred(bit all);
    for (int p = 0; p < PIPES; p++)
      while (deferred[p].size() > 0
             && (all || deferred[p][0].sent.sample_edge + RACE_WINDOW + RESULT_EDGE < cycle))
        check_lookup(p, deferred[p].pop_front());
  endfunction

  // CONFIGURATION ANSWER CHECK
  function automatic bit table_read_may_be_busy(longint sampled);
    longint last_write;
    last_write = model.last_write_edge();
    if (drain_bound) return sampled - last_write <= 26;
    if (sampled - last_write <= QUIET_CYCLES) return 1;
    return last_activity_before(0, sampled) > last_write
           && sampled - last_activity_before(0, sampled) <= QUIET_CYCLES;
  endfunction

  function automatic logic [63:0] check_write_status(sent_t sent, logic [63:0] answer);
    logic [3:0] count;
    longint sampled;
    sampled = sent.sample_edge;
    count = answer[11:8];
    if (answer[0] !== model.busy)
      fail($sformatf("write status busy %0b, expected %0b", answer[0], model.busy));
    if (count > 4'(status_max_count))
      fail($sformatf("write status count %0d above %0d", count, status_max_count));
    if (count != 0 && partitions_quiet(sampled))
      fail($sformatf("write status count %0d after %0d quiet cycles", count, QUIET_CYCLES));
    if (count != 0 && drain_bound && sampled - model.last_write_edge() >= 23)
      fail($sformatf("write status count %0d, last write sampled %0d cycles before", count,
                     sampled - model.last_write_edge()));
    if (count == 0) floors.push_back('{after: sampled + 2, prefix: model.writes_sampled_by(sampled - SEND_DELAY + 2)});
    return config_answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ,
                         {20'b0, count, 7'b0, model.busy});
  endfunction

  function automatic logic [63:0] check_counter(sent_t sent, logic [63:0] answer);
    int pipe;
    bit drop;
    longint low, high;
    pipe = int'(sent.data[128:126]);
    drop = sent.data[133:126] < 8'h20;
    low = count_until(pipe, drop, sent.sample_edge - 2);
    high = count_until(pipe, drop, sent.sample_edge + 2);
    if (longint'(answer[31:0]) < low || longint'(answer[31:0]) > high)
      fail($sformatf("%s counter of pipe %0d read %0d, expected %0d to %0d", drop ? "drop" : "miss",
                     pipe, answer[31:0], low, high));
    return config_answer(STATUS_DONE, ECC_CLEAN, OP_REGISTER_READ, answer[31:0]);
  endfunction

  function automatic void handle_config(sent_t sent, logic [63:0] answer);
    logic [2:0] opcode;
    logic [7:0] address;
    logic [63:0] expected;
    opcode = sent.data[141:139];
    address = sent.data[133:126];
    case (opcode)
      OP_WRITE: begin
        bit refused;
        refused = answer[63:62] == KIND_ANSWER && answer[61:60] == STATUS_BUSY;
        if (refused && !model.busy) begin
          refusals++;
          if (!allow_refusal) fail($sformatf("write %036h refused where no queue can be full", sent.data));
        end
        expected = model.write(sent.data, refused, sent.sample_edge);
      end
      OP_TABLE_READ: begin
        if (answer[63:62] == KIND_ANSWER && answer[61:60] == STATUS_BUSY) begin
          expected = config_answer(STATUS_BUSY, ECC_CLEAN, OP_TABLE_READ, '0);
          if (!table_read_may_be_busy(sent.sample_edge))
            fail($sformatf("table read %036h answered busy with no write outstanding", sent.data));
        end else begin
          expected = model.table_read(sent.data);
        end
      end
      OP_REGISTER_READ: begin
        if (address == REG_WRITE_STATUS) expected = check_write_status(sent, answer);
        else if (model.is_counter(address)) expected = check_counter(sent, answer);
        else begin
          if (address == REG_CONFIGURATION && !ways_known) begin
            if (answer[2:0] < 3 || answer[2:0] > 6) fail($sformatf("BMAC_WAYS of %0d", answer[2:0]));
            else model.bmac_ways = answer[2:0];
            ways_known = 1;
          end
          expected = model.register_read(address);
        end
      end
      OP_RESUME:         expected = model.resume();
      OP_REGISTER_WRITE: expected = model.register_write(address, sent.data[119:0]);
      default:           expected = config_answer(STATUS_ERROR, ECC_CLEAN, opcode, '0);
    endcase
    if (trace)
      $display("edge %0d: packet %036h sampled at %0d answered %016h, %0d writes, injection %04h",
               cycle, sent.data, sent.sample_edge, answer, model.write_count(), model.injection);
    if (answer !== expected)
      fail($sformatf("packet %036h sampled at %0d answered %016h, expected %016h",
                     sent.data, sent.sample_edge, answer, expected));
  endfunction

  // MONITOR
  function automatic void handle_result(int pipe, sent_t sent, logic [63:0] result);
    logic [1:0] kind;
    kind = sent.data[143:142];
    if (kind == TYPE_LOOKUP) begin
      counted_t item;
      item.driven = cycle;
      item.drop = result[63:62] == KIND_LOOKUP && result[RES_DROP];
      item.miss = result[63:62] == KIND_LOOKUP && !(result[RES_ISID_HIT] && result[RES_DA_HIT]);
      counted[pipe].push_back(item);
      if (counted[pipe].size() > 64) void'(counted[pipe].pop_front());
      drop_total[pipe] += item.drop;
      miss_total[pipe] += item.miss;
      deferred[pipe].push_back('{sent: sent, result: result});
    end else if (kind == TYPE_CONFIG && pipe == 0) begin
      handle_config(sent, result);
    end else if (result !== ERROR_RESULT) begin
      fail($sformatf("pipe %0d descriptor %036h answered %016h, expected the error result",
                     pipe, sent.data, result));
    end
    if (sent.id >= 0) begin
      config_answers[sent.id] = result;
      config_in_flight--;
    end
  endfunction

  function automatic void monitor_pipe(int pipe);
    while (in_flight[pipe].size() > 0 && in_flight[pipe][0].sample_edge + RESULT_EDGE < cycle) begin
      sent_t lost;
      lost = in_flight[pipe].pop_front();
      if (!lost.optional)
        fail($sformatf("pipe %0d: no result for descriptor %036h sampled at %0d", pipe, lost.data,
                       lost.sample_edge));
    end
    if (res_valid[pipe] === 1'b1) begin
      if (window_start >= 0 && cycle >= window_start && cycle < window_end) window_results++;
      if (in_flight[pipe].size() == 0 || in_flight[pipe][0].sample_edge + RESULT_EDGE != cycle) begin
        fail($sformatf("pipe %0d: unexpected result %016h", pipe, res_data[pipe]));
      end else begin
        sent_t sent;
        sent = in_flight[pipe].pop_front();
        if (int'(cycle - sent.sample_edge) + 1 > worst_latency)
          worst_latency = int'(cycle - sent.sample_edge) + 1;
        handle_result(pipe, sent, res_data[pipe]);
      end
    end else if (res_valid[pipe] !== 1'b0) begin
      fail($sformatf("pipe %0d: res_valid is %b", pipe, res_valid[pipe]));
    end else if (res_data[pipe] !== '0) begin
      fail($sformatf("pipe %0d: res_data %016h without res_valid", pipe, res_data[pipe]));
    end
    if (res_valid[pipe] !== 1'b1 && in_flight[pipe].size() > 0
        && in_flight[pipe][0].sample_edge + RESULT_EDGE == cycle) begin
      sent_t lost;
      lost = in_flight[pipe].pop_front();
      if (!lost.optional)
        fail($sformatf("pipe %0d: no result for descriptor %036h sampled at %0d", pipe, lost.data,
                       lost.sample_edge));
      else if (lost.id >= 0)
        config_in_flight--;
    end
  endfunction

  // DRIVER
  function automatic void drive_pipe(int pipe);
    longint sampled;
    bit back_to_back;
    sampled = cycle + 1;
    back_to_back = sampled_last[pipe];
    sampled_last[pipe] = next_valid[pipe];
    if (!next_valid[pipe]) begin
      desc_valid[pipe] = 1'b0;
      if (junk_idle) desc_data[pipe] = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
      return;
    end
    desc_valid[pipe] = 1'b1;
    desc_data[pipe] = next_data[pipe];
    next_valid[pipe] = 1'b0;

    // Back-to-back descriptors
    if (back_to_back) begin
      if (next_id[pipe] >= 0) fail("bench sent a configuration packet back-to-back");
      return;
    end

    // Descriptors lost to reset
    if (sampled + RESULT_EDGE >= reset_fall + ENTER_EDGE - 1 && sampled < reset_rise + ENTER_EDGE - 1) begin
      if (next_id[pipe] >= 0) begin
        config_answers[next_id[pipe]] = 'x;
        config_in_flight--;
      end
      return;
    end

    in_flight[pipe].push_back('{data: next_data[pipe], sample_edge: sampled,
                                optional: sampled == reset_rise + ENTER_EDGE - 1, id: next_id[pipe]});
    if (next_data[pipe][143:142] == TYPE_LOOKUP
        || (pipe == 0 && next_data[pipe][143:139] == {TYPE_CONFIG, OP_TABLE_READ})) begin
      activity[pipe].push_back(sampled);
      if (activity[pipe].size() > 256) void'(activity[pipe].pop_front());
    end
  endfunction

  function automatic void clear_after_reset();
    run_deferred(1);
    model.reset();
    floors.delete();
    for (int p = 0; p < PIPES; p++) begin
      pipe_prefix[p] = 0;
      counted[p].delete();
      drop_total[p] = 0;
      miss_total[p] = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (cycle == reset_apply) clear_after_reset();
    if (cycle == reset_fall + ENTER_EDGE - 1 && !monitor_on) monitor_on = 1;
    if (monitor_on) begin
      for (int p = 0; p < PIPES; p++) monitor_pipe(p);
      run_deferred(0);
    end
    for (int p = 0; p < PIPES; p++) drive_pipe(p);
    -> cycle_done;
  end

  // TRAFFIC ENGINE
  function automatic bit config_ready(longint sampled);
    if (config_queue.size() == 0) return 0;
    if (config_queue[0][143:139] == {TYPE_CONFIG, OP_WRITE} && sampled < last_write_scheduled + min_write_spacing)
      return 0;
    return 1;
  endfunction

  function automatic bit pattern_slot(int pipe, longint sampled);
    int slot;
    if (sampled % 2 != 0) return 0;
    slot = int'(((sampled / 2) + pattern_phase[pipe]) % 25);
    return !(slot == 0 || slot == 6 || slot == 12 || slot == 18);
  endfunction

  task automatic traffic_engine();
    forever begin
      @(cycle_done);
      for (int p = 0; p < PIPES; p++) begin
        longint sampled;
        bit open;
        sampled = cycle + 2;
        if (pipe_mode[p] == MODE_DIRECT || last_scheduled[p] == sampled - 1) continue;
        case (pipe_mode[p])
          MODE_IDLE:    open = p == 0;
          MODE_GAPFREE: open = 1;
          MODE_PATTERN: open = pattern_slot(p, sampled);
          default:      open = $urandom_range(99) < random_percent[p];
        endcase
        if (!open) continue;
        if (p == 0 && config_ready(sampled)) begin
          next_data[p] = config_queue.pop_front();
          next_id[p] = config_queue_id.pop_front();
          if (next_data[p][143:139] == {TYPE_CONFIG, OP_WRITE}) last_write_scheduled = sampled;
        end else if (pipe_mode[p] != MODE_IDLE && pool.size() > 0) begin
          next_data[p] = pool[$urandom_range(pool.size() - 1)];
          next_id[p] = -1;
        end else begin
          continue;
        end
        next_valid[p] = 1'b1;
        last_scheduled[p] = sampled;
      end
    end
  endtask

  // TEST HELPERS
  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic set_modes(mode_t mode);
    for (int p = 0; p < PIPES; p++) pipe_mode[p] = mode;
  endtask

  // Direct sends are sampled two edges after the tick that makes them.
  task automatic send(int pipe, logic [143:0] data);
    if (next_valid[pipe]) fail($sformatf("bench scheduled pipe %0d twice", pipe));
    next_valid[pipe] = 1'b1;
    next_data[pipe] = data;
    next_id[pipe] = -1;
    last_scheduled[pipe] = cycle + 2;
  endtask

  function automatic int push_config(logic [143:0] packet);
    config_queue.push_back(packet);
    config_queue_id.push_back(next_config_id);
    config_in_flight++;
    return next_config_id++;
  endfunction

  // Pipe 0 must be in direct mode.
  task automatic send_config(logic [143:0] packet, output int id);
    send(0, packet);
    next_id[0] = next_config_id;
    config_in_flight++;
    id = next_config_id++;
  endtask

  task automatic wait_answer(int id, output logic [63:0] answer);
    while (!config_answers.exists(id)) tick();
    answer = config_answers[id];
  endtask

  task automatic configure(logic [143:0] packet, output logic [63:0] answer);
    int id;
    id = push_config(packet);
    wait_answer(id, answer);
  endtask

  task automatic config_idle();
    while (config_queue.size() > 0 || config_in_flight > 0) tick();
  endtask

  task automatic drain_results();
    bit busy;
    busy = 1;
    while (busy) begin
      tick();
      busy = config_queue.size() > 0 || config_in_flight > 0;
      for (int p = 0; p < PIPES; p++)
        if (in_flight[p].size() > 0 || deferred[p].size() > 0 || next_valid[p]) busy = 1;
    end
  endtask

  task automatic settle();
    set_modes(MODE_IDLE);
    drain_results();
    tick(QUIET_CYCLES + 2);
  endtask

  function automatic logic [143:0] write_packet(logic [1:0] table_id, logic [2:0] way, logic [7:0] row,
                                                logic [119:0] data);
    return config_packet(OP_WRITE, table_id, way, row, 2'b00, data);
  endfunction

  function automatic logic [143:0] read_packet(logic [1:0] table_id, logic [2:0] way, logic [7:0] row,
                                               logic [1:0] part);
    return config_packet(OP_TABLE_READ, table_id, way, row, part, '0);
  endfunction

  function automatic logic [143:0] register_read_packet(logic [7:0] address);
    return config_packet(OP_REGISTER_READ, 2'b00, 3'b000, address, 2'b00, '0);
  endfunction

  function automatic logic [143:0] injection_packet(int first, int second);
    logic [15:0] value;
    value = '0;
    if (first >= 0) value[7:0] = {1'b1, 7'(first)};
    if (second >= 0) value[15:8] = {1'b1, 7'(second)};
    return config_packet(OP_REGISTER_WRITE, 2'b00, 3'b000, REG_ERROR_INJECTION, 2'b00, {104'b0, value});
  endfunction

  function automatic logic [143:0] nickname_packet(logic [19:0] nickname);
    return write_packet(TABLE_NICKNAME, 3'd0, 8'd0, {100'b0, nickname});
  endfunction

  function automatic logic [143:0] resume_packet();
    return config_packet(OP_RESUME, 2'b00, 3'b000, 8'h00, 2'b00, '0);
  endfunction

  // Writes follow the software rule: after a busy answer, wait for every answer, resume,
  // and resend from the first refused write.
  task automatic write_stream(logic [143:0] packets[$]);
    int first, rounds;
    logic [63:0] answer;
    first = 0;
    rounds = 0;
    while (first < packets.size()) begin
      int ids[$];
      int refused;
      for (int i = first; i < packets.size(); i++) ids.push_back(push_config(packets[i]));
      foreach (ids[i]) wait_answer(ids[i], answer);
      refused = -1;
      foreach (ids[i])
        if (refused < 0 && packets[first + i][143:139] == {TYPE_CONFIG, OP_WRITE}
            && config_answers[ids[i]][61:60] == STATUS_BUSY)
          refused = first + i;
      if (refused < 0) break;

      // A gap-free pipe never lets B-MAC writes drain, so it gets empty slots from here on.
      for (int p = 0; p < PIPES; p++)
        if (pipe_mode[p] == MODE_GAPFREE) pipe_mode[p] = MODE_PATTERN;
      configure(resume_packet(), answer);
      first = refused;
      rounds++;
      if (rounds > 50) begin
        fail("writes still refused after 50 resumes");
        break;
      end
    end
  endtask

  task automatic hand_expect(logic [143:0] descriptor, logic [63:0] mask, logic [63:0] value);
    hand_mask[key_of(descriptor)] = mask;
    hand_value[key_of(descriptor)] = value;
  endtask

  // Each lookup goes once to every pipe, two per pipe in flight at most.
  task automatic lookup_all_pipes(logic [143:0] descriptors[$]);
    mode_t saved [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      saved[p] = pipe_mode[p];
      pipe_mode[p] = MODE_DIRECT;
    end
    tick(2);
    foreach (descriptors[i]) begin
      for (int p = 0; p < PIPES; p++) send(p, descriptors[(i + p) % descriptors.size()]);
      tick(2);
    end
    for (int p = 0; p < PIPES; p++) pipe_mode[p] = saved[p];
  endtask

  // POPULATION
  typedef struct {
    logic [23:0] isid;
    logic [11:0] bvid;
    logic [47:0] mac;
    logic [47:0] peer;
    logic [7:0]  port;
  } service_t;

  service_t     services[$];
  logic [11:0]  bvids[$];
  bit [7:0]     isid_used [ROWS];
  bit [7:0]     bmac_used [ROWS];
  logic [19:0]  nickname = 20'h5_1234;

  function automatic void forget_population();
    services.delete();
    bvids.delete();
    pool.delete();
    for (int r = 0; r < ROWS; r++) begin
      isid_used[r] = '0;
      bmac_used[r] = '0;
    end
  endfunction

  function automatic int free_way(bit [7:0] used, int ways);
    for (int w = 0; w < ways; w++) if (!used[w]) return w;
    return -1;
  endfunction

  function automatic logic [47:0] random_mac();
    return {7'($urandom), 1'b0, 40'({$urandom, $urandom})};
  endfunction

  function automatic logic [31:0] random_hops();
    return $urandom;
  endfunction

  // Random services on a few B-VIDs, each with a unicast DA entry and a peer source entry
  // whose next hop in the B-VID's set is the service's backbone port.
  task automatic populate(int count, int bvid_count, bit failover);
    logic [143:0] packets[$];
    logic [119:0] rows [logic [7:0]];
    int tries;
    for (int b = 0; b < bvid_count; b++) begin
      logic [11:0] bvid;
      logic [7:0] row;
      bvid = 12'($urandom_range(1, 4094));
      row = bvid[11:4];
      if (!rows.exists(row)) rows[row] = model.data_now(TABLE_ECT, 0, row);
      rows[row] = ect_with_slot(rows[row], bvid[3:0],
                                ect_slot(1'b1, 2'($urandom), $urandom_range(99) < 60, failover));
      bvids.push_back(bvid);
    end
    foreach (rows[row]) packets.push_back(write_packet(TABLE_ECT, 3'd0, row, rows[row]));

    tries = 0;
    while (services.size() < count && tries < 4 * count) begin
      service_t service;
      int isid_way, da_way, sa_way;
      logic [7:0] isid_at, da_at, sa_at;
      logic [31:0] hops;
      logic [6:0] slot;
      tries++;
      service.isid = 24'($urandom);
      service.bvid = bvids[$urandom_range(bvids.size() - 1)];
      service.mac = random_mac();
      service.peer = random_mac();
      service.port = 8'($urandom);
      isid_at = isid_row(service.isid);
      da_at = bmac_row(service.mac, service.bvid);
      sa_at = bmac_row(service.peer, service.bvid);
      isid_way = free_way(isid_used[isid_at], ISID_WAYS);
      da_way = free_way(bmac_used[da_at], model.bmac_ways);
      if (isid_way < 0 || da_way < 0) continue;
      bmac_used[da_at][da_way] = 1'b1;
      sa_way = free_way(bmac_used[sa_at], model.bmac_ways);
      if (sa_way < 0) begin
        bmac_used[da_at][da_way] = 1'b0;
        continue;
      end
      isid_used[isid_at][isid_way] = 1'b1;
      bmac_used[sa_at][sa_way] = 1'b1;
      slot = rows[service.bvid[11:4]][7*service.bvid[3:0] +: 7];
      packets.push_back(write_packet(TABLE_ISID, 3'(isid_way), isid_at,
                                     isid_entry(1'b1, service.isid, service.bvid, 16'($urandom))));
      packets.push_back(write_packet(TABLE_BMAC, 3'(da_way), da_at,
                                     bmac_unicast(1'b1, service.bvid, service.mac, random_hops(),
                                                  4'($urandom) & 4'($urandom))));
      hops = random_hops();
      hops[8*slot[2:1] +: 8] = service.port;
      packets.push_back(write_packet(TABLE_BMAC, 3'(sa_way), sa_at,
                                     bmac_unicast(1'b1, service.bvid, service.peer, hops, 4'b0)));
      services.push_back(service);
    end
    write_stream(packets);
  endtask

  function automatic void fill_pool(int per_service);
    foreach (services[i]) begin
      service_t s;
      s = services[i];
      for (int k = 0; k < per_service; k++) begin
        case ($urandom_range(9))
          0:       pool.push_back(lookup_descriptor(1'b1, 1'b0, s.port + 8'd1, s.isid, s.mac, s.peer));
          1:       pool.push_back(lookup_descriptor(1'b0, 1'b0, 8'($urandom), s.isid, random_mac(), s.peer));
          2:       pool.push_back(lookup_descriptor(1'b1, 1'b1, s.port, s.isid, random_mac(), s.peer));
          3:       pool.push_back(lookup_descriptor(1'b1, 1'b0, s.port, 24'($urandom), s.mac, s.peer));
          default: pool.push_back(lookup_descriptor($urandom_range(99) < 70, 1'b0, s.port, s.isid, s.mac, s.peer));
        endcase
      end
    end
  endfunction

  // RESET
  // rst_n changes a twentieth of a period before or after a rising edge. Without
  // metastability the first synchroniser flop takes the new level at the next edge.
  task automatic pulse_reset(bit fall_before, bit rise_before, int cycles = RESET_CYCLES);
    int offset_ps;
    offset_ps = (high_ps + low_ps) / 20;
    tick();
    reset_fall = fall_before ? cycle + 1 : cycle + 2;
    reset_rise = reset_fall + cycles + ((fall_before && !rise_before) ? 1 : 0);
    reset_apply = reset_fall + ENTER_EDGE - 1;
    for (int p = 0; p < PIPES; p++)
      while (in_flight[p].size() > 0
             && in_flight[p][in_flight[p].size() - 1].sample_edge + RESULT_EDGE >= reset_apply) begin
        sent_t lost;
        lost = in_flight[p].pop_back();
        if (lost.id >= 0) begin
          config_answers[lost.id] = 'x;
          config_in_flight--;
        end
      end
    foreach (config_queue_id[i]) config_answers[config_queue_id[i]] = 'x;
    config_in_flight -= config_queue.size();
    config_queue.delete();
    config_queue_id.delete();
    if (fall_before) #((low_ps - offset_ps) * 1ps);
    else #((low_ps + offset_ps) * 1ps);
    rst_n = 1'b0;

    while (cycle < reset_rise - (rise_before ? 1 : 2)) tick();
    if (rise_before) #((low_ps - offset_ps) * 1ps);
    else #((low_ps + offset_ps) * 1ps);
    rst_n = 1'b1;
    forget_population();
  endtask

  // Lookups at edge 6 after the release on pipes 0 to 3 may be dropped, those at
  // edge 7 on pipes 4 to 7 must be answered.
  task automatic first_descriptors();
    mode_t saved [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      saved[p] = pipe_mode[p];
      pipe_mode[p] = MODE_DIRECT;
    end
    while (cycle < reset_rise + ENTER_EDGE - 3) tick();
    for (int p = 0; p < 4; p++) send(p, lookup_descriptor(1'b0, 1'b0, 8'(p), 24'($urandom), random_mac(), random_mac()));
    tick();
    for (int p = 4; p < PIPES; p++) send(p, lookup_descriptor(1'b1, 1'b0, 8'(p), 24'($urandom), random_mac(), random_mac()));
    tick(2);
    for (int p = 0; p < PIPES; p++) pipe_mode[p] = saved[p];
  endtask

  task automatic check_startup();
    logic [63:0] answer;
    configure(register_read_packet(REG_CONFIGURATION), answer);
    configure(register_read_packet(REG_WRITE_STATUS), answer);
    configure(register_read_packet(REG_ERROR_INJECTION), answer);
  endtask

  // TESTS
  `include "bfe_tests.svh"

  // MAIN
  initial begin
    int seed;
    longint limit_cycles;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lookup";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("revision_b")) model.revision_b = 1;
`ifdef REVISION_B
    model.revision_b = 1;
`endif
    if ($test$plusargs("trace")) trace = 1;
    for (int p = 0; p < PIPES; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      next_valid[p] = 1'b0;
      next_id[p] = -1;
      last_scheduled[p] = -10;
      sampled_last[p] = 1'b0;
      pipe_mode[p] = MODE_IDLE;
      pattern_phase[p] = 0;
      random_percent[p] = 0;
      pipe_prefix[p] = 0;
      drop_total[p] = 0;
      miss_total[p] = 0;
    end

    // Watchdog
    limit_cycles = 60000;
    fork
      begin
        #(limit_cycles * (high_ps + low_ps) * 1ps);
        fail($sformatf("watchdog after %0d cycles", limit_cycles));
        $finish;
      end
    join_none

    fork
      traffic_engine();
    join_none

    // Power-up reset
    reset_fall = 1;
    reset_rise = RESET_CYCLES + 2;
    reset_apply = -1;
    while (cycle < reset_rise - 1) tick();
    #((low_ps - (high_ps + low_ps) / 20) * 1ps);
    rst_n = 1'b1;
    while (cycle < reset_rise + FIRST_EDGE) tick();
    check_startup();

    case (test_name)
      "lookup":   test_lookup();
      "readback": test_readback();
      "workload": test_workload();
      "busy":     test_busy();
      "ordering": test_ordering();
      "drain":    test_drain();
      "reset":    test_reset();
      "random":   test_random();
      "ecc":      test_ecc();
      "failover": test_failover();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    run_deferred(1);
    if (lookups_checked == 0) fail("no lookup result was checked");
    $display("lookups checked %0d, writes %0d, refusals %0d", lookups_checked, model.write_count(), refusals);
    $display("revision %s: fallback results %0d by set used %0d %0d %0d %0d, RPFC pass %0d drop %0d, down kept %0d",
             model.revision_b ? "B" : "base", fallback_by_set.sum(), fallback_by_set[0], fallback_by_set[1],
             fallback_by_set[2], fallback_by_set[3], fallback_passed, fallback_dropped, down_kept);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
