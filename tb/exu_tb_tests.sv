// Test sequences of the top-level testbench
package exu_tb_tests_pkg;

  import exu_pkg::*;
  import exu_ref_pkg::*;
  import exu_tb_pkg::*;

  localparam bit [31:0] FULL_MASK = 32'hFFFF_FFFF;

  class exu_tb_tests;

    // -------------------------------------------------------------------------------------
    // Waiting

    task wait_cycles(int unsigned count);
      repeat (count) @(clock_rise);
    endtask

    task wait_fall();
      @(clock_fall);
    endtask

    task wait_ops(longint unsigned target);
      while (ops_accepted < target)
        @(clock_rise);
    endtask

    task drain();
      int unsigned quiet;
      quiet = 0;
      while (quiet < 40) begin
        @(clock_rise);
        if (queued_ops() == 0 && expected_beats() == 0 && loads_pending == 0)
          quiet++;
        else
          quiet = 0;
      end
    endtask

    // -------------------------------------------------------------------------------------
    // Register set-up and read-back

    function bit [31:0] region(int warp);
      region = 32'h1000_0000 + warp * 32'h0200_0000;
    endfunction

    function bit [31:0] threads_with_bit(int bit_index);
      for (int t = 0; t < 32; t++)
        threads_with_bit[t] = t[bit_index];
    endfunction

    // Register = base + step * thread id, built with masked adds
    function void set_thread_ramp(int warp, int target, bit [31:0] base, bit [31:0] step);
      push_op(make_op(warp, OP_MOV, target, 0, 0, 0, 1'b1, base, FULL_MASK));
      for (int b = 0; b < 5; b++)
        push_op(make_op(warp, OP_ADD, target, target, 0, 0, 1'b1, step << b, threads_with_bit(b)));
    endfunction

    // Address registers r1 and r2, then every other register loaded from memory
    function void init_warp(int warp);
      set_thread_ramp(warp, 1, region(warp), 32'h4);
      push_op(make_op(warp, OP_ADD, 2, 1, 0, 0, 1'b1, 32'h8000, FULL_MASK));
      for (int r = 0; r < 32; r++) begin
        if (r != 1 && r != 2) begin
          push_op(make_op(warp, OP_LD, r, 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
          push_op(make_op(warp, OP_ADD, 2, 2, 0, 0, 1'b1, 32'h80, FULL_MASK));
        end
      end
      push_op(make_op(warp, OP_ADD, 2, 1, 0, 0, 1'b1, 32'h80, FULL_MASK));
    endfunction

    function void init_all();
      for (int w = 0; w < 8; w++)
        init_warp(w);
    endfunction

    // Store every register of a warp to its own address
    function void dump_warp(int warp);
      push_op(make_op(warp, OP_ST, 0, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
      set_thread_ramp(warp, 0, 32'hD000_0000 + warp * 32'h0001_0000, 32'h4);
      for (int r = 1; r < 32; r++) begin
        push_op(make_op(warp, OP_ST, 0, 0, r, 0, 1'b0, 32'h0, FULL_MASK));
        if (r != 31)
          push_op(make_op(warp, OP_ADD, 0, 0, 0, 0, 1'b1, 32'h100, FULL_MASK));
      end
    endfunction

    function void compare_memory();
      int unsigned differences;
      differences = 0;
      foreach (model.memory[address]) begin
        if (!lsu_memory.exists(address) || lsu_memory[address] != model.memory[address]) begin
          differences++;
          if (differences <= 8)
            fail($sformatf("memory word %08h: stored %08h, model %08h", address,
                           lsu_memory.exists(address) ? lsu_memory[address] : 32'h0,
                           model.memory[address]));
        end
      end
      foreach (lsu_memory[address]) begin
        if (!model.memory.exists(address)) begin
          differences++;
          if (differences <= 8)
            fail($sformatf("memory word %08h stored but never by the model", address));
        end
      end
      if (differences > 8)
        fail($sformatf("%0d memory words differ", differences));
    endfunction

    // -------------------------------------------------------------------------------------
    // AXI4-Lite transfers

    task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                   output longint unsigned handshake_cycle);
      axi_request_t request;
      axi_result_t  result;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      axi_write_requests.push_back(request);
      while (axi_write_results.size() == 0)
        @(clock_rise);
      result = axi_write_results.pop_front();
      response = result.response;
      handshake_cycle = result.handshake_cycle;
    endtask

    task axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                  output longint unsigned handshake_cycle);
      axi_request_t request;
      axi_result_t  result;
      request.address = address;
      request.data = 32'h0;
      request.strobe = 4'h0;
      axi_read_requests.push_back(request);
      while (axi_read_results.size() == 0)
        @(clock_rise);
      result = axi_read_results.pop_front();
      data = result.data;
      response = result.response;
      handshake_cycle = result.handshake_cycle;
    endtask

    // Transfers with the model's expected response
    task write_check(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [1:0]        response;
      bit [1:0]        expected;
      longint unsigned handshake;
      axi_write(address, data, strobe, response, handshake);
      expected = model.axi_write(address, data, strobe, core_reset);
      if (response !== expected)
        fail($sformatf("AXI write %03h: response %0d, expected %0d", address, response, expected));
    endtask

    task read_check(bit [11:0] address, output bit [31:0] data);
      bit [1:0]        response;
      bit [1:0]        expected;
      bit [31:0]       expected_data;
      bit              exact;
      longint unsigned handshake;
      axi_read(address, data, response, handshake);
      model.axi_read(address, core_reset, expected, expected_data, exact);
      if (response !== expected)
        fail($sformatf("AXI read %03h: response %0d, expected %0d", address, response, expected));
      if ((exact || response != RESP_OKAY) && data !== expected_data)
        fail($sformatf("AXI read %03h: data %08h, expected %08h", address, data, expected_data));
    endtask

    // Several SCRATCH writes queued at once, so each is offered while the last response is awaited
    task scratch_write_burst(int count);
      axi_request_t request;
      axi_result_t  result;
      bit [1:0]     expected [$];
      for (int i = 0; i < count; i++) begin
        request.address = REG_SCRATCH;
        request.data = random32();
        request.strobe = 4'(random32());
        axi_write_requests.push_back(request);
        expected.push_back(model.axi_write(request.address, request.data, request.strobe, 1'b0));
      end
      for (int i = 0; i < count; i++) begin
        while (axi_write_results.size() == 0)
          @(clock_rise);
        result = axi_write_results.pop_front();
        if (result.response !== expected[i])
          fail($sformatf("queued SCRATCH write answered %0d, expected %0d", result.response, expected[i]));
      end
    endtask

    // Several reads queued at once, of registers that no write changes meanwhile
    task read_burst(int count);
      axi_request_t request;
      axi_result_t  result;
      bit [11:0]    addresses [$];
      bit [1:0]     response;
      bit [31:0]    data;
      bit           exact;
      for (int i = 0; i < count; i++) begin
        case (random_range(0, 3))
          0: request.address = REG_ID;
          1: request.address = REG_WARP_ENABLE;
          2: request.address = 12'h00C;
          default: request.address = 12'h7F0 | 12'(random_range(0, 15));
        endcase
        axi_read_requests.push_back(request);
        addresses.push_back(request.address);
      end
      for (int i = 0; i < count; i++) begin
        while (axi_read_results.size() == 0)
          @(clock_rise);
        result = axi_read_results.pop_front();
        model.axi_read(addresses[i], 1'b0, response, data, exact);
        if (result.response !== response || result.data !== data)
          fail($sformatf("queued read of %03h answered %0d with %08h, expected %0d with %08h", addresses[i],
                         result.response, result.data, response, data));
      end
    endtask

    // Idle and issue count, once every op has drained
    task check_idle_status();
      bit [31:0] data;
      read_check(REG_STATUS, data);
      if (data[1:0] !== 2'b11)
        fail($sformatf("STATUS %08h when idle, expected core_ready and idle", data));
      read_check(REG_ISSUE_COUNT, data);
      if (data !== model.ops_since_clear[31:0])
        fail($sformatf("ISSUE_COUNT %0d, expected %0d", data, model.ops_since_clear));
    endtask

    // -------------------------------------------------------------------------------------
    // Resets

    task release_core_reset();
      wait_fall();
      core_reset_n = 1'b1;
      core_reset = 1'b0;
      core_release_cycle = cycle;
      ld_ret_open_seen = 1'b0;
      waiting_for_ports = 1'b1;

      // Synchronizer, partition release and port delay keep the ports closed for 10 cycles at least
      wait_cycles(10);
      check_ports_closed = 1'b0;
      for (int i = 0; i < 100 && waiting_for_ports; i++)
        @(clock_rise);
      if (waiting_for_ports) begin
        fail("issue_ready still low 110 cycles after rst_n rises");
        finish_run();
        return;
      end
      wait_cycles(4);
      if (!ld_ret_open_seen)
        fail("ld_ret_ready still low after issue_ready rose");
      $display("ports open after rst_n rises: issue_ready %0d cycles, ld_ret_ready %0d cycles",
               issue_open_cycle - core_release_cycle, ld_ret_open_cycle - core_release_cycle);
    endtask

    // Both resets are held for 16 cycles of their own clock at least
    task power_on_reset();
      wait_cycles(6);
      check_ports_closed = 1'b1;
      axi_closed = 1'b1;
      wait_cycles(34);
      wait_fall();
      axi_reset_n = 1'b1;
      axi_reset = 1'b0;
      axi_closed = 1'b0;
      release_core_reset();
    endtask

    // Core reset alone, with traffic in flight
    task core_reset_in_traffic();
      bit [31:0]       data;
      bit [31:0]       scratch_before;
      bit [1:0]        response;
      bit [1:0]        write_response;
      longint unsigned handshake;
      longint unsigned first_accept;

      // A core-domain write and read are taken, and the reset comes before their responses
      axi_response_wait = 12;
      fork
        axi_write(REG_WARP_ENABLE, 32'h0, 4'hF, write_response, handshake);
        axi_read(REG_ISSUE_COUNT, data, response, handshake);
        begin
          while (!axi_write_taken || !axi_read_taken)
            @(clock_rise);
          issue_hold = 1'b1;
          lsu_hold = 1'b1;
          wait_fall();
          core_reset_n = 1'b0;
        end
      join
      axi_response_wait = 0;
      if (write_response !== RESP_OKAY || response !== RESP_OKAY)
        fail($sformatf("core-domain write and read taken before the core reset answered %0d and %0d, expected OKAY",
                       write_response, response));
      core_reset = 1'b1;
      ports_closed = 1'b1;
      $display("core reset at cycle %0d with %0d ops queued, %0d beats and %0d loads due", cycle,
               queued_ops(), expected_beats(), loads_pending);
      wait_cycles(4);
      check_ports_closed = 1'b1;

      // Everything in flight is lost, and memory holds what the load-store unit saw
      model.reset_core();
      model.memory = lsu_memory;
      for (int w = 0; w < 8; w++)
        issue_queue[w].delete();

      // Register accesses during the reset
      scratch_before = model.scratch;
      read_check(REG_STATUS, data);
      if (data !== 32'h0)
        fail($sformatf("STATUS %08h while the core is in reset, expected 0", data));
      read_check(REG_SCRATCH, data);
      read_check(REG_WARP_ENABLE, data);
      write_check(REG_WARP_ENABLE, 32'h0, 4'hF);
      read_check(REG_ISSUE_COUNT, data);
      write_check(REG_CYCLE_COUNT, 32'h0, 4'hF);
      if (model.scratch != scratch_before)
        fail("SCRATCH changed in a core reset");

      // The first op waits at the port and must go at the first edge with issue_ready high
      init_all();
      issue_offer_any = 1'b1;
      issue_hold = 1'b0;
      wait_cycles(4);
      first_accept = ops_accepted;
      first_accept_cycle = 0;
      release_core_reset();
      wait_cycles(2);
      issue_offer_any = 1'b0;
      lsu_hold = 1'b0;
      if (ops_accepted == first_accept)
        fail("no op accepted at the first edge after the core ports opened");
      else if (first_accept_cycle != issue_open_cycle)
        fail($sformatf("first op after core reset accepted at cycle %0d, ports opened at %0d",
                       first_accept_cycle, issue_open_cycle));
      read_check(REG_STATUS, data);
      if (data[0] !== 1'b1)
        fail("STATUS.core_ready low after the core ports opened");
      read_check(REG_WARP_ENABLE, data);
      read_check(REG_SCRATCH, data);

      // The cycle counter restarts with the core
      axi_read(REG_CYCLE_COUNT, data, response, handshake);
      if (response !== RESP_OKAY || data > handshake - core_release_cycle + 2
          || data + 16 < handshake - core_release_cycle)
        fail($sformatf("CYCLE_COUNT %0d read %0d cycles after rst_n rose", data, handshake - core_release_cycle));
    endtask

    // AXI reset alone, with the core executing and a read held until the slave takes it
    task axi_reset_in_traffic();
      bit [31:0]       data;
      bit [1:0]        response;
      bit [1:0]        write_response;
      longint unsigned ops_before;
      longint unsigned release_cycle;
      longint unsigned read_cycle;
      longint unsigned write_cycle;

      wait_fall();
      axi_reset_n = 1'b0;
      axi_reset = 1'b1;
      ops_before = ops_accepted;
      wait_cycles(10);
      axi_closed = 1'b1;
      model.reset_axi();
      fork
        axi_read(REG_SCRATCH, data, response, read_cycle);
        begin
          wait_cycles(40);
          wait_fall();
          axi_reset_n = 1'b1;
          axi_reset = 1'b0;
          axi_closed = 1'b0;
          release_cycle = cycle;
        end
      join
      if (ops_accepted == ops_before)
        fail("no op accepted while the AXI domain was in reset");
      if (response !== RESP_OKAY || data !== 32'h0)
        fail($sformatf("SCRATCH after AXI reset: response %0d data %08h, expected OKAY and 0", response,
                       data));
      $display("first AXI read taken %0d cycles after axi_rst_n rises", read_cycle - release_cycle);
      if (read_cycle - release_cycle > 10)
        fail($sformatf("AXI read held through the reset taken %0d cycles after it",
                       read_cycle - release_cycle));
      write_check(REG_SCRATCH, 32'h600D_F00D, 4'hF);
      read_check(REG_SCRATCH, data);
      read_check(REG_WARP_ENABLE, data);
    endtask

    // Core reset between two programs of warp 0: queued ops are dropped, and the load-store unit
    // model drops its own state while rst_n is low
    task pulse_core_reset();
      issue_hold = 1'b1;
      lsu_hold = 1'b1;
      wait_fall();
      core_reset_n = 1'b0;
      core_reset = 1'b1;
      ports_closed = 1'b1;
      wait_cycles(4);
      check_ports_closed = 1'b1;
      model.reset_core();
      model.memory = lsu_memory;
      for (int w = 0; w < 8; w++)
        issue_queue[w].delete();
      wait_cycles(20);
      issue_hold = 1'b0;
      release_core_reset();
      lsu_hold = 1'b0;
    endtask

    // A fresh address register for warp 0, a load of r5 from it, an add on r5 and a store of the sum
    task reload_after_reset(bit [31:0] base);
      set_thread_ramp(0, 1, base, 32'h4);
      push_op(make_op(0, OP_LD, 5, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
      push_op(make_op(0, OP_ADD, 6, 5, 0, 0, 1'b1, 32'h0000_0011, FULL_MASK));
      push_op(make_op(0, OP_ST, 0, 1, 6, 0, 1'b0, 32'h0, FULL_MASK));
      drain();
    endtask

    // Load returns still owed and a store cut short at a core reset. The LSU is reset with the core
    // (interface specification, Resets), so its model drops both, and the program after the reset
    // must see its own load of r5.
    task reset_with_memory_ops_outstanding();
      longint unsigned discards;
      drain();
      lsu_ready_mode = READY_ALWAYS;
      return_long_percent = 0;
      return_gap_percent = 0;

      // Long miss on r5
      discards = lsu_discards;
      return_warp_delay[0] = 400;
      push_op(make_op(0, OP_LD, 5, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
      push_op(make_op(0, OP_ADD, 6, 5, 0, 0, 1'b1, 32'h1, FULL_MASK));
      while (loads_pending < 2)
        @(clock_rise);
      wait_cycles(20);
      pulse_core_reset();
      if (lsu_discards != discards + 1)
        fail("no load return was owed at the core reset");

      // The dropped returns would have come while the new load of r5 is still owed
      return_warp_delay[0] = 600;
      reload_after_reset(32'h3000_0000);
      return_warp_delay[0] = 0;

      // Store stopped after its two address beats
      discards = lsu_discards;
      lsu_beat_budget = 2;
      push_op(make_op(0, OP_ST, 0, 1, 6, 0, 1'b0, 32'h0, FULL_MASK));
      while (lsu_beat_budget != 0)
        @(clock_rise);
      wait_cycles(20);
      pulse_core_reset();
      lsu_beat_budget = -1;
      if (lsu_discards != discards + 1)
        fail("no store was cut short by the core reset");
      reload_after_reset(32'h3100_0000);

      // Every register defined again for the final dump
      init_all();
      drain();
    endtask

    // -------------------------------------------------------------------------------------
    // Op generators

    function bit [31:0] random_mask(int style);
      case (style)
        0: random_mask = FULL_MASK;
        1: random_mask = random32();
        2: random_mask = 32'h1 << random_range(0, 31);
        3: random_mask = 32'h0;
        4: random_mask = 32'h0F0F_0F0F;
        5: random_mask = 32'hF0F0_F0F0;
        6: random_mask = 32'hFF << (8 * random_range(0, 3));
        7: random_mask = random32() & random32();
        default: random_mask = FULL_MASK;
      endcase
    endfunction

    function bit [31:0] any_mask();
      int unsigned roll;
      roll = random_range(0, 99);
      if (roll < 40)
        any_mask = random_mask(0);
      else if (roll < 62)
        any_mask = random_mask(1);
      else if (roll < 72)
        any_mask = random_mask(2);
      else if (roll < 75)
        any_mask = random_mask(3);
      else if (roll < 80)
        any_mask = random_mask(4);
      else if (roll < 85)
        any_mask = random_mask(5);
      else if (roll < 92)
        any_mask = random_mask(6);
      else
        any_mask = random_mask(7);
    endfunction

    function bit [31:0] divergent_mask();
      divergent_mask = random_mask(random_range(1, 7));
    endfunction

    // Bits outside the shuffle's fields are random, since the unit must ignore them
    function bit [31:0] shuffle_imm(int mode, int width_code, int value);
      shuffle_imm = random32() & 32'hFFFF_C0E0;
      shuffle_imm[4:0] = value[4:0];
      shuffle_imm[10:8] = width_code[2:0];
      shuffle_imm[13:12] = mode[1:0];
    endfunction

    // Any register but the address registers r1 and r2
    function int data_register();
      data_register = random_range(0, 29);
      if (data_register >= 1)
        data_register += 2;
    endfunction

    // One op of any kind, with loads and stores in the warp's own region through r1 or r2
    function bit [95:0] random_op(int warp, bit divergent);
      bit [3:0]    opcode;
      bit [31:0]   imm;
      bit [31:0]   mask;
      bit [95:0]   op;
      int unsigned roll;
      roll = random_range(0, 99);
      if (roll < 45)
        opcode = 4'(random_range(0, 10));
      else if (roll < 58)
        opcode = chance(50) ? OP_DOT4 : OP_DOT4U;
      else if (roll < 72)
        opcode = OP_SHFL;
      else if (roll < 86)
        opcode = OP_LD;
      else
        opcode = OP_ST;
      mask = divergent ? divergent_mask() : any_mask();
      if (opcode == OP_SHFL)
        imm = shuffle_imm(random_range(0, 3), random_range(0, 7), random_range(0, 31));
      else if (chance(30))
        imm = random_range(0, 40);
      else
        imm = random32();
      op = make_op(warp, opcode, data_register(), random_range(0, 31), random_range(0, 31),
                   random_range(0, 31), chance(30), imm, mask);
      if (opcode == OP_LD || opcode == OP_ST)
        op[OP_SRC_A_LSB +: 5] = chance(50) ? 5'd1 : 5'd2;
      op[31:28] = 4'(random32());
      return op;
    endfunction

    // Dot product whose three sources lie in three different banks
    function bit [95:0] conflict_free_dot(int warp, int dst);
      int residue [4];
      int swap;
      int other;
      for (int i = 0; i < 4; i++)
        residue[i] = i;
      for (int i = 3; i > 0; i--) begin
        other = random_range(0, i);
        swap = residue[i];
        residue[i] = residue[other];
        residue[other] = swap;
      end
      return make_op(warp, OP_DOT4, dst, 4 * random_range(0, 3) + residue[0],
                     4 * random_range(0, 3) + residue[1], 4 * random_range(0, 3) + residue[2], 1'b0,
                     32'h0, FULL_MASK);
    endfunction

    // Loads and stores with some lane ops between them
    function void memory_ops(int per_warp);
      bit [95:0] op;
      for (int i = 0; i < per_warp; i++) begin
        for (int w = 0; w < 8; w++) begin
          op = random_op(w, 1'b0);
          if (chance(65)) begin
            op[OP_OPCODE_LSB +: 4] = chance(50) ? OP_LD : OP_ST;
            op[OP_SRC_A_LSB +: 5] = chance(50) ? 5'd1 : 5'd2;
          end
          push_op(op);
        end
      end
    endfunction

    // -------------------------------------------------------------------------------------
    // Tests

    // Sustained independent dot products from every warp
    task test_workload();
      longint unsigned start_cycle;
      longint unsigned start_ops;
      longint unsigned window_ops;
      real             macs;
      init_all();
      drain();
      for (int i = 0; i < 300; i++)
        for (int w = 0; w < 8; w++)
          push_op(conflict_free_dot(w, 16 + i % 16));
      wait_ops(ops_accepted + 160);
      start_cycle = cycle;
      start_ops = ops_accepted;
      wait_cycles(4000);
      window_ops = ops_accepted - start_ops;
      macs = 128.0 * window_ops / (cycle - start_cycle);
      $display("workload window: %0d ops in %0d cycles", window_ops, cycle - start_cycle);
      $display("FIGURE macs_per_cycle %0.2f", macs);
      if (macs < 62.7)
        fail($sformatf("dot-product throughput %0.2f MACs per cycle, goal 64", macs));
    endtask

    // Random op mixes under random backpressure
    task test_random();
      init_all();
      lsu_ready_mode = READY_RANDOM;
      lsu_ready_percent = 75;
      return_delay_max = 40;
      return_long_percent = 5;
      return_gap_percent = 15;
      issue_gap_percent = 10;
      issue_stray_percent = 10;
      for (int i = 0; i < 200; i++)
        for (int w = 0; w < 8; w++)
          push_op(random_op(w, 1'b0));
      wait_ops(ops_accepted + 1000);
      lsu_ready_mode = READY_LONG;
      lsu_ready_percent = 90;
      for (int i = 0; i < 150; i++)
        for (int w = 0; w < 8; w++)
          push_op(random_op(w, 1'b0));
      drain();
      lsu_ready_mode = READY_RANDOM;
      issue_gap_percent = 0;
      issue_stray_percent = 0;
    endtask

    // Index register outside the data register's bank group, or the data register itself
    function int index_register(int data);
      if (chance(15))
        return data;
      do
        index_register = random_range(3, 15);
      while (index_register % 4 == data % 4);
    endfunction

    function void shuffle_example(string what, int lane, bit [31:0] imm, bit [31:0] index, int expected);
      int source;
      source = shuffle_source(lane, imm[13:0], index);
      if (source != expected)
        fail($sformatf("model: %s gives thread %0d the source %0d, expected %0d", what, lane, source, expected));
    endfunction

    // The worked examples of the interface specification's Shuffle section
    function void check_shuffle_examples();
      for (int lane = 0; lane < 32; lane++) begin
        shuffle_example("IDX code 6 with b = 31 - L", lane, shuffle_imm(SHFL_IDX, 6, 9), 31 - lane, 31 - lane);
        shuffle_example("IDX code 6 with b = 5", lane, shuffle_imm(SHFL_IDX, 6, 9), 32'hFFFF_FFE5, 5);
        shuffle_example("IDX code 3 with b = 13", lane, shuffle_imm(SHFL_IDX, 3, 0), 13, (lane & ~7) | 5);
        shuffle_example("BFLY 16 code 5", lane, shuffle_imm(SHFL_BFLY, 5, 16), 3, lane ^ 16);
        shuffle_example("BFLY 16 code 3", lane, shuffle_imm(SHFL_BFLY, 3, 16), 3, lane);
      end
      shuffle_example("IDX code 3 with b = 13", 9, shuffle_imm(SHFL_IDX, 3, 0), 13, 13);
      shuffle_example("IDX code 3 with b = 13", 21, shuffle_imm(SHFL_IDX, 3, 0), 13, 21);
      shuffle_example("DOWN 1 code 2", 3, shuffle_imm(SHFL_DOWN, 2, 1), 0, 3);
      shuffle_example("DOWN 1 code 2", 2, shuffle_imm(SHFL_DOWN, 2, 1), 0, 3);
    endfunction

    // Back-to-back shuffle interval
    task check_shuffle_interval(string name, longint unsigned start_ops, int total);
      longint unsigned start_cycle;
      real             interval;
      wait_ops(start_ops + 40);
      start_cycle = cycle;
      wait_ops(start_ops + total - 40);
      interval = 1.0 * (cycle - start_cycle) / (total - 80);
      $display("FIGURE %s_interval_cycles %0.3f", name, interval);
      if (interval > 2.05)
        fail($sformatf("back-to-back %s every %0.3f cycles, expected 2", name, interval));
    endtask

    // Address ramp in r1, data ramp in r23 and reversed indices in r24
    function void shuffle_sources(int warp);
      set_thread_ramp(warp, 1, region(warp) + 32'h0010_0000, 32'h4);
      set_thread_ramp(warp, 23, 32'h3C00_0000 | (warp << 16), 32'h0000_0101);
      set_thread_ramp(warp, 24, 32'h7E5A_00FF, 32'hFFFF_FFFF);
    endfunction

    // Core reset while shuffles of one mode stream through the shuffle unit. The first shuffle after
    // the reset, in the same mode, is stored and so checked against the model.
    task shuffle_across_reset(int mode, int offset);
      for (int w = 0; w < 8; w++)
        shuffle_sources(w);
      drain();
      for (int i = 0; i < 6; i++)
        for (int w = 0; w < 8; w++)
          push_op(make_op(w, OP_SHFL, 16 + i, 23, 24, 0, 1'b0, shuffle_imm(mode, 5, 1 + 2 * i), FULL_MASK));
      wait_ops(ops_accepted + 16);
      wait_cycles(offset);
      pulse_core_reset();

      shuffle_sources(mode);
      push_op(make_op(mode, OP_SHFL, 30, 23, 24, 0, 1'b0, shuffle_imm(mode, 5, 3), FULL_MASK));
      push_op(make_op(mode, OP_ST, 0, 1, 30, 0, 1'b0, 32'h0, FULL_MASK));
      drain();
    endtask

    // Warp 0 defines r1 with a MOV and stores it at itself. Returns the cycles from the MOV's
    // transfer to the store's first beat.
    task mov_store_latency(bit [31:0] base, output longint unsigned latency);
      first_accept_cycle = 0;
      store_start_cycle[0] = 0;
      push_op(make_op(0, OP_MOV, 1, 0, 0, 0, 1'b1, base, FULL_MASK));
      push_op(make_op(0, OP_ST, 0, 1, 1, 0, 1'b0, 32'h0, FULL_MASK));
      drain();
      if (first_accept_cycle == 0 || store_start_cycle[0] <= first_accept_cycle) begin
        fail("MOV and store of warp 0 did not both leave");
        latency = 0;
      end else begin
        latency = store_start_cycle[0] - first_accept_cycle;
      end
    endtask

    // Core resets at each phase of a stream of four-command IDX shuffles, whose a and b share a bank
    // group. Every register is undefined after a core reset, so the first op after each one is a
    // MOV, and its store must leave exactly as soon as after a reset of an idle core, since a
    // one-command pass takes one cycle whatever the op before the reset was doing.
    task first_op_after_split_reset();
      longint unsigned idle_latency;
      longint unsigned latency;
      lsu_ready_mode = READY_ALWAYS;
      drain();
      pulse_core_reset();
      mov_store_latency(32'h3400_0000, idle_latency);
      for (int offset = 0; offset < 4; offset++) begin
        for (int w = 0; w < 8; w++) begin
          set_thread_ramp(w, 23, 32'h3C00_0000 | (w << 16), 32'h0000_0101);
          set_thread_ramp(w, 27, 32'h0000_001F, 32'hFFFF_FFFF);
        end
        drain();
        for (int i = 0; i < 4; i++)
          for (int w = 0; w < 8; w++)
            push_op(make_op(w, OP_SHFL, 16 + i, 23, 27, 0, 1'b0, shuffle_imm(SHFL_IDX, 5, 0), FULL_MASK));
        wait_ops(ops_accepted + 16);
        wait_cycles(offset);
        pulse_core_reset();
        mov_store_latency(32'h3400_0000 + (offset + 1) * 32'h100, latency);
        $display("core reset %0d cycles into IDX shuffles: store %0d cycles after the first MOV, %0d after an idle reset",
                 offset, latency, idle_latency);
        if (latency != idle_latency)
          fail($sformatf("first op after a core reset in IDX shuffles: store %0d cycles after the MOV, %0d after an idle reset",
                         latency, idle_latency));
      end
    endtask

    // Every shuffle mode and width, back to back, IDX with per-thread indices, then reductions and
    // scans across passes
    task test_shuffle();
      int              count;
      int              data;
      int              values [10];
      int              index_registers [7];
      longint unsigned start_ops;
      bit [31:0]       mask;
      check_shuffle_examples();
      values = '{0, 1, 2, 3, 4, 7, 8, 15, 16, 31};
      init_all();
      drain();

      // All modes and widths
      count = 0;
      start_ops = ops_accepted;
      for (int mode = 0; mode < 4; mode++)
        for (int width_code = 0; width_code < 8; width_code++)
          for (int v = 0; v < 10; v++) begin
            data = 3 + count % 13;
            push_op(make_op(count % 8, OP_SHFL, 16 + (count / 8) % 16, data, index_register(data), 0,
                            chance(50), shuffle_imm(mode, width_code, values[v]),
                            chance(75) ? FULL_MASK : divergent_mask()));
            count++;
          end
      check_shuffle_interval("shuffle", start_ops, count);
      drain();

      // IDX alone, with the random contents of r3 to r15 as indices
      count = 0;
      start_ops = ops_accepted;
      for (int i = 0; i < 24; i++)
        for (int w = 0; w < 8; w++) begin
          data = random_range(3, 15);
          push_op(make_op(w, OP_SHFL, 16 + i % 16, data, index_register(data), 0, 1'b0,
                          shuffle_imm(SHFL_IDX, random_range(0, 7), random_range(0, 31)),
                          chance(75) ? FULL_MASK : divergent_mask()));
          count++;
        end
      check_shuffle_interval("shuffle_idx", start_ops, count);
      drain();

      // Data in r23 names its thread in its low byte. Indices: r24 reverses, r25 holds 5 and r26
      // 13 (bits 7:5 set in all three), r27 and r28 are random permutations, and r10 and r19 hold
      // the random words loaded at start. r27 and r19 share a's bank group.
      index_registers = '{24, 25, 26, 28, 10, 27, 19};
      for (int w = 0; w < 8; w++) begin
        set_thread_ramp(w, 23, 32'h5A00_0000 | (w << 16), 32'h0000_0101);
        set_thread_ramp(w, 24, 32'hABCD_E0FF, 32'hFFFF_FFFF);
        push_op(make_op(w, OP_MOV, 25, 0, 0, 0, 1'b1, 32'h5A5A_5AE5, FULL_MASK));
        push_op(make_op(w, OP_MOV, 26, 0, 0, 0, 1'b1, 32'h0000_00ED, FULL_MASK));
        set_thread_ramp(w, 27, random32(), random32() | 32'h1);
        set_thread_ramp(w, 28, random32(), random32() | 32'h1);
      end

      // Every index register at every width, each result stored
      for (int width_code = 0; width_code < 8; width_code++)
        for (int i = 0; i < 7; i++)
          for (int w = 0; w < 8; w++) begin
            mask = ((width_code + i + w) % 3 == 0) ? FULL_MASK : divergent_mask();
            push_op(make_op(w, OP_SHFL, 30, 23, index_registers[i], 0, 1'b0,
                            shuffle_imm(SHFL_IDX, width_code, random_range(0, 31)), mask));
            push_op(make_op(w, OP_ST, 0, 1, 30, 0, 1'b0, 32'h0, FULL_MASK));
          end
      drain();

      // Index register still owed by a load, or written by the op just before
      return_delay_min = 60;
      return_delay_max = 160;
      for (int w = 0; w < 8; w++) begin
        push_op(make_op(w, OP_LD, 28, 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_SHFL, 30, 23, 28, 0, 1'b0, shuffle_imm(SHFL_IDX, 6, 0), FULL_MASK));
        push_op(make_op(w, OP_ST, 0, 1, 30, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_ADD, 26, 26, 0, 0, 1'b1, 32'h7, random_mask(4)));
        push_op(make_op(w, OP_SHFL, 31, 23, 26, 0, 1'b0, shuffle_imm(SHFL_IDX, 7, 3), FULL_MASK));
        push_op(make_op(w, OP_ST, 0, 1, 31, 0, 1'b0, 32'h0, FULL_MASK));
      end
      drain();
      return_delay_min = 2;
      return_delay_max = 12;

      // IDX with a and b in one bank group between other shuffles, and with b as its destination
      for (int i = 0; i < 3; i++)
        for (int w = 0; w < 8; w++) begin
          push_op(make_op(w, OP_SHFL, 29, 23, 19 - 8 * i, 0, 1'b0,
                          shuffle_imm(SHFL_IDX, random_range(0, 7), random_range(0, 31)), any_mask()));
          push_op(make_op(w, OP_SHFL, 30, 4, 0, 0, 1'b0, shuffle_imm(random_range(1, 3), 5, 1 + i),
                          FULL_MASK));
          push_op(make_op(w, OP_SHFL, 31, 7, 11, 0, 1'b0, shuffle_imm(SHFL_IDX, 5, 0), divergent_mask()));
        end
      for (int w = 0; w < 8; w++) begin
        push_op(make_op(w, OP_ST, 0, 1, 29, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_SHFL, 27, 23, 27, 0, 1'b0, shuffle_imm(SHFL_IDX, 5, 0), FULL_MASK));
        push_op(make_op(w, OP_ST, 0, 1, 27, 0, 1'b0, 32'h0, FULL_MASK));
      end
      drain();

      for (int w = 0; w < 8; w++) begin

        // Butterfly reduction: every thread ends with the warp's sum
        for (int v = 16; v >= 1; v = v / 2) begin
          push_op(make_op(w, OP_SHFL, 20, 3, 0, 0, 1'b0, shuffle_imm(SHFL_BFLY, 5, v), FULL_MASK));
          push_op(make_op(w, OP_ADD, 3, 3, 20, 0, 1'b0, 32'h0, FULL_MASK));
        end

        // Inclusive scan with UP, adding only where a source exists
        for (int v = 1; v < 32; v = v * 2) begin
          push_op(make_op(w, OP_SHFL, 21, 4, 0, 0, 1'b0, shuffle_imm(SHFL_UP, 5, v), FULL_MASK));
          push_op(make_op(w, OP_ADD, 4, 4, 21, 0, 1'b0, 32'h0, FULL_MASK << v));
        end

        // Segmented maximum with DOWN over 8 threads, then a broadcast by IDX within 4
        for (int v = 4; v >= 1; v = v / 2) begin
          push_op(make_op(w, OP_SHFL, 22, 5, 0, 0, 1'b0, shuffle_imm(SHFL_DOWN, 3, v), FULL_MASK));
          push_op(make_op(w, OP_MAX, 5, 5, 22, 0, 1'b0, 32'h0, FULL_MASK));
        end
        push_op(make_op(w, OP_MOV, 7, 0, 0, 0, 1'b1, 32'h0000_0FE0 | w, FULL_MASK));
        push_op(make_op(w, OP_SHFL, 6, 5, 7, 0, 1'b0, shuffle_imm(SHFL_IDX, 2, 0), FULL_MASK));
      end
      drain();
      $display("IDX shuffles executed: %0d, pass 0 index reads ahead of a at the slice ports: %0d",
               model.index_shuffles, shuffle_index_reads_ahead);
      if (shuffle_checker_bound && shuffle_rows_checked == 0)
        fail("shuffle latency checker saw no shuffle");
      if (shuffle_checker_bound && shuffle_index_reads_ahead == 0)
        fail("shuffle latency checker saw no IDX shuffle read its b ahead of a");
      if (partition_checkers_bound && result_rows_checked == 0)
        fail("partition port checkers saw no shuffle row");
    endtask

    // Conflict degree k must cost 2k cycles an op
    task measure_interval(string name, real expected_interval, bit [3:0] opcode, int src_a, int src_b,
                          int src_c, bit [31:0] mask, bit [31:0] imm = 32'h0);
      longint unsigned start_ops;
      longint unsigned start_cycle;
      int              per_warp;
      real             interval;
      per_warp = 30;
      start_ops = ops_accepted;
      for (int i = 0; i < per_warp; i++)
        for (int w = 0; w < 8; w++)
          push_op(make_op(w, opcode, 16 + i % 16, src_a, src_b, src_c, 1'b0, imm, mask));
      wait_ops(start_ops + 40);
      start_cycle = cycle;
      wait_ops(start_ops + per_warp * 8 - 40);
      interval = 1.0 * (cycle - start_cycle) / (per_warp * 8 - 80);
      $display("FIGURE conflict_interval_%s %0.3f", name, interval);
      if (interval > expected_interval * 1.03 || interval < expected_interval * 0.97)
        fail($sformatf("%s: an op every %0.3f cycles, expected %0.1f", name, interval, expected_interval));
      drain();
    endtask

    // Sources whose residues mod 4 set the conflict degree
    task test_conflicts();
      init_all();
      drain();
      measure_interval("dot_k1", 2, OP_DOT4, 0, 5, 10, FULL_MASK);
      measure_interval("dot_k2", 4, OP_DOT4, 0, 4, 10, FULL_MASK);
      measure_interval("dot_k3", 6, OP_DOT4, 3, 7, 11, FULL_MASK);
      measure_interval("dot_k2_same_ab", 4, OP_DOT4, 8, 8, 12, FULL_MASK);
      measure_interval("add_k2", 4, OP_ADD, 6, 14, 0, FULL_MASK);
      measure_interval("add_same_source", 2, OP_ADD, 9, 9, 0, FULL_MASK);
      measure_interval("dotu_k2_ac", 4, OP_DOT4U, 5, 6, 13, FULL_MASK);

      // IDX reads b as well, in extra commands only when a and b share a bank group; the other
      // modes leave b unread
      measure_interval("shfl_idx_k1", 2, OP_SHFL, 5, 10, 0, FULL_MASK, shuffle_imm(SHFL_IDX, 5, 0));
      measure_interval("shfl_idx_same_ab", 2, OP_SHFL, 7, 7, 0, FULL_MASK, shuffle_imm(SHFL_IDX, 4, 0));
      measure_interval("shfl_idx_conflict", 4, OP_SHFL, 5, 9, 0, FULL_MASK, shuffle_imm(SHFL_IDX, 5, 0));
      measure_interval("shfl_down_b_unread", 2, OP_SHFL, 5, 9, 0, FULL_MASK, shuffle_imm(SHFL_DOWN, 5, 3));

      // Divergent warps whose threads fit four lanes a slice: only two sources an odd distance apart
      // may go in one compacted pass
      measure_interval("fit_odd_pair", compaction ? 1 : 2, OP_ADD, 5, 8, 0, 32'h0F0F_0F0F);
      measure_interval("fit_odd_pair_high", compaction ? 1 : 2, OP_XOR, 3, 14, 0, 32'hF0F0_F0F0);
      measure_interval("fit_even_pair", 2, OP_SUB, 4, 6, 0, 32'h0F0F_0F0F);
      measure_interval("fit_three_sources", 2, OP_DOT4, 5, 8, 11, 32'hF0F0_F0F0);
    endtask

    // Divergent and single-thread masks on every kind of op
    task test_masks();
      init_all();
      for (int t = 0; t < 32; t++)
        push_op(make_op(t % 8, OP_MOV, 3 + t % 29, 0, 0, 0, 1'b1, 32'hA000_0000 + t, 32'h1 << t));
      for (int i = 0; i < 90; i++)
        for (int w = 0; w < 8; w++)
          push_op(random_op(w, 1'b1));
      drain();
    endtask

    // Independent loads or stores from every warp, lsu_op_ready high and prompt returns; the
    // operand port's 2 beats a load and 4 a store bound the interval
    task measure_memory_interval(string name, bit [3:0] opcode, int beats, real limit);
      longint unsigned start_ops;
      longint unsigned start_cycle;
      longint unsigned start_beats;
      longint unsigned full_cycles;
      int              per_warp;
      int              warm_up;
      int              total;
      real             interval;
      real             beat_rate;
      per_warp = 60;
      warm_up = 80;
      total = per_warp * 8;

      // Destinations and data registers r3 to r31, addresses through r1 and r2
      start_ops = ops_accepted;
      for (int i = 0; i < per_warp; i++)
        for (int w = 0; w < 8; w++)
          if (opcode == OP_LD)
            push_op(make_op(w, OP_LD, 3 + i % 29, 1 + i % 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
          else
            push_op(make_op(w, OP_ST, 0, 1 + i % 2, 3 + i % 29, 0, 1'b0, 32'h0, FULL_MASK));
      wait_ops(start_ops + warm_up);
      start_cycle = cycle;
      start_beats = beats_checked;
      full_cycles = 0;
      while (ops_accepted < start_ops + total - warm_up) begin
        @(clock_rise);
        if (issue_ready_seen == 8'h00)
          full_cycles++;
      end
      interval = 1.0 * (cycle - start_cycle) / (total - 2 * warm_up);
      beat_rate = 1.0 * (beats_checked - start_beats) / (cycle - start_cycle);
      $display("%s window: %0d ops in %0d cycles, %0.3f operand beats per cycle", name, total - 2 * warm_up,
               cycle - start_cycle, beat_rate);
      $display("%s window: every instruction buffer full in %0d cycles", name, full_cycles);
      $display("FIGURE %s_interval_cycles %0.3f", name, interval);
      if (interval > limit)
        fail($sformatf("%s_interval_cycles %0.3f, limit %0.1f, for independent %ss with lsu_op_ready high",
                       name, interval, limit, name));

      // Faster than the port allows means the window missed ops
      if (interval < beats * 0.97)
        fail($sformatf("%s_interval_cycles %0.3f is below the operand port's %0d beats an op", name,
                       interval, beats));
      drain();
    endtask

    // Halves of a load of r5 in warp 0 returned out of order, the late one 300 cycles after the
    // other, with a dependent add and a store of the sum right behind the load
    task load_halves_out_of_order(bit [31:0] mask, bit late_pass);
      longint unsigned start;
      longint unsigned early;
      longint unsigned late;
      push_op(make_op(0, OP_MOV, 5, 0, 0, 0, 1'b1, 32'hDEAD_0005, FULL_MASK));
      drain();
      start = cycle;
      return_pass_delay[late_pass] = 300;
      return_pass_delay[!late_pass] = 2;
      push_op(make_op(0, OP_LD, 5, 1, 0, 0, 1'b0, 32'h0, mask));
      push_op(make_op(0, OP_ADD, 6, 5, 0, 0, 1'b1, 32'h0000_0100, FULL_MASK));
      push_op(make_op(0, OP_ST, 0, 2, 6, 0, 1'b0, 32'h0, FULL_MASK));
      drain();
      return_pass_delay = '{0, 0};
      early = return_taken_cycle[0][5][!late_pass];
      late = return_taken_cycle[0][5][late_pass];
      $display("load of r5 with mask %08h: pass %0d returned %0d cycles after pass %0d", mask, late_pass,
               late - early, !late_pass);
      if (early <= start || late < early + 250)
        fail($sformatf("load of r5 with mask %08h: halves returned at cycles %0d and %0d, pass %0d meant to be late",
                       mask, return_taken_cycle[0][5][0], return_taken_cycle[0][5][1], late_pass));
    endtask

    // Loads and stores under random and long backpressure, and ready low at each store beat
    task test_memory();
      longint unsigned stalls_before;
      init_all();
      lsu_ready_mode = READY_RANDOM;
      lsu_ready_percent = 50;
      return_delay_max = 60;
      return_long_percent = 10;
      return_gap_percent = 20;
      memory_ops(40);
      drain();

      lsu_ready_mode = READY_LONG;
      lsu_ready_percent = 70;
      return_long_percent = 30;
      memory_ops(30);
      drain();

      // Quick returns while half the warps keep every bank write port busy
      lsu_ready_mode = READY_ALWAYS;
      return_long_percent = 0;
      return_gap_percent = 0;
      return_delay_min = 1;
      return_delay_max = 3;
      for (int i = 0; i < 40; i++)
        for (int w = 0; w < 8; w++)
          if (w % 2 == 0)
            push_op(conflict_free_dot(w, 16 + i % 16));
          else
            push_op(make_op(w, OP_LD, 3 + i % 13, 1 + i % 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
      drain();
      $display("load-return beats held back by ld_ret_ready: %0d cycles", return_stalls);
      return_delay_min = 2;
      return_delay_max = 60;

      // Load returns crowd bank 2 while lane writes take its write port every other cycle
      return_delay_min = 2;
      return_delay_max = 2;
      return_hold_until = cycle + 400;
      return_preferred_bank = 2;
      for (int i = 0; i < 80; i++)
        for (int w = 0; w < 4; w++)
          push_op(make_op(w, OP_DOT4, 16 + (4 - w) % 4 + 4 * (i % 4), 0, 5, 10, 1'b0, 32'h0, FULL_MASK));
      for (int i = 0; i < 12; i++)
        for (int w = 4; w < 8; w++)
          push_op(make_op(w, OP_LD, 3 + i, 1 + i % 2, 0, 0, 1'b0, 32'h0, any_mask()));
      stalls_before = return_stalls;
      drain();
      $display("load-return beats held back by ld_ret_ready with bank 2 crowded: %0d cycles",
               return_stalls - stalls_before);
      if (return_stalls == stalls_before)
        fail("ld_ret_ready never fell while returns crowded one bank");
      return_preferred_bank = -1;
      return_hold_until = 0;
      return_delay_min = 2;
      return_delay_max = 60;

      lsu_ready_mode = READY_STORE_BEAT;
      return_long_percent = 0;
      return_gap_percent = 0;
      for (int i = 0; i < 12; i++)
        for (int w = 0; w < 8; w++) begin
          push_op(make_op(w, OP_ST, 0, 1 + i % 2, data_register(), 0, 1'b0, 32'h0, any_mask()));
          if (chance(50))
            push_op(make_op(w, OP_LD, data_register(), 1 + (i + 1) % 2, 0, 0, 1'b0, 32'h0, any_mask()));
        end
      drain();
      $display("ready held low at store beats 0 to 3: %0d %0d %0d %0d", store_holds[0], store_holds[1],
               store_holds[2], store_holds[3]);
      for (int position = 0; position < 4; position++)
        if (store_holds[position] == 0)
          fail($sformatf("ready was never held low at store beat %0d", position));

      // Memory ops near the operand port's rate
      lsu_ready_mode = READY_ALWAYS;
      return_delay_min = 1;
      return_delay_max = 3;
      // A memory op holds room in the 8-beat operand queue from its pick until its beats are
      // popped, about 9 cycles for a load and 11 for a store, so stores issue every 5.5 cycles
      // although the port alone would take one every 4.
      measure_memory_interval("load", OP_LD, 2, 2.5);
      measure_memory_interval("store", OP_ST, 4, 6.0);
      return_delay_min = 2;
      return_delay_max = 60;
      lsu_ready_mode = READY_RANDOM;
      lsu_ready_percent = 80;

      // Pass 1 first with every thread active, then with threads 4 to 7 of each slice inactive, whose
      // empty pass 1 beat comes first and then last
      load_halves_out_of_order(FULL_MASK, 1'b0);
      load_halves_out_of_order(32'h0F0F_0F0F, 1'b0);
      load_halves_out_of_order(32'h0F0F_0F0F, 1'b1);
      load_halves_out_of_order(FULL_MASK, 1'b1);
    endtask

    // Write after write and load after load to one register, under long load returns
    task test_hazards();
      init_all();
      drain();
      return_delay_min = 150;
      return_delay_max = 300;
      for (int w = 0; w < 8; w++) begin
        push_op(make_op(w, OP_LD, 5, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_ADD, 5, 6, 7, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_ST, 0, 2, 5, 0, 1'b0, 32'h0, FULL_MASK));

        push_op(make_op(w, OP_LD, 8, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_LD, 8, 2, 0, 0, 1'b0, 32'h0, 32'h00FF_FF00));
        push_op(make_op(w, OP_ST, 0, 1, 8, 0, 1'b0, 32'h0, FULL_MASK));

        push_op(make_op(w, OP_LD, 9, 1, 0, 0, 1'b0, 32'h0, random_mask(1)));
        push_op(make_op(w, OP_MOV, 9, 0, 0, 0, 1'b1, 32'h1234_0000 + w, random_mask(4)));
        push_op(make_op(w, OP_SHFL, 9, 9, 0, 0, 1'b0, shuffle_imm(SHFL_DOWN, 5, 3), random_mask(1)));

        push_op(make_op(w, OP_ST, 0, 2, 10, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_ADD, 10, 11, 12, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_LD, 11, 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_DOT4, 13, 11, 10, 13, 1'b0, 32'h0, FULL_MASK));

        push_op(make_op(w, OP_LD, 14, 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_LD, 14, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_SUB, 15, 14, 14, 0, 1'b0, 32'h0, FULL_MASK));
        push_op(make_op(w, OP_ADD, 14, 14, 0, 0, 1'b1, 32'h1, random_mask(7)));
      end
      drain();

      // Short returns mixed with long ones, so returns of different registers overtake each other
      return_delay_min = 2;
      return_delay_max = 20;
      return_long_percent = 40;
      for (int i = 0; i < 30; i++)
        for (int w = 0; w < 8; w++) begin
          push_op(make_op(w, OP_LD, 16 + i % 4, 1 + i % 2, 0, 0, 1'b0, 32'h0, any_mask()));
          push_op(make_op(w, OP_ADD, 16 + (i + 1) % 4, 16 + (i + 2) % 4, 3, 0, 1'b0, 32'h0, any_mask()));
        end
      drain();
      return_long_percent = 0;
    endtask

    task test_axi();
      bit [31:0]       data;
      bit [31:0]       first;
      bit [1:0]        write_response;
      bit [1:0]        read_response;
      bit [31:0]       old_scratch;
      bit [31:0]       new_scratch;
      longint unsigned read_cycle;
      longint unsigned write_cycle;
      longint unsigned first_cycle;
      longint unsigned accepted_warp3;
      longint unsigned accepted_total;
      longint unsigned elapsed;
      int unsigned     order [3];
      bit [11:0]       holes [6];
      holes = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};

      // Identifier, status and the read-only registers
      read_check(REG_ID, data);
      read_check(REG_STATUS, data);
      if (data[1:0] !== 2'b11)
        fail($sformatf("STATUS %08h after reset, expected core_ready and idle", data));
      write_check(REG_ID, 32'h1234_5678, 4'hF);
      write_check(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
      read_check(REG_ID, data);

      // SCRATCH with every strobe pattern
      read_check(REG_SCRATCH, data);
      write_check(REG_SCRATCH, 32'hDEAD_BEEF, 4'hF);
      read_check(REG_SCRATCH, data);
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_check(REG_SCRATCH, random32(), strobe[3:0]);
        read_check(REG_SCRATCH, data);
      end

      // WARP_ENABLE takes byte 0 only
      read_check(REG_WARP_ENABLE, data);
      write_check(REG_WARP_ENABLE, 32'hFFFF_FF5A, 4'hF);
      read_check(REG_WARP_ENABLE, data);
      write_check(REG_WARP_ENABLE, 32'hFFFF_FFFF, 4'hE);
      read_check(REG_WARP_ENABLE, data);
      write_check(REG_WARP_ENABLE, 32'h0000_00FF, 4'h1);
      read_check(REG_WARP_ENABLE, data);

      // Unmapped offsets, and byte addresses within a register
      foreach (holes[i]) begin
        read_check(holes[i], data);
        write_check(holes[i], 32'hFFFF_FFFF, 4'hF);
      end
      read_check(REG_SCRATCH, data);
      write_check(12'h00B, 32'h0BAD_CAFE, 4'hF);
      read_check(12'h009, data);
      read_check(12'h003, data);
      read_check(12'h00E, data);

      // Cycle counter runs with clk, and a write clears it
      axi_read(REG_CYCLE_COUNT, first, read_response, first_cycle);
      wait_cycles(random_range(20, 60));
      axi_read(REG_CYCLE_COUNT, data, read_response, read_cycle);
      elapsed = read_cycle - first_cycle;
      if (read_response !== RESP_OKAY || data - first != elapsed)
        fail($sformatf("CYCLE_COUNT advanced %0d in %0d cycles", data - first, elapsed));

      // A clear holds the count at 0 for both clk edges after the write's axi_clk edge
      for (int i = 0; i < 6; i++) begin
        axi_write(REG_CYCLE_COUNT, random32(), 4'(random32()), write_response, write_cycle);
        axi_read(REG_CYCLE_COUNT, data, read_response, read_cycle);
        elapsed = read_cycle - write_cycle;
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY
            || data != (elapsed > 3 ? elapsed - 3 : 0))
          fail($sformatf("CYCLE_COUNT %0d read %0d cycles after its clear", data, elapsed));
      end

      // Issue counter, and WARP_ENABLE masking issue
      init_all();
      drain();
      check_idle_status();
      write_check(REG_ISSUE_COUNT, 32'h0, 4'hF);
      read_check(REG_ISSUE_COUNT, data);
      if (data !== 32'h0)
        fail($sformatf("ISSUE_COUNT %0d after its clear", data));
      write_check(REG_WARP_ENABLE, 32'h0000_00F7, 4'h1);
      warps_disabled = 8'h08;
      accepted_warp3 = ops_accepted_warp[3];
      for (int i = 0; i < 6; i++)
        for (int w = 0; w < 8; w++)
          push_op(make_op(w, OP_ST, 0, 1, data_register(), 0, 1'b0, 32'h0, FULL_MASK));
      for (int i = 0; i < 3000 && queued_ops() != issue_queue[3].size(); i++)
        @(clock_rise);
      wait_cycles(50);
      if (issue_queue[3].size() == 0 || issue_ready_seen[3] !== 1'b0)
        fail("a disabled warp kept accepting ops");
      if (ops_accepted_warp[3] - accepted_warp3 > 2)
        fail($sformatf("disabled warp accepted %0d ops", ops_accepted_warp[3] - accepted_warp3));
      for (int w = 0; w < 8; w++)
        if (w != 3 && issue_queue[w].size() != 0)
          fail($sformatf("warp %0d stalled while warp 3 is disabled", w));
      read_check(REG_STATUS, data);
      if (data[1] !== 1'b0)
        fail("STATUS.idle set with ops buffered for a disabled warp");
      warps_disabled = 8'h00;
      write_check(REG_WARP_ENABLE, 32'h0000_00FF, 4'h1);
      drain();
      check_idle_status();

      // Beats waiting in the operand queue keep the core from idle
      lsu_hold = 1'b1;
      accepted_total = ops_accepted;
      push_op(make_op(0, OP_ST, 0, 1, 3, 0, 1'b0, 32'h0, FULL_MASK));
      wait_ops(accepted_total + 1);
      wait_cycles(40);
      read_check(REG_STATUS, data);
      if (data[1:0] !== 2'b01)
        fail($sformatf("STATUS %08h with store beats held in the operand queue, expected core_ready without idle",
                       data));
      lsu_hold = 1'b0;
      drain();
      check_idle_status();

      // Back-to-back transfers: each address is offered while the previous response is awaited
      axi_overlap = 1'b1;
      for (int round = 0; round < 6; round++) begin
        axi_delay_max = round % 3;
        fork
          scratch_write_burst(4);
          read_burst(6);
        join
        read_check(REG_SCRATCH, data);
      end
      axi_overlap = 1'b0;
      axi_delay_max = 2;

      // WARP_ENABLE changed under random traffic holds warps back but changes no result
      for (int i = 0; i < 60; i++)
        for (int w = 0; w < 8; w++)
          push_op(random_op(w, 1'b0));
      for (int i = 0; i < 16; i++) begin
        write_check(REG_WARP_ENABLE, random32(), 4'hF);
        wait_cycles(random_range(10, 80));
      end
      write_check(REG_WARP_ENABLE, 32'hFF, 4'h1);
      drain();

      // Read and write of one register together: the earlier handshake goes first, the read on a tie
      order = '{0, 0, 0};
      for (int i = 0; i < 48; i++) begin
        old_scratch = model.scratch;
        new_scratch = random32();
        axi_delay_max = (i / 4) % 3;
        fork
          axi_write(REG_SCRATCH, new_scratch, 4'hF, write_response, write_cycle);
          begin
            wait_cycles(2 * (i % 4));
            axi_read(REG_SCRATCH, data, read_response, read_cycle);
          end
        join
        void'(model.axi_write(REG_SCRATCH, new_scratch, 4'hF, 1'b0));
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
          fail("SCRATCH access together with another not OKAY");
        order[(read_cycle < write_cycle) ? 0 : (read_cycle == write_cycle) ? 1 : 2]++;
        if (data !== (read_cycle <= write_cycle ? old_scratch : new_scratch))
          fail($sformatf("SCRATCH read %08h, handshakes at read %0d write %0d, old %08h new %08h", data,
                         read_cycle, write_cycle, old_scratch, new_scratch));
      end
      axi_delay_max = 2;
      $display("SCRATCH read before, with and after the write: %0d %0d %0d", order[0], order[1], order[2]);
      if (order[1] == 0)
        fail("no read met a write of SCRATCH at the same edge");
    endtask

    // Each reset alone in mid-traffic, then the AXI4-Lite outputs through short AXI resets, since the
    // sign-off bench has no run to spare for them
    task test_resets();
      init_all();
      lsu_ready_mode = READY_RANDOM;
      lsu_ready_percent = 80;
      return_long_percent = 20;
      write_check(REG_SCRATCH, 32'hA5A5_5A5A, 4'hF);
      for (int i = 0; i < 60; i++)
        for (int w = 0; w < 8; w++)
          push_op(random_op(w, 1'b0));
      wait_ops(ops_accepted + 500);
      core_reset_in_traffic();

      // Warp 4 stays disabled through the AXI reset, which must not touch WARP_ENABLE
      drain();
      write_check(REG_WARP_ENABLE, 32'hEF, 4'h1);
      for (int i = 0; i < 60; i++)
        for (int w = 0; w < 8; w++)
          if (w != 4)
            push_op(random_op(w, 1'b0));
      wait_ops(ops_accepted + 100);
      axi_reset_in_traffic();
      drain();
      write_check(REG_WARP_ENABLE, 32'hFF, 4'h1);
      for (int i = 0; i < 20; i++)
        for (int w = 0; w < 8; w++)
          push_op(random_op(w, 1'b0));
      drain();
      reset_with_memory_ops_outstanding();

      // Core resets in the middle of shuffles, one for each mode at its own phase. They run here
      // rather than in the shuffle run, whose activity gives the shuffle unit's power.
      for (int mode = 0; mode < 4; mode++)
        shuffle_across_reset(mode, mode);
      first_op_after_split_reset();
      init_all();
      drain();
      axi_reset_outputs();
    endtask

    // One warp waits on a long load while the other seven keep issuing, then one warp's store among
    // the other warps' loads, since the sign-off bench has no run to spare for it
    task test_stall_one_warp();
      bit [31:0]       data;
      longint unsigned accepted_before;
      longint unsigned start_ops;
      longint unsigned start_cycle;
      real             rate;
      init_all();
      drain();
      return_warp_delay[5] = 1200;
      accepted_before = ops_accepted_warp[5];
      push_op(make_op(5, OP_LD, 5, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
      push_op(make_op(5, OP_ADD, 6, 5, 5, 0, 1'b0, 32'h0, FULL_MASK));
      push_op(make_op(5, OP_ADD, 7, 6, 5, 0, 1'b0, 32'h0, FULL_MASK));
      push_op(make_op(5, OP_ADD, 8, 7, 5, 0, 1'b0, 32'h0, FULL_MASK));
      push_op(make_op(5, OP_ST, 0, 2, 8, 0, 1'b0, 32'h0, FULL_MASK));
      for (int i = 0; i < 60; i++)
        for (int w = 0; w < 8; w++)
          if (w != 5)
            push_op(conflict_free_dot(w, 16 + i % 16));
      while (ops_accepted_warp[5] == accepted_before)
        @(clock_rise);
      wait_cycles(60);
      start_cycle = cycle;
      start_ops = ops_accepted - ops_accepted_warp[5];
      wait_cycles(300);
      rate = 1.0 * (ops_accepted - ops_accepted_warp[5] - start_ops) / (cycle - start_cycle);
      $display("FIGURE others_ops_per_cycle %0.3f", rate);

      // Once the others are done, the outstanding load alone keeps the core from idle
      while (queued_ops() != issue_queue[5].size() || expected_beats() != 0)
        @(clock_rise);
      wait_cycles(40);
      read_check(REG_STATUS, data);
      if (loads_pending == 0)
        fail("the stalled warp's load returned before the other warps finished");
      if (data[1:0] !== 2'b01)
        fail($sformatf("STATUS %08h with a load outstanding, expected core_ready without idle", data));
      if (issue_ready_seen[5] !== 1'b0 || ops_accepted_warp[5] - accepted_before != 3)
        fail($sformatf("stalled warp took %0d ops with issue_ready[5] %b, expected the load and a full buffer of two",
                       ops_accepted_warp[5] - accepted_before, issue_ready_seen[5]));
      if (rate < 0.47)
        fail($sformatf("other warps issued %0.3f ops per cycle while one warp waited, expected 0.5", rate));
      drain();
      return_warp_delay[5] = 0;
      store_among_loads();
    endtask

    // -------------------------------------------------------------------------------------
    // Store among streaming loads

    // Loads of r16 to r31 through r1 from every warp but warp 4, whose only op, a store of r3 through
    // r2, comes in round 20. The ops are offered in that fixed order, and every load return comes a
    // fixed number of cycles after its address beat. Round robin must pick the store within one turn
    // of the eight warps (16 cycles) plus the 8 cycles that the queue takes to drain, and its first
    // beat reaches the pins about 6 cycles after the pick, so 64 cycles leave a wide margin.
    task store_among_loads_once(int return_delay);
      int              store_warp;
      int              rounds;
      int unsigned     limit;
      longint unsigned accepted_before;
      longint unsigned store_wait;
      store_warp = 4;
      rounds = 100;
      limit = 64;
      return_delay_min = return_delay;
      return_delay_max = return_delay;
      store_start_cycle[store_warp] = 0;
      accepted_before = ops_accepted_warp[store_warp];
      for (int i = 0; i < rounds; i++)
        for (int w = 0; w < 8; w++)
          if (w != store_warp)
            push_in_order(make_op(w, OP_LD, 16 + i % 16, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
          else if (i == 20)
            push_in_order(make_op(w, OP_ST, 0, 2, 3, 0, 1'b0, 32'h0, FULL_MASK));
      drain();

      if (ops_accepted_warp[store_warp] != accepted_before + 1 || store_start_cycle[store_warp] == 0) begin
        fail($sformatf("store of warp %0d among loads: %0d ops taken, first address beat at cycle %0d",
                       store_warp, ops_accepted_warp[store_warp] - accepted_before, store_start_cycle[store_warp]));
        return;
      end
      store_wait = store_start_cycle[store_warp] - last_accept_cycle[store_warp];
      $display("store of warp %0d among loads, each return at A+%0d for an address beat at edge A: taken at cycle %0d, first address beat at cycle %0d, bound %0d cycles",
               store_warp, return_delay, last_accept_cycle[store_warp], store_start_cycle[store_warp], limit);
      $display("FIGURE store_wait_cycles_return%0d %0d", return_delay, store_wait);
      if (store_wait > limit)
        fail($sformatf("store of warp %0d among loads of the other warps (each return at A+%0d) sent its first address beat %0d cycles after it was taken, bound %0d",
                       store_warp, return_delay, store_wait, limit));
    endtask

    task store_among_loads();
      int unsigned delay_min;
      int unsigned delay_max;
      check_idle_status();
      delay_min = return_delay_min;
      delay_max = return_delay_max;
      lsu_ready_mode = READY_ALWAYS;
      return_long_percent = 0;
      return_gap_percent = 0;
      store_among_loads_once(1);
      store_among_loads_once(6);
      return_delay_min = delay_min;
      return_delay_max = delay_max;
    endtask

    task test_store_among_loads();
      init_all();
      drain();
      store_among_loads();
    endtask

    // -------------------------------------------------------------------------------------
    // AXI4-Lite outputs in an AXI reset

    function string output_names(bit [4:0] outputs);
      string names [5];
      names = '{"axil_awready", "axil_wready", "axil_arready", "axil_bvalid", "axil_rvalid"};
      output_names = "";
      for (int i = 0; i < 5; i++)
        if (outputs[4 - i])
          output_names = {output_names, output_names == "" ? "" : " ", names[i]};
    endfunction

    // axi_rst_n falls a given number of quarter clk periods after an axi_clk rising edge, so never
    // on a clock edge, and stays low for 36 clk cycles (18 of axi_clk, as a reset must be held for
    // 16 at least). The master drops its transfers and keeps every valid and ready low meanwhile.
    // The handshake outputs must be 0 at each axi_clk edge with the pin low, and the slave must
    // then work as before with SCRATCH cleared.
    task axi_reset_pulse(string what, int quarters);
      bit [31:0]       data;
      bit [1:0]        response;
      int unsigned     offset;
      longint unsigned release_cycle;
      longint unsigned read_cycle;
      offset = quarters * clock_period_ps / 4;
      @(axi_clock_rise);
      #(offset * 1ps);
      axi_reset_n = 1'b0;
      axi_reset = 1'b1;
      axi_low_edges = 0;
      axi_low_edges_high = 0;
      axi_low_last_high = 0;
      axi_low_outputs_high = 5'h0;
      model.reset_axi();

      // The master is reset with the domain once the slave's own reset has surely acted
      wait_cycles(8);
      axi_closed = 1'b1;
      wait_cycles(28);
      wait_fall();
      axi_reset_n = 1'b1;
      axi_reset = 1'b0;
      axi_closed = 1'b0;
      release_cycle = cycle;

      $display("AXI reset with %s, axi_rst_n falling %0d ps after an axi_clk rising edge: %0d of %0d axi_clk edges with it low saw a handshake output high",
               what, offset, axi_low_edges_high, axi_low_edges);
      if (axi_low_edges_high != 0)
        fail($sformatf("AXI reset with %s, axi_rst_n falling %0d ps after an axi_clk rising edge: %s high at %0d of the %0d axi_clk edges with axi_rst_n low, the last at edge %0d, expected all five low",
                       what, offset, output_names(axi_low_outputs_high), axi_low_edges_high, axi_low_edges,
                       axi_low_last_high));
      if (axi_low_edges < 16)
        fail($sformatf("AXI reset with %s: only %0d axi_clk edges with axi_rst_n low", what, axi_low_edges));

      // An access offered as the reset ends
      axi_read(REG_SCRATCH, data, response, read_cycle);
      if (response !== RESP_OKAY || data !== 32'h0)
        fail($sformatf("SCRATCH after the AXI reset with %s: response %0d data %08h, expected OKAY and 0", what,
                       response, data));
      if (read_cycle - release_cycle > 10)
        fail($sformatf("first read after the AXI reset with %s taken %0d cycles after axi_rst_n rose", what,
                       read_cycle - release_cycle));
      read_check(REG_ID, data);
      read_check(REG_WARP_ENABLE, data);
      write_check(REG_SCRATCH, random32() | 32'h1, 4'hF);
      read_check(REG_SCRATCH, data);
    endtask

    // A read of ID and a write of SCRATCH taken, their responses held by rready and bready low
    task axi_reset_responses_held(int quarters);
      axi_request_t request;
      axi_response_wait = 1000;
      request.address = REG_SCRATCH;
      request.data = random32() | 32'h1;
      request.strobe = 4'hF;
      axi_write_requests.push_back(request);
      void'(model.axi_write(REG_SCRATCH, request.data, request.strobe, 1'b0));
      request.address = REG_ID;
      request.data = 32'h0;
      request.strobe = 4'h0;
      axi_read_requests.push_back(request);
      while (axi_write_requests.size() != 0 || axi_read_requests.size() != 0 || !axi_write_taken
             || !axi_read_taken)
        @(clock_rise);
      axi_response_wait = 0;
      wait_cycles(8);
      if (axi_outputs_seen !== 5'b00011)
        fail($sformatf("before the AXI reset with responses held: %s high, expected axil_bvalid and axil_rvalid alone",
                       output_names(axi_outputs_seen)));
      axi_reset_pulse("both responses held", quarters);
    endtask

    // The port idle after a completed read, with axil_arready high
    task axi_reset_port_idle(int quarters);
      bit [31:0] data;
      write_check(REG_SCRATCH, random32() | 32'h1, 4'hF);
      read_check(REG_ID, data);
      wait_cycles(4);
      if (axi_outputs_seen !== 5'b00100)
        fail($sformatf("before the AXI reset of the idle port: %s high, expected axil_arready alone",
                       output_names(axi_outputs_seen)));
      axi_reset_pulse("the port idle", quarters);
    endtask

    // The pin falls 1, 3, 5 and 7 quarters of a clk period after an axi_clk rising edge, so in both
    // phases of both clk cycles of axi_clk. WARP_ENABLE holds a value of its own meanwhile, which no
    // AXI reset may change.
    task axi_reset_outputs();
      bit [31:0] data;
      int        quarters [4];
      quarters = '{1, 3, 5, 7};
      write_check(REG_WARP_ENABLE, 32'h0000_005A, 4'h1);
      foreach (quarters[i]) begin
        axi_reset_responses_held(quarters[i]);
        axi_reset_port_idle(quarters[i]);
      end
      read_check(REG_WARP_ENABLE, data);
      write_check(REG_WARP_ENABLE, 32'h0000_00FF, 4'h1);
      check_idle_status();
    endtask

    task test_axi_reset_outputs();
      init_all();
      drain();
      axi_reset_outputs();
    endtask

    // -------------------------------------------------------------------------------------
    // Run

    task run();
      power_on_reset();
      if (finished)
        return;
      case (test_name)
        "store_among_loads": test_store_among_loads();
        "axi_reset_outputs": test_axi_reset_outputs();
        "workload":       test_workload();
        "random":         test_random();
        "shuffle":        test_shuffle();
        "conflicts":      test_conflicts();
        "masks":          test_masks();
        "memory":         test_memory();
        "hazards":        test_hazards();
        "axi":            test_axi();
        "resets":         test_resets();
        "stall_one_warp": test_stall_one_warp();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase

      // Every register of every warp leaves through the operand port
      for (int w = 0; w < 8; w++)
        dump_warp(w);
      drain();
      compare_memory();
      check_idle_status();
      if (test_name == "workload")
        $display("FIGURE cycles %0d", cycle);
    endtask

  endclass

endpackage
