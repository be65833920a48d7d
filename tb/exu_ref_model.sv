// Architectural reference model of the execution path
package exu_ref_pkg;

  import exu_pkg::*;

  // One beat of the operand port, as the model expects it
  typedef struct {
    bit [1:0]   kind;
    bit [4:0]   register_number;
    bit [2:0]   warp;
    bit         pass;
    bit [15:0]  mask;
    bit [511:0] data;
    bit [15:0]  defined;
  } lsu_beat_t;

  // Result of one shuffle for every thread of its warp, active or not
  typedef struct {
    bit [31:0] value [32];
    bit [31:0] defined;
  } shuffle_result_t;

  // AXI4-Lite register offsets and responses
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_SCRATCH     = 12'h008;
  localparam bit [11:0] REG_WARP_ENABLE = 12'h010;
  localparam bit [11:0] REG_ISSUE_COUNT = 12'h014;
  localparam bit [11:0] REG_CYCLE_COUNT = 12'h018;

  localparam bit [31:0] ID_VALUE = 32'hCAB0_E001;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // Thread of a beat position: slice s, row position j, pass p
  function automatic int thread_of(int position, bit pass);
    thread_of = 8 * (position / 4) + 4 * pass + position % 4;
  endfunction

  // Source thread of a shuffle for destination thread L, whose register b holds index
  function automatic int shuffle_source(int lane, bit [13:0] parameters, bit [31:0] index);
    int value;
    int width;
    int segment;
    int position;
    value = parameters[4:0];
    width = (parameters[10:8] >= 3'd5) ? 32 : (1 << parameters[10:8]);
    segment = lane & ~(width - 1);
    position = lane & (width - 1);
    case (parameters[13:12])
      SHFL_IDX:  shuffle_source = segment | (index[4:0] & (width - 1));
      SHFL_UP:   shuffle_source = (position >= value) ? lane - value : lane;
      SHFL_DOWN: shuffle_source = (position + value < width) ? lane + value : lane;
      default:   shuffle_source = ((value & ~(width - 1)) == 0) ? lane ^ value : lane;
    endcase
  endfunction

  // Contents of a memory word that was never stored
  function automatic bit [31:0] memory_default(bit [31:0] address);
    bit [31:0] hash;
    hash = address * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA77;
    hash = hash ^ (hash >> 13);
    memory_default = hash ^ 32'h5BD1_E995;
  endfunction

  function automatic bit [31:0] dot_product(bit [31:0] a, bit [31:0] b, bit [31:0] c, bit signed_bytes);
    int sum;
    int byte_a;
    int byte_b;
    sum = c;
    for (int i = 0; i < 4; i++) begin
      if (signed_bytes) begin
        byte_a = $signed(a[8*i +: 8]);
        byte_b = $signed(b[8*i +: 8]);
      end else begin
        byte_a = a[8*i +: 8];
        byte_b = b[8*i +: 8];
      end
      sum = sum + byte_a * byte_b;
    end
    dot_product = sum;
  endfunction

  function automatic bit [31:0] lane_result(bit [3:0] opcode, bit [31:0] a, bit [31:0] b, bit [31:0] c);
    case (opcode)
      OP_ADD:   lane_result = a + b;
      OP_SUB:   lane_result = a - b;
      OP_AND:   lane_result = a & b;
      OP_OR:    lane_result = a | b;
      OP_XOR:   lane_result = a ^ b;
      OP_SHL:   lane_result = a << b[4:0];
      OP_SHR:   lane_result = a >> b[4:0];
      OP_SRA:   lane_result = $signed(a) >>> b[4:0];
      OP_MIN:   lane_result = ($signed(a) < $signed(b)) ? a : b;
      OP_MAX:   lane_result = ($signed(a) > $signed(b)) ? a : b;
      OP_MOV:   lane_result = b;
      OP_DOT4:  lane_result = dot_product(a, b, c, 1'b1);
      OP_DOT4U: lane_result = dot_product(a, b, c, 1'b0);
      default:  lane_result = 32'h0;
    endcase
  endfunction

  class exu_ref_model;

    // Architectural state: registers per warp, register and thread
    bit [31:0] registers [8][32][32];
    bit [31:0] defined [8][32];
    bit [31:0] memory [bit [31:0]];

    // Operand-port beats still to leave, per warp in issue order
    lsu_beat_t expected [8][$];

    // Shuffle results since the last core reset, per warp in issue order
    shuffle_result_t shuffle_results [8][$];

    // AXI4-Lite registers held by the model
    bit [31:0] scratch;
    bit [7:0]  warp_enable;
    longint unsigned ops_since_clear;
    int unsigned undefined_reads;
    int unsigned index_shuffles;

    function new();
      reset_core();
      reset_axi();
    endfunction

    // Core reset loses every register and every op in flight
    function void reset_core();
      for (int w = 0; w < 8; w++) begin
        for (int r = 0; r < 32; r++)
          defined[w][r] = 32'h0;
        expected[w].delete();
        shuffle_results[w].delete();
      end
      warp_enable = 8'hFF;
      ops_since_clear = 0;
    endfunction

    function void reset_axi();
      scratch = 32'h0;
    endfunction

    function bit [31:0] load_word(bit [31:0] address);
      if (memory.exists(address))
        load_word = memory[address];
      else
        load_word = memory_default(address);
    endfunction

    function bit [15:0] beat_mask(bit [31:0] mask, bit pass);
      for (int position = 0; position < 16; position++)
        beat_mask[position] = mask[thread_of(position, pass)];
    endfunction

    function lsu_beat_t make_beat(bit [1:0] kind, bit [4:0] named, bit [2:0] warp, bit pass,
                                  bit [31:0] mask, bit [4:0] source);
      lsu_beat_t beat;
      int thread;
      beat.kind = kind;
      beat.register_number = named;
      beat.warp = warp;
      beat.pass = pass;
      beat.mask = beat_mask(mask, pass);
      for (int position = 0; position < 16; position++) begin
        thread = thread_of(position, pass);
        beat.data[32*position +: 32] = registers[warp][source][thread];
        beat.defined[position] = defined[warp][source][thread];
      end
      return beat;
    endfunction

    function void note_reads(int warp, bit [4:0] source);
      if (defined[warp][source] != 32'hFFFF_FFFF)
        undefined_reads++;
    endfunction

    // Execute one decoded op in issue order
    function void execute(bit [95:0] op);
      bit [2:0]  warp;
      bit [3:0]  opcode;
      bit [4:0]  dst;
      bit [4:0]  src_a;
      bit [4:0]  src_b;
      bit [4:0]  src_c;
      bit        use_imm;
      bit [31:0] imm;
      bit [31:0] mask;
      bit [31:0] result [32];
      bit [31:0] result_defined;
      shuffle_result_t shuffled;
      bit [31:0] operand_b;
      bit        operand_b_defined;
      bit [31:0] address;
      int        source;

      warp    = op[OP_WARP_LSB +: 3];
      opcode  = op[OP_OPCODE_LSB +: 4];
      dst     = op[OP_DST_LSB +: 5];
      src_a   = op[OP_SRC_A_LSB +: 5];
      src_b   = op[OP_SRC_B_LSB +: 5];
      src_c   = op[OP_SRC_C_LSB +: 5];
      use_imm = op[OP_USE_IMM];
      imm     = op[OP_IMM_LSB +: 32];
      mask    = op[OP_MASK_LSB +: 32];
      ops_since_clear++;

      case (opcode)

        // Warp shuffle; in IDX mode each thread names its source in its own register b
        OP_SHFL: begin
          note_reads(warp, src_a);
          if (imm[13:12] == SHFL_IDX) begin
            note_reads(warp, src_b);
            index_shuffles++;
          end
          for (int lane = 0; lane < 32; lane++) begin
            source = shuffle_source(lane, imm[13:0], registers[warp][src_b][lane]);
            result[lane] = registers[warp][src_a][source];
            result_defined[lane] = defined[warp][src_a][source];
            if (imm[13:12] == SHFL_IDX)
              result_defined[lane] &= defined[warp][src_b][lane];
          end
          shuffled.value = result;
          shuffled.defined = result_defined;
          shuffle_results[warp].push_back(shuffled);
          for (int lane = 0; lane < 32; lane++) begin
            if (mask[lane]) begin
              registers[warp][dst][lane] = result[lane];
              defined[warp][dst][lane] = result_defined[lane];
            end
          end
        end

        // Load: two address beats, destination written by the load return
        OP_LD: begin
          note_reads(warp, src_a);
          for (int pass = 0; pass < 2; pass++)
            expected[warp].push_back(make_beat(LSU_LOAD_ADDR, dst, warp, pass[0], mask, src_a));
          for (int lane = 0; lane < 32; lane++) begin
            if (mask[lane]) begin
              registers[warp][dst][lane] = load_word(registers[warp][src_a][lane]);
              defined[warp][dst][lane] = defined[warp][src_a][lane];
            end
          end
        end

        // Store: address beats, then data beats, each pass 0 then pass 1
        OP_ST: begin
          note_reads(warp, src_a);
          note_reads(warp, src_b);
          for (int pass = 0; pass < 2; pass++)
            expected[warp].push_back(make_beat(LSU_STORE_ADDR, src_b, warp, pass[0], mask, src_a));
          for (int pass = 0; pass < 2; pass++)
            expected[warp].push_back(make_beat(LSU_STORE_DATA, src_b, warp, pass[0], mask, src_b));

          // Words land in beat order, so a repeated address keeps the last thread's word
          for (int pass = 0; pass < 2; pass++) begin
            for (int position = 0; position < 16; position++) begin
              source = thread_of(position, pass[0]);
              if (mask[source]) begin
                address = registers[warp][src_a][source];
                memory[address] = registers[warp][src_b][source];
              end
            end
          end
        end

        // Lane ops: ALU, MOV and the dot products
        default: begin
          if (!(opcode == OP_MOV && use_imm))
            note_reads(warp, src_a);
          if (!use_imm || opcode == OP_DOT4 || opcode == OP_DOT4U)
            if (opcode != OP_MOV)
              note_reads(warp, src_b);
          if (opcode == OP_DOT4 || opcode == OP_DOT4U)
            note_reads(warp, src_c);
          for (int lane = 0; lane < 32; lane++) begin
            if (opcode == OP_DOT4 || opcode == OP_DOT4U || !use_imm) begin
              operand_b = registers[warp][src_b][lane];
              operand_b_defined = defined[warp][src_b][lane];
            end else begin
              operand_b = imm;
              operand_b_defined = 1'b1;
            end
            if (opcode == OP_MOV) begin
              operand_b = use_imm ? imm : registers[warp][src_a][lane];
              operand_b_defined = use_imm ? 1'b1 : defined[warp][src_a][lane];
              result_defined[lane] = operand_b_defined;
            end else if (opcode == OP_DOT4 || opcode == OP_DOT4U) begin
              result_defined[lane] = defined[warp][src_a][lane] & operand_b_defined
                                     & defined[warp][src_c][lane];
            end else begin
              result_defined[lane] = defined[warp][src_a][lane] & operand_b_defined;
            end
            result[lane] = lane_result(opcode, registers[warp][src_a][lane], operand_b,
                                       registers[warp][src_c][lane]);
          end
          for (int lane = 0; lane < 32; lane++) begin
            if (mask[lane]) begin
              registers[warp][dst][lane] = result[lane];
              defined[warp][dst][lane] = result_defined[lane];
            end
          end
        end

      endcase
    endfunction

    // AXI4-Lite write: response, and the effect on the model's registers (bits 1:0 of the address are ignored)
    function bit [1:0] axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                 bit core_in_reset);
      case ({address[11:2], 2'b00})
        REG_ID, REG_STATUS:
          axi_write = RESP_OKAY;
        REG_SCRATCH: begin
          for (int i = 0; i < 4; i++)
            if (strobe[i])
              scratch[8*i +: 8] = data[8*i +: 8];
          axi_write = RESP_OKAY;
        end
        REG_WARP_ENABLE, REG_ISSUE_COUNT, REG_CYCLE_COUNT: begin
          if (core_in_reset) begin
            axi_write = RESP_SLVERR;
          end else begin
            if (address[11:2] == REG_WARP_ENABLE[11:2] && strobe[0])
              warp_enable = data[7:0];
            if (address[11:2] == REG_ISSUE_COUNT[11:2])
              ops_since_clear = 0;
            axi_write = RESP_OKAY;
          end
        end
        default:
          axi_write = RESP_DECERR;
      endcase
    endfunction

    // AXI4-Lite read, with exact cleared where only the testbench can judge the data
    function void axi_read(bit [11:0] address, bit core_in_reset, output bit [1:0] response,
                           output bit [31:0] data, output bit exact);
      response = RESP_OKAY;
      data = 32'h0;
      exact = 1'b1;
      case ({address[11:2], 2'b00})
        REG_ID:
          data = ID_VALUE;
        REG_STATUS:
          exact = 1'b0;
        REG_SCRATCH:
          data = scratch;
        REG_WARP_ENABLE, REG_ISSUE_COUNT, REG_CYCLE_COUNT: begin
          if (core_in_reset)
            response = RESP_SLVERR;
          else if (address[11:2] == REG_WARP_ENABLE[11:2])
            data = {24'h0, warp_enable};
          else
            exact = 1'b0;
        end
        default:
          response = RESP_DECERR;
      endcase
    endfunction

  endclass

endpackage
