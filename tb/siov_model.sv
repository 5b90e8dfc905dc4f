// SIOV engine reference model

package siov_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUES = 512;
  localparam int VECTORS = 1024;
  localparam int ERROR_KINDS = 6;

  localparam int ERR_PASID_MISS = 0;
  localparam int ERR_PARITY = 1;
  localparam int ERR_NOT_OWNER = 2;
  localparam int ERR_DISABLED = 3;
  localparam int ERR_TAIL_RANGE = 4;
  localparam int ERR_OTHER = 5;
  localparam int NO_ERROR = -1;

  localparam logic [31:0] IDENT_VALUE = 32'h5349_0100;

  // register map
  localparam logic [15:0] ADDR_IDENT = 16'h0000;
  localparam logic [15:0] ADDR_COMBINER = 16'h0001;
  localparam logic [15:0] ADDR_ERRORS = 16'h0010;
  localparam logic [15:0] ADDR_PENDING = 16'h0100;
  localparam logic [15:0] ADDR_PASID = 16'h1000;
  localparam logic [15:0] ADDR_QUEUE_DB = 16'h2000;
  localparam logic [15:0] ADDR_QUEUE_CPL = 16'h2400;
  localparam logic [15:0] ADDR_CONTEXT = 16'h3000;
  localparam logic [15:0] ADDR_MESSAGE = 16'h4000;

  typedef enum int {
    REG_UNMAPPED,
    REG_IDENT,
    REG_COMBINER,
    REG_ERROR,
    REG_PENDING,
    REG_PASID,
    REG_QUEUE_DB,
    REG_QUEUE_CPL,
    REG_CONTEXT,
    REG_MESSAGE
  } reg_kind_e;

  typedef enum int {
    KIND_DOORBELL,
    KIND_ENQUEUE,
    KIND_OTHER
  } write_kind_e;

  typedef enum int {
    CPL_HEAD_ONLY,
    CPL_MSI,
    CPL_PENDING
  } cpl_action_e;

  // a posted write, packed in the order of the enqueue payload
  typedef struct packed {
    logic [63:0] be;
    logic [127:0] hdr;
    logic [511:0] data;
  } posted_t;

  typedef struct {
    write_kind_e kind;
    int error;
    int queue;
    logic [15:0] tail;
    logic [8:0] iface;
  } posted_result_t;

  typedef struct {
    int queue;
    logic [15:0] head;
    cpl_action_e action;
    int vector;
    logic [159:0] msi;
  } cpl_result_t;

  // decode a register address
  function automatic reg_kind_e reg_kind(logic [15:0] address);
    if (address == ADDR_IDENT) return REG_IDENT;
    if (address == ADDR_COMBINER) return REG_COMBINER;
    if (address >= 16'h0010 && address <= 16'h0015) return REG_ERROR;
    if (address >= 16'h0100 && address <= 16'h011F) return REG_PENDING;
    if (address >= 16'h1000 && address <= 16'h13FF) return REG_PASID;
    if (address >= 16'h2000 && address <= 16'h21FF) return REG_QUEUE_DB;
    if (address >= 16'h2400 && address <= 16'h25FF) return REG_QUEUE_CPL;
    if (address >= 16'h3000 && address <= 16'h31FF) return REG_CONTEXT;
    if (address >= 16'h4000 && address <= 16'h4FFF) return REG_MESSAGE;
    return REG_UNMAPPED;
  endfunction

  function automatic bit is_table(logic [15:0] address);
    reg_kind_e kind = reg_kind(address);
    return kind inside {REG_PASID, REG_QUEUE_DB, REG_QUEUE_CPL, REG_CONTEXT, REG_MESSAGE};
  endfunction

  function automatic logic [15:0] pasid_address(int way, int set);
    return ADDR_PASID | 16'(way << 8) | 16'(set);
  endfunction

  function automatic logic [15:0] queue_db_address(int queue);
    return ADDR_QUEUE_DB | 16'(queue);
  endfunction

  function automatic logic [15:0] queue_cpl_address(int queue);
    return ADDR_QUEUE_CPL | 16'(queue);
  endfunction

  function automatic logic [15:0] context_address(int queue);
    return ADDR_CONTEXT | 16'(queue);
  endfunction

  function automatic logic [15:0] message_address(int vector, int word);
    return ADDR_MESSAGE | 16'(vector << 2) | 16'(word);
  endfunction

  function automatic int pasid_set(logic [19:0] pasid);
    return int'(pasid[7:0] ^ pasid[15:8] ^ {4'b0000, pasid[19:16]});
  endfunction

  // build a PASID table entry with correct parity
  function automatic logic [31:0] pasid_entry(logic [19:0] pasid, logic [8:0] iface, bit valid, bit reserved = 0);
    logic [31:0] entry;
    entry = {reserved, 1'b0, valid, iface, pasid};
    entry[30] = ^entry[29:0];
    return entry;
  endfunction

  function automatic logic [31:0] queue_db_entry(bit enable, logic [8:0] iface, logic [4:0] log2size,
                                                 logic [15:0] tail = 0, bit reserved = 0);
    return {reserved, enable, iface, log2size, tail};
  endfunction

  function automatic logic [31:0] queue_cpl_entry(bit irq_enable, logic [9:0] vector, logic [4:0] log2size,
                                                  logic [15:0] head = 0);
    return {irq_enable, vector, log2size, head};
  endfunction

  function automatic logic [31:0] context_entry(logic [19:0] pasid, bit valid, bit privileged, bit execute,
                                                logic [8:0] iface);
    return {iface, execute, privileged, valid, pasid};
  endfunction

  function automatic logic [159:0] msi_data(logic [63:0] address, logic [31:0] data);
    return {data, 53'b0, 1'b1, 10'd1, address};
  endfunction

  function automatic logic [15:0] size_mask(logic [4:0] log2size);
    if (log2size >= 16) return 16'hFFFF;
    return 16'((32'd1 << log2size) - 1);
  endfunction

  // posted write headers
  function automatic logic [127:0] posted_header(logic [63:0] address, logic [9:0] length, bit pasid_present,
                                                 logic [19:0] pasid, bit privileged = 0,
                                                 logic [15:0] requester = 0, logic [15:0] reserved = 0);
    return {reserved, requester, privileged, pasid, pasid_present, length, address};
  endfunction

  function automatic logic [127:0] dma_header(logic [63:0] address, logic [9:0] length, bit write,
                                              logic [8:0] queue, logic [43:0] passed = 0);
    return {passed, queue, write, length, address};
  endfunction

  class siov_model;

    logic [31:0] pasid_table [1024];
    logic [31:0] queue_db [QUEUES];
    logic [31:0] queue_cpl [QUEUES];
    logic [31:0] dma_context [QUEUES];
    logic [31:0] message [4 * VECTORS];
    bit pending [VECTORS];

    // A register write that is in progress can be looked through, so that a
    // transfer can be evaluated against the old and the new table.
    bit overlay_on;
    logic [15:0] overlay_address;
    logic [31:0] overlay_data;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (pasid_table[i]) pasid_table[i] = '0;
      foreach (queue_db[i]) queue_db[i] = '0;
      foreach (queue_cpl[i]) queue_cpl[i] = '0;
      foreach (dma_context[i]) dma_context[i] = '0;
      foreach (message[i]) message[i] = '0;
      foreach (pending[i]) pending[i] = 0;
      overlay_on = 0;
      overlay_address = '0;
      overlay_data = '0;
    endfunction

    // table entries by register address
    function logic [31:0] stored(logic [15:0] address);
      case (reg_kind(address))
        REG_PASID: return pasid_table[address[9:0]];
        REG_QUEUE_DB: return queue_db[address[8:0]];
        REG_QUEUE_CPL: return queue_cpl[address[8:0]];
        REG_CONTEXT: return dma_context[address[8:0]];
        REG_MESSAGE: return message[address[11:0]];
        default: return '0;
      endcase
    endfunction

    function logic [31:0] entry(logic [15:0] address);
      if (overlay_on && overlay_address == address) return overlay_data;
      return stored(address);
    endfunction

    function void store(logic [15:0] address, logic [31:0] data);
      case (reg_kind(address))
        REG_PASID: pasid_table[address[9:0]] = data;
        REG_QUEUE_DB: queue_db[address[8:0]] = data;
        REG_QUEUE_CPL: queue_cpl[address[8:0]] = data;
        REG_CONTEXT: dma_context[address[8:0]] = data;
        REG_MESSAGE: message[address[11:0]] = data;
        default: ;
      endcase
    endfunction

    function logic [31:0] pending_word(int word);
      logic [31:0] value;
      for (int bit_index = 0; bit_index < 32; bit_index++) value[bit_index] = pending[32 * word + bit_index];
      return value;
    endfunction

    // posted write classification
    function write_kind_e classify(posted_t write);
      logic [63:0] address = write.hdr[63:0];
      logic [9:0] length = write.hdr[73:64];
      bit pasid_present = write.hdr[74];
      if (address[23:21] == 3'b000 && address[11:0] == 12'h000 && length == 10'd1 && write.be == 64'hF)
        return KIND_DOORBELL;
      if (address[23:21] == 3'b001 && address[5:0] == 6'h00 && length == 10'd16 && &write.be && pasid_present)
        return KIND_ENQUEUE;
      return KIND_OTHER;
    endfunction

    // evaluate a posted write without changing any table
    function posted_result_t evaluate_posted(posted_t write);
      posted_result_t result;
      result.kind = classify(write);
      result.error = NO_ERROR;
      result.queue = 0;
      result.tail = '0;
      result.iface = '0;
      case (result.kind)
        KIND_DOORBELL: evaluate_doorbell(write, result);
        KIND_ENQUEUE: evaluate_enqueue(write, result);
        default: result.error = ERR_OTHER;
      endcase
      return result;
    endfunction

    function void evaluate_doorbell(posted_t write, inout posted_result_t result);
      logic [8:0] page = write.hdr[20:12];
      logic [31:0] state;
      result.tail = write.data[15:0];
      result.queue = int'(write.data[24:16]);
      state = entry(queue_db_address(result.queue));
      if (!state[30]) result.error = ERR_DISABLED;
      else if (state[29:21] != page) result.error = ERR_NOT_OWNER;
      else if (state[20:16] < 16 && 32'(result.tail) >= (32'd1 << state[20:16])) result.error = ERR_TAIL_RANGE;
    endfunction

    function void evaluate_enqueue(posted_t write, inout posted_result_t result);
      logic [19:0] pasid = write.hdr[94:75];
      int set = pasid_set(pasid);
      logic [31:0] way_entry [4];
      bit parity_error = 0;
      bit hit = 0;
      for (int way = 0; way < 4; way++) begin
        way_entry[way] = entry(pasid_address(way, set));
        if (^way_entry[way][30:0]) parity_error = 1;
      end
      if (parity_error) begin
        result.error = ERR_PARITY;
        return;
      end
      for (int way = 0; way < 4; way++) begin
        if (!hit && way_entry[way][29] && way_entry[way][19:0] == pasid) begin
          hit = 1;
          result.iface = way_entry[way][28:20];
        end
      end
      if (!hit) result.error = ERR_PASID_MISS;
    endfunction

    // apply what a posted write leaves in the tables
    function void commit_posted(posted_result_t result);
      if (result.kind == KIND_DOORBELL && result.error == NO_ERROR)
        queue_db[result.queue][15:0] = result.tail;
    endfunction

    // DMA request tagging
    function logic [159:0] tag(logic [127:0] header);
      logic [31:0] context_value = entry(context_address(int'(header[83:75])));
      if (!context_value[20]) return {32'b0, header};
      return {context_value[31:23], context_value[22], context_value[21], 1'b1, context_value[19:0], header};
    endfunction

    // completion events
    function cpl_result_t evaluate_completion(logic [15:0] event_word);
      cpl_result_t result;
      logic [31:0] state;
      logic [31:0] control;
      result.queue = int'(event_word[8:0]);
      state = entry(queue_cpl_address(result.queue));
      result.head = (state[15:0] + 16'(event_word[15:9])) & size_mask(state[20:16]);
      result.vector = int'(state[30:21]);
      result.action = CPL_HEAD_ONLY;
      result.msi = '0;
      if (state[31]) begin
        control = entry(message_address(result.vector, 3));
        if (control[0]) begin
          result.action = CPL_PENDING;
        end else begin
          result.action = CPL_MSI;
          result.msi = message_msi(result.vector);
        end
      end
      return result;
    endfunction

    function logic [159:0] message_msi(int vector);
      return msi_data({entry(message_address(vector, 1)), entry(message_address(vector, 0))},
                      entry(message_address(vector, 2)));
    endfunction

    function void commit_completion(cpl_result_t result);
      queue_cpl[result.queue][15:0] = result.head;
      if (result.action == CPL_PENDING) pending[result.vector] = 1;
    endfunction

  endclass

endpackage
