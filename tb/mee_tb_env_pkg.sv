// Controller and DRAM model, scoreboard and ring host for the channel and top benches
package mee_tb_env_pkg;

  import mee_tb_pkg::*;

  // Error count shared by every checker of a run
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
    end
    if (errors == 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // The MAC check is linear, so a fault F of a good line matches after a rebuild of
  // device e exactly when its difference is zero for rebuild_device(F, e).
  function automatic logic [63:0] check_difference(burst_t fault, logic [63:0] hash_key);
    return burst_tag(fault) ^ mac_hash(burst_cipher(fault), hash_key);
  endfunction

  // A fault on two devices and parity for which rebuilding either device matches.
  // We solve the 128 check bits over the 192 fault bits by elimination over GF(2).
  // Only some pairs have one for a given H, because the parity syndrome must lie in
  // the kernel of the difference of the two devices' hash maps and outside their own.
  function automatic bit double_match_fault(logic [63:0] hash_key, int first, int second, output burst_t fault);
    int devices [3] = '{first, second, 9};
    int position [192];
    int pivot [128];
    int rank = 0;
    logic [191:0] rows [128];

    // Each fault bit's effect on the two rebuilt checks
    foreach (rows[i]) begin
      rows[i] = '0;
    end
    for (int k = 0; k < 192; k++) begin
      burst_t unit = '0;
      logic [127:0] effect;
      position[k] = 320 * ((k % 64) / 32) + 32 * devices[k / 64] + k % 32;
      unit[position[k]] = 1'b1;
      effect = {check_difference(rebuild_device(unit, second), hash_key),
                check_difference(rebuild_device(unit, first), hash_key)};
      for (int i = 0; i < 128; i++) begin
        rows[i][k] = effect[i];
      end
    end

    // Reduced row echelon form
    for (int column = 0; column < 192 && rank < 128; column++) begin
      int found = -1;
      for (int i = rank; i < 128; i++) begin
        if (rows[i][column] && found < 0) begin
          found = i;
        end
      end
      if (found >= 0) begin
        logic [191:0] swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap;
        for (int i = 0; i < 128; i++) begin
          if (i != rank && rows[i][column]) begin
            rows[i] ^= rows[rank];
          end
        end
        pivot[rank] = column;
        rank++;
      end
    end

    // Random free bits, pivot bits from their rows, until the line itself fails the check
    for (int attempt = 0; attempt < 16; attempt++) begin
      logic [191:0] solution = {random64(), random64(), random64()};
      for (int r = 0; r < rank; r++) begin
        solution[pivot[r]] = 1'b0;
      end
      for (int r = 0; r < rank; r++) begin
        solution[pivot[r]] = ^(rows[r] & solution);
      end
      fault = '0;
      for (int k = 0; k < 192; k++) begin
        fault[position[k]] = solution[k];
      end
      if (check_difference(fault, hash_key) != 64'h0
          && check_difference(rebuild_device(fault, first), hash_key) == 64'h0
          && check_difference(rebuild_device(fault, second), hash_key) == 64'h0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Any pair of devices 0 to 8, looked at from a random start
  function automatic bit double_match_any(logic [63:0] hash_key, output burst_t fault);
    int start = $urandom_range(80);
    for (int n = 0; n < 81; n++) begin
      int first = ((start + n) % 81) / 9;
      int second = ((start + n) % 81) % 9;
      if (first < second && double_match_fault(hash_key, first, second, fault)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  typedef enum int {
    PHASE_RESET,
    PHASE_RELEASE,
    PHASE_RUN
  } phase_t;

  typedef struct {
    logic [1:0]   op;
    logic [33:0]  addr;
    logic [511:0] data;
    logic         poison;
    int           not_before;
    bit           measured;
    int           tag;
  } request_t;

  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  id;
    burst_t      burst;
    logic [33:0] addr;
    logic [27:0] page;
    int          seq;
    bit          handshake;
    bit          measured;
  } ct_expect_t;

  typedef struct {
    logic [5:0]   id;
    read_result_t result;
    int           seq;
    int           tag;
    bit           measured;
  } pt_expect_t;

  typedef struct {
    logic        op;
    logic [27:0] page;
    int          seq;
  } ctr_expect_t;

  typedef struct {
    logic [3:0]  code;
    logic [33:0] addr;
    int          seq;
    int          accept_cycle;
    bit          miss;
  } evt_expect_t;

  typedef struct {
    logic [5:0] id;
    burst_t     burst;
    int         ready_cycle;
    int         seq;
  } rd_item_t;

  typedef struct {
    logic [511:0] data;
    logic         poison;
    int           ready_cycle;
    int           seq;
    bit           fill;
    logic [27:0]  page;
  } wr_item_t;

  typedef struct {
    logic [3:0]  code;
    logic [33:0] addr;
    int          seq;
  } log_event_t;

  // One memory controller with its DRAM, and the scoreboard of the channel behind it
  class channel_agent;

    // Port values, copied from and to the pins by the channel interface
    logic         req_valid;
    logic         req_ready;
    logic [1:0]   req_op;
    logic [33:0]  req_addr;
    logic [5:0]   req_id;
    logic         ctr_valid;
    logic         ctr_ready;
    logic         ctr_op;
    logic [27:0]  ctr_page;
    logic         rd_valid;
    logic [5:0]   rd_id;
    logic [319:0] rd_data;
    logic         pt_valid;
    logic [5:0]   pt_id;
    logic [1:0]   pt_status;
    logic [255:0] pt_data;
    logic         wr_valid;
    logic         wr_ready;
    logic         wr_fill;
    logic         wr_poison;
    logic [255:0] wr_data;
    logic         ct_valid;
    logic [5:0]   ct_id;
    logic [1:0]   ct_status;
    logic [319:0] ct_data;
    logic         rk_hold;
    logic         rk_idle;
    logic         evt_valid;
    logic [3:0]   evt_code;
    logic [33:0]  evt_addr;
    event sampled;

    string name;
    logic [2:0] chan_id;
    bit has_sideband;

    // Reset timing at this level: edges from rst_n to the ports, both ways
    int release_edges = 2;
    int assert_edges = 1;
    int write_ready_slack = 2;
    int tag_cycles = 64;

    // Controller timing and stimulus
    int read_delay_min = 34;
    int read_delay_max = 40;
    int write_delay_min = 1;
    int write_delay_max = 3;
    int fill_delay_min = 4;
    int fill_delay_max = 30;
    int ctr_ready_pct = 100;
    int fault_pct = 0;
    int stray_fill_pct = 0;
    int stray_fill_miss_pct = 0;
    int minor_low = 0;
    int minor_high = 100;
    bit noise = 1;
    int pause_until = 0;
    bit quiet_checks = 1;

    // Keys that the reference uses for newly accepted requests
    round_keys_t keys;
    logic [63:0] hash_key;
    bit keys_valid = 0;
    bit accept_disabled = 0;

    // Counter cache model
    bit          way_valid [64][4];
    bit          way_dirty [64][4];
    logic [21:0] way_tag [64][4];
    logic [511:0] way_block [64][4];
    logic [2:0]  plru [64];

    // DRAM
    logic [511:0] dram_counter [logic [27:0]];
    burst_t dram_line [logic [33:0]];

    // Requests and their expected answers
    request_t pending_q[$];
    request_t offer;
    bit offer_valid = 0;
    ct_expect_t ct_q[$];
    pt_expect_t pt_q[$];
    ctr_expect_t ctr_q[$];
    evt_expect_t pad_evt_q[$];
    evt_expect_t ctr_evt_q[$];
    evt_expect_t rd_evt_q[$];
    rd_item_t rd_q[$];
    wr_item_t wr_q[$];
    wr_item_t fill_q[$];
    int writeback_pending [logic [27:0]];
    burst_t fault_next;
    bit fault_next_valid = 0;

    // Cross-checks between streams, by request sequence number
    int seq_next = 0;
    int tag_next = 0;
    int rd_done_cycle [int];
    int wr_done_cycle [int];
    int fill_done_cycle [int];
    bit pad_event_seen [int];
    bit writeback_owed [int];
    bit id_busy [64];
    logic [5:0] id_next = 0;

    // Results kept for directed tests
    read_result_t read_result [int];
    burst_t last_cipher [logic [33:0]];
    log_event_t log_events[$];
    int event_count [16];

    // Port state
    phase_t phase = PHASE_RESET;
    int phase_samples = 0;
    int running_since = 0;
    int cycle = 0;
    int last_accept_cycle = -10;
    bit miss_pending = 0;
    bit ctr_held = 0;
    bit ct_second = 0;
    bit pt_second = 0;
    int hold_samples = 0;
    int drained_samples = 0;
    bit hold_previous = 0;
    bit hold_before = 0;

    // Driven values of the cycle being sampled
    bit drv_req_valid = 0;
    bit offer_held = 0;
    logic [1:0] drv_req_op = 0;
    logic [33:0] drv_req_addr = 0;
    bit drv_ctr_ready = 0;
    bit rd_second = 0;
    rd_item_t rd_current;
    bit wr_second = 0;
    wr_item_t wr_current;

    // Figures
    int accepted = 0;
    int completed = 0;
    int measured_count = 0;
    int measured_first = -1;
    int measured_last = -1;
    int read_hit_latency_max = 0;

    function new(string agent_name, logic [2:0] channel, bit sideband);
      name = agent_name;
      chan_id = channel;
      has_sideband = sideband;
      for (int s = 0; s < 64; s++) begin
        plru[s] = 3'b000;
        for (int w = 0; w < 4; w++) begin
          way_valid[s][w] = 0;
          way_dirty[s][w] = 0;
          way_tag[s][w] = '0;
          way_block[s][w] = '0;
        end
      end
      for (int i = 0; i < 64; i++) begin
        id_busy[i] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        event_count[i] = 0;
      end
      req_valid = 0;
      req_op = 0;
      req_addr = 0;
      req_id = 0;
      ctr_ready = 0;
      rd_valid = 0;
      rd_id = 0;
      rd_data = '0;
      wr_valid = 0;
      wr_fill = 0;
      wr_poison = 0;
      wr_data = '0;
    endfunction

    function void error(string message);
      fail($sformatf("%s cycle %0d: %s", name, cycle, message));
    endfunction

    // Keys and resets, called by the bench

    function void set_keys(logic [127:0] key, logic [63:0] hash);
      keys = aes_expand(key);
      hash_key = hash;
      keys_valid = 1;
    endfunction

    function void set_round_keys(round_keys_t round_keys, logic [63:0] hash);
      keys = round_keys;
      hash_key = hash;
      keys_valid = 1;
    endfunction

    function void reset_assert();
      phase = PHASE_RESET;
      phase_samples = 0;
      ct_q.delete();
      pt_q.delete();
      ctr_q.delete();
      pad_evt_q.delete();
      ctr_evt_q.delete();
      rd_evt_q.delete();
      rd_q.delete();
      wr_q.delete();
      fill_q.delete();
      writeback_pending.delete();
      dram_line.delete();
      for (int s = 0; s < 64; s++) begin
        plru[s] = 3'b000;
        for (int w = 0; w < 4; w++) begin
          way_valid[s][w] = 0;
          way_dirty[s][w] = 0;
        end
      end
      for (int i = 0; i < 64; i++) begin
        id_busy[i] = 0;
      end
      if (offer_valid) begin
        id_busy[req_id] = 1;
      end
      keys_valid = 0;
      miss_pending = 0;
      ctr_held = 0;
      ct_second = 0;
      pt_second = 0;
      rd_second = 0;
      wr_second = 0;
      fault_next_valid = 0;
      hold_samples = 0;
      drained_samples = 0;
    endfunction

    function void reset_release();
      phase = PHASE_RELEASE;
      phase_samples = 0;
    endfunction

    // Requests, called by the bench

    function int push(logic [1:0] op, logic [33:0] addr, logic [511:0] data = '0, logic poison = 0,
                      int not_before = 0, bit measured = 0);
      request_t request;
      request.op = op;
      request.addr = addr;
      request.data = data;
      request.poison = poison;
      request.not_before = not_before;
      request.measured = measured;
      request.tag = tag_next++;
      pending_q.push_back(request);
      return request.tag;
    endfunction

    function bit idle();
      return !offer_valid && pending_q.size() == 0 && ct_q.size() == 0 && pt_q.size() == 0
             && ctr_q.size() == 0 && rd_q.size() == 0 && wr_q.size() == 0 && fill_q.size() == 0
             && !rd_second && !wr_second
             && (!has_sideband || (pad_evt_q.size() == 0 && ctr_evt_q.size() == 0 && rd_evt_q.size() == 0));
    endfunction

    // Work that must finish before rk_idle
    function bit ports_drained();
      return ct_q.size() == 0 && pt_q.size() == 0 && ctr_q.size() == 0 && rd_q.size() == 0
             && wr_q.size() == 0 && fill_q.size() == 0 && !rd_second && !wr_second && !miss_pending;
    endfunction

    function bit write_pending(logic [33:0] addr);
      foreach (ct_q[i]) begin
        if (ct_q[i].kind == CT_DATA && ct_q[i].addr == addr) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit line_busy(logic [33:0] addr);
      if (offer_valid && offer.addr == addr) begin
        return 1;
      end
      foreach (pending_q[i]) begin
        if (pending_q[i].addr == addr) begin
          return 1;
        end
      end
      return write_pending(addr);
    endfunction

    // DRAM

    function logic [511:0] counter_block(logic [27:0] page);
      if (!dram_counter.exists(page)) begin
        logic [511:0] block = '0;
        block[63:0] = random64();
        for (int line = 0; line < 64; line++) begin
          block = set_minor(block, 6'(line), 7'($urandom_range(minor_high, minor_low)));
        end
        dram_counter[page] = block;
      end
      return dram_counter[page];
    endfunction

    function burst_t stored_line(logic [33:0] addr, logic [63:0] major, logic [6:0] minor);
      if (!dram_line.exists(addr)) begin
        dram_line[addr] = encrypt_line(keys, hash_key, chan_id, major, minor, addr, random_line(), 0);
      end
      return dram_line[addr];
    endfunction

    function burst_t random_fault();
      burst_t mask = '0;
      int device = $urandom_range(9);
      int beats = $urandom_range(3, 1);
      for (int b = 0; b < 2; b++) begin
        if (beats[b]) begin
          mask[320 * b + 32 * device +: 32] = $urandom | 32'h1;
        end
      end
      if ($urandom_range(9) == 0) begin
        int second = (device + 1 + $urandom_range(8)) % 10;
        mask[32 * second +: 32] = $urandom | 32'h100;
      end
      return mask;
    endfunction

    // Counter cache model

    function void plru_touch(logic [5:0] set, int way);
      if (way < 2) begin
        plru[set][0] = 1'b1;
        plru[set][1] = (way == 0);
      end else begin
        plru[set][0] = 1'b0;
        plru[set][2] = (way == 2);
      end
    endfunction

    function int plru_victim(logic [5:0] set);
      for (int w = 0; w < 4; w++) begin
        if (!way_valid[set][w]) begin
          return w;
        end
      end
      if (!plru[set][0]) begin
        return plru[set][1] ? 1 : 0;
      end
      return plru[set][2] ? 3 : 2;
    endfunction

    // Everything that a request does, decided at its acceptance
    function void accept(request_t request);
      int seq = seq_next++;
      logic [27:0] page = request.addr[33:6];
      logic [5:0] set = page[5:0];
      logic [21:0] tag = page[27:6];
      logic [5:0] line = request.addr[5:0];
      int way = -1;
      bit miss;
      logic [63:0] major;
      logic [6:0] minor;

      accepted++;
      last_accept_cycle = cycle;
      if (!has_sideband) begin
        pad_evt_q.delete();
        ctr_evt_q.delete();
        rd_evt_q.delete();
      end
      if (request.measured) begin
        if (measured_first < 0) begin
          measured_first = cycle;
        end
        measured_last = cycle;
      end

      if (request.op == OP_BAD) begin
        ctr_evt_q.push_back('{EVT_BAD_OP, request.addr, seq, cycle, 0});
        log_events.push_back('{EVT_BAD_OP, request.addr, seq});
        event_count[EVT_BAD_OP]++;
        id_busy[offer_id()] = 0;
        return;
      end

      // Lookup, with writeback and fetch on a miss
      for (int w = 0; w < 4; w++) begin
        if (way_valid[set][w] && way_tag[set][w] == tag) begin
          way = w;
        end
      end
      miss = (way < 0);
      if (miss) begin
        way = plru_victim(set);
        if (way_valid[set][way] && way_dirty[set][way]) begin
          logic [27:0] victim_page = {way_tag[set][way], set};
          ct_expect_t writeback;
          ctr_q.push_back('{CTR_WRITEBACK, victim_page, seq});
          writeback.kind = CT_COUNTER;
          writeback.id = 6'd0;
          writeback.burst = counter_burst(way_block[set][way]);
          writeback.addr = {victim_page, 6'd0};
          writeback.page = victim_page;
          writeback.seq = seq;
          writeback.handshake = 0;
          writeback.measured = 0;
          ct_q.push_back(writeback);
          ctr_evt_q.push_back('{EVT_WRITEBACK, {victim_page, 6'd0}, seq, cycle, 0});
          event_count[EVT_WRITEBACK]++;
          writeback_owed[seq] = 1;
          dram_counter[victim_page] = way_block[set][way];
        end
        ctr_q.push_back('{CTR_FETCH, page, seq});
        way_valid[set][way] = 1;
        way_dirty[set][way] = 0;
        way_tag[set][way] = tag;
        way_block[set][way] = counter_block(page);
        miss_pending = 1;
      end
      plru_touch(set, way);
      major = way_block[set][way][63:0];
      minor = block_minor(way_block[set][way], line);

      case (request.op)
        OP_READ: begin
          burst_t burst = stored_line(request.addr, major, minor);
          pt_expect_t expect_line;
          if (write_pending(request.addr)) begin
            error($sformatf("read of line %h accepted before its write left on ct_", request.addr));
          end
          if (fault_next_valid) begin
            burst ^= fault_next;
            fault_next_valid = 0;
          end else if (fault_pct > 0 && $urandom_range(99) < fault_pct) begin
            burst ^= random_fault();
          end
          expect_line.id = offer_id();
          expect_line.result = verify_line(keys, hash_key, chan_id, major, minor, request.addr, burst);
          expect_line.seq = seq;
          expect_line.tag = request.tag;
          expect_line.measured = request.measured;
          pt_q.push_back(expect_line);
          rd_q.push_back('{offer_id(), burst, cycle + $urandom_range(read_delay_max, read_delay_min), seq});
          pad_evt_q.push_back('{miss ? EVT_READ_MISS : EVT_READ_HIT, request.addr, seq, cycle, miss});
          event_count[miss ? EVT_READ_MISS : EVT_READ_HIT]++;
          if (expect_line.result.status == PT_CORRECTED) begin
            rd_evt_q.push_back('{EVT_CORRECTED, request.addr, seq, cycle, 0});
            log_events.push_back('{EVT_CORRECTED, request.addr, seq});
            event_count[EVT_CORRECTED]++;
          end else if (expect_line.result.status == PT_POISON) begin
            rd_evt_q.push_back('{EVT_POISON, request.addr, seq, cycle, 0});
            log_events.push_back('{EVT_POISON, request.addr, seq});
            event_count[EVT_POISON]++;
          end
        end

        OP_WRITE: begin
          ct_expect_t expect_line;
          wr_q.push_back('{request.data, request.poison,
                           cycle + $urandom_range(write_delay_max, write_delay_min), seq, 0, '0});
          expect_line.id = offer_id();
          expect_line.addr = request.addr;
          expect_line.page = page;
          expect_line.seq = seq;
          expect_line.handshake = 0;
          expect_line.measured = request.measured;
          if (minor == 7'd127) begin
            expect_line.kind = CT_REFUSED;
            expect_line.burst = '0;
            ctr_evt_q.push_back('{EVT_REFUSED, request.addr, seq, cycle, 0});
            log_events.push_back('{EVT_REFUSED, request.addr, seq});
            event_count[EVT_REFUSED]++;
          end else begin
            minor = minor + 7'd1;
            way_block[set][way] = set_minor(way_block[set][way], line, minor);
            way_dirty[set][way] = 1;
            expect_line.kind = CT_DATA;
            expect_line.burst = encrypt_line(keys, hash_key, chan_id, major, minor, request.addr,
                                             request.data, request.poison);
            pad_evt_q.push_back('{miss ? EVT_WRITE_MISS : EVT_WRITE_HIT, request.addr, seq, cycle, miss});
            event_count[miss ? EVT_WRITE_MISS : EVT_WRITE_HIT]++;
          end
          ct_q.push_back(expect_line);
        end

        OP_REKEY: begin
          logic [511:0] block = '0;
          block[63:0] = major + 64'd1;
          way_block[set][way] = block;
          way_dirty[set][way] = 1;
          ctr_evt_q.push_back('{EVT_REKEY, request.addr, seq, cycle, 0});
          event_count[EVT_REKEY]++;
          id_busy[offer_id()] = 0;
        end

        default: begin
        end
      endcase
    endfunction

    function logic [5:0] offer_id();
      return req_id;
    endfunction

    // Checks at the rising edge

    function void quiet_check(bit with_write_ready);
      if (req_ready !== 1'b0) begin
        error("req_ready high in reset");
      end
      if (with_write_ready && wr_ready !== 1'b0) begin
        error("wr_ready high in reset");
      end
      if (ctr_valid !== 1'b0 || pt_valid !== 1'b0 || ct_valid !== 1'b0) begin
        error("ctr_, pt_ or ct_ valid in reset");
      end
      if (has_sideband && (evt_valid !== 1'b0 || rk_idle !== 1'b0)) begin
        error("evt_valid or rk_idle high in reset");
      end
    endfunction

    function void sample();
      cycle++;
      phase_samples++;
      case (phase)
        PHASE_RESET: begin
          if (phase_samples > assert_edges && quiet_checks) begin
            quiet_check(1);
          end
          return;
        end
        PHASE_RELEASE: begin
          if (quiet_checks) begin
            quiet_check(1);
          end
          if (phase_samples >= release_edges) begin
            phase = PHASE_RUN;
            running_since = cycle;
          end
          return;
        end
        default: begin
        end
      endcase

      if (cycle >= running_since + write_ready_slack && wr_ready !== 1'b1) begin
        error("wr_ready low out of reset");
      end
      check_ctr();
      check_ct();
      check_pt();
      if (has_sideband) begin
        check_events();
        check_idle();
      end
      check_request();
    endfunction

    function void check_ctr();
      if (ctr_valid === 1'b1) begin
        if (ctr_q.size() == 0) begin
          error($sformatf("unexpected ctr_ request op %0d page %h", ctr_op, ctr_page));
          return;
        end
        if (ctr_op !== ctr_q[0].op || ctr_page !== ctr_q[0].page) begin
          error($sformatf("ctr_ request op %0d page %h, expected op %0d page %h", ctr_op, ctr_page,
                          ctr_q[0].op, ctr_q[0].page));
        end
        if (drv_ctr_ready) begin
          ctr_expect_t taken = ctr_q.pop_front();
          ctr_held = 0;
          if (taken.op == CTR_WRITEBACK) begin
            foreach (ct_q[i]) begin
              if (ct_q[i].kind == CT_COUNTER && !ct_q[i].handshake) begin
                ct_q[i].handshake = 1;
                break;
              end
            end
            if (writeback_pending.exists(taken.page)) begin
              writeback_pending[taken.page]++;
            end else begin
              writeback_pending[taken.page] = 1;
            end
          end else begin
            wr_item_t fill;
            fill.data = dram_counter[taken.page];
            fill.poison = 0;
            fill.ready_cycle = cycle + $urandom_range(fill_delay_max, fill_delay_min);
            fill.seq = taken.seq;
            fill.fill = 1;
            fill.page = taken.page;
            fill_q.push_back(fill);
          end
        end else begin
          ctr_held = 1;
        end
      end else if (ctr_held) begin
        error("ctr_valid withdrawn before ctr_ready");
        ctr_held = 0;
      end
    endfunction

    function void check_ct();
      ct_expect_t head;
      if (ct_second) begin
        head = ct_q[0];
        ct_second = 0;
        if (ct_valid !== 1'b1) begin
          error("ct_ beat 1 does not follow beat 0");
          void'(ct_q.pop_front());
          return;
        end
        if (ct_status !== head.kind || ct_id !== head.id || ct_data !== head.burst[639:320]) begin
          error($sformatf("ct_ beat 1 id %0d status %0d data %h, expected id %0d status %0d data %h",
                          ct_id, ct_status, ct_data, head.id, head.kind, head.burst[639:320]));
        end
        void'(ct_q.pop_front());
        if (head.kind == CT_COUNTER) begin
          writeback_pending[head.page]--;
        end else begin
          dram_line[head.addr] = head.burst;
          last_cipher[head.addr] = head.burst;
          finish_line(head.id, head.measured);
        end
        return;
      end
      if (ct_valid !== 1'b1) begin
        return;
      end
      if (ct_q.size() == 0) begin
        error($sformatf("unexpected ct_ beat id %0d status %0d", ct_id, ct_status));
        return;
      end
      head = ct_q[0];
      if (ct_status !== head.kind || ct_id !== head.id) begin
        error($sformatf("ct_ beat id %0d status %0d, expected id %0d status %0d", ct_id, ct_status,
                        head.id, head.kind));
        void'(ct_q.pop_front());
        return;
      end
      case (head.kind)
        CT_REFUSED: begin
          void'(ct_q.pop_front());
          finish_line(head.id, head.measured);
          return;
        end
        CT_COUNTER: begin
          if (!head.handshake) begin
            error("counter beat on ct_ before its ctr_ writeback was taken");
          end
        end
        default: begin
          if (!wr_done_cycle.exists(head.seq) || wr_done_cycle[head.seq] >= cycle) begin
            error($sformatf("ciphertext of request %0d leaves before its write data arrived", head.seq));
          end
        end
      endcase
      if (ct_data !== head.burst[319:0]) begin
        error($sformatf("ct_ beat 0 of %s line %h data %h, expected %h",
                        head.kind == CT_COUNTER ? "counter" : "data", head.addr, ct_data, head.burst[319:0]));
      end
      ct_second = 1;
    endfunction

    function void finish_line(logic [5:0] id, bit measured);
      id_busy[id] = 0;
      completed++;
      if (measured) begin
        measured_count++;
      end
    endfunction

    function void check_pt();
      pt_expect_t head;
      if (pt_second) begin
        head = pt_q.pop_front();
        pt_second = 0;
        if (pt_valid !== 1'b1) begin
          error("pt_ beat 1 does not follow beat 0");
          return;
        end
        if (pt_id !== head.id || pt_status !== head.result.status
            || pt_data !== head.result.data[511:256]) begin
          error($sformatf("pt_ beat 1 id %0d status %0d data %h, expected id %0d status %0d data %h",
                          pt_id, pt_status, pt_data, head.id, head.result.status,
                          head.result.data[511:256]));
        end
        read_result[head.tag] = head.result;
        finish_line(head.id, head.measured);
        return;
      end
      if (pt_valid !== 1'b1) begin
        return;
      end
      if (pt_q.size() == 0) begin
        error($sformatf("unexpected pt_ beat id %0d", pt_id));
        return;
      end
      head = pt_q[0];
      if (!rd_done_cycle.exists(head.seq) || rd_done_cycle[head.seq] >= cycle) begin
        error($sformatf("plaintext of request %0d leaves before its read data arrived", head.seq));
      end
      if (pt_id !== head.id || pt_status !== head.result.status
          || pt_data !== head.result.data[255:0]) begin
        error($sformatf("pt_ beat 0 id %0d status %0d data %h, expected id %0d status %0d data %h",
                        pt_id, pt_status, pt_data, head.id, head.result.status,
                        head.result.data[255:0]));
      end
      pt_second = 1;
    endfunction

    function void check_events();
      evt_expect_t head;
      logic [3:0] code;
      if (evt_valid !== 1'b1) begin
        return;
      end
      code = evt_code;
      case (code)
        EVT_READ_HIT, EVT_READ_MISS, EVT_WRITE_HIT, EVT_WRITE_MISS: begin
          int latency;
          if (pad_evt_q.size() == 0) begin
            error($sformatf("unexpected data-pad event %0d line %h", code, evt_addr));
            return;
          end
          head = pad_evt_q.pop_front();
          if (code !== head.code || evt_addr !== head.addr) begin
            error($sformatf("event %0d line %h, expected %0d line %h", code, evt_addr, head.code, head.addr));
          end
          if (writeback_owed.exists(head.seq)) begin
            error("data-pad event before the WRITEBACK event of its request");
          end
          // The event leaves from a register, one cycle after the fourth pad is written
          if (head.miss) begin
            if (!fill_done_cycle.exists(head.seq)) begin
              error("data-pad event of a miss before its fill");
              latency = 0;
            end else begin
              latency = cycle - 1 - fill_done_cycle[head.seq];
            end
          end else begin
            latency = cycle - 1 - head.accept_cycle;
          end
          if (latency > PAD_BOUND) begin
            error($sformatf("data pads of line %h ready after %0d cycles", head.addr, latency));
          end
          if (code == EVT_READ_HIT && latency > read_hit_latency_max) begin
            read_hit_latency_max = latency;
          end
          pad_event_seen[head.seq] = 1;
        end
        EVT_CORRECTED, EVT_POISON: begin
          if (rd_evt_q.size() == 0) begin
            error($sformatf("unexpected event %0d line %h", code, evt_addr));
            return;
          end
          head = rd_evt_q.pop_front();
          if (code !== head.code || evt_addr !== head.addr) begin
            error($sformatf("event %0d line %h, expected %0d line %h", code, evt_addr, head.code, head.addr));
          end
          if (!pad_event_seen.exists(head.seq)) begin
            error("CORRECTED or POISON event before the data-pad event of its read");
          end
        end
        EVT_REFUSED, EVT_REKEY, EVT_WRITEBACK, EVT_BAD_OP: begin
          if (ctr_evt_q.size() == 0) begin
            error($sformatf("unexpected event %0d line %h", code, evt_addr));
            return;
          end
          head = ctr_evt_q.pop_front();
          if (code !== head.code || evt_addr !== head.addr) begin
            error($sformatf("event %0d line %h, expected %0d line %h", code, evt_addr, head.code, head.addr));
          end
          if (code == EVT_WRITEBACK) begin
            writeback_owed.delete(head.seq);
          end
        end
        default: begin
          error($sformatf("event with unknown code %0d", code));
        end
      endcase
    endfunction

    // rk_idle answers a held, drained channel
    function void check_idle();
      bit hold = (rk_hold === 1'b1);
      bit drained = ports_drained();
      hold_before = hold_previous;
      if (rk_idle === 1'b1) begin
        if (!hold && !hold_previous) begin
          error("rk_idle high without rk_hold");
        end
        if (!drained) begin
          error("rk_idle high while accepted work is left");
        end
      end
      if (hold && drained) begin
        drained_samples++;
        if (drained_samples > 40 && rk_idle !== 1'b1) begin
          error("rk_idle does not rise on a drained channel");
          drained_samples = 0;
        end
      end else begin
        drained_samples = 0;
      end
      hold_previous = hold;
    endfunction

    // Writes (refused or not) and reads accepted and not yet answered
    function int writes_outstanding();
      int count = 0;
      foreach (ct_q[i]) begin
        if (ct_q[i].kind != CT_COUNTER) begin
          count++;
        end
      end
      return count;
    endfunction

    function void check_request();
      bit ready = (req_ready === 1'b1);
      if (req_ready !== 1'b0 && req_ready !== 1'b1) begin
        error("req_ready unknown");
      end
      if (ready) begin
        if (!keys_valid) begin
          error("req_ready high without valid keys");
        end
        if (cycle <= running_since + tag_cycles) begin
          error("req_ready high while the tags are invalidated");
        end
        // req_ready follows rk_hold from a register, so it may lag by one cycle
        if (has_sideband && rk_hold === 1'b1 && hold_before) begin
          error("req_ready high while rk_hold is high");
        end
        if (accept_disabled) begin
          error("req_ready high with accept enable clear");
        end
        if (miss_pending) begin
          error("req_ready high while a miss is outstanding");
        end
        if (cycle == last_accept_cycle + 1) begin
          error("req_ready high in the cycle after an acceptance");
        end
        // A buffer slot is free again once its line's last beat has left
        if (writes_outstanding() >= BUFFER_LINES) begin
          error($sformatf("req_ready high with %0d writes in the write buffer", writes_outstanding()));
        end
        if (pt_q.size() >= BUFFER_LINES) begin
          error($sformatf("req_ready high with %0d reads in the read buffer", pt_q.size()));
        end
        // The check is made on the offer of the cycle before, so a held offer must see it
        if (offer_held && drv_req_op == OP_READ && write_pending(drv_req_addr)) begin
          error($sformatf("req_ready high for a read of line %h whose write has not left", drv_req_addr));
        end
      end
      if (drv_req_valid && ready) begin
        request_t taken = offer;
        offer_valid = 0;
        accept(taken);
      end
    endfunction

    // Driving at the falling edge

    function logic [5:0] allocate_id();
      for (int i = 0; i < 64; i++) begin
        logic [5:0] candidate = id_next + 6'(i);
        if (!id_busy[candidate]) begin
          id_next = candidate + 6'd1;
          id_busy[candidate] = 1;
          return candidate;
        end
      end
      error("no free request ID");
      return 6'd0;
    endfunction

    function void drive();
      int next = cycle + 1;
      bit in_reset = (phase != PHASE_RUN);

      // Request, held unchanged until taken
      offer_held = offer_valid;
      if (!offer_valid && pending_q.size() > 0 && pending_q[0].not_before <= next && next >= pause_until) begin
        offer = pending_q.pop_front();
        offer_valid = 1;
        req_id = allocate_id();
        req_op = offer.op;
        req_addr = offer.addr;
      end else if (!offer_valid && noise) begin
        req_op = 2'($urandom);
        req_addr = {2'($urandom), $urandom};
      end
      req_valid = offer_valid;
      drv_req_valid = offer_valid;
      drv_req_op = req_op;
      drv_req_addr = req_addr;

      // Counter channel
      drv_ctr_ready = ($urandom_range(99) < ctr_ready_pct);
      ctr_ready = drv_ctr_ready;

      if (in_reset) begin
        drive_reset_noise();
        return;
      end

      // Read data, two beats per read in request order
      rd_valid = 0;
      if (rd_second) begin
        rd_valid = 1;
        rd_id = rd_current.id;
        rd_data = rd_current.burst[639:320];
        rd_done_cycle[rd_current.seq] = next;
        rd_second = 0;
      end else if (rd_q.size() > 0 && rd_q[0].ready_cycle <= next) begin
        rd_current = rd_q.pop_front();
        rd_valid = 1;
        rd_id = rd_current.id;
        rd_data = rd_current.burst[319:0];
        rd_second = 1;
      end else if (noise) begin
        rd_id = 6'($urandom);
        rd_data[31:0] = $urandom;
      end

      // Write data and fills, never interleaved
      wr_valid = 0;
      if (wr_second) begin
        wr_valid = 1;
        wr_fill = wr_current.fill;
        wr_poison = noise ? 1'($urandom) : 1'b0;
        wr_data = wr_current.data[511:256];
        if (wr_current.fill) begin
          fill_done_cycle[wr_current.seq] = next;
          miss_pending = 0;
        end else begin
          wr_done_cycle[wr_current.seq] = next;
        end
        wr_second = 0;
      end else begin
        bit fill_ready = fill_q.size() > 0 && fill_q[0].ready_cycle <= next
                         && !(writeback_pending.exists(fill_q[0].page) && writeback_pending[fill_q[0].page] > 0);
        bit write_ready = wr_q.size() > 0 && wr_q[0].ready_cycle <= next;
        if (fill_ready && (!write_ready || $urandom_range(1))) begin
          wr_current = fill_q.pop_front();
        end else if (write_ready) begin
          wr_current = wr_q.pop_front();
        end
        if (fill_ready || write_ready) begin
          wr_valid = 1;
          wr_fill = wr_current.fill;
          wr_poison = wr_current.fill ? 1'b0 : wr_current.poison;
          wr_data = wr_current.data[255:0];
          wr_second = 1;
        end else if (stray_fill_pct > 0 && ctr_q.size() == 0 && fill_q.size() == 0 && !miss_pending
                     && $urandom_range(99) < stray_fill_pct) begin
          // A fill beat with no fetch outstanding must be ignored
          wr_valid = 1;
          wr_fill = 1;
          wr_poison = 1'($urandom);
          wr_data = {8{$urandom}};
        end else if (stray_fill_miss_pct > 0 && ctr_q.size() > 0 && fill_q.size() == 0
                     && $urandom_range(99) < stray_fill_miss_pct) begin
          // A fill beat before the fetch handshake, while a miss is looked up and its
          // victim written back, comes earlier than any fill and must be ignored
          wr_valid = 1;
          wr_fill = 1;
          wr_poison = 1'($urandom);
          wr_data = {8{$urandom}};
        end else if (noise) begin
          wr_fill = 1'($urandom);
          wr_poison = 1'($urandom);
          wr_data[31:0] = $urandom;
        end
      end
    endfunction

    // Beats offered in reset must be ignored
    function void drive_reset_noise();
      rd_valid = noise ? 1'($urandom) : 1'b0;
      rd_id = 6'($urandom);
      rd_data = {10{$urandom}};
      wr_valid = noise ? 1'($urandom) : 1'b0;
      wr_fill = 1'($urandom);
      wr_poison = 1'($urandom);
      wr_data = {8{$urandom}};
    endfunction

    // Waits until every request has been answered
    task wait_idle(int limit);
      int start = cycle;
      while (!idle()) begin
        @(sampled);
        if (cycle - start > limit) begin
          error($sformatf("not idle after %0d cycles: %0d queued, ct_ %0d, pt_ %0d, ctr_ %0d, events %0d/%0d/%0d",
                          limit, pending_q.size() + (offer_valid ? 1 : 0), ct_q.size(), pt_q.size(), ctr_q.size(),
                          pad_evt_q.size(), ctr_evt_q.size(), rd_evt_q.size()));
          return;
        end
      end
    endtask

    // Every expected answer has appeared
    function void final_check();
      if (ct_q.size() != 0 || pt_q.size() != 0 || ctr_q.size() != 0) begin
        error($sformatf("%0d ct_, %0d pt_ and %0d ctr_ answers missing", ct_q.size(), pt_q.size(), ctr_q.size()));
      end
      if (has_sideband && (pad_evt_q.size() != 0 || ctr_evt_q.size() != 0 || rd_evt_q.size() != 0)) begin
        error($sformatf("%0d events missing", pad_evt_q.size() + ctr_evt_q.size() + rd_evt_q.size()));
      end
    endfunction

  endclass

  // Host side of the register ring: sends packets and checks every byte that returns
  class ring_host;

    // Port values, copied from and to the pins by the ring interface
    logic       in_valid;
    logic [7:0] in_data;
    logic       out_valid;
    logic [7:0] out_data;
    event sampled;

    int latency;
    int release_edges = 2;
    int assert_edges = 1;
    int gap_pct = 20;

    typedef struct {
      bit         valid;
      logic [7:0] data;
      logic [7:0] expected;
      logic [7:0] mask;
      int         packet;
      int         index;
      bit         read;
      logic [3:0] node;
    } ring_byte_t;

    ring_byte_t send_q[$];
    ring_byte_t line[$];
    ring_byte_t driven;
    logic [31:0] fetched_value [16];
    logic [31:0] fetched_mask [16];
    logic [31:0] returned [int];
    bit packet_done [int];
    int last_byte [int];
    bit node_present [16];
    int read_packets [16];
    bit first_after_release = 0;
    bit paused = 0;
    int packet_next = 0;
    phase_t phase = PHASE_RESET;
    int phase_samples = 0;
    int cycle = 0;

    function new(int nodes);
      latency = nodes;
      in_valid = 0;
      in_data = 0;
      driven.valid = 0;
      for (int n = 0; n < 16; n++) begin
        node_present[n] = 0;
        read_packets[n] = 0;
      end
      clear_fetched();
    endfunction

    function void clear_fetched();
      for (int n = 0; n < 16; n++) begin
        fetched_value[n] = 32'h0;
        fetched_mask[n] = 32'hffffffff;
      end
    endfunction

    function void reset_assert();
      phase = PHASE_RESET;
      phase_samples = 0;
      foreach (send_q[i]) begin
        packet_done[send_q[i].packet] = 1;
      end
      foreach (line[i]) begin
        if (line[i].valid) begin
          packet_done[line[i].packet] = 1;
        end
      end
      send_q.delete();
      line.delete();
      driven.valid = 0;
      clear_fetched();
      for (int n = 0; n < 16; n++) begin
        read_packets[n] = 0;
      end
    endfunction

    function void reset_release();
      phase = PHASE_RELEASE;
      phase_samples = 0;
    endfunction

    // A core reset may drop a fetch in flight, so the node's next answer is unknown
    function void forget(logic [3:0] node);
      fetched_mask[node] = 32'h0;
      foreach (send_q[i]) begin
        if (send_q[i].read && send_q[i].node == node) begin
          send_q[i].mask = 8'h00;
        end
      end
      foreach (line[i]) begin
        if (line[i].read && line[i].node == node) begin
          line[i].mask = 8'h00;
        end
      end
      if (driven.read && driven.node == node) begin
        driven.mask = 8'h00;
      end
    endfunction

    // Bits 6 to 4 of byte 0 are ignored by every node
    function int enqueue(bit write, logic [3:0] node, logic [7:0] addr, logic [31:0] data,
                         logic [31:0] expected, logic [31:0] mask);
      int packet = packet_next++;
      logic [7:0] header = {write, 3'($urandom), node};
      logic [7:0] bytes [6];
      bytes[0] = header;
      bytes[1] = addr;
      for (int k = 0; k < 4; k++) begin
        bytes[2 + k] = data[8 * k +: 8];
      end
      for (int k = 0; k < 6; k++) begin
        ring_byte_t entry;
        entry.valid = 1;
        entry.data = bytes[k];
        entry.expected = bytes[k];
        entry.mask = 8'hff;
        entry.packet = packet;
        entry.index = k;
        entry.read = !write;
        entry.node = node;
        if (k >= 2) begin
          entry.expected = expected[8 * (k - 2) +: 8];
          entry.mask = mask[8 * (k - 2) +: 8];
        end
        send_q.push_back(entry);
      end
      packet_done[packet] = 0;
      if (!write) begin
        read_packets[node]++;
      end
      return packet;
    endfunction

    function int post_write(logic [3:0] node, logic [7:0] addr, logic [31:0] data);
      return enqueue(1, node, addr, data, data, 32'hffffffff);
    endfunction

    // A read returns the previous read's fetch at that node and fetches the named register
    function int post_read(logic [3:0] node, logic [7:0] addr, logic [31:0] value, logic [31:0] mask);
      int packet;
      logic [31:0] filler = $urandom;
      if (!node_present[node]) begin
        return enqueue(0, node, addr, filler, filler, 32'hffffffff);
      end
      packet = enqueue(0, node, addr, filler, fetched_value[node], fetched_mask[node]);
      fetched_value[node] = value;
      fetched_mask[node] = mask;
      return packet;
    endfunction

    task wait_packet(int packet);
      while (!packet_done[packet]) begin
        @(sampled);
      end
    endtask

    task write(logic [3:0] node, logic [7:0] addr, logic [31:0] data);
      wait_packet(post_write(node, addr, data));
    endtask

    // Reads a register with two packets; the checker compares the value
    task read(logic [3:0] node, logic [7:0] addr, logic [31:0] value, logic [31:0] mask,
              output logic [31:0] result);
      int packet;
      void'(post_read(node, addr, value, mask));
      packet = post_read(node, addr, value, mask);
      wait_packet(packet);
      result = returned.exists(packet) ? returned[packet] : 32'h0;
    endtask

    // While paused, bytes in the ring are lost on purpose, so nothing is driven or checked
    function void sample();
      ring_byte_t taken;
      ring_byte_t leaving;
      cycle++;
      if (paused) begin
        return;
      end
      phase_samples++;
      taken = driven;
      if (taken.valid) begin
        last_byte[taken.packet] = taken.index;
      end
      if (phase != PHASE_RUN) begin
        if (phase_samples > assert_edges && out_valid !== 1'b0) begin
          fail($sformatf("ring cycle %0d: ring_out_valid high in reset", cycle));
        end
        if (phase == PHASE_RELEASE && phase_samples >= release_edges) begin
          phase = PHASE_RUN;
          first_after_release = 1;
          line.delete();
          for (int i = 0; i < latency; i++) begin
            line.push_back('{0, 8'h0, 8'h0, 8'h0, -1, 0, 0, 4'h0});
          end
        end
        if (taken.valid) begin
          packet_done[taken.packet] = 1;
        end
        return;
      end
      line.push_back(taken);
      leaving = line.pop_front();
      if (leaving.valid) begin
        if (out_valid !== 1'b1) begin
          fail($sformatf("ring cycle %0d: byte %0d of packet %0d missing at ring_out", cycle, leaving.index,
                         leaving.packet));
        end else if ((out_data & leaving.mask) !== (leaving.expected & leaving.mask)) begin
          fail($sformatf("ring cycle %0d: byte %0d of packet %0d is %h, expected %h under mask %h", cycle,
                         leaving.index, leaving.packet, out_data, leaving.expected, leaving.mask));
        end
        if (leaving.index >= 2) begin
          logic [31:0] value = returned.exists(leaving.packet) ? returned[leaving.packet] : 32'h0;
          value[8 * (leaving.index - 2) +: 8] = out_data;
          returned[leaving.packet] = value;
        end
        if (leaving.index == 5) begin
          packet_done[leaving.packet] = 1;
        end
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("ring cycle %0d: unexpected byte %h at ring_out", cycle, out_data));
      end
    endfunction

    // Bytes offered in reset must be ignored; the first cycle after release carries a byte if one waits
    function void drive();
      driven.valid = 0;
      if (paused) begin
        in_valid = 1'b0;
        in_data = 8'h00;
        return;
      end
      if (phase != PHASE_RUN) begin
        in_valid = (phase == PHASE_RESET) ? 1'($urandom) : 1'b0;
        in_data = 8'($urandom);
        return;
      end
      if (send_q.size() > 0 && (first_after_release || $urandom_range(99) >= gap_pct)) begin
        driven = send_q.pop_front();
      end
      first_after_release = 0;
      in_valid = driven.valid;
      in_data = driven.valid ? driven.data : 8'($urandom);
    endfunction

    function bit busy();
      return send_q.size() > 0 || driven.valid;
    endfunction

  endclass

endpackage
