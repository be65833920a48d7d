// Load-store unit model: checks every operand beat, performs stores and answers loads
module exu_tb_lsu (
  input  logic         clk,
  input  logic         rst_n,

  // Operand port
  input  logic         lsu_op_valid,
  output logic         lsu_op_ready,
  input  logic [511:0] lsu_op_data,
  input  logic [4:0]   lsu_op_reg,
  input  logic [2:0]   lsu_op_warp,
  input  logic         lsu_op_pass,
  input  logic [15:0]  lsu_op_mask,
  input  logic [1:0]   lsu_op_kind,

  // Load return
  output logic         ld_ret_valid,
  input  logic         ld_ret_ready,
  output logic [511:0] ld_ret_data,
  output logic [4:0]   ld_ret_reg,
  output logic [2:0]   ld_ret_warp,
  output logic         ld_ret_pass,
  output logic [15:0]  ld_ret_mask
);

  import exu_pkg::*;
  import exu_ref_pkg::*;
  import exu_tb_pkg::*;

  typedef struct {
    longint unsigned due;
    bit [4:0]        register_number;
    bit [2:0]        warp;
    bit              pass;
    bit [15:0]       mask;
    bit [511:0]      data;
  } load_return_t;

  load_return_t    returns [$];
  load_return_t    active;
  bit              active_valid = 1'b0;
  bit [31:0]       store_address [8][2][16];
  bit              sequence_open = 1'b0;
  bit [1:0]        sequence_kind;
  bit              sequence_pass;
  bit [2:0]        sequence_warp;
  int unsigned     stall_left = 0;
  int unsigned     store_position_target = 0;
  bit              store_held = 1'b0;
  int unsigned     mismatches = 0;
  longint unsigned last_beat_cycle = 0;

  initial begin
    lsu_op_ready = 1'b0;
    ld_ret_valid = 1'b0;
    ld_ret_data = 512'h0;
    ld_ret_reg = 5'h0;
    ld_ret_warp = 3'h0;
    ld_ret_pass = 1'b0;
    ld_ret_mask = 16'h0;
  end

  function automatic int bank_of_return(load_return_t response);
    bank_of_return = (response.register_number + response.warp + 2 * response.pass) % 4;
  endfunction

  function automatic int position_in_store(bit [1:0] kind, bit pass);
    position_in_store = (kind == LSU_STORE_DATA ? 2 : 0) + pass;
  endfunction

  function automatic string describe(bit [1:0] kind, bit [4:0] number, bit [2:0] warp, bit pass,
                                     bit [15:0] mask);
    describe = $sformatf("kind %0d reg %0d warp %0d pass %0d mask %04h", kind, number, warp, pass,
                         mask);
  endfunction

  // The beats of one op leave together and in order: a load's two, a store's four
  task automatic check_sequence();
    string next_beat;
    if (sequence_open) begin
      if (lsu_op_warp !== sequence_warp || lsu_op_kind !== sequence_kind || lsu_op_pass !== sequence_pass) begin
        next_beat = $sformatf("kind %0d warp %0d pass %0d", sequence_kind, sequence_warp, sequence_pass);
        fail($sformatf("operand beat %s where the op on the port still owes %s",
                       describe(lsu_op_kind, lsu_op_reg, lsu_op_warp, lsu_op_pass, lsu_op_mask), next_beat));
      end
    end else if (lsu_op_pass !== 1'b0 || lsu_op_kind === LSU_STORE_DATA) begin
      fail($sformatf("operand beat %s starts no op", describe(lsu_op_kind, lsu_op_reg, lsu_op_warp,
                                                              lsu_op_pass, lsu_op_mask)));
    end

    sequence_warp = lsu_op_warp;
    sequence_open = 1'b1;
    case ({lsu_op_kind, lsu_op_pass})
      {LSU_LOAD_ADDR, 1'b0}:  {sequence_kind, sequence_pass} = {LSU_LOAD_ADDR, 1'b1};
      {LSU_STORE_ADDR, 1'b0}: {sequence_kind, sequence_pass} = {LSU_STORE_ADDR, 1'b1};
      {LSU_STORE_ADDR, 1'b1}: {sequence_kind, sequence_pass} = {LSU_STORE_DATA, 1'b0};
      {LSU_STORE_DATA, 1'b0}: {sequence_kind, sequence_pass} = {LSU_STORE_DATA, 1'b1};
      default:                sequence_open = 1'b0;
    endcase
  endtask

  // Compare a beat with the model's next beat of its warp
  task automatic check_beat();
    lsu_beat_t want;
    bit        bad;
    bit [2:0]  warp;
    warp = lsu_op_warp;
    beats_checked++;
    if ($isunknown({lsu_op_warp, lsu_op_kind, lsu_op_pass, lsu_op_reg, lsu_op_mask})) begin
      fail("operand beat with unknown control fields");
      return;
    end
    if (warps_disabled[warp])
      fail($sformatf("operand beat from disabled warp %0d", warp));
    if (model.expected[warp].size() == 0) begin
      fail($sformatf("unexpected operand beat: %s", describe(lsu_op_kind, lsu_op_reg, warp,
                                                            lsu_op_pass, lsu_op_mask)));
      return;
    end
    want = model.expected[warp].pop_front();
    bad = (lsu_op_kind !== want.kind) || (lsu_op_reg !== want.register_number) || (lsu_op_pass !== want.pass)
          || (lsu_op_mask !== want.mask);
    for (int position = 0; position < 16; position++)
      if (want.defined[position] && lsu_op_data[32*position +: 32] !== want.data[32*position +: 32])
        bad = 1'b1;
    if (bad) begin
      mismatches++;
      fail($sformatf("operand beat %s, expected %s", describe(lsu_op_kind, lsu_op_reg, warp, lsu_op_pass,
                                                             lsu_op_mask),
                     describe(want.kind, want.register_number, want.warp, want.pass, want.mask)));
      if (mismatches <= 4) begin
        for (int position = 0; position < 16; position++)
          if (lsu_op_data[32*position +: 32] !== want.data[32*position +: 32])
            $display("  thread %0d: got %08h expected %08h%s", thread_of(position, want.pass),
                     lsu_op_data[32*position +: 32], want.data[32*position +: 32],
                     want.defined[position] ? "" : " (undefined)");
      end
    end
  endtask

  // Act on a beat: queue a load return or perform a store
  task automatic take_beat();
    load_return_t response;
    bit [2:0]     warp;
    bit [31:0]    address;
    int unsigned  delay;
    warp = lsu_op_warp;
    case (lsu_op_kind)
      LSU_LOAD_ADDR: begin
        // Every address beat is answered, with an empty beat where its half has no active thread
        response.register_number = lsu_op_reg;
        response.warp = warp;
        response.pass = lsu_op_pass;
        response.mask = lsu_op_mask;
        for (int position = 0; position < 16; position++) begin
          address = lsu_op_data[32*position +: 32];
          if (lsu_op_mask[position])
            response.data[32*position +: 32] = lsu_load_word(address);
          else
            response.data[32*position +: 32] = random32();
        end
        if (return_pass_delay[lsu_op_pass] != 0)
          delay = return_pass_delay[lsu_op_pass];
        else if (return_warp_delay[warp] != 0)
          delay = return_warp_delay[warp];
        else if (return_long_percent != 0 && chance(return_long_percent))
          delay = random_range(return_long_min, return_long_max);
        else
          delay = random_range(return_delay_min, return_delay_max);
        response.due = cycle + delay;
        if (response.due < return_hold_until)
          response.due = return_hold_until;
        returns.push_back(response);
        loads_pending++;
      end
      LSU_STORE_ADDR: begin
        for (int position = 0; position < 16; position++)
          store_address[warp][lsu_op_pass][position] = lsu_op_data[32*position +: 32];
        if (!lsu_op_pass)
          store_start_cycle[warp] = cycle;
      end
      LSU_STORE_DATA: begin
        for (int position = 0; position < 16; position++)
          if (lsu_op_mask[position])
            lsu_memory[store_address[warp][lsu_op_pass][position]] = lsu_op_data[32*position +: 32];
      end
      default:
        fail($sformatf("operand beat of reserved kind %0d", lsu_op_kind));
    endcase
  endtask

  // Transfers at the edge
  always @(posedge clk) begin
    if (lsu_op_valid === 1'b1 && lsu_op_ready === 1'b1) begin
      check_beat();
      check_sequence();
      take_beat();
      if (lsu_beat_budget > 0)
        lsu_beat_budget--;
      last_progress = cycle;
      last_beat_cycle = cycle;
    end
    if (ld_ret_valid === 1'b1 && ld_ret_ready !== 1'b1)
      return_stalls++;
    if (ld_ret_valid === 1'b1 && ld_ret_ready === 1'b1) begin
      if (ports_closed || lsu_hold)
        fail("load-return beat accepted while the core is in reset");
      if (active_valid) begin
        active_valid = 1'b0;
        loads_pending--;
        return_taken_cycle[active.warp][active.register_number][active.pass] = cycle;
      end
      last_progress = cycle;
    end
  end

  // Operand-port ready
  always @(negedge clk) begin
    if (lsu_hold || lsu_beat_budget == 0) begin
      lsu_op_ready = 1'b0;
    end else if (ports_closed) begin

      // Offer ready only once the reset has acted, so a start-up value of lsu_op_valid is not judged
      lsu_op_ready = check_ports_closed;
    end else begin
      case (lsu_ready_mode)
        READY_ALWAYS:
          lsu_op_ready = 1'b1;
        READY_RANDOM:
          lsu_op_ready = chance(lsu_ready_percent);
        READY_LONG: begin
          if (stall_left != 0) begin
            stall_left--;
            lsu_op_ready = 1'b0;
          end else if (chance(3)) begin
            stall_left = random_range(20, 150);
            lsu_op_ready = 1'b0;
          end else begin
            lsu_op_ready = chance(lsu_ready_percent);
          end
        end
        READY_STORE_BEAT: begin

          // Hold ready low once per store, with the store's beat at the head of the port
          if (stall_left != 0) begin
            stall_left--;
            lsu_op_ready = 1'b0;
          end else if (lsu_op_valid === 1'b1 && lsu_op_kind != LSU_LOAD_ADDR) begin
            if (position_in_store(lsu_op_kind, lsu_op_pass) == 0)
              store_held = 1'b0;
            if (!store_held && position_in_store(lsu_op_kind, lsu_op_pass) == store_position_target) begin
              store_holds[store_position_target]++;
              store_position_target = (store_position_target + 1) % 4;
              store_held = 1'b1;
              stall_left = random_range(4, 40);
              lsu_op_ready = 1'b0;
            end else begin
              lsu_op_ready = 1'b1;
            end
          end else begin
            lsu_op_ready = 1'b1;
          end
        end
        default:
          lsu_op_ready = 1'b1;
      endcase
    end
  end

  // Load-return driver: a beat stays valid until it is taken
  always @(negedge clk) begin
    int due_count;
    int preferred_count;
    int pick;
    int chosen;
    if (rst_n === 1'b0)
      flush();
    if (lsu_hold || ports_closed) begin
      ld_ret_valid = 1'b0;
    end else if (!active_valid) begin
      ld_ret_valid = 1'b0;
      ld_ret_reg = 5'(random32());
      ld_ret_warp = 3'(random32());
      ld_ret_pass = random32() % 2;
      ld_ret_mask = 16'(random32());
      if (return_gap_percent == 0 || !chance(return_gap_percent)) begin
        due_count = 0;
        preferred_count = 0;
        foreach (returns[i]) begin
          if (returns[i].due <= cycle) begin
            due_count++;
            if (bank_of_return(returns[i]) == return_preferred_bank)
              preferred_count++;
          end
        end
        if (due_count != 0) begin
          pick = random_range(0, (preferred_count != 0 ? preferred_count : due_count) - 1);
          chosen = -1;
          foreach (returns[i]) begin
            if (returns[i].due <= cycle
                && (preferred_count == 0 || bank_of_return(returns[i]) == return_preferred_bank)) begin
              if (pick == 0)
                chosen = i;
              pick--;
            end
          end
          active = returns[chosen];
          active_valid = 1'b1;
          returns.delete(chosen);
        end
      end
      if (active_valid) begin
        ld_ret_valid = 1'b1;
        ld_ret_data = active.data;
        ld_ret_reg = active.register_number;
        ld_ret_warp = active.warp;
        ld_ret_pass = active.pass;
        ld_ret_mask = active.mask;
      end
    end
  end

  // The LSU is reset with the core, as the interface specification's Resets section requires:
  // load returns still owed and the beats of a store cut short are dropped.
  function automatic void flush();
    if (returns.size() != 0 || active_valid || sequence_open) begin
      lsu_discards++;
      $display("load-store unit reset with the core: %0d load returns dropped%s", returns.size() + active_valid,
               sequence_open ? ", and an op cut short on the operand port" : "");
    end
    returns.delete();
    active_valid = 1'b0;
    loads_pending = 0;
    stall_left = 0;
    sequence_open = 1'b0;
    store_held = 1'b0;
  endfunction

endmodule
