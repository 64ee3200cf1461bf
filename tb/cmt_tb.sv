// Top-level testbench of the CMT engine
//
// The bench plays the transaction layer, the media controller, the AXI
// subordinate that holds metadata and the free list, and the register
// software. A scoreboard keeps every page's layout and checks each command
// and repack against it in page order when the port accepts it.
`timescale 1ns/1ps

module cmt_tb;
  import cmt_tb_pkg::*;

  // request flags of the directed cases
  localparam int FLAG_MEASURE = 1;
  localparam int FLAG_DRAIN = 2;
  localparam int FLAG_AFTER_FETCH = 4;
  localparam int FLAG_TIMED = 8;

  // register addresses
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_META_BASE_LO = 2;
  localparam int REG_META_BASE_HI = 3;
  localparam int REG_FREE_BASE_LO = 4;
  localparam int REG_FREE_BASE_HI = 5;
  localparam int REG_FREE_GROUPS = 6;
  localparam int REG_WATERMARK = 7;
  localparam int REG_FREE_CACHED = 8;
  localparam int REG_COUNT_NOSPACE = 9;
  localparam int REG_COUNT_ECC = 10;
  localparam int REG_COUNT_AXI = 11;
  localparam int REG_COUNT_RANGE = 12;
  localparam int REG_COUNT_CORRECTED = 13;
  localparam int REG_COUNT_LOST = 14;
  localparam int REGISTERS = 15;

  // CONTROL bits
  localparam logic [31:0] CONTROL_QUIESCE = 32'h1;
  localparam logic [31:0] CONTROL_INVALIDATE = 32'h2;
  localparam logic [31:0] CONTROL_START = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR_LOST = 32'h8;

  // poison reasons, in counter order
  localparam int REASON_NOSPACE = 0;
  localparam int REASON_ECC = 1;
  localparam int REASON_AXI = 2;
  localparam int REASON_RANGE = 3;
  localparam int REASON_LOST = 4;

  // ready patterns of the media side
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_APART = 3;
  localparam int READY_LOW = 4;
  localparam int READY_STALL = 5;

  // metadata fetch injections
  localparam int INJECT_NONE = 0;
  localparam int INJECT_SINGLE = 1;
  localparam int INJECT_DOUBLE = 2;
  localparam int INJECT_SLVERR = 3;

  localparam int HIT_LATENCY = 13;
  localparam int LOST_ENTRIES = 4;
  localparam int FETCH_SLOTS = 2;

  // Bounds of the miss_hold run. The engine sustains one hit per cycle, so a read of a burst waits
  // at most one cycle for each other read of the burst, and the last of them enters at most
  // BURST_READS cycles after the first. STARVE_BOUND is the starve run's bound on a waiting miss.
  localparam int BURST_READS = 30;
  localparam int BURST_LATENCY = HIT_LATENCY + BURST_READS;
  localparam int BURST_SPAN = BURST_READS + BURST_LATENCY;
  localparam int STARVE_BOUND = 200;
  localparam int SLOW_FETCH = 1500;

  // FREE_GROUPS is 26 bits, and the largest count stops the spills
  localparam logic [31:0] FREE_GROUPS_MASK = 32'h03ff_ffff;
  localparam int FREE_GROUPS_LARGEST = 32'h03ff_ffff;

  // clk_cfg edges that a cfg reset is held for
  localparam int CFG_RESET_EDGES = 5;

  // ports

  logic         clk_core = '0;
  logic         clk_cfg = '0;
  logic         rst_core_n = '0;
  logic         rst_cfg_n = '0;

  logic         host_req_valid = '0;
  wire          host_req_ready;
  logic [15:0]  host_req_tag = '0;
  logic         host_req_write = '0;
  logic [2:0]   host_req_size = '0;
  logic [45:0]  host_req_page = '0;
  logic [5:0]   host_req_line = '0;

  wire          media_cmd_valid;
  logic         media_cmd_ready = '0;
  wire  [15:0]  media_cmd_tag;
  wire          media_cmd_write;
  wire          media_cmd_poison;
  wire  [2:0]   media_cmd_size;
  wire  [36:0]  media_cmd_addr0;
  wire  [6:0]   media_cmd_len0;
  wire  [27:0]  media_cmd_chunk1;
  wire  [6:0]   media_cmd_len1;

  wire          repack_valid;
  logic         repack_ready = '0;
  wire  [36:0]  repack_page;
  wire  [5:0]   repack_line;
  wire  [2:0]   repack_old_size;
  wire  [2:0]   repack_new_size;
  wire  [27:0]  repack_chunk;
  wire  [2:0]   repack_count;

  wire          axi_awvalid;
  logic         axi_awready = '0;
  wire  [3:0]   axi_awid;
  wire  [47:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_wvalid;
  logic         axi_wready = '0;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = '0;
  wire          axi_bready;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  wire          axi_arvalid;
  logic         axi_arready = '0;
  wire  [3:0]   axi_arid;
  wire  [47:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = '0;
  wire          axi_rready;
  logic [3:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = '0;

  logic         reg_req = '0;
  logic         reg_write = '0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         scan_en = '0;
  logic         scan_mode = '0;
  logic [295:0] scan_in = '0;
  wire  [295:0] scan_out;

  cmt dut (.*);

  // run settings

  string  test_name;
  int     seed = 0;
  real    core_period_ns = 0.0;
  longint cycle = 0;
  longint cycle_limit = 0;
  bit     failed = 0;
  bit     trace = 0;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_tag = '0;
    host_req_write = 1'b0;
    host_req_size = '0;
    host_req_page = '0;
    host_req_line = '0;
    media_cmd_ready = 1'b0;
    repack_ready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    failed = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8888;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0001_0000_01b3);
    cycle_limit = 80000;
    next_host_valid = 1'b0;
    next_host_tag = '0;
    next_host_write = 1'b0;
    next_host_size = '0;
    next_host_page = '0;
    next_host_line = '0;
    next_media_ready = 1'b0;
    next_repack_ready = 1'b0;
    next_arready = 1'b0;
    next_awready = 1'b0;
    next_wready = 1'b0;
    next_rvalid = 1'b0;
    next_rid = '0;
    next_rdata = '0;
    next_rresp = '0;
    next_rlast = 1'b0;
    next_bvalid = 1'b0;
    next_bid = '0;
    next_bresp = '0;
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    apart_period = 40;
    axi_ready_percent = 100;
    axi_valid_percent = 100;
    axi_latency_low = 2;
    axi_latency_high = 10;
    read_presented = -1;
    response_presented = -1;
    last_return_at = -1000;

    // clk_core
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_cfg

  always begin
    #2.0;
    clk_cfg = ~clk_cfg;
  end

  // random numbers

  // A private generator keeps every run's stimulus the same on RTL and netlists.
  longint unsigned random_state = 0;

  function automatic int unsigned random32();
    return next_random(random_state);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // failure

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, run %s)", message, cycle, test_name);
    failed = 1'b1;
    $finish;
  endfunction

  always @(posedge clk_core)
    if (failed)
      $finish;

  // scoreboard state

  typedef struct packed {
    logic [45:0] page;
    logic [5:0]  line;
    logic        write;
    logic [2:0]  size;
    logic [15:0] gap;
    logic [15:0] flags;
    logic [45:0] after;
    int          index;
  } host_item_t;

  typedef struct packed {
    logic [45:0] page;
    logic [5:0]  line;
    logic        write;
    logic [2:0]  size;
    longint      accepted_at;
    int          serial;
    int          fetch_mark;
    int          index;
    logic        measure;
    logic        timed;
    logic        repacked;
    logic        berror;
    logic        expect_fetch;
    logic        refetch;
    logic        clean_start;
  } request_t;

  typedef struct packed {
    logic [36:0]  page;
    logic [511:0] image;
    logic         b_done;
    logic         b_error;
  } meta_write_t;

  typedef struct packed {
    int          kind;
    int          word;
    int          first;
    int          second;
    logic        needed;
  } injection_t;

  request_t   requests [int];
  int         outstanding [$];
  layout_t    applied [longint];
  bit         fetched [longint];
  bit         certain [longint];
  bit         fetch_open [longint];
  int         write_open [longint];
  int         fetch_count [longint];
  int         last_bad_ecc [longint];
  int         last_bad_axi [longint];
  int         corrupt_words [longint];
  injection_t injections [longint];
  bit         berror_next [longint];
  bit         resident [longint];
  bit         refetch_allowed [longint];
  int         set_population [int];
  int         b_hold [longint];
  int         r_hold [longint];
  bit         must_poison [longint];
  bit         refetch_required [longint];
  meta_write_t write_log [$];

  // lost-page tables of the slices
  longint     lost_table [8][$];
  bit         lost_overflow [8] = '{default: 0};
  int         lost_since [longint];
  int         overflow_since [8] = '{default: -1};
  int         overflow_certain [8] = '{default: -1};
  int         accept_serial = 0;

  longint     chunk_owner [int];
  bit         known_free [int];
  bit         in_media_list [int];
  int         groups_model = 0;
  int         spill_open = 0;
  longint     last_return_at = 0;

  logic [47:0] meta_base = '0;
  logic [47:0] free_base = '0;
  logic [31:0] register_model [REGISTERS] = '{default: 0};
  // The core keeps its own copy, which a cfg reset leaves as it is.
  bit          quiesce_model = 0;
  logic [15:0] watermark_model = '0;
  bit          started_model = 0;
  bit          start_requested = 0;

  int         expected_count [5] = '{default: 0};
  int         either_count [4] = '{default: 0};
  int         corrected_reads = 0;
  int         injected_double = 0;
  int         injected_slverr = 0;
  int         ecc_poisons = 0;
  int         axi_fetch_poisons = 0;

  int         takes_seen = 0;
  int         refills_seen = 0;
  int         spills_seen = 0;
  bit         refill_barred = 0;
  int         returns_seen = 0;
  int         handled_commands = 0;
  int         handled_repacks = 0;
  longint     last_progress = 0;
  int         latency_max = 0;
  int         measured_hits = 0;

  // The first request to each watched page must present its command within bounded_limit cycles of
  // its acceptance. A limit of 0 watches no page.
  int     bounded_limit = 0;
  longint bounded_accepted [longint];
  longint bounded_presented [longint];

  // Requests issued with FLAG_TIMED, by the cycle of their acceptance
  longint      timed_left [longint];
  logic [45:0] timed_page [longint];

  // metadata fetches in flight in each slice, and when each page's last fetch went out and returned
  int     fetches_open [8] = '{default: 0};
  longint fetch_sent_at [longint];
  longint fetch_returned_at [longint];

  // directed case, from tests/cases
  bit           case_loaded = 0;
  logic [63:0]  case_config [16];
  logic [551:0] case_pages [256];
  logic [31:0]  case_free [512];
  logic [127:0] case_requests [1024];
  logic [255:0] case_expect [1024];
  logic [27:0]  case_symbols [int];
  int           case_measured = 0;

  // media memory, 32-byte beats by address / 32
  logic [255:0] memory [longint];

  // chunk numbers that the bench hands out
  int next_chunk = 0;

  function automatic logic [27:0] fresh_chunk();
    next_chunk += random_between(1, 5);
    return 28'(next_chunk);
  endfunction

  function automatic longint page_key(logic [45:0] page);
    return longint'(page);
  endfunction

  function automatic logic [47:0] meta_address(logic [36:0] page);
    return meta_base + {5'd0, page, 6'd0};
  endfunction

  function automatic void store_image(logic [47:0] address, logic [511:0] image);
    memory[longint'(address >> 5)] = image[255:0];
    memory[longint'(address >> 5) + 1] = image[511:256];
  endfunction

  function automatic logic [511:0] stored_image(logic [36:0] page);
    logic [47:0] address;
    address = meta_address(page);
    if (!memory.exists(longint'(address >> 5)))
      return '0;
    return {memory[longint'(address >> 5) + 1], memory[longint'(address >> 5)]};
  endfunction

  // pages

  function automatic void install_page(logic [36:0] page, layout_t layout);
    applied[page_key(page)] = layout;
    for (int k = 0; k < int'(layout.count); k++)
      chunk_owner[int'(pointer_of(layout, k))] = page_key(page);
    store_image(meta_address(page), layout_encode(layout));
  endfunction

  // Classes drawn at random, then moved one unit at a time to the total asked for (0 keeps them).
  function automatic layout_t random_layout(int total, int top_class);
    layout_t layout;
    int line;
    int now;
    layout = '0;
    if (total > 0 && total < 64)
      total = 64;
    for (int i = 0; i < 64; i++)
      layout.classes[3*i +: 3] = 3'(random_below(top_class + 1));
    if (total > 0) begin
      now = position_of(layout, 64);
      while (now != total) begin
        line = random_below(64);
        if (now < total && class_of(layout, line) < 7) begin
          layout.classes[3*line +: 3] = class_of(layout, line) + 1;
          now++;
        end else if (now > total && class_of(layout, line) > 0) begin
          layout.classes[3*line +: 3] = class_of(layout, line) - 1;
          now--;
        end
      end
    end
    layout.count = 4'(count_for(layout));
    for (int k = 0; k < int'(layout.count); k++)
      layout.pointers[28*k +: 28] = fresh_chunk();
    return layout;
  endfunction

  function automatic logic [36:0] new_page(int slice_index, int set_index, int total, int top_class);
    logic [36:0] page;
    do
      page = page_at(28'(random32()), 3'(slice_index), 6'(set_index));
    while (applied.exists(page_key(page)));
    install_page(page, random_layout(total, top_class));
    return page;
  endfunction

  // free list groups in media

  function automatic void add_free_group(int index);
    logic [255:0] group;
    logic [27:0] chunk;
    group = '0;
    for (int k = 0; k < 8; k++) begin
      chunk = fresh_chunk();
      group[32*k +: 28] = chunk;
      known_free[int'(chunk)] = 1'b1;
      in_media_list[int'(chunk)] = 1'b1;
    end
    memory[longint'((free_base + 48'(32 * longint'(index))) >> 5)] = group;
  endfunction

  function automatic int cached_model();
    return known_free.num() - in_media_list.num();
  endfunction

  // requests

  function automatic int earliest_of(logic [45:0] page);
    foreach (outstanding[i])
      if (requests[outstanding[i]].page == page)
        return i;
    return -1;
  endfunction

  // lost pages

  function automatic bit lost_listed(longint key);
    int slice_index;
    slice_index = int'(slice_of(46'(key)));
    foreach (lost_table[slice_index][i])
      if (lost_table[slice_index][i] == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void lost_add(longint key, int serial);
    int slice_index;
    slice_index = int'(slice_of(46'(key)));
    if (lost_listed(key))
      return;
    if (!lost_since.exists(key))
      lost_since[key] = serial;
    if (lost_table[slice_index].size() < LOST_ENTRIES)
      lost_table[slice_index].push_back(key);
    else if (!lost_overflow[slice_index]) begin
      lost_overflow[slice_index] = 1'b1;
      overflow_since[slice_index] = serial;
      overflow_certain[slice_index] = accept_serial;
    end
    if (trace)
      $display("%0d page %h lost, slice %0d holds %0d, overflow %0d", cycle, key, slice_index,
               lost_table[slice_index].size(), lost_overflow[slice_index]);
  endfunction

  function automatic void lost_clear();
    for (int s = 0; s < 8; s++) begin
      lost_table[s].delete();
      lost_overflow[s] = 1'b0;
      overflow_since[s] = -1;
      overflow_certain[s] = -1;
    end
    lost_since.delete();
  endfunction

  function automatic bit lost_any();
    for (int s = 0; s < 8; s++)
      if (lost_table[s].size() > 0 || lost_overflow[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // 2 when the table must poison the read, 1 when it may, else 0.
  // A read of another page is not ordered against the write that overflows the table, so the
  // overflow is certain only for reads accepted after that write's command has left.
  function automatic int lost_state(request_t request);
    request_t other;
    longint key;
    int slice_index;
    if (request.write || !in_range(request.page))
      return 0;
    key = page_key(request.page);
    slice_index = int'(slice_of(request.page));
    if (lost_since.exists(key) && request.serial > lost_since[key])
      return 2;
    if (lost_overflow[slice_index]) begin
      if (request.serial >= overflow_certain[slice_index])
        return 2;
      if (request.serial > overflow_since[slice_index])
        return 1;
    end else if (lost_table[slice_index].size() == LOST_ENTRIES) begin
      foreach (outstanding[i]) begin
        other = requests[outstanding[i]];
        if (other.write && in_range(other.page) && slice_of(other.page) == slice_of(request.page)
            && other.serial < request.serial && !lost_listed(page_key(other.page)))
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void accept_request(logic [15:0] tag, int index, bit measure, bit timed);
    request_t request;
    longint key;
    if (requests.exists(int'(tag)))
      fail($sformatf("bench reused tag %h", tag));
    key = page_key(host_req_page);
    request = '0;
    request.page = host_req_page;
    request.line = host_req_line;
    request.write = host_req_write;
    request.size = host_req_size;
    request.accepted_at = cycle;
    request.serial = accept_serial;
    request.fetch_mark = fetch_count.exists(key) ? fetch_count[key] : 0;
    request.index = index;
    request.measure = measure;
    request.timed = timed;
    request.expect_fetch = in_range(host_req_page) && exact_set.exists(set_index_of(key)) && way_holding(key) < 0;
    request.refetch = refetch_required.exists(key) && earliest_of(host_req_page) < 0;
    request.clean_start = earliest_of(host_req_page) < 0 && !(fetch_open.exists(key) && fetch_open[key]);
    requests[int'(tag)] = request;
    if (bounded_limit > 0 && bounded_accepted.exists(key) && bounded_accepted[key] < 0)
      bounded_accepted[key] = cycle;
    accept_serial++;
    outstanding.push_back(int'(tag));
    if (trace)
      $display("%0d accept tag %h page %h line %0d write %0d size %0d", cycle, tag, request.page, request.line,
               request.write, request.size);
  endfunction

  // Takes that the bench has not seen yet can hold every free chunk, and a
  // chunk given back by a repack reaches the allocator some cycles later.
  function automatic bit nospace_plausible(int tag);
    int pending;
    request_t request;
    pending = 0;
    foreach (outstanding[i]) begin
      request = requests[outstanding[i]];
      if (outstanding[i] != tag && request.write && !request.repacked && in_range(request.page)
          && applied.exists(page_key(request.page))
          && request.size != class_of(applied[page_key(request.page)], int'(request.line)))
        pending++;
    end
    if (cycle - last_return_at < 200)
      pending += 2;
    return known_free.num() <= pending;
  endfunction

  function automatic logic [27:0] case_chunk(logic [31:0] field, logic [27:0] seen, bit allow_binding);
    int symbol;
    if (!field[31])
      return field[27:0];
    symbol = int'(field[7:0]);
    if (!case_symbols.exists(symbol)) begin
      if (!allow_binding)
        fail($sformatf("reference model: chunk %0d used before it was taken", symbol));
      case_symbols[symbol] = seen;
    end
    return case_symbols[symbol];
  endfunction

  function automatic void check_case_media(request_t request, media_cmd_t got);
    logic [127:0] record;
    media_cmd_t expected;
    record = case_expect[request.index][255:128];
    if (case_expect[request.index][127:124] != 0 && !request.repacked)
      fail($sformatf("request %0d: the reference model has a repack before this command", request.index));
    expected = '0;
    expected.tag = record[23:8];
    expected.poison = record[124];
    expected.write = record[125];
    expected.size = record[122:120];
    expected.addr0 = {case_chunk(record[119:88], '0, 0), 9'd0} + 37'(record[87:72]);
    expected.len0 = record[70:64];
    expected.chunk1 = case_chunk(record[63:32], '0, 0);
    expected.len1 = record[30:24];
    if (expected.poison)
      expected.addr0 = '0;
    if (got !== expected)
      fail($sformatf("request %0d against the reference model: expected %s, got %s", request.index,
                     media_text(expected), media_text(got)));
  endfunction

  function automatic void check_case_repack(request_t request, repack_t got);
    logic [127:0] record;
    repack_t expected;
    record = case_expect[request.index][127:0];
    if (record[127:124] == 0) begin
      fail($sformatf("request %0d: the reference model has no repack", request.index));
      return;
    end
    expected.page = record[36:0];
    expected.line = record[121:116];
    expected.old_size = record[114:112];
    expected.new_size = record[110:108];
    expected.count = record[106:104];
    expected.chunk = case_chunk(record[103:72], got.chunk, 1);
    if (got !== expected)
      fail($sformatf("request %0d repack against the reference model: expected %s, got %s",
                     request.index, repack_text(expected), repack_text(got)));
  endfunction

  function automatic void check_media(media_cmd_t got);
    request_t request;
    media_cmd_t expected;
    layout_t layout;
    layout_t grown;
    logic [27:0] unused;
    longint key;
    int position;
    int tag;
    int reason;
    int latency;
    int lost;
    int bad_mark;
    tag = int'(got.tag);
    if (!requests.exists(tag)) begin
      fail($sformatf("command for no request: %s", media_text(got)));
      return;
    end
    request = requests[tag];
    position = earliest_of(request.page);
    if (outstanding[position] != tag) begin
      fail($sformatf("page %h: command for tag %h (accepted at %0d) before the one for tag %h (accepted at %0d)",
                     request.page, tag, request.accepted_at, outstanding[position],
                     requests[outstanding[position]].accepted_at));
      return;
    end
    key = page_key(request.page);
    lost = lost_state(request);
    // An uncorrectable word invalidates its way, so a request that comes after the poisoned one has left must
    // miss. A read that the lost-page table poisons needs no metadata, so it may leave without the fetch.
    if (request.refetch && (fetch_count.exists(key) ? fetch_count[key] : 0) == request.fetch_mark
        && !(got.poison && lost > 0)) begin
      fail($sformatf("tag %h: page %h was poisoned by an uncorrectable word and is served again without a fetch",
                     got.tag, request.page));
      return;
    end
    // A request that found no other request of its page and no fetch open must fetch again, so a
    // fetch that failed before it cannot poison it.
    bad_mark = request.fetch_mark + (request.clean_start ? 1 : 0);
    if (got.poison) begin
      reason = -1;
      if (!in_range(request.page))
        reason = REASON_RANGE;
      else if (request.repacked && request.berror)
        reason = REASON_AXI;
      else if (last_bad_axi.exists(key) && last_bad_axi[key] >= bad_mark)
        reason = REASON_AXI;
      else if (last_bad_ecc.exists(key) && last_bad_ecc[key] >= bad_mark)
        reason = REASON_ECC;
      else if (request.write && !request.repacked && applied.exists(key)) begin
        layout = applied[key];
        grown = resized(layout, int'(request.line), request.size, '0, unused);
        if (grown.count > layout.count && nospace_plausible(tag))
          reason = REASON_NOSPACE;
      end
      if (reason < 0 && lost > 0)
        reason = REASON_LOST;
      if (reason < 0) begin
        fail($sformatf("command poisoned without a cause: %s", media_text(got)));
        return;
      end
      if (reason == REASON_ECC) begin
        ecc_poisons++;
        refetch_required[key] = 1'b1;
      end
      must_poison.delete(key);
      if (in_range(request.page))
        exact_set.delete(set_index_of(key));
      if (reason == REASON_AXI && !request.repacked)
        axi_fetch_poisons++;
      // The engine counts such a read under the fetch's reason only when the fetch poisoned it.
      if ((reason == REASON_ECC || (reason == REASON_AXI && !request.repacked)) && lost > 0)
        either_count[reason]++;
      else
        expected_count[reason]++;
      if (request.write && in_range(request.page))
        lost_add(key, request.serial);
      expected = poisoned_media(got.tag, request.write);
    end else begin
      if (!in_range(request.page)) begin
        fail($sformatf("out-of-range page %h not poisoned", request.page));
        return;
      end
      if (request.repacked && request.berror) begin
        fail($sformatf("tag %h: write-back got an error response, command not poisoned", got.tag));
        return;
      end
      if (lost == 2) begin
        if (lost_since.exists(key) && request.serial > lost_since[key])
          fail($sformatf("tag %h: read of page %h accepted after a failed write of the page, command not poisoned",
                         got.tag, request.page));
        else
          fail($sformatf("tag %h: read of page %h after its slice's lost-page table overflowed, command not poisoned",
                         got.tag, request.page));
        return;
      end
      if (!applied.exists(key) || !fetched.exists(key) || !fetched[key]) begin
        fail($sformatf("tag %h served for page %h without a metadata fetch", got.tag, request.page));
        return;
      end
      if (must_poison.exists(key)) begin
        fail($sformatf("tag %h: page %h had an uncorrectable word that the request needs, command not poisoned",
                       got.tag, request.page));
        return;
      end
      model_hit(request, key);
      layout = applied[key];
      if (request.write && request.size != class_of(layout, int'(request.line))) begin
        fail($sformatf("tag %h: write changes line %0d from class %0d to %0d, command came without a repack",
                       got.tag, request.line, class_of(layout, int'(request.line)), request.size));
        return;
      end
      expected = expected_media(layout, got.tag, request.write, int'(request.line),
                                request.write ? request.size : class_of(layout, int'(request.line)));
      if (corrupt_words.exists(key))
        corrected_reads += corrupt_words[key];
    end
    if (got !== expected) begin
      fail($sformatf("page %h line %0d: expected %s, got %s", request.page, request.line,
                     media_text(expected), media_text(got)));
      return;
    end
    if (case_loaded && request.index >= 0)
      check_case_media(request, got);
    if (request.measure) begin
      latency = int'(cycle - request.accepted_at);
      if (latency > latency_max)
        latency_max = latency;
      measured_hits++;
      if (latency != HIT_LATENCY)
        fail($sformatf("tag %h: unloaded hit took %0d cycles, expected %0d", got.tag, latency, HIT_LATENCY));
    end
    if (request.timed) begin
      timed_left[request.accepted_at] = cycle;
      timed_page[request.accepted_at] = request.page;
    end
    outstanding.delete(position);
    requests.delete(tag);
    handled_commands++;
    if (trace)
      $display("%0d media %s", cycle, media_text(got));
  endfunction

  function automatic void check_repack(repack_t got);
    request_t request;
    repack_t expected;
    layout_t layout;
    layout_t written;
    layout_t next;
    layout_t in_media;
    logic [27:0] chunk;
    logic [27:0] taken;
    logic [45:0] page;
    longint key;
    int position;
    int tag;
    int entry;
    page = {9'd0, got.page};
    key = page_key(page);
    position = earliest_of(page);
    if (position < 0 || !applied.exists(key)) begin
      fail($sformatf("repack for a page with no request: %s", repack_text(got)));
      return;
    end
    tag = outstanding[position];
    request = requests[tag];
    layout = applied[key];
    if (!request.write || request.repacked || request.size == class_of(layout, int'(request.line))) begin
      fail($sformatf("repack, but the oldest request of page %h (tag %h) changes no class: %s",
                     page, tag, repack_text(got)));
      return;
    end
    entry = -1;
    foreach (write_log[i])
      if (entry < 0 && write_log[i].page == got.page)
        entry = i;
    if (entry < 0) begin
      fail($sformatf("repack before the metadata write of page %h", page));
      return;
    end
    if (!write_log[entry].b_done) begin
      fail($sformatf("repack of page %h before its write response", page));
      return;
    end
    void'(layout_decode(write_log[entry].image, written));
    taken = int'(written.count) > int'(layout.count) ? pointer_of(written, int'(layout.count)) : '0;
    next = resized(layout, int'(request.line), request.size, taken, chunk);
    if (write_log[entry].image !== layout_encode(next)) begin
      fail($sformatf("page %h: metadata written before the repack is not the new layout", page));
      return;
    end
    expected.page = got.page;
    expected.line = request.line;
    expected.old_size = class_of(layout, int'(request.line));
    expected.new_size = request.size;
    expected.chunk = chunk;
    expected.count = 3'(int'(next.count) - 1);
    if (got !== expected) begin
      fail($sformatf("expected repack %s, got %s", repack_text(expected), repack_text(got)));
      return;
    end
    // The media controller reads the metadata when it takes the repack.
    if (!layout_decode(stored_image(got.page), in_media)) begin
      fail($sformatf("page %h: media holds no clean layout when its repack is accepted", page));
      return;
    end
    if (int'(in_media.count) != int'(got.count) + 1 || layout_before_repack(in_media, got) !== layout) begin
      fail($sformatf("page %h: the layout before the repack, from media and the repack fields, is not the one the earlier requests used",
                     page));
      return;
    end
    if (case_loaded && request.index >= 0)
      check_case_repack(request, got);
    // A shrink whose write-back failed keeps its chunk out of the allocator, since media may still name it.
    if (next.count < layout.count) begin
      chunk_owner.delete(int'(chunk));
      if (!write_log[entry].b_error) begin
        known_free[int'(chunk)] = 1'b1;
        last_return_at = cycle;
        returns_seen++;
      end
    end
    applied[key] = next;
    corrupt_words[key] = 0;
    request.repacked = 1'b1;
    request.berror = write_log[entry].b_error;
    requests[tag] = request;
    write_log.delete(entry);
    handled_repacks++;
    if (trace)
      $display("%0d repack %s", cycle, repack_text(got));
  endfunction

  // AXI subordinate

  typedef struct packed {
    logic [3:0]  id;
    logic [47:0] address;
    int          beats;
    int          sent;
    longint      ready_at;
    logic [36:0] page;
    logic        refill;
    injection_t  injection;
  } read_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [47:0] address;
    int          beats;
  } write_address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct packed {
    logic [3:0]  id;
    longint      ready_at;
    logic [1:0]  response;
    logic [36:0] page;
    logic        spill;
  } response_t;

  read_t          reads [$];
  write_address_t write_addresses [$];
  write_beat_t    write_beats [$];
  response_t      responses [$];
  int             read_presented = 0;
  int             response_presented = 0;

  int axi_ready_percent = 0;
  int axi_valid_percent = 0;
  int axi_latency_low = 0;
  int axi_latency_high = 0;

  function automatic bit same_set(longint first, longint second);
    return slice_of(46'(first)) == slice_of(46'(second)) && set_of(46'(first)) == set_of(46'(second));
  endfunction

  function automatic void forget_cache();
    fetched.delete();
    certain.delete();
    resident.delete();
    refetch_allowed.delete();
    refetch_required.delete();
    set_population.delete();
    set_members.delete();
    forget_ways();
  endfunction

  // pages fetched into each set since the caches were emptied
  longint set_members [int][$];

  function automatic void forget_set_mates(longint key);
    int set_index;
    set_index = 64 * int'(slice_of(46'(key))) + int'(set_of(46'(key)));
    if (!set_members.exists(set_index))
      return;
    foreach (set_members[set_index][i])
      if (set_members[set_index][i] != key)
        certain[set_members[set_index][i]] = 1'b0;
  endfunction

  // victim model
  // A directed phase puts sets under this model and sends at most one request to each of them
  // at a time. The model then knows the page in every way and the tree bits, so it can say for
  // every request whether it hits, and which page a miss replaces.
  bit         exact_set [int];
  longint     way_page [int];
  bit         way_reserved [int];
  logic [2:0] tree [int];
  int         fill_way [longint];

  function automatic void forget_ways();
    exact_set.delete();
    way_page.delete();
    way_reserved.delete();
    tree.delete();
    fill_way.delete();
  endfunction

  function automatic int set_index_of(longint key);
    return 64 * int'(slice_of(46'(key))) + int'(set_of(46'(key)));
  endfunction

  function automatic int way_holding(longint key);
    int base;
    base = 4 * set_index_of(key);
    for (int way = 0; way < 4; way++)
      if (way_page.exists(base + way) && way_page[base + way] == key)
        return way;
    return -1;
  endfunction

  function automatic void touch(int set_index, int way);
    logic [2:0] bits;
    bits = tree.exists(set_index) ? tree[set_index] : 3'b000;
    tree[set_index] = plru_touch(bits, 2'(way));
  endfunction

  // Lowest invalid way, else the way the tree names; -1 when that way is reserved, which the
  // contract leaves open.
  function automatic int choose_victim(int set_index);
    int way;
    for (way = 0; way < 4; way++)
      if (!way_page.exists(4 * set_index + way) && !way_reserved.exists(4 * set_index + way))
        return way;
    way = int'(plru_victim(tree.exists(set_index) ? tree[set_index] : 3'b000));
    if (way_reserved.exists(4 * set_index + way))
      return -1;
    return way;
  endfunction

  function automatic void model_fetch(longint key);
    int set_index;
    int way;
    set_index = set_index_of(key);
    if (!exact_set.exists(set_index))
      return;
    way = way_holding(key);
    if (way >= 0) begin
      fail($sformatf("page %h fetched while the victim model has it cached in way %0d", key, way));
      return;
    end
    way = choose_victim(set_index);
    if (way < 0) begin
      exact_set.delete(set_index);
      return;
    end
    if (trace && way_page.exists(4 * set_index + way))
      $display("%0d page %h replaces page %h in way %0d", cycle, key, way_page[4 * set_index + way], way);
    way_page.delete(4 * set_index + way);
    way_reserved[4 * set_index + way] = 1'b1;
    fill_way[key] = way;
  endfunction

  function automatic void model_fill(longint key, bit clean);
    int set_index;
    int way;
    if (!fill_way.exists(key))
      return;
    set_index = set_index_of(key);
    way = fill_way[key];
    fill_way.delete(key);
    way_reserved.delete(4 * set_index + way);
    if (!clean) begin
      exact_set.delete(set_index);
      return;
    end
    way_page[4 * set_index + way] = key;
    touch(set_index, way);
  endfunction

  function automatic void model_hit(request_t request, longint key);
    int set_index;
    int way;
    set_index = set_index_of(key);
    if (!exact_set.exists(set_index))
      return;
    if (request.expect_fetch && (fetch_count.exists(key) ? fetch_count[key] : 0) == request.fetch_mark) begin
      fail($sformatf("page %h served without a fetch, but the victim model has replaced it", key));
      return;
    end
    way = way_holding(key);
    if (way < 0) begin
      fail($sformatf("page %h served, but the victim model has it in no way", key));
      return;
    end
    touch(set_index, way);
  endfunction

  function automatic void read_address();
    read_t read;
    logic [47:0] offset;
    logic [47:0] expected;
    longint key;
    int held;
    int set_index;
    read = '0;
    read.id = axi_arid;
    read.address = axi_araddr;
    read.ready_at = cycle + random_between(axi_latency_low, axi_latency_high);
    if (axi_arsize != 3'd5 || axi_arburst != 2'd1)
      fail($sformatf("AR size %0d burst %0d", axi_arsize, axi_arburst));
    if (axi_arid == 4'd8) begin
      expected = free_base + 48'(32 * (longint'(groups_model) - 1));
      refills_seen++;
      if (refill_barred)
        fail($sformatf("free list refill at %h after a core reset, before software wrote FREE_GROUPS", axi_araddr));
      else if (axi_arlen != 8'd0)
        fail($sformatf("free list refill with length %0d", axi_arlen));
      else if (spill_open > 0)
        fail("free list refill before the response of an earlier spill");
      else if (groups_model <= 0)
        fail("free list refill with no full group in media");
      else if (axi_araddr != expected)
        fail($sformatf("free list refill at %h, expected %h", axi_araddr, expected));
      groups_model--;
      read.beats = 1;
      read.refill = 1'b1;
    end else if (axi_arid < 4'd8) begin
      offset = axi_araddr - meta_base;
      key = longint'(offset >> 6);
      read.beats = 2;
      read.page = 37'(key);
      if (axi_arlen != 8'd1)
        fail($sformatf("metadata fetch with length %0d", axi_arlen));
      else if (offset[5:0] != 0 || offset[47:43] != 0 || !applied.exists(key))
        fail($sformatf("metadata fetch at %h, which holds no page (base %h)", axi_araddr, meta_base));
      else if (slice_of(46'(key)) != 3'(axi_arid) || axi_arid[3])
        fail($sformatf("page %h fetched with ARID %0d", key, axi_arid));
      else if (earliest_of(46'(key)) < 0)
        fail($sformatf("page %h fetched with no request to it", key));
      else if (fetch_open.exists(key) && fetch_open[key])
        fail($sformatf("page %h fetched while its fetch is open", key));
      else if (write_open.exists(key) && write_open[key] > 0)
        fail($sformatf("page %h fetched before the response of its metadata write", key));
      else if (certain.exists(key) && certain[key])
        fail($sformatf("page %h fetched while it is cached", key));
      // While a set has seen at most four pages since the caches were emptied, none was evicted.
      set_index = 64 * int'(slice_of(46'(key))) + int'(set_of(46'(key)));
      if (resident.exists(key) && !refetch_allowed.exists(key) && set_population[set_index] <= 4)
        fail($sformatf("page %h fetched again, though its set has held only %0d pages", key,
                       set_population[set_index]));
      if (!resident.exists(key)) begin
        resident[key] = 1'b1;
        set_members[set_index].push_back(key);
        set_population[set_index] = (set_population.exists(set_index) ? set_population[set_index] : 0) + 1;
      end
      refetch_allowed.delete(key);
      refetch_required.delete(key);
      held = 0;
      foreach (write_open[other])
        if (other != key && write_open[other] > 0 && same_set(other, key))
          held++;
      if (held >= 4)
        fail($sformatf("page %h fetched while every way of its set is held by a resize", key));
      if (fetches_open[int'(axi_arid[2:0])] >= FETCH_SLOTS)
        fail($sformatf("page %h fetched while slice %0d has %0d fetches open", key, axi_arid,
                       fetches_open[int'(axi_arid[2:0])]));
      fetches_open[int'(axi_arid[2:0])]++;
      fetch_sent_at[key] = cycle;
      fetch_count[key] = (fetch_count.exists(key) ? fetch_count[key] : 0) + 1;
      fetch_open[key] = 1'b1;
      if (trace)
        $display("%0d fetch page %h", cycle, key);
      fetched[key] = 1'b1;
      certain[key] = 1'b0;
      forget_set_mates(key);
      if (injections.exists(key)) begin
        read.injection = injections[key];
        injections.delete(key);
      end
      if (r_hold.exists(key)) begin
        read.ready_at += r_hold[key];
        r_hold.delete(key);
      end
      model_fetch(key);
    end else
      fail($sformatf("AR with ID %0d", axi_arid));
    reads.push_back(read);
  endfunction

  function automatic logic [255:0] read_beat(read_t read, output logic [1:0] response);
    logic [255:0] data;
    longint beat;
    int base;
    beat = longint'(read.address >> 5) + read.sent;
    data = memory.exists(beat) ? memory[beat] : '0;
    response = 2'b00;
    if (!read.refill) begin
      if (read.injection.kind == INJECT_SLVERR)
        response = 2'b10;
      if ((read.injection.kind == INJECT_SINGLE || read.injection.kind == INJECT_DOUBLE)
          && read.injection.word / 2 == read.sent) begin
        base = 128 * (read.injection.word % 2);
        data[base + read.injection.first] = ~data[base + read.injection.first];
        if (read.injection.kind == INJECT_DOUBLE)
          data[base + read.injection.second] = ~data[base + read.injection.second];
      end
    end
    return data;
  endfunction

  function automatic void read_done(read_t read);
    logic [255:0] group;
    longint key;
    if (read.refill) begin
      group = memory[longint'(read.address >> 5)];
      for (int k = 0; k < 8; k++) begin
        if (!in_media_list.exists(int'(group[32*k +: 28])))
          fail($sformatf("refill read chunk %h, which is not in the media free list", group[32*k +: 28]));
        in_media_list.delete(int'(group[32*k +: 28]));
      end
      return;
    end
    key = longint'(read.page);
    fetch_open[key] = 1'b0;
    fetches_open[int'(read.id[2:0])]--;
    fetch_returned_at[key] = cycle;
    if (trace)
      $display("%0d fetch page %h returned, injection %0d", cycle, key, read.injection.kind);
    forget_set_mates(key);
    model_fill(key, read.injection.kind == INJECT_NONE || read.injection.kind == INJECT_SINGLE);
    case (read.injection.kind)
      INJECT_DOUBLE: begin
        refetch_allowed[key] = 1'b1;
        last_bad_ecc[key] = fetch_count[key];
        fetched[key] = 1'b0;
        injected_double++;
        if (read.injection.needed)
          must_poison[key] = 1'b1;
      end
      INJECT_SLVERR: begin
        refetch_allowed[key] = 1'b1;
        last_bad_axi[key] = fetch_count[key];
        fetched[key] = 1'b0;
        injected_slverr++;
      end
      INJECT_SINGLE: begin
        corrupt_words[key] = 1;
        certain[key] = 1'b1;
      end
      default: begin
        corrupt_words[key] = 0;
        certain[key] = 1'b1;
      end
    endcase
  endfunction

  function automatic void write_address();
    write_address_t address;
    logic [47:0] offset;
    logic [47:0] expected;
    longint key;
    address.id = axi_awid;
    address.address = axi_awaddr;
    address.beats = int'(axi_awlen) + 1;
    if (axi_awsize != 3'd5 || axi_awburst != 2'd1)
      fail($sformatf("AW size %0d burst %0d", axi_awsize, axi_awburst));
    if (axi_awid == 4'd8) begin
      expected = free_base + 48'(32 * longint'(groups_model));
      spills_seen++;
      if (groups_model >= FREE_GROUPS_LARGEST)
        fail($sformatf("free list spill at %h while FREE_GROUPS holds %h", axi_awaddr, groups_model));
      else if (axi_awlen != 8'd0)
        fail($sformatf("free list spill with length %0d", axi_awlen));
      else if (axi_awaddr != expected)
        fail($sformatf("free list spill at %h, expected %h", axi_awaddr, expected));
      groups_model++;
      spill_open++;
    end else if (axi_awid < 4'd8) begin
      offset = axi_awaddr - meta_base;
      key = longint'(offset >> 6);
      if (axi_awlen != 8'd1)
        fail($sformatf("metadata write with length %0d", axi_awlen));
      else if (offset[5:0] != 0 || offset[47:43] != 0 || !applied.exists(key))
        fail($sformatf("metadata write at %h, which holds no page (base %h)", axi_awaddr, meta_base));
      else if (slice_of(46'(key)) != 3'(axi_awid) || axi_awid[3])
        fail($sformatf("page %h written with AWID %0d", key, axi_awid));
      write_open[key] = (write_open.exists(key) ? write_open[key] : 0) + 1;
    end else
      fail($sformatf("AW with ID %0d", axi_awid));
    write_addresses.push_back(address);
  endfunction

  function automatic void spill_written(logic [255:0] group);
    int chunk;
    for (int k = 0; k < 8; k++) begin
      chunk = int'(group[32*k +: 28]);
      if (group[32*k + 28 +: 4] != 0)
        fail($sformatf("spill pointer %0d has bits 31:28 set", k));
      else if (!known_free.exists(chunk) || in_media_list.exists(chunk) || chunk_owner.exists(chunk))
        fail($sformatf("spill writes chunk %h, which the allocator does not hold", chunk));
      in_media_list[chunk] = 1'b1;
    end
  endfunction

  function automatic string image_fault(logic [511:0] image);
    logic [119:0] data [4];
    int count;
    for (int k = 0; k < 4; k++)
      if (secded_decode(image[128*k +: 128], data[k]) != SECDED_OK)
        return $sformatf("word %0d is not a clean codeword", k);
    if (data[0][119:112] != 0 || data[1][119:112] != 0 || data[3][119:76] != 0)
      return $sformatf("zero fields %h %h %h", data[0][119:112], data[1][119:112], data[3][119:76]);
    count = int'(data[3][75:72]);
    for (int k = count; k < 8; k++)
      if (data[k / 4][28*(k % 4) +: 28] != 0)
        return $sformatf("count %0d, pointer %0d is %h", count, k, data[k / 4][28*(k % 4) +: 28]);
    return $sformatf("count %0d does not fit the classes", count);
  endfunction

  function automatic void metadata_written(logic [36:0] page, logic [511:0] image);
    layout_t written;
    layout_t previous;
    meta_write_t entry;
    longint key;
    int changed;
    int chunk;
    key = longint'(page);
    if (!layout_decode(image, written)) begin
      fail($sformatf("metadata written for page %h is not a clean layout (%s)", page, image_fault(image)));
      return;
    end
    previous = applied[key];
    foreach (write_log[i])
      if (write_log[i].page == page)
        fail($sformatf("metadata write of page %h before the repack of its previous resize was accepted", page));
    changed = 0;
    for (int i = 0; i < 64; i++)
      if (class_of(written, i) != class_of(previous, i))
        changed++;
    if (changed != 1)
      fail($sformatf("metadata write of page %h changes %0d classes", page, changed));
    for (int k = 0; k < 8; k++)
      if (k < int'(written.count) && k < int'(previous.count) && pointer_of(written, k) != pointer_of(previous, k))
        fail($sformatf("metadata write of page %h moves pointer %0d", page, k));
    if (written.count > previous.count) begin
      chunk = int'(pointer_of(written, int'(previous.count)));
      if (chunk_owner.exists(chunk))
        fail($sformatf("page %h takes chunk %h, which page %h holds", page, chunk, chunk_owner[chunk]));
      else if (in_media_list.exists(chunk))
        fail($sformatf("page %h takes chunk %h, which is still in the media free list", page, chunk));
      else if (!known_free.exists(chunk))
        fail($sformatf("page %h takes chunk %h, which never was free", page, chunk));
      chunk_owner[chunk] = key;
      known_free.delete(chunk);
      takes_seen++;
    end
    entry.page = page;
    entry.image = image;
    entry.b_done = 1'b0;
    entry.b_error = berror_next.exists(key);
    berror_next.delete(key);
    write_log.push_back(entry);
    if (trace)
      $display("%0d metadata write page %h count %0d", cycle, page, written.count);
  endfunction

  // Pairs write addresses with their beats in order, since AXI4 allows data before its address.
  function automatic void match_writes();
    write_address_t address;
    response_t response;
    logic [511:0] image;
    longint key;
    while (write_addresses.size() > 0 && write_beats.size() >= write_addresses[0].beats) begin
      address = write_addresses.pop_front();
      image = '0;
      for (int beat = 0; beat < address.beats; beat++) begin
        if (write_beats[0].strobe != '1)
          fail($sformatf("write strobes %h", write_beats[0].strobe));
        if (write_beats[0].last != (beat == address.beats - 1))
          fail($sformatf("WLAST %0d on beat %0d of %0d", write_beats[0].last, beat, address.beats));
        memory[longint'(address.address >> 5) + beat] = write_beats[0].data;
        image[256*beat +: 256] = write_beats[0].data;
        void'(write_beats.pop_front());
      end
      response = '0;
      response.id = address.id;
      response.ready_at = cycle + random_between(axi_latency_low, axi_latency_high);
      if (address.id == 4'd8) begin
        response.spill = 1'b1;
        spill_written(image[255:0]);
      end else begin
        key = longint'((address.address - meta_base) >> 6);
        response.page = 37'(key);
        metadata_written(37'(key), image);
        if (write_log.size() > 0 && write_log[$].page == 37'(key) && write_log[$].b_error)
          response.response = 2'b10;
        if (b_hold.exists(key)) begin
          response.ready_at += b_hold[key];
          b_hold.delete(key);
        end
      end
      responses.push_back(response);
    end
  endfunction

  function automatic void response_done(response_t response);
    longint key;
    if (response.spill) begin
      spill_open--;
      return;
    end
    key = longint'(response.page);
    write_open[key]--;
    foreach (write_log[i])
      if (write_log[i].page == response.page && !write_log[i].b_done) begin
        write_log[i].b_done = 1'b1;
        break;
      end
  endfunction

  // Oldest transfer of each ID that is due, one of them at random, or -1.
  function automatic int pick_read();
    int candidates [$];
    bit seen [int];
    foreach (reads[i]) begin
      if (!seen.exists(int'(reads[i].id))) begin
        seen[int'(reads[i].id)] = 1'b1;
        if (reads[i].ready_at <= cycle)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic int pick_response();
    int candidates [$];
    bit seen [int];
    foreach (responses[i]) begin
      if (!seen.exists(int'(responses[i].id))) begin
        seen[int'(responses[i].id)] = 1'b1;
        if (responses[i].ready_at <= cycle)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic bit axi_busy();
    return reads.size() > 0 || write_addresses.size() > 0 || write_beats.size() > 0 || responses.size() > 0
           || axi_arvalid || axi_awvalid || axi_wvalid;
  endfunction

  // host driver and sinks

  host_item_t host_queue [$];
  host_item_t host_current = '0;
  bit         host_presenting = 0;
  bit         host_quiet = 0;
  logic [15:0] host_tag = '0;
  logic [15:0] next_tag = '0;
  longint     last_accept_at = 0;
  int         accepted_during_fetch = 0;
  int         accepted_total = 0;

  int     media_mode = 0;
  int     repack_mode = 0;
  int     apart_period = 0;
  int     stall_shortest = 200;
  int     stall_longest = 700;
  int     stretch_left [2] = '{default: 0};
  bit     stretch_high [2] = '{default: 0};

  bit     window_open = 0;
  int     window_count = 0;
  bit     watch_quiet = 0;
  logic [1200:0] quiet_outputs = '0;

  bit          media_hold = 0;
  logic [99:0] media_previous = '0;
  bit          repack_hold = 0;
  logic [79:0] repack_previous = '0;
  bit          ar_hold = 0;
  logic [64:0] ar_previous = '0;
  bit          aw_hold = 0;
  logic [64:0] aw_previous = '0;
  bit          w_hold = 0;
  logic [288:0] w_previous = '0;

  int     core_reset_age = 0;
  bit     first_ready_check = 0;

  // Edge of a reset from which the ports must be closed, and the edges after its release that are
  // still checked. The reset_edges run checks from the third edge.
  int     reset_closed_from = 4;
  int     release_checked = 0;
  int     core_release_left = 0;
  bit     axi_quiet = 0;

  function automatic bit drained();
    return outstanding.size() == 0 && host_queue.size() == 0 && !host_presenting;
  endfunction

  function automatic logic [15:0] free_tag();
    while (requests.exists(int'(next_tag)) || (host_presenting && next_tag == host_tag))
      next_tag++;
    return next_tag++;
  endfunction

  function automatic bit ready_pattern(int mode, int port);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return chance(65);
      READY_STRETCH: begin
        if (stretch_left[port] <= 0) begin
          stretch_high[port] = !stretch_high[port];
          stretch_left[port] = stretch_high[port] ? random_between(5, 60) : random_between(20, 120);
        end
        stretch_left[port]--;
        return stretch_high[port] && chance(80);
      end
      READY_APART: return ((cycle / apart_period) % 2) == longint'(port);
      READY_STALL: begin
        if (stretch_left[port] <= 0) begin
          stretch_high[port] = !stretch_high[port];
          stretch_left[port] = stretch_high[port] ? random_between(1, 3) : random_between(stall_shortest, stall_longest);
        end
        stretch_left[port]--;
        return stretch_high[port];
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [1200:0] all_outputs();
    return {host_req_ready, media_cmd_valid, media_cmd_tag, media_cmd_write, media_cmd_poison, media_cmd_size,
            media_cmd_addr0, media_cmd_len0, media_cmd_chunk1, media_cmd_len1, repack_valid, repack_page,
            repack_line, repack_old_size, repack_new_size, repack_chunk, repack_count, axi_awvalid, axi_awid,
            axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast,
            axi_bready, axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready,
            reg_ack, reg_rdata};
  endfunction

  // Next values of the bench's core-side inputs, set at each edge.
  logic         next_host_valid = '0;
  logic [15:0]  next_host_tag = '0;
  logic         next_host_write = '0;
  logic [2:0]   next_host_size = '0;
  logic [45:0]  next_host_page = '0;
  logic [5:0]   next_host_line = '0;
  logic         next_media_ready = '0;
  logic         next_repack_ready = '0;
  logic         next_arready = '0;
  logic         next_awready = '0;
  logic         next_wready = '0;
  logic         next_rvalid = '0;
  logic [3:0]   next_rid = '0;
  logic [255:0] next_rdata = '0;
  logic [1:0]   next_rresp = '0;
  logic         next_rlast = '0;
  logic         next_bvalid = '0;
  logic [3:0]   next_bid = '0;
  logic [1:0]   next_bresp = '0;

  function automatic void ports_closed_check(string when);
    if (host_req_ready || media_cmd_valid || repack_valid || axi_awvalid || axi_wvalid || axi_arvalid
        || axi_rready || axi_bready)
      fail($sformatf("port active %s: ready %0d media %0d repack %0d aw %0d w %0d ar %0d rready %0d bready %0d",
                     when, host_req_ready, media_cmd_valid, repack_valid, axi_awvalid, axi_wvalid, axi_arvalid,
                     axi_rready, axi_bready));
  endfunction

  function automatic void reset_outputs_check();
    if (core_reset_age >= reset_closed_from)
      ports_closed_check($sformatf("at edge %0d of a core reset", core_reset_age));
  endfunction

  function automatic void stability_checks();
    if (media_hold && (!media_cmd_valid || media_previous != {media_cmd_tag, media_cmd_write, media_cmd_poison,
        media_cmd_size, media_cmd_addr0, media_cmd_len0, media_cmd_chunk1, media_cmd_len1}))
      fail("media command withdrawn or changed before it was accepted");
    if (repack_hold && (!repack_valid || repack_previous != {repack_page, repack_line, repack_old_size,
        repack_new_size, repack_chunk, repack_count}))
      fail("repack withdrawn or changed before it was accepted");
    if (ar_hold && (!axi_arvalid || ar_previous != {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
      fail("AR withdrawn or changed before AWREADY");
    if (aw_hold && (!axi_awvalid || aw_previous != {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
      fail("AW withdrawn or changed before AWREADY");
    if (w_hold && (!axi_wvalid || w_previous != {axi_wdata, axi_wstrb, axi_wlast}))
      fail("W withdrawn or changed before WREADY");
    media_hold = media_cmd_valid && !media_cmd_ready;
    media_previous = {media_cmd_tag, media_cmd_write, media_cmd_poison, media_cmd_size, media_cmd_addr0,
                      media_cmd_len0, media_cmd_chunk1, media_cmd_len1};
    repack_hold = repack_valid && !repack_ready;
    repack_previous = {repack_page, repack_line, repack_old_size, repack_new_size, repack_chunk, repack_count};
    ar_hold = axi_arvalid && !axi_arready;
    ar_previous = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
    aw_hold = axi_awvalid && !axi_awready;
    aw_previous = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    w_hold = axi_wvalid && !axi_wready;
    w_previous = {axi_wdata, axi_wstrb, axi_wlast};
  endfunction

  // repacks of one slice held on repack_
  int     watched_slice = -1;
  int     held_for = 0;
  int     held_repacks = 0;
  int     longest_hold = 0;
  int     pressure_cycles = 0;

  // One repack open per slice: no metadata write of the slice starts while its repack waits.
  function automatic void repack_window_check();
    if (repack_valid && axi_awvalid && axi_awid == {1'b0, slice_of({9'd0, repack_page})})
      fail($sformatf("metadata write of page %h (slice %0d) presented while the repack of page %h waits on repack_",
                     (axi_awaddr - meta_base) >> 6, axi_awid, repack_page));
  endfunction

  function automatic void watch_repacks();
    request_t request;
    if (watched_slice < 0 || !repack_valid || slice_of({9'd0, repack_page}) != 3'(watched_slice))
      return;
    held_for++;
    foreach (outstanding[i]) begin
      request = requests[outstanding[i]];
      if (request.write && !request.repacked && request.page != {9'd0, repack_page}
          && slice_of(request.page) == 3'(watched_slice) && applied.exists(page_key(request.page))
          && request.size != class_of(applied[page_key(request.page)], int'(request.line))) begin
        pressure_cycles++;
        break;
      end
    end
    if (repack_ready) begin
      if (held_for > 100)
        held_repacks++;
      if (held_for > longest_hold)
        longest_hold = held_for;
      held_for = 0;
    end
  endfunction

  function automatic void stream_check();
    logic [45:0] page;
    if (!(media_cmd_valid && repack_valid) || !requests.exists(int'(media_cmd_tag)))
      return;
    page = requests[int'(media_cmd_tag)].page;
    if (slice_of(page) == slice_of({9'd0, repack_page}))
      fail($sformatf("slice %0d presents a command (tag %h) and a repack (page %h) together",
                     slice_of(page), media_cmd_tag, repack_page));
  endfunction

  function automatic void bounded_check();
    foreach (bounded_accepted[key]) begin
      if (bounded_accepted[key] < 0 || bounded_presented[key] >= 0)
        continue;
      if (media_cmd_valid && requests.exists(int'(media_cmd_tag))
          && page_key(requests[int'(media_cmd_tag)].page) == key)
        bounded_presented[key] = cycle;
      else if (cycle - bounded_accepted[key] > longint'(bounded_limit))
        fail($sformatf("request to page %h accepted at cycle %0d has no command after %0d cycles",
                       46'(key), bounded_accepted[key], bounded_limit));
    end
  endfunction

  function automatic void drive_host(bit in_reset);
    bit start;
    if (host_req_valid && host_req_ready && !in_reset) begin
      accept_request(host_req_tag, host_current.index, host_current.flags[0], host_current.flags[3]);
      if (host_current.flags[2] && fetch_open.exists(page_key(host_current.after))
          && fetch_open[page_key(host_current.after)])
        accepted_during_fetch++;
      host_presenting = 1'b0;
      last_accept_at = cycle;
      accepted_total++;
    end
    if (!host_presenting && host_queue.size() > 0) begin
      start = cycle >= last_accept_at + longint'(host_queue[0].gap);
      if (host_queue[0].flags[1] && (outstanding.size() > 0 || axi_busy()))
        start = 1'b0;
      if (host_queue[0].flags[2] && !fetch_count.exists(page_key(host_queue[0].after)))
        start = 1'b0;
      if (start) begin
        host_current = host_queue.pop_front();
        host_tag = host_current.index >= 0 ? 16'(host_current.index) : free_tag();
        host_presenting = 1'b1;
      end
    end
    next_host_valid = host_presenting;
    if (host_presenting) begin
      next_host_tag = host_tag;
      next_host_write = host_current.write;
      next_host_size = host_current.write ? host_current.size : 3'(random32());
      next_host_page = host_current.page;
      next_host_line = host_current.line;
    end else if (!host_quiet) begin
      next_host_tag = 16'(random32());
      next_host_write = random32() % 2;
      next_host_size = 3'(random32());
      next_host_page = {random32(), random32()};
      next_host_line = 6'(random32());
    end
  endfunction

  function automatic void drive_axi();
    response_t response;
    logic [1:0] resp;
    if (axi_arvalid && axi_arready)
      read_address();
    if (axi_awvalid && axi_awready)
      write_address();
    if (axi_wvalid && axi_wready)
      write_beats.push_back({axi_wdata, axi_wstrb, axi_wlast});
    match_writes();

    if (axi_rvalid && axi_rready) begin
      reads[read_presented].sent++;
      if (reads[read_presented].sent == reads[read_presented].beats) begin
        read_done(reads[read_presented]);
        reads.delete(read_presented);
      end
    end
    if (!axi_rvalid || axi_rready) begin
      read_presented = chance(axi_valid_percent) ? pick_read() : -1;
      next_rvalid = read_presented >= 0;
      if (read_presented >= 0) begin
        next_rid = reads[read_presented].id;
        next_rdata = read_beat(reads[read_presented], resp);
        next_rresp = resp;
        next_rlast = reads[read_presented].sent == reads[read_presented].beats - 1;
      end else if (!axi_quiet) begin
        next_rid = 4'(random32());
        next_rdata = {8{random32()}};
        next_rresp = 2'(random32());
        next_rlast = random32() % 2;
      end
    end

    if (axi_bvalid && axi_bready) begin
      response_done(responses[response_presented]);
      responses.delete(response_presented);
    end
    if (!axi_bvalid || axi_bready) begin
      response_presented = chance(axi_valid_percent) ? pick_response() : -1;
      next_bvalid = response_presented >= 0;
      if (response_presented >= 0) begin
        response = responses[response_presented];
        next_bid = response.id;
        next_bresp = response.response;
      end else if (!axi_quiet) begin
        next_bid = 4'(random32());
        next_bresp = 2'(random32());
      end
    end

    next_arready = chance(axi_ready_percent);
    next_awready = chance(axi_ready_percent);
    next_wready = chance(axi_ready_percent);
  endfunction

  // Everything the reset of the core and of the media side loses.
  function automatic void core_reset_state();
    layout_t layout;
    int lost [$];
    outstanding.delete();
    requests.delete();
    reads.delete();
    write_addresses.delete();
    write_beats.delete();
    responses.delete();
    write_log.delete();
    fetched.delete();
    certain.delete();
    resident.delete();
    refetch_allowed.delete();
    set_population.delete();
    set_members.delete();
    fetch_open.delete();
    foreach (fetches_open[s])
      fetches_open[s] = 0;
    write_open.delete();
    corrupt_words.delete();
    injections.delete();
    berror_next.delete();
    b_hold.delete();
    r_hold.delete();
    must_poison.delete();
    refetch_required.delete();
    forget_ways();
    spill_open = 0;
    media_hold = 1'b0;
    repack_hold = 1'b0;
    ar_hold = 1'b0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    foreach (expected_count[k])
      expected_count[k] = 0;
    foreach (either_count[k])
      either_count[k] = 0;
    lost_clear();
    started_model = 1'b0;
    quiesce_model = register_model[REG_CONTROL][0];
    watermark_model = register_model[REG_WATERMARK][15:0];
    corrected_reads = 0;
    ecc_poisons = 0;
    axi_fetch_poisons = 0;
    injected_double = 0;
    injected_slverr = 0;
    // pages are what media holds, and the allocator's chunks are lost
    chunk_owner.delete();
    foreach (applied[key]) begin
      if (!layout_decode(stored_image(37'(key)), layout))
        fail($sformatf("page %h holds no clean layout after the reset", key));
      applied[key] = layout;
      for (int k = 0; k < int'(layout.count); k++)
        chunk_owner[int'(pointer_of(layout, k))] = key;
    end
    lost.delete();
    foreach (known_free[chunk])
      if (!in_media_list.exists(chunk))
        lost.push_back(chunk);
    foreach (lost[i])
      known_free.delete(lost[i]);
  endfunction

  function automatic void core_edge();
    if (!rst_core_n) begin
      if (core_reset_age == 0)
        core_reset_state();
      core_reset_age++;
      reset_outputs_check();
      // A request taken at the edges before the reset reaches the ingress register is lost with it.
      if (host_req_valid && host_req_ready) begin
        if (core_reset_age > 4)
          fail("request accepted in core reset");
        host_presenting = 1'b0;
      end
      start_requested = 1'b0;
      drive_host(1'b1);
      next_media_ready = 1'b0;
      next_repack_ready = 1'b0;
      next_arready = 1'b0;
      next_awready = 1'b0;
      next_wready = 1'b0;
      next_rvalid = 1'b0;
      next_bvalid = 1'b0;
      read_presented = -1;
      response_presented = -1;
      return;
    end
    if (core_reset_age > 0)
      core_release_left = release_checked;
    core_reset_age = 0;
    if (core_release_left > 0) begin
      ports_closed_check($sformatf("at edge %0d after the release of a core reset", release_checked - core_release_left + 1));
      core_release_left--;
    end

    if (host_req_ready && !start_requested)
      fail("host_req_ready high before software wrote START after the core reset");
    if (first_ready_check && host_req_ready) begin
      if (!host_req_valid)
        fail("no request presented in the first cycle of host_req_ready");
      first_ready_check = 1'b0;
    end
    if (trace && repack_valid && !repack_hold)
      $display("%0d repack presented page %h line %0d", cycle, repack_page, repack_line);
    stability_checks();
    stream_check();
    repack_window_check();
    watch_repacks();
    if (media_cmd_valid && !requests.exists(int'(media_cmd_tag)))
      fail($sformatf("media command presented for no request (tag %h)", media_cmd_tag));
    bounded_check();
    drive_host(1'b0);
    if (repack_valid && repack_ready) begin
      check_repack({repack_page, repack_line, repack_old_size, repack_new_size, repack_chunk, repack_count});
      last_progress = cycle;
    end
    if (media_cmd_valid && media_cmd_ready) begin
      check_media({media_cmd_tag, media_cmd_write, media_cmd_poison, media_cmd_size, media_cmd_addr0,
                   media_cmd_len0, media_cmd_chunk1, media_cmd_len1});
      last_progress = cycle;
      if (window_open)
        window_count++;
    end
    drive_axi();
    next_media_ready = ready_pattern(media_mode, 0);
    next_repack_ready = ready_pattern(repack_mode, 1);

    if (watch_quiet && all_outputs() !== quiet_outputs)
      fail("an output moved while the engine was idle");
    quiet_outputs = all_outputs();
    if (outstanding.size() == 0)
      last_progress = cycle;
    if (cycle - last_progress > 6000)
      fail($sformatf("no command for 6000 cycles with %0d requests open (AXI open: %0d reads, %0d write addresses, %0d write beats, %0d responses; ready %0d)",
                     outstanding.size(), reads.size(), write_addresses.size(), write_beats.size(), responses.size(),
                     host_req_ready));
    if (cycle > cycle_limit)
      fail("watchdog: the run took too long");
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    core_edge();
    host_req_valid <= next_host_valid;
    host_req_tag <= next_host_tag;
    host_req_write <= next_host_write;
    host_req_size <= next_host_size;
    host_req_page <= next_host_page;
    host_req_line <= next_host_line;
    media_cmd_ready <= next_media_ready;
    repack_ready <= next_repack_ready;
    axi_arready <= next_arready;
    axi_awready <= next_awready;
    axi_wready <= next_wready;
    axi_rvalid <= next_rvalid;
    axi_rid <= next_rid;
    axi_rdata <= next_rdata;
    axi_rresp <= next_rresp;
    axi_rlast <= next_rlast;
    axi_bvalid <= next_bvalid;
    axi_bid <= next_bid;
    axi_bresp <= next_bresp;
  end

  // register port

  bit          reg_quiet = 0;
  bit          ack_before = 0;
  logic [31:0] rdata_before = '0;
  int          cfg_reset_age = 0;
  int          cfg_release_left = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_age++;
      if (cfg_reset_age >= reset_closed_from && reg_ack)
        fail($sformatf("reg_ack high at clk_cfg edge %0d of a cfg reset", cfg_reset_age));
    end else begin
      if (cfg_reset_age > 0)
        cfg_release_left = release_checked;
      cfg_reset_age = 0;
      if (cfg_release_left > 0) begin
        if (reg_ack)
          fail($sformatf("reg_ack high at clk_cfg edge %0d after the release of a cfg reset",
                         release_checked - cfg_release_left + 1));
        cfg_release_left--;
      end
      if (reg_ack && !ack_before && !reg_req)
        fail("reg_ack rose with no request");
      if (reg_ack && ack_before && !reg_write && reg_rdata !== rdata_before)
        fail("reg_rdata moved while reg_ack was high");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // One process runs every register access, so each call site stays small.
  bit          access_start = 0;
  bit          access_done = 0;
  bit          access_write = 0;
  int          access_address = 0;
  logic [31:0] access_data = '0;
  logic [31:0] access_value = '0;

  initial begin
    int waited;
    forever begin
      wait (access_start);
      access_start = 1'b0;
      @(negedge clk_cfg);
      reg_write = access_write;
      reg_addr = 6'(access_address);
      reg_wdata = access_data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
      end while (!reg_ack && waited < 200);
      if (!reg_ack)
        fail($sformatf("no reg_ack for register %0d", access_address));
      #0.1;
      access_value = reg_rdata;
      @(negedge clk_cfg);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
      end while (reg_ack && waited < 200);
      if (reg_ack)
        fail($sformatf("reg_ack stays high after register %0d", access_address));
      @(negedge clk_cfg);
      if (!reg_quiet) begin
        reg_write = random32() % 2;
        reg_addr = 6'(random32());
        reg_wdata = random32();
      end
      access_done = 1'b1;
    end
  end

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] value);
    access_write = write;
    access_address = address;
    access_data = data;
    access_done = 1'b0;
    access_start = 1'b1;
    wait (access_done);
    value = access_value;
  endtask

  task automatic register_write(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    if (address == REG_CONTROL && (data & CONTROL_START) && rst_core_n)
      start_requested = 1'b1;
    register_access(1'b1, address, data, ignored);
    if (address == REG_CONTROL) begin
      register_model[address] = data & CONTROL_QUIESCE;
      quiesce_model = data[0];
      if ((data & CONTROL_START) && rst_core_n)
        started_model = 1'b1;
      // the tables are empty once the transfer has completed
      if (data & CONTROL_CLEAR_LOST) begin
        wait_cycles(100);
        lost_clear();
      end
    end else if (address == REG_FREE_GROUPS)
      register_model[address] = data & FREE_GROUPS_MASK;
    else if (address < REGISTERS)
      register_model[address] = data;
    if (address == REG_WATERMARK)
      watermark_model = data[15:0];
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // core-side waits

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic wait_drained();
    do
      @(negedge clk_core);
    while (!drained() && !failed);
  endtask

  // No request, no AXI transfer and no valid output for a while, so the
  // status copy in the register block is current.
  task automatic wait_quiet();
    int calm;
    calm = 0;
    while (calm < 300 && !failed) begin
      @(negedge clk_core);
      if (drained() && !axi_busy() && !media_cmd_valid && !repack_valid)
        calm++;
      else
        calm = 0;
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!host_req_ready && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!host_req_ready)
      fail("host_req_ready never rose after reset");
  endtask

  function automatic void issue(logic [45:0] page, int line, bit write, int size, int gap, int flags);
    host_item_t item;
    item.page = page;
    item.line = 6'(line);
    item.write = write;
    item.size = 3'(size);
    item.gap = 16'(gap);
    item.flags = 16'(flags);
    item.after = '0;
    item.index = -1;
    host_queue.push_back(item);
  endfunction

  // read presented only once the fetch of page after has been seen on AR
  function automatic void read_after_fetch(logic [45:0] page, int line, logic [45:0] after);
    issue(page, line, 1'b0, 0, 0, FLAG_AFTER_FETCH);
    host_queue[$].after = after;
  endfunction

  function automatic void read(logic [45:0] page, int line, int gap);
    issue(page, line, 1'b0, 0, gap, 0);
  endfunction

  // write that keeps the line's class as it stands when issued
  function automatic void keep_write(logic [45:0] page, int line, int gap);
    issue(page, line, 1'b1, int'(class_of(applied[page_key(page)], line)), gap, 0);
  endfunction

  // configuration

  task automatic program_bases();
    register_write(REG_META_BASE_LO, {meta_base[31:6], 6'(random32())});
    register_write(REG_META_BASE_HI, {16'(random32()), meta_base[47:32]});
    register_write(REG_FREE_BASE_LO, {free_base[31:5], 5'(random32())});
    register_write(REG_FREE_BASE_HI, {16'(random32()), free_base[47:32]});
  endtask

  // Puts groups of fresh chunks above the core's count and hands them over.
  task automatic grow_free_list(input int groups);
    for (int g = 0; g < groups; g++)
      add_free_group(groups_model + g);
    groups_model += groups;
    register_write(REG_FREE_GROUPS, 32'(groups_model));
  endtask

  function automatic void choose_bases();
    meta_base = {4'(random32()), 28'(random32()), 16'(random32())} & 48'h0fff_ffff_ffc0;
    meta_base[47:44] = 4'(random_between(1, 3));
    free_base = {4'(random32()), 28'(random32()), 16'(random32())} & 48'h0fff_ffff_ffe0;
    free_base[47:44] = 4'(random_between(4, 7));
  endfunction

  // A reset must be held for at least four cycles of its clock.
  task automatic release_cfg_reset();
    repeat (CFG_RESET_EDGES)
      @(posedge clk_cfg);
    #0.5;
    rst_cfg_n = 1'b1;
  endtask

  task automatic configure_engine(input int groups, input int watermark, input bit fixed_bases);
    if (!fixed_bases)
      choose_bases();
    groups_model = 0;
    wait_cycles(3);
    release_cfg_reset();
    wait_cycles(12);
    rst_core_n = 1'b1;
    // the first register access follows the cfg reset at once
    program_bases();
    register_write(REG_WATERMARK, 32'(watermark) | (random32() & 32'hffff_0000));
    register_model[REG_WATERMARK] = 32'(watermark);
    register_write(REG_CONTROL, 32'h0);
    wait_core_running();
    if (groups > 0)
      grow_free_list(groups);
  endtask

  // An action written while CORE_RESET reads 1 is dropped.
  task automatic wait_core_running();
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      register_read(REG_STATUS, value);
      reads++;
    end while (value[3] && reads < 100 && !failed);
    if (value[3])
      fail("STATUS.CORE_RESET stays set after the core reset ended");
  endtask

  // software lets traffic in once the configuration and the free list are in place
  task automatic start_traffic();
    wait_core_running();
    register_write(REG_CONTROL, CONTROL_START);
    wait_ready();
    wait_cycles(50);
  endtask

  task automatic start_engine(input int groups, input int watermark, input bit fixed_bases);
    configure_engine(groups, watermark, fixed_bases);
    start_traffic();
  endtask

  // end of a run

  function automatic logic [31:0] expected_status(bit idle, bit low_free);
    return {26'd0, lost_any(), started_model, 1'b0, low_free, idle, started_model && !quiesce_model};
  endfunction

  task automatic check_counters(input string what);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] ecc;
    logic [31:0] axi;
    logic [31:0] lost;
    int cached;
    int either;
    wait_quiet();
    expect_register(REG_COUNT_NOSPACE, 32'(expected_count[REASON_NOSPACE]), {what, ", COUNT_NOSPACE"});
    expect_register(REG_COUNT_RANGE, 32'(expected_count[REASON_RANGE]), {what, ", COUNT_RANGE"});
    // reads that a failed fetch or the lost-page table may have poisoned count under either
    register_read(REG_COUNT_ECC, ecc);
    register_read(REG_COUNT_AXI, axi);
    register_read(REG_COUNT_LOST, lost);
    either = either_count[REASON_ECC] + either_count[REASON_AXI];
    if (int'(ecc) < expected_count[REASON_ECC] || int'(ecc) > expected_count[REASON_ECC] + either_count[REASON_ECC])
      fail($sformatf("%s: COUNT_ECC reads %0d, expected %0d (%0d more may count as lost)", what, ecc,
                     expected_count[REASON_ECC], either_count[REASON_ECC]));
    if (int'(axi) < expected_count[REASON_AXI] || int'(axi) > expected_count[REASON_AXI] + either_count[REASON_AXI])
      fail($sformatf("%s: COUNT_AXI reads %0d, expected %0d (%0d more may count as lost)", what, axi,
                     expected_count[REASON_AXI], either_count[REASON_AXI]));
    if (int'(ecc + axi + lost) != expected_count[REASON_ECC] + expected_count[REASON_AXI] + expected_count[REASON_LOST] + either)
      fail($sformatf("%s: COUNT_LOST reads %0d, expected %0d with COUNT_ECC %0d and COUNT_AXI %0d", what, lost,
                     expected_count[REASON_ECC] + expected_count[REASON_AXI] + expected_count[REASON_LOST] + either
                     - int'(ecc) - int'(axi), ecc, axi));
    register_read(REG_COUNT_CORRECTED, value);
    if (int'(value) != corrected_reads)
      fail($sformatf("%s: COUNT_CORRECTED reads %0d, expected %0d", what, value, corrected_reads));
    if (ecc_poisons < injected_double)
      fail($sformatf("%s: %0d uncorrectable fetches poisoned %0d requests", what, injected_double, ecc_poisons));
    if (axi_fetch_poisons < injected_slverr)
      fail($sformatf("%s: %0d failed fetches poisoned %0d requests", what, injected_slverr, axi_fetch_poisons));
    cached = cached_model();
    $display("%s: %0d takes and %0d returns seen, %0d chunks cached, %0d groups, COUNT_LOST %0d", what, takes_seen,
             returns_seen, cached, groups_model, lost);
    expect_register(REG_FREE_GROUPS, 32'(groups_model), {what, ", FREE_GROUPS"});
    expect_register(REG_FREE_CACHED, 32'(cached), {what, ", FREE_CACHED"});
    status = expected_status(1'b1, cached + 8 * groups_model < int'(watermark_model));
    expect_register(REG_STATUS, status, {what, ", STATUS"});
  endtask

  task automatic finish_run();
    check_counters("end of run");
    if (write_log.size() != 0)
      fail($sformatf("%0d metadata writes never got their repack", write_log.size()));
    foreach (fetch_open[key])
      if (fetch_open[key])
        fail($sformatf("fetch of page %h never completed", key));
    wait_cycles(4);
    if (!failed) begin
      $display("commands %0d, repacks %0d, cycles %0d", handled_commands, handled_repacks, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // directed cases from the reference model

  task automatic load_case(input string name);
    layout_t layout;
    logic [36:0] page;
    logic [255:0] group;
    logic [127:0] entry;
    host_item_t item;
    int pages;
    int groups;
    case_config = '{default: '0};
    $readmemh({"tests/cases/", name, "_config.hex"}, case_config);
    $readmemh({"tests/cases/", name, "_pages.hex"}, case_pages);
    $readmemh({"tests/cases/", name, "_free.hex"}, case_free);
    $readmemh({"tests/cases/", name, "_requests.hex"}, case_requests);
    $readmemh({"tests/cases/", name, "_expect.hex"}, case_expect);
    case_loaded = 1'b1;
    meta_base = case_config[0][47:0];
    free_base = case_config[1][47:0];
    groups = int'(case_config[2]);
    pages = int'(case_config[3]);
    for (int i = 0; i < pages; i++) begin
      page = case_pages[i][548:512];
      if (!layout_decode(case_pages[i][511:0], layout) || layout_encode(layout) != case_pages[i][511:0])
        fail($sformatf("reference model: page %h of case %s is coded differently by the bench", page, name));
      install_page(page, layout);
    end
    for (int g = 0; g < groups; g++) begin
      group = '0;
      for (int k = 0; k < 8; k++) begin
        group[32*k +: 28] = case_free[8*g + k][27:0];
        known_free[int'(case_free[8*g + k])] = 1'b1;
        in_media_list[int'(case_free[8*g + k])] = 1'b1;
      end
      memory[longint'((free_base + 48'(32 * g)) >> 5)] = group;
    end
    for (int i = 0; i < int'(case_config[4]); i++) begin
      entry = case_requests[i];
      item.gap = entry[127:112];
      item.flags = entry[111:96];
      item.index = int'(entry[95:80]);
      item.write = entry[76];
      item.size = entry[74:72];
      item.line = entry[69:64];
      item.page = entry[45:0];
      item.after = '0;
      if (item.flags[0])
        case_measured++;
      host_queue.push_back(item);
    end
  endtask

  task automatic run_case(input string name);
    int groups;
    host_item_t pending [$];
    pending = host_queue;
    host_queue.delete();
    groups = int'(case_config[2]);
    configure_engine(0, 0, 1'b1);
    groups_model = groups;
    register_write(REG_FREE_GROUPS, 32'(groups));
    start_traffic();
    wait_cycles(100);
    host_queue = pending;
    wait_drained();
    wait_quiet();
    if (expected_count[REASON_NOSPACE] != int'(case_config[5]) || expected_count[REASON_ECC] != int'(case_config[6])
        || expected_count[REASON_AXI] != int'(case_config[7]) || expected_count[REASON_RANGE] != int'(case_config[8])
        || corrected_reads != int'(case_config[9]) || expected_count[REASON_LOST] != int'(case_config[10]))
      fail($sformatf("case %s: poison counts differ from the reference model", name));
  endtask

  // line choices for writes

  function automatic int chunks_after(layout_t layout, int line, int size);
    return (position_of(layout, 64) - int'(class_of(layout, line)) + size + 63) / 64;
  endfunction

  // A line whose new class moves the chunk count by direction (+1, -1, or 0 for any change).
  function automatic int pick_change(layout_t layout, int direction, output int size);
    int line;
    int first_line;
    int first_size;
    int count;
    count = int'(layout.count);
    first_line = random_below(64);
    first_size = random_below(8);
    for (int i = 0; i < 64; i++) begin
      line = (first_line + i) % 64;
      for (int k = 0; k < 8; k++) begin
        size = (first_size + k) % 8;
        if (size == int'(class_of(layout, line)))
          continue;
        if (direction == 0 || chunks_after(layout, line, size) - count == direction)
          return line;
      end
    end
    return -1;
  endfunction

  function automatic void change_write(logic [36:0] page, int direction, int gap);
    int line;
    int size;
    line = pick_change(applied[page_key({9'd0, page})], direction, size);
    if (line < 0)
      fail($sformatf("bench found no line to change in page %h by %0d chunks (total %0d)", page, direction,
                     position_of(applied[page_key({9'd0, page})], 64)));
    else
      issue({9'd0, page}, line, 1'b1, size, gap, 0);
  endfunction

  function automatic void random_write(logic [36:0] page, int gap);
    issue({9'd0, page}, random_below(64), 1'b1, random_below(8), gap, 0);
  endfunction

  // a class change that keeps the chunk count, so no chunk is taken or returned
  function automatic int same_count_line(logic [36:0] page, output int size);
    layout_t layout;
    int first_line;
    int line;
    layout = applied[page_key({9'd0, page})];
    first_line = random_below(64);
    for (int i = 0; i < 64; i++) begin
      line = (first_line + i) % 64;
      for (size = 0; size < 8; size++)
        if (size != int'(class_of(layout, line)) && chunks_after(layout, line, size) == int'(layout.count))
          return line;
    end
    fail($sformatf("bench found no class change that keeps the count of page %h", page));
    return -1;
  endfunction

  function automatic void same_count_write(logic [36:0] page, int gap);
    int line;
    int size;
    line = same_count_line(page, size);
    if (line >= 0)
      issue({9'd0, page}, line, 1'b1, size, gap, 0);
  endfunction

  // lines and code positions

  function automatic int data_index(int position);
    int index;
    if (position < 3 || is_check_position(position))
      return -1;
    index = 0;
    for (int p = 3; p < position; p++)
      if (!is_check_position(p))
        index++;
    return index;
  endfunction

  // A random line whose command needs metadata word `word` under any reading of the contract.
  function automatic int line_needing(layout_t layout, int word);
    int lines [$];
    int position;
    bit usable;
    position = 0;
    for (int line = 0; line < 64; line++) begin
      case (word)
        0: usable = position / 64 < 4;
        1: usable = position / 64 >= 4;
        2: usable = 1'b1;
        default: usable = line >= 40;
      endcase
      if (usable)
        lines.push_back(line);
      position += int'(class_of(layout, line)) + 1;
    end
    if (lines.size() == 0)
      return -1;
    return lines[random_below(lines.size())];
  endfunction

  // A random line whose command changes if the data bit at `position` of word `word` is wrong.
  function automatic int line_using(layout_t layout, int word, int position);
    int lines [$];
    int index;
    int start;
    int units;
    int slot;
    bit usable;
    index = data_index(position);
    start = 0;
    for (int line = 0; line < 64; line++) begin
      units = int'(class_of(layout, line)) + 1;
      slot = 4 * word + index / 28;
      if (index < 0)
        usable = 1'b1;
      else if (word < 2)
        usable = index >= 112 || start / 64 == slot || (start + units - 1) / 64 == slot;
      else if (word == 2)
        usable = line >= index / 3;
      else
        usable = index >= 72 || line >= 40 + index / 3;
      if (usable)
        lines.push_back(line);
      start += units;
    end
    if (lines.size() == 0)
      return random_below(64);
    return lines[random_below(lines.size())];
  endfunction

  // A page of eight chunks whose pointers use all 28 bits. Bit 27 is set, which keeps them apart
  // from the chunks that the bench hands out.
  function automatic logic [36:0] wide_page(int slice_index);
    logic [36:0] page;
    layout_t layout;
    page = new_page(slice_index, random_below(64), random_between(449, 512), 7);
    layout = applied[page_key({9'd0, page})];
    for (int k = 0; k < 8; k++) begin
      chunk_owner.delete(int'(pointer_of(layout, k)));
      layout.pointers[28*k +: 28] = {1'b1, 27'(random32())};
    end
    install_page(page, layout);
    return page;
  endfunction

  // Two pages of eight chunks in one slice, the second holding the inverse of every pointer of the
  // first, so a metadata write of each drives every pointer bit both ways. The first has bit 27 set
  // and the second stays at or above 2^24, so neither meets a chunk that the bench hands out.
  function automatic void inverse_pages(int slice_index, output logic [36:0] first, output logic [36:0] second);
    layout_t layouts [2];
    logic [36:0] pages [2];
    logic [27:0] chunk;
    logic [27:0] inverse;
    for (int i = 0; i < 2; i++) begin
      pages[i] = new_page(slice_index, random_below(64), random_between(449, 512), 7);
      layouts[i] = applied[page_key({9'd0, pages[i]})];
      for (int k = 0; k < 8; k++)
        chunk_owner.delete(int'(pointer_of(layouts[i], k)));
    end
    for (int k = 0; k < 8; k++) begin
      do begin
        chunk = {1'b1, 27'(random32())};
        inverse = ~chunk;
      end while (chunk[26:24] == 3'b111 || chunk_owner.exists(int'(chunk)) || chunk_owner.exists(int'(inverse)));
      layouts[0].pointers[28*k +: 28] = chunk;
      layouts[1].pointers[28*k +: 28] = inverse;
      chunk_owner[int'(chunk)] = page_key({9'd0, pages[0]});
      chunk_owner[int'(inverse)] = page_key({9'd0, pages[1]});
    end
    install_page(pages[0], layouts[0]);
    install_page(pages[1], layouts[1]);
    first = pages[0];
    second = pages[1];
  endfunction

  // A page whose zero fields and unused pointers hold random bits under valid check bits. The
  // scoreboard keeps the plain layout, because the engine must ignore these bits on a read.
  function automatic logic [36:0] noisy_page(int slice_index);
    logic [36:0] page;
    logic [511:0] image;
    logic [119:0] data [4];
    layout_t layout;
    page = new_page(slice_index, random_below(64), 0, 7);
    layout = applied[page_key({9'd0, page})];
    image = layout_encode(layout);
    for (int k = 0; k < 4; k++)
      data[k] = secded_data(image[128*k +: 128]);
    data[0][119:112] = 8'(random32());
    data[1][119:112] = 8'(random32());
    data[3][119:76] = {12'(random32()), random32()};
    for (int k = int'(layout.count); k < 8; k++)
      data[k / 4][28*(k % 4) +: 28] = 28'(random32());
    for (int k = 0; k < 4; k++)
      image[128*k +: 128] = secded_encode(data[k]);
    store_image(meta_address(page), image);
    return page;
  endfunction

  function automatic void set_axi(int ready_percent, int valid_percent, int latency_low, int latency_high);
    axi_ready_percent = ready_percent;
    axi_valid_percent = valid_percent;
    axi_latency_low = latency_low;
    axi_latency_high = latency_high;
  endfunction

  task automatic wait_accepted(input int count);
    while (accepted_total < count && !failed)
      @(negedge clk_core);
  endtask

  // runs

  task automatic run_workload();
    logic [36:0] pages [$];
    logic [36:0] page;
    int sets [$];
    int start;
    int rate;
    int single;
    start_engine(4, 0, 1'b0);
    for (int s = 0; s < 8; s++) begin
      sets.delete();
      while (sets.size() < 8) begin
        int set_index;
        set_index = random_below(64);
        if (!(set_index inside {sets}))
          sets.push_back(set_index);
      end
      foreach (sets[i])
        pages.push_back(new_page(s, sets[i], 0, 7));
    end

    // warm-up fetches
    foreach (pages[i])
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_quiet();

    // read hits and writes that keep the class, spread over the slices
    start = accepted_total;
    for (int i = 0; i < 2600; i++) begin
      page = pages[random_below(pages.size())];
      if (chance(50))
        keep_write({9'd0, page}, random_below(64), 0);
      else
        read({9'd0, page}, random_below(64), 0);
    end
    wait_accepted(start + 300);
    window_count = 0;
    window_open = 1'b1;
    wait_cycles(2000);
    window_open = 1'b0;
    rate = window_count / 2;
    $display("FIGURE hit_translations_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("%0d hit translations per 1000 cycles, expected 1000", rate));
    wait_drained();

    // all to one page
    start = accepted_total;
    page = pages[random_below(pages.size())];
    for (int i = 0; i < 700; i++) begin
      if (chance(50))
        keep_write({9'd0, page}, random_below(64), 0);
      else
        read({9'd0, page}, random_below(64), 0);
    end
    wait_accepted(start + 150);
    window_count = 0;
    window_open = 1'b1;
    wait_cycles(500);
    window_open = 1'b0;
    single = window_count * 2;
    $display("one page: %0d hit translations per 1000 cycles", single);
    if (single < 1000)
      fail($sformatf("one page: %0d hit translations per 1000 cycles, expected 1000", single));
    finish_run();
  endtask

  task automatic run_latency();
    load_case("latency");
    run_case("latency");
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (measured_hits != case_measured)
      fail($sformatf("%0d hits measured, the case has %0d", measured_hits, case_measured));
    finish_run();
  endtask

  task automatic run_resize();
    media_mode = READY_RANDOM;
    repack_mode = READY_RANDOM;
    set_axi(70, 70, 2, 20);
    load_case("resize");
    run_case("resize");
    finish_run();
  endtask

  // victim choice in every set of every slice

  function automatic logic [36:0] page_in_way(int set_index, int way);
    return 37'(way_page[4 * set_index + way]);
  endfunction

  // Touch order of ways 0 to 3 that leaves the tree at pair `pair`, whose even way is touched
  // after its odd way, so the tree points at the odd way.
  function automatic void touch_order(input int pair, output int order [4]);
    int even_at;
    int odd_at;
    do begin
      for (int i = 0; i < 4; i++)
        order[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        if (order[i] == 2 * pair)
          even_at = i;
        if (order[i] == 2 * pair + 1)
          odd_at = i;
      end
    end while (even_at < odd_at || order[3] / 2 == pair);
  endfunction

  task automatic victim_round(ref logic [36:0] pages [512]);
    // slices take turns, so that no slice's queue stops the others
    for (int i = 0; i < 512; i++)
      read({9'd0, pages[64 * (i % 8) + i / 8]}, random_below(64), 0);
    wait_drained();
  endtask

  task automatic victim_sweep();
    logic [36:0] pool [512][6];
    logic [36:0] round [512];
    int orders [512][4];
    int group;
    int set_index;
    for (int s = 0; s < 512; s++) begin
      for (int p = 0; p < 6; p++)
        pool[s][p] = new_page(s / 64, s % 64, 0, 7);
      exact_set[s] = 1'b1;
    end

    // four fills, to ways 0 to 3
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 512; s++)
        round[s] = pool[s][p];
      victim_round(round);
    end

    // Touches that leave pair 0 and then pair 1 to be replaced, each followed by a miss that
    // replaces the odd way of that pair: first a fifth page, then the page it replaced.
    for (int pair = 0; pair < 2; pair++) begin
      for (int s = 0; s < 512; s++)
        touch_order(pair, orders[s]);
      for (int i = 0; i < 4; i++) begin
        for (int s = 0; s < 512; s++)
          round[s] = page_in_way(s, orders[s][i]);
        victim_round(round);
      end
      for (int s = 0; s < 512; s++)
        round[s] = pair == 0 ? pool[s][4] : pool[s][1];
      victim_round(round);
    end

    // the five pages in a random order, each a hit or a miss as the model says
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 512; s++)
        round[s] = pool[s][random_below(5)];
      victim_round(round);
    end

    // the contract's example: touches in way order, then the next miss replaces way 0
    for (int way = 0; way < 4; way++) begin
      for (int s = 0; s < 512; s++)
        round[s] = page_in_way(s, way);
      victim_round(round);
    end

    // The sixth page misses with its fetch answered late, and the page in way 0 is asked for once
    // that fetch is out. It must miss, since the miss has replaced it. Two sets of each slice at a
    // time, to stay within the open fetches of a slice.
    for (group = 0; group < 64; group += 2) begin
      for (int g = group; g < group + 2; g++) begin
        for (int slice_index = 0; slice_index < 8; slice_index++) begin
          set_index = 64 * slice_index + g;
          r_hold[longint'(pool[set_index][5])] = 60;
          read({9'd0, pool[set_index][5]}, random_below(64), 0);
        end
      end
      for (int g = group; g < group + 2; g++) begin
        for (int slice_index = 0; slice_index < 8; slice_index++) begin
          set_index = 64 * slice_index + g;
          read_after_fetch({9'd0, page_in_way(set_index, 0)}, random_below(64), {9'd0, pool[set_index][5]});
        end
      end
      wait_drained();
    end
    $display("victim sweep: %0d of 512 replaced pages asked for while the fetch that replaced them was open",
             accepted_during_fetch);
    forget_ways();
  endtask

  task automatic run_misses();
    logic [36:0] crowd [$];
    logic [36:0] held [$];
    logic [36:0] page;
    int slice_index;
    int set_index;
    media_mode = READY_RANDOM;
    repack_mode = READY_RANDOM;
    set_axi(70, 70, 2, 24);
    start_engine(6, 0, 1'b0);
    media_mode = READY_HIGH;
    set_axi(100, 100, 2, 4);
    victim_sweep();
    media_mode = READY_RANDOM;
    set_axi(70, 70, 2, 24);

    // six pages in one set of one slice
    slice_index = random_below(8);
    set_index = random_below(64);
    for (int i = 0; i < 6; i++)
      crowd.push_back(new_page(slice_index, set_index, 0, 7));
    for (int i = 0; i < 300; i++) begin
      page = crowd[random_below(crowd.size())];
      if (chance(30))
        keep_write({9'd0, page}, random_below(64), random_below(5));
      else
        read({9'd0, page}, random_below(64), random_below(5));
    end
    wait_drained();

    // a resize held at its write response, then four misses to its set
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    set_index = (set_index + 1) % 64;
    crowd.delete();
    for (int i = 0; i < 5; i++)
      crowd.push_back(new_page(slice_index, set_index, 0, 7));
    read({9'd0, crowd[0]}, 3, 0);
    wait_drained();
    b_hold[longint'(crowd[0])] = 400;
    change_write(crowd[0], 0, 0);
    for (int i = 1; i < 5; i++)
      read({9'd0, crowd[i]}, random_below(64), 0);
    read({9'd0, crowd[0]}, random_below(64), 0);
    keep_write({9'd0, crowd[0]}, random_below(64), 0);
    wait_drained();
    for (int round = 0; round < 2; round++)
      foreach (crowd[i])
        read({9'd0, crowd[i]}, random_below(64), 0);
    wait_drained();

    // four resizes held at once, a fifth page has to wait for a way
    set_index = (set_index + 1) % 64;
    held.delete();
    for (int i = 0; i < 5; i++)
      held.push_back(new_page(slice_index, set_index, 0, 7));
    for (int i = 0; i < 4; i++)
      read({9'd0, held[i]}, random_below(64), 0);
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      b_hold[longint'(held[i])] = 300;
      change_write(held[i], 0, 0);
    end
    read({9'd0, held[4]}, random_below(64), 0);
    wait_drained();
    foreach (held[i])
      read({9'd0, held[i]}, random_below(64), 0);
    wait_drained();
    finish_run();
  endtask

  // A resize that waits for its write response holds no request to another page of its slice.
  // Writes first find the sequencer busy in every entry of the ordering table, then a missing page
  // takes the entries below or above the stalled resize, and its requests must all leave before
  // the write response is given.
  task automatic stalled_resize_sweep();
    logic [36:0] stalled [8];
    logic [36:0] writers [8][8];
    logic [36:0] fresh [8];
    for (int s = 0; s < 8; s++) begin
      stalled[s] = new_page(s, random_below(64), 0, 7);
      read({9'd0, stalled[s]}, random_below(64), 0);
      for (int i = 0; i < 8; i++) begin
        writers[s][i] = new_page(s, random_below(64), 0, 7);
        read({9'd0, writers[s][i]}, random_below(64), 0);
      end
    end
    wait_drained();

    // waiting writes in entries 1 to 7
    for (int s = 0; s < 8; s++) begin
      b_hold[longint'(stalled[s])] = 300;
      same_count_write(stalled[s], 0);
      for (int i = 1; i < 8; i++)
        same_count_write(writers[s][i], 0);
    end
    wait_drained();

    // a read in entry 0 leaves while the stalled resize sits in entry 1, and a waiting write takes entry 0
    for (int s = 0; s < 8; s++) begin
      fresh[s] = new_page(s, random_below(64), 0, 7);
      r_hold[longint'(fresh[s])] = 100;
      read({9'd0, fresh[s]}, random_below(64), 0);
      b_hold[longint'(stalled[s])] = 500;
      same_count_write(stalled[s], 0);
      for (int i = 2; i < 8; i++)
        same_count_write(writers[s][i], 0);
    end
    wait_cycles(300);
    for (int s = 0; s < 8; s++)
      same_count_write(writers[s][0], 0);
    wait_drained();

    for (int arrangement = 0; arrangement < 2; arrangement++) begin
      for (int s = 0; s < 8; s++) begin
        fresh[s] = new_page(s, random_below(64), 0, 7);
        if (arrangement == 0) begin
          b_hold[longint'(stalled[s])] = 1500;
          same_count_write(stalled[s], 0);
        end else
          r_hold[longint'(fresh[s])] = 100;
        for (int i = 0; i < 7; i++)
          read({9'd0, fresh[s]}, random_below(64), 0);
        if (arrangement == 1) begin
          b_hold[longint'(stalled[s])] = 1500;
          same_count_write(stalled[s], 0);
        end
      end
      wait_cycles(800);
      for (int s = 0; s < 8; s++)
        if (earliest_of({9'd0, fresh[s]}) >= 0 || host_queue.size() > 0)
          fail($sformatf("requests to page %h still wait while the resize of page %h waits for its write response",
                         fresh[s], stalled[s]));
      wait_drained();
    end
  endtask

  task automatic run_ordering();
    logic [36:0] pages [$];
    logic [36:0] page;
    int pick;
    media_mode = READY_APART;
    repack_mode = READY_APART;
    apart_period = 40;
    set_axi(60, 70, 2, 20);
    start_engine(8, 0, 1'b0);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 3; i++)
        pages.push_back(new_page(random_below(8), random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7));
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 120; i++) begin
        page = pages[random_below(pages.size())];
        pick = random_below(100);
        if (pick < 40)
          random_write(page, chance(80) ? 0 : random_below(20));
        else if (pick < 55)
          keep_write({9'd0, page}, random_below(64), 0);
        else
          read({9'd0, page}, random_below(64), chance(80) ? 0 : random_below(20));
      end
      wait_drained();
      if (phase == 0)
        apart_period = 100;
      if (phase == 1) begin
        media_mode = READY_STRETCH;
        repack_mode = READY_STRETCH;
      end
    end

    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    set_axi(100, 100, 2, 6);
    stalled_resize_sweep();
    finish_run();
  endtask

  task automatic run_credits();
    logic [36:0] pages [$];
    logic [36:0] page;
    int busy_slice;
    int line;
    bit write;
    start_engine(2, 0, 1'b0);
    busy_slice = random_below(8);
    for (int i = 0; i < 4; i++)
      pages.push_back(new_page(busy_slice, 8 * i + random_below(8), 0, 7));
    pages.push_back(new_page((busy_slice + 3) % 8, random_below(64), 0, 7));

    // isolated requests, with gaps long enough for the slice's clock gate to close
    for (int i = 0; i < 28; i++) begin
      page = pages[i % 5];
      wait_drained();
      wait_cycles(50);
      line = random_below(64);
      write = chance(30);
      issue({9'd0, page}, line, write, write ? int'(class_of(applied[longint'(page)], line)) : 0, 0,
            (certain.exists(longint'(page)) && certain[longint'(page)]) ? FLAG_MEASURE : 0);
    end
    wait_drained();

    // a burst to the same slice after a long idle stretch
    wait_cycles(400);
    for (int i = 0; i < 20; i++)
      read({9'd0, pages[i % 4]}, random_below(64), 0);
    wait_drained();
    finish_run();
  endtask

  task automatic run_freelist();
    logic [36:0] full [$];
    logic [36:0] above [$];
    media_mode = READY_RANDOM;
    repack_mode = READY_RANDOM;
    set_axi(80, 80, 2, 12);
    start_engine(0, 40, 1'b0);
    for (int i = 0; i < 12; i++)
      full.push_back(new_page(i % 8, random_below(64), 64 * random_between(2, 6), 7));
    for (int i = 0; i < 40; i++)
      above.push_back(new_page(i % 8, random_below(64), 64 * random_between(1, 6) + 1, 7));

    // growing writes with no chunk anywhere
    for (int i = 0; i < 8; i++)
      change_write(full[i], 1, 0);
    wait_drained();
    check_counters("empty free list");

    // four chunks come back, the fifth and sixth grow find none
    for (int i = 0; i < 4; i++)
      change_write(above[i], -1, 0);
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      change_write(full[i], 1, 0);
      wait_drained();
    end
    check_counters("four chunks returned");

    // refill from media
    grow_free_list(5);
    check_counters("five groups given");
    for (int i = 4; i < 12; i++)
      change_write(full[i], 1, 0);
    wait_drained();

    // more returns than the pointer cache holds
    for (int i = 4; i < 40; i++)
      change_write(above[i], -1, 0);
    wait_drained();
    check_counters("after the returns");

    // takes that drain the cache and refill from the spilled groups
    for (int i = 0; i < 30; i++)
      change_write(above[i], 1, random_below(3));
    wait_drained();
    finish_run();
  endtask

  function automatic injection_t injection(int kind, int word, int first, int second);
    injection_t value;
    value.kind = kind;
    value.word = word;
    value.first = first;
    value.second = second;
    value.needed = 1'b0;
    return value;
  endfunction

  // Every code position of every word in every slice: a double error with bit 0 in a word that
  // the request needs, and, where the bit holds a pointer or class bit, a single error on a fresh
  // page read at a line that uses the bit.
  task automatic error_sweep();
    logic [36:0] twice [32];
    logic [36:0] page;
    injection_t value;
    longint key;
    int slot;
    int word;
    for (int i = 0; i < 32; i++)
      twice[i] = wide_page(i / 4);
    for (int position = 0; position < 128; position++) begin
      for (int i = 0; i < 32; i++) begin
        slot = 8 * (i % 4) + i / 4;
        word = slot % 4;
        if (position > 0) begin
          page = twice[slot];
          key = page_key({9'd0, page});
          value = injection(INJECT_DOUBLE, word, 0, position);
          value.needed = 1'b1;
          injections[key] = value;
          read({9'd0, page}, line_needing(applied[key], word), 0);
        end
        if (data_index(position) >= 0 && data_index(position) < (word == 3 ? 72 : word == 2 ? 120 : 112)) begin
          page = wide_page(slot / 4);
          key = page_key({9'd0, page});
          injections[key] = injection(INJECT_SINGLE, word, position, 0);
          read({9'd0, page}, line_using(applied[key], word, position), 0);
        end
      end
      wait_drained();
    end
  endtask

  // A double error in a word that the line needs, in a random word where the page allows it
  function automatic int needed_line(logic [36:0] page);
    injection_t value;
    longint key;
    int word;
    int line;
    int first;
    key = page_key({9'd0, page});
    word = random_below(4);
    line = line_needing(applied[key], word);
    if (line < 0) begin
      word = 2;
      line = line_needing(applied[key], word);
    end
    first = random_below(128);
    value = injection(INJECT_DOUBLE, word, first, (first + random_between(1, 127)) % 128);
    value.needed = 1'b1;
    injections[key] = value;
    return line;
  endfunction

  // Uncorrectable fills into every way of every set of slice 0, starting from empty caches. Two
  // pages of one set miss together, and the first fetch is answered late so that both fills are
  // written before either request reads its way. Every page must then be fetched again.
  task automatic invalidate_sweep();
    logic [36:0] first [64];
    logic [36:0] second [64];
    wait_quiet();
    register_write(REG_CONTROL, 32'h1);
    register_write(REG_CONTROL, 32'h3);
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
    for (int pair = 0; pair < 2; pair++) begin
      for (int set_index = 0; set_index < 64; set_index++) begin
        first[set_index] = new_page(0, set_index, 0, 7);
        second[set_index] = new_page(0, set_index, 0, 7);
        r_hold[longint'(first[set_index])] = 20;
        read({9'd0, first[set_index]}, needed_line(first[set_index]), 0);
        read({9'd0, second[set_index]}, needed_line(second[set_index]), 0);
        wait_drained();
      end
      for (int set_index = 0; set_index < 64; set_index++) begin
        read({9'd0, first[set_index]}, random_below(64), 0);
        read({9'd0, second[set_index]}, random_below(64), 0);
      end
      wait_drained();
    end
  endtask

  // A failed write-back poisons its own write and no other request, with the write in every
  // entry of the ordering table. The entries below it hold reads behind a fetch answered late.
  task automatic writeback_sweep();
    logic [36:0] targets [8];
    logic [36:0] holder;
    for (int s = 0; s < 8; s++) begin
      targets[s] = new_page(s, random_below(64), 0, 7);
      read({9'd0, targets[s]}, random_below(64), 0);
    end
    wait_drained();
    for (int entry = 0; entry < 8; entry++) begin
      for (int s = 0; s < 8; s++) begin
        if (entry > 0) begin
          holder = new_page(s, random_below(64), 0, 7);
          r_hold[longint'(holder)] = 150;
          for (int i = 0; i < entry; i++)
            read({9'd0, holder}, random_below(64), 0);
        end
        berror_next[longint'(targets[s])] = 1'b1;
        same_count_write(targets[s], 0);
      end
      wait_drained();
    end
  endtask

  task automatic run_errors();
    logic [36:0] pages [$];
    logic [36:0] shrinking [8];
    logic [36:0] growing [8];
    logic [36:0] noisy [$];
    logic [36:0] inverse [$];
    logic [36:0] first_inverse;
    logic [36:0] second_inverse;
    int first;
    int second;
    set_axi(80, 80, 2, 16);
    start_engine(3, 0, 1'b0);
    for (int i = 0; i < 10; i++)
      pages.push_back(new_page(i % 8, random_below(64), 0, 7));

    // single errors: data bit of pointer 0, a check bit, the parity bit, a class bit
    injections[longint'(pages[0])] = injection(INJECT_SINGLE, 0, 3, 0);
    injections[longint'(pages[1])] = injection(INJECT_SINGLE, 3, 64, 0);
    injections[longint'(pages[2])] = injection(INJECT_SINGLE, 1, 0, 0);
    injections[longint'(pages[3])] = injection(INJECT_SINGLE, 2, random_between(65, 127), 0);
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        read({9'd0, pages[i]}, k == 0 ? 0 : random_between(40, 63), 0);
        wait_drained();
      end
    end
    keep_write({9'd0, pages[3]}, 7, 0);
    wait_drained();
    check_counters("after the corrected words");

    // double errors in the class word, alone and with requests queued behind the miss
    first = random_between(1, 127);
    second = (first + random_between(1, 100)) % 128;
    injections[longint'(pages[4])] = injection(INJECT_DOUBLE, 2, first, second);
    injections[longint'(pages[5])] = injection(INJECT_DOUBLE, 2, second, first ^ 1);
    read({9'd0, pages[4]}, 9, 0);
    wait_drained();
    read({9'd0, pages[4]}, 9, 0);
    read({9'd0, pages[4]}, 50, 0);
    for (int k = 0; k < 4; k++)
      read({9'd0, pages[5]}, random_below(64), 0);
    wait_drained();
    read({9'd0, pages[5]}, 1, 0);
    wait_drained();
    check_counters("after the double errors");

    // error responses on fetches
    injections[longint'(pages[6])] = injection(INJECT_SLVERR, 0, 0, 0);
    injections[longint'(pages[7])] = injection(INJECT_SLVERR, 0, 0, 0);
    read({9'd0, pages[6]}, 2, 0);
    wait_drained();
    read({9'd0, pages[6]}, 2, 0);
    for (int k = 0; k < 3; k++)
      read({9'd0, pages[7]}, random_below(64), 0);
    wait_drained();
    read({9'd0, pages[7]}, 4, 0);
    wait_drained();
    check_counters("after the failed fetches");

    // error response on a metadata write: the resize completes, the write is poisoned
    read({9'd0, pages[8]}, 0, 0);
    wait_drained();
    berror_next[longint'(pages[8])] = 1'b1;
    change_write(pages[8], 0, 0);
    read({9'd0, pages[8]}, random_below(64), 0);
    wait_drained();

    // The same on a shrink and on a grow in every slice. The chunk that the shrink frees must not
    // reach the allocator, so FREE_CACHED stays where it was.
    for (int s = 0; s < 8; s++) begin
      shrinking[s] = new_page(s, random_below(64), 64 * random_between(2, 7) + random_between(1, 3), 7);
      growing[s] = new_page(s, random_below(64), 64 * random_between(1, 6) - random_between(0, 2), 7);
      read({9'd0, shrinking[s]}, random_below(64), 0);
      read({9'd0, growing[s]}, random_below(64), 0);
    end
    wait_drained();
    for (int s = 0; s < 8; s++) begin
      berror_next[longint'(shrinking[s])] = 1'b1;
      change_write(shrinking[s], -1, 0);
      read({9'd0, shrinking[s]}, random_below(64), 0);
      berror_next[longint'(growing[s])] = 1'b1;
      change_write(growing[s], 1, 0);
      read({9'd0, growing[s]}, random_below(64), 0);
    end
    wait_drained();
    check_counters("after the failed write-backs");

    // out of range
    issue({9'h1, pages[9]}, 3, 1'b0, 0, 0, 0);
    issue({9'h100, pages[9]}, 4, 1'b1, 5, 0, 0);
    read({9'd0, pages[9]}, 3, 0);
    issue({9'h0a5, 37'd0}, 0, 1'b0, 0, 0, 0);
    wait_drained();
    check_counters("after the out-of-range pages");

    // zero fields and unused pointers set in media, which a read ignores
    for (int i = 0; i < 128; i++) begin
      noisy.push_back(noisy_page(i % 8));
      read({9'd0, noisy[i]}, random_below(64), 0);
    end
    wait_drained();
    foreach (noisy[i])
      read({9'd0, noisy[i]}, random_below(64), 0);
    wait_drained();

    media_mode = READY_HIGH;
    set_axi(100, 100, 2, 4);
    error_sweep();
    check_counters("after the error sweep");
    writeback_sweep();
    check_counters("after the write-back sweep");
    invalidate_sweep();

    // a resize writes the zero fields and unused pointers as zero
    for (int i = 0; i < 16; i++) begin
      change_write(noisy[i], 0, 0);
      read({9'd0, noisy[i]}, random_below(64), 0);
    end
    wait_drained();

    // every pointer bit written as 0 and as 1
    for (int s = 0; s < 8; s++) begin
      inverse_pages(s, first_inverse, second_inverse);
      inverse.push_back(first_inverse);
      inverse.push_back(second_inverse);
    end
    foreach (inverse[i]) begin
      same_count_write(inverse[i], 0);
      read({9'd0, inverse[i]}, random_below(64), 0);
    end
    wait_drained();
    finish_run();
  endtask

  task automatic run_registers();
    logic [36:0] pages [$];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] masks [REGISTERS];
    logic [47:0] old_base;
    logic [511:0] image;
    int start;
    wait_cycles(3);
    release_cfg_reset();
    expect_register(REG_CONTROL, 32'h0, "first access after cfg reset");
    wait_cycles(12);
    rst_core_n = 1'b1;

    // no traffic before START, although the reload is done and QUIESCE is clear
    wait_cycles(600);
    expect_register(REG_STATUS, expected_status(1'b1, 1'b0), "STATUS before START");
    register_write(REG_CONTROL, CONTROL_START);
    wait_ready();
    wait_quiet();

    // reset values, and unlisted addresses
    for (int address = 0; address < REGISTERS; address++)
      expect_register(address, address == REG_STATUS ? expected_status(1'b1, 1'b0) : 32'h0, "reset value");
    for (int address = REGISTERS; address < 64; address += 7) begin
      register_access(1'b1, address, random32(), value);
      expect_register(address, 32'h0, "unlisted address");
    end

    // read and write, reserved bits read 0
    masks = '{32'h1, 32'h0, 32'hffff_ffc0, 32'h0000_ffff, 32'hffff_ffe0, 32'h0000_ffff, FREE_GROUPS_MASK,
              32'h0000_ffff, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int address = 2; address < 8; address++) begin
      if (address == REG_FREE_GROUPS)
        continue;
      data = random32();
      register_write(address, data);
      expect_register(address, data & masks[address], "read back");
    end
    register_write(REG_CONTROL, random32() | 32'h1);
    expect_register(REG_CONTROL, 32'h1, "QUIESCE");
    register_write(REG_CONTROL, random32() & 32'hffff_fffc);
    expect_register(REG_CONTROL, 32'h0, "CONTROL cleared");

    // read-only registers ignore writes
    foreach (masks[address])
      if (address == REG_STATUS || address >= REG_FREE_CACHED)
        register_access(1'b1, address, random32() | 32'h10, value);
    for (int address = 2; address < 8; address++)
      if (address != REG_FREE_GROUPS)
        expect_register(address, register_model[address] & masks[address], "after writes elsewhere");

    // traffic with a real configuration
    choose_bases();
    program_bases();
    register_write(REG_WATERMARK, 32'd100);
    grow_free_list(2);
    for (int i = 0; i < 8; i++)
      pages.push_back(new_page(random_below(8), random_below(64), 0, 7));
    for (int i = 0; i < 40; i++)
      read({9'd0, pages[random_below(8)]}, random_below(64), random_below(3));
    wait_drained();
    check_counters("low watermark");

    // QUIESCE holds requests off
    register_write(REG_CONTROL, 32'h1);
    wait_cycles(200);
    start = accepted_total;
    for (int i = 0; i < 5; i++)
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_cycles(300);
    if (accepted_total != start || host_req_ready)
      fail("request accepted while QUIESCE was set");
    expect_register(REG_STATUS, expected_status(1'b1, 1'b1), "STATUS while quiesced");
    register_write(REG_CONTROL, 32'h0);
    wait_drained();

    // INVALIDATE makes every page fetch again
    wait_quiet();
    register_write(REG_CONTROL, 32'h1);
    register_write(REG_CONTROL, 32'h3);
    expect_register(REG_CONTROL, 32'h1, "INVALIDATE reads 0");
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
    foreach (pages[i])
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_drained();

    // metadata moved to another base
    wait_quiet();
    register_write(REG_CONTROL, 32'h1);
    register_write(REG_CONTROL, 32'h3);
    old_base = meta_base;
    meta_base = (meta_base + 48'h10_0000_0000) & 48'h3fff_ffff_ffc0;
    foreach (pages[i]) begin
      image = {memory[longint'((old_base + {5'd0, pages[i], 6'd0}) >> 5) + 1],
               memory[longint'((old_base + {5'd0, pages[i], 6'd0}) >> 5)]};
      memory.delete(longint'((old_base + {5'd0, pages[i], 6'd0}) >> 5));
      memory.delete(longint'((old_base + {5'd0, pages[i], 6'd0}) >> 5) + 1);
      store_image(meta_address(pages[i]), image);
    end
    program_bases();
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
    foreach (pages[i])
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_drained();
    register_write(REG_WATERMARK, 32'd8);
    finish_run();
  endtask

  function automatic void traffic(ref logic [36:0] pages [$], input int count, input int resize_percent);
    logic [36:0] page;
    int pick;
    for (int i = 0; i < count; i++) begin
      page = pages[random_below(pages.size())];
      pick = random_below(100);
      if (pick < resize_percent)
        random_write(page, chance(85) ? 0 : random_below(20));
      else if (pick < resize_percent + 20)
        keep_write({9'd0, page}, random_below(64), 0);
      else
        read({9'd0, page}, random_below(64), chance(85) ? 0 : random_below(20));
    end
  endfunction

  task automatic core_reset_with_access(input logic [36:0] page, input int length);
    logic [36:0] first [$];
    first.push_back(page);
    core_reset_with_accesses(first, length);
  endtask

  // The reads wait in the host queue through the reset, so the first is presented in the first
  // cycle of host_req_ready and the others follow back to back.
  task automatic core_reset_with_accesses(ref logic [36:0] first [$], input int length,
                                         input int ready_in_reset = -1);
    logic [31:0] value;
    @(negedge clk_core);
    $display("core reset at cycle %0d", cycle);
    rst_core_n = 1'b0;
    if (ready_in_reset >= 0)
      axi_ready_percent = ready_in_reset;
    host_queue.delete();
    wait_cycles(60);
    if (length > 100) begin
      register_read(REG_STATUS, value);
      if (value[3] !== 1'b1 || value[0] !== 1'b0 || value[5:4] !== 2'b00)
        fail($sformatf("STATUS reads %h in core reset", value));
    end
    foreach (first[i])
      read({9'd0, first[i]}, random_below(64), 0);
    wait_cycles(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    restart_after_core_reset();
    wait_drained();
    wait_quiet();
  endtask

  // Software rebuilds the free list and starts traffic again. The first request waits in the
  // host queue, so it is presented in the first cycle of host_req_ready.
  task automatic restart_after_core_reset();
    wait_core_running();
    register_write(REG_FREE_GROUPS, 32'(groups_model));
    first_ready_check = 1'b1;
    register_write(REG_CONTROL, CONTROL_START);
    wait_ready();
  endtask

  function automatic bit missing_fetched(logic [36:0] missing [8]);
    foreach (missing[s])
      if (!fetch_count.exists(longint'(missing[s])))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_resets();
    logic [36:0] pages [$];
    logic [36:0] first [$];
    logic [36:0] burst [$];
    logic [36:0] missing [8];
    logic [36:0] resized [8];
    int start;
    media_mode = READY_RANDOM;
    repack_mode = READY_RANDOM;
    set_axi(40, 50, 8, 40);
    start_engine(2, 0, 1'b0);
    for (int i = 0; i < 16; i++)
      pages.push_back(new_page(random_below(8), random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7));

    // core reset with AXI bursts open
    start = accepted_total;
    traffic(pages, 300, 30);
    wait_accepted(start + 120);
    for (int waited = 0; waited < 2000 && write_addresses.size() + write_beats.size() == 0; waited++)
      @(negedge clk_core);
    core_reset_with_access(pages[0], 150);
    set_axi(70, 70, 2, 20);
    traffic(pages, 150, 30);
    wait_drained();
    check_counters("after the core reset");

    // cfg reset in mid-traffic, traffic goes on with the core's copy
    start = accepted_total;
    traffic(pages, 200, 20);
    wait_accepted(start + 60);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    release_cfg_reset();
    expect_register(REG_META_BASE_LO, 32'h0, "first access after cfg reset");
    for (int address = 0; address < REGISTERS; address++)
      register_model[address] = '0;
    expect_register(REG_WATERMARK, 32'h0, "after cfg reset");
    expect_register(REG_CONTROL, 32'h0, "after cfg reset");
    expect_register(REG_FREE_BASE_HI, 32'h0, "after cfg reset");
    wait_drained();
    check_counters("after the cfg reset");
    // single writes after the cfg reset load only themselves, so fetches keep the core's bases
    wait_quiet();
    register_write(REG_CONTROL, 32'h1);
    register_write(REG_CONTROL, 32'h3);
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
    foreach (pages[i])
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_drained();
    program_bases();
    register_write(REG_WATERMARK, 32'd0);
    traffic(pages, 80, 20);
    wait_drained();

    // core reset while every slice is idle and gated
    wait_cycles(500);
    core_reset_with_access(pages[1], 20);
    traffic(pages, 60, 20);
    wait_drained();

    // Core reset with a missing page and reads held behind it, and a resize with a read behind it,
    // in every slice. The first time the fetches are out and answered late, and the resizes wait
    // for their write responses. The second time AXI takes no address, so the metadata requests
    // wait inside the engine. No request may come back after the reset, and a read to each slice
    // follows from the first ready cycle.
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    for (int variant = 0; variant < 2; variant++) begin
      set_axi(100, 100, 2, 6);
      for (int s = 0; s < 8; s++) begin
        resized[s] = new_page(s, random_below(64), 0, 7);
        read({9'd0, resized[s]}, random_below(64), 0);
      end
      wait_drained();
      if (variant == 1)
        set_axi(0, 100, 2, 6);
      for (int s = 0; s < 8; s++) begin
        missing[s] = new_page(s, random_below(64), 0, 7);
        r_hold[longint'(missing[s])] = 3000;
        for (int i = 0; i < 3; i++)
          read({9'd0, missing[s]}, random_below(64), 0);
        b_hold[longint'(resized[s])] = 3000;
        same_count_write(resized[s], 0);
        read({9'd0, resized[s]}, random_below(64), 0);
      end
      for (int waited = 0; waited < 1000 && !((variant == 1 || missing_fetched(missing)) && host_queue.size() == 0);
           waited++)
        @(negedge clk_core);
      wait_cycles(100);
      first.delete();
      for (int s = 0; s < 8; s++)
        first.push_back(new_page(s, random_below(64), 0, 7));
      core_reset_with_accesses(first, 30, 100);
      traffic(pages, 60, 20);
      wait_drained();

      // the pages that had work open at the reset are served like any other
      for (int s = 0; s < 8; s++) begin
        read({9'd0, missing[s]}, random_below(64), 0);
        same_count_write(resized[s], 0);
        read({9'd0, resized[s]}, random_below(64), 0);
      end
      wait_drained();
    end

    // Core reset while every slice takes a stream of misses to new pages, so requests are at the
    // tag compare and entering the ordering table when the reset arrives. Afterwards every slice gets
    // eight misses at once, whose fetches are answered late, so each table entry must be free again.
    for (int round = 0; round < 3; round++) begin
      set_axi(100, 100, 40, 80);
      burst.delete();
      for (int i = 0; i < 96; i++)
        burst.push_back(new_page(i % 8, random_below(64), 0, 7));
      start = accepted_total;
      foreach (burst[i])
        read({9'd0, burst[i]}, random_below(64), 0);
      wait_accepted(start + 24 + 17 * round);
      first.delete();
      for (int s = 0; s < 8; s++)
        first.push_back(new_page(s, random_below(64), 0, 7));
      core_reset_with_accesses(first, 30);
      for (int i = 0; i < 64; i++)
        read({9'd0, burst[i]}, random_below(64), 0);
      wait_drained();
      check_counters("after a core reset among misses");
    end
    finish_run();
  endtask

  task automatic run_idle();
    logic [36:0] pages [$];
    start_engine(2, 0, 1'b0);
    for (int i = 0; i < 8; i++)
      pages.push_back(new_page(i, random_below(64), 0, 7));
    for (int i = 0; i < 16; i++)
      read({9'd0, pages[i % 8]}, random_below(64), 0);
    wait_drained();
    wait_quiet();
    host_quiet = 1'b1;
    reg_quiet = 1'b1;
    axi_quiet = 1'b1;
    wait_cycles(20);
    watch_quiet = 1'b1;
    wait_cycles(4000);
    watch_quiet = 1'b0;
    host_quiet = 1'b0;
    reg_quiet = 1'b0;
    axi_quiet = 1'b0;
    finish_run();
  endtask

  // Repacks held on repack_ for hundreds of cycles while class changes to one page and to other
  // pages of its slice queue up behind them.
  task automatic run_repack_stall();
    logic [36:0] focus;
    logic [36:0] mates [$];
    logic [36:0] elsewhere [$];
    logic [36:0] page;
    int pick;
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    set_axi(80, 80, 2, 16);
    start_engine(6, 0, 1'b0);
    watched_slice = random_below(8);
    focus = new_page(watched_slice, random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7);
    for (int i = 0; i < 3; i++)
      mates.push_back(new_page(watched_slice, random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7));
    for (int i = 0; i < 4; i++)
      elsewhere.push_back(new_page((watched_slice + 1 + 2 * i) % 8, random_below(64), 0, 7));
    read({9'd0, focus}, random_below(64), 0);
    foreach (mates[i])
      read({9'd0, mates[i]}, random_below(64), 0);
    foreach (elsewhere[i])
      read({9'd0, elsewhere[i]}, random_below(64), 0);
    wait_drained();

    repack_mode = READY_STALL;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 10; i++) begin
        pick = random_below(100);
        if (pick < 35)
          change_write(focus, 0, 0);
        else if (pick < 55)
          change_write(mates[random_below(mates.size())], 0, 0);
        else if (pick < 70)
          read({9'd0, focus}, random_below(64), 0);
        else if (pick < 80)
          read({9'd0, mates[random_below(mates.size())]}, random_below(64), 0);
        else if (pick < 90)
          keep_write({9'd0, focus}, random_below(64), 0);
        else begin
          page = elsewhere[random_below(elsewhere.size())];
          if (chance(50))
            change_write(page, 0, 0);
          else
            read({9'd0, page}, random_below(64), 0);
        end
      end
      wait_drained();
    end
    repack_mode = READY_HIGH;
    $display("repack stall: slice %0d, %0d repacks held over 100 cycles, longest %0d cycles, %0d cycles with another resize of the slice waiting",
             watched_slice, held_repacks, longest_hold, pressure_cycles);
    if (held_repacks < 10 || pressure_cycles == 0)
      fail("the run held too few repacks with other resizes of the slice waiting");
    watched_slice = -1;
    finish_run();
  endtask

  // A fetch or a write response held by the bench until it is released by hand.
  localparam int HELD = 30000;

  function automatic void release_fetch(logic [36:0] page);
    foreach (reads[i])
      if (!reads[i].refill && reads[i].page == page)
        reads[i].ready_at = cycle;
  endfunction

  function automatic void release_response(logic [36:0] page);
    foreach (responses[i])
      if (!responses[i].spill && responses[i].page == page)
        responses[i].ready_at = cycle;
  endfunction

  task automatic wait_until_fetched(input logic [36:0] page);
    int waited;
    waited = 0;
    while (!fetch_count.exists(longint'(page)) && waited < 2000 && !failed) begin
      @(negedge clk_core);
      waited++;
    end
    if (!fetch_count.exists(longint'(page)))
      fail($sformatf("page %h was never fetched", page));
  endtask

  function automatic bit write_logged(logic [36:0] page);
    foreach (write_log[i])
      if (write_log[i].page == page)
        return 1'b1;
    return 1'b0;
  endfunction

  // Seven requests of one slice wait on held fetches, so the class change W to the cached page P
  // takes the last ordering-table entry and the reads R1 to R3 behind it wait for entries. The
  // fill of another page of P's set completes while W holds P's way. P is the most recently used
  // way of its set from the start, so no fill may replace it.
  task automatic order_round(input int slice_index, input int variant);
    logic [36:0] set_pages [4];
    logic [36:0] page;
    logic [36:0] filler;
    logic [36:0] waiting;
    int set_index;
    int other_set;
    int start;
    int marked;
    int waited;
    set_index = random_below(64);
    other_set = (set_index + random_between(1, 63)) % 64;

    // P, A, B and C fill ways 0 to 3, then touches A, P, B, C leave the tree on A
    for (int i = 0; i < 4; i++) begin
      set_pages[i] = new_page(slice_index, set_index, variant == 1 ? 64 * random_between(1, 6)
                              : variant == 3 ? 64 * random_between(2, 6) + 1 : 0, 7);
      read({9'd0, set_pages[i]}, random_below(64), 0);
      wait_drained();
    end
    page = set_pages[0];
    foreach (set_pages[i]) begin
      read({9'd0, set_pages[i == 0 ? 1 : i == 1 ? 0 : i]}, random_below(64), 0);
      wait_drained();
    end
    marked = fetch_count[longint'(page)];

    // held misses in seven entries, the fetch into P's set first
    filler = new_page(slice_index, set_index, 0, 7);
    waiting = new_page(slice_index, other_set, 0, 7);
    r_hold[longint'(filler)] = HELD;
    r_hold[longint'(waiting)] = HELD;
    start = accepted_total;
    read({9'd0, filler}, random_below(64), 0);
    wait_until_fetched(filler);
    for (int i = 0; i < 6; i++)
      read({9'd0, waiting}, random_below(64), 0);
    wait_until_fetched(waiting);
    wait_accepted(start + 7);
    wait_cycles(30);

    // W and R1 to R3 back to back
    b_hold[longint'(page)] = HELD;
    case (variant)
      1: change_write(page, 1, 0);
      3: change_write(page, -1, 0);
      default: same_count_write(page, 0);
    endcase
    for (int i = 0; i < 3; i++)
      read({9'd0, page}, random_below(64), 0);
    waited = 0;
    while (!write_logged(page) && waited < 3000 && !failed) begin
      @(negedge clk_core);
      waited++;
    end
    if (!write_logged(page))
      fail($sformatf("no metadata write of page %h with every other ordering entry held", page));
    wait_cycles(20);

    // the fill into P's set, while W holds P's way
    if (variant == 2) begin
      release_fetch(filler);
      release_response(page);
    end else if (variant == 3) begin
      release_response(page);
      wait_cycles(3);
      release_fetch(filler);
    end else begin
      release_fetch(filler);
      wait_cycles(60);
      release_response(page);
    end
    wait_cycles(200);
    release_fetch(waiting);
    wait_drained();
    if (accepted_total != start + 11)
      fail($sformatf("%0d requests accepted in the round, expected 11", accepted_total - start));

    // P must still be cached
    read({9'd0, page}, random_below(64), 0);
    keep_write({9'd0, page}, random_below(64), 0);
    wait_drained();
    if (fetch_count[longint'(page)] != marked)
      fail($sformatf("page %h fetched again: the fill into its set replaced it while the write held its way", page));
  endtask

  task automatic run_order_pressure();
    int slices [$];
    int slice_index;
    set_axi(100, 100, 2, 6);
    start_engine(4, 0, 1'b0);
    while (slices.size() < 4) begin
      slice_index = random_below(8);
      if (!(slice_index inside {slices}))
        slices.push_back(slice_index);
    end
    for (int variant = 0; variant < 4; variant++) begin
      media_mode = variant == 1 ? READY_RANDOM : READY_HIGH;
      order_round(slices[variant], variant);
    end
    media_mode = READY_HIGH;
    finish_run();
  endtask

  // A core reset alone in mid-traffic: no request enters until software writes START, however
  // long it waits. A cfg reset alone leaves the core started.
  task automatic run_start();
    logic [36:0] pages [$];
    logic [31:0] value;
    longint released_at;
    int start;
    int presented;
    media_mode = READY_RANDOM;
    repack_mode = READY_RANDOM;
    set_axi(60, 70, 2, 20);
    start_engine(3, 0, 1'b0);
    for (int i = 0; i < 16; i++)
      pages.push_back(new_page(i % 8, random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7));
    start = accepted_total;
    traffic(pages, 300, 25);
    wait_accepted(start + 100);

    // core reset under load, a read to each slice waits from then on
    @(negedge clk_core);
    $display("core reset at cycle %0d", cycle);
    rst_core_n = 1'b0;
    host_queue.delete();
    wait_cycles(40);
    for (int s = 0; s < 8; s++)
      read({9'd0, pages[s]}, random_below(64), 0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    released_at = cycle;
    start = accepted_total;
    wait_cycles(300);
    register_read(REG_STATUS, value);
    if (value !== expected_status(1'b1, 1'b0))
      fail($sformatf("STATUS reads %h after the core reset, before START, expected %h", value,
                     expected_status(1'b1, 1'b0)));
    register_write(REG_CONTROL, 32'h0);
    register_write(REG_FREE_GROUPS, 32'(groups_model));
    presented = 0;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk_core);
      if (host_req_valid)
        presented++;
    end
    if (accepted_total != start || presented < 2000)
      fail($sformatf("%0d requests accepted and a request presented in %0d of 2000 cycles before START",
                     accepted_total - start, presented));
    expect_register(REG_STATUS, expected_status(1'b1, 1'b0), "STATUS before START");
    $display("no request taken for %0d cycles after the core reset, with QUIESCE clear", cycle - released_at);
    first_ready_check = 1'b1;
    register_write(REG_CONTROL, CONTROL_START);
    wait_ready();
    wait_drained();
    check_counters("after START");

    // cfg reset alone in mid-traffic, without a new START
    start = accepted_total;
    traffic(pages, 200, 20);
    wait_accepted(start + 40);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    release_cfg_reset();
    start = accepted_total;
    for (int address = 0; address < REGISTERS; address++)
      register_model[address] = '0;
    wait_drained();
    if (accepted_total == start)
      fail("no request accepted after the cfg reset");
    check_counters("after the cfg reset");
    traffic(pages, 60, 20);
    wait_drained();

    // the reload after the next core reset takes the registers as software wrote them again
    program_bases();
    register_write(REG_WATERMARK, 32'd0);

    // a core reset with the slices idle, and a request in the first ready cycle after START
    wait_cycles(500);
    core_reset_with_access(pages[1], 20);
    traffic(pages, 60, 20);
    wait_drained();
    finish_run();
  endtask

  // A cfg reset alone clears the registers and the written mask, and the core keeps its copy of every
  // field. We then write one register at a time and watch that the core loads that register alone:
  // META_BASE_LO under the old META_BASE_HI, FREE_GROUPS with the old FREE_BASE, WATERMARK under a
  // QUIESCE that only the core still holds.
  task automatic run_cfg_reset();
    logic [36:0] pages [$];
    logic [36:0] growing [$];
    logic [511:0] images [longint];
    logic [47:0] old_base;
    logic [31:0] value;
    int start;
    int grows;
    media_mode = READY_RANDOM;
    repack_mode = READY_RANDOM;
    set_axi(60, 70, 2, 20);
    start_engine(2, 1000, 1'b0);
    for (int i = 0; i < 16; i++)
      pages.push_back(new_page(i % 8, random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7));
    for (int i = 0; i < 40; i++)
      growing.push_back(new_page(i % 8, random_below(64), 64 * random_between(1, 6), 7));

    // cfg reset in mid-traffic
    start = accepted_total;
    traffic(pages, 300, 20);
    wait_accepted(start + 80);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    start = accepted_total;
    release_cfg_reset();
    expect_register(REG_META_BASE_HI, 32'h0, "first access after cfg reset");
    for (int address = 0; address < REGISTERS; address++)
      register_model[address] = '0;
    foreach (register_model[address])
      if (address != REG_STATUS && address <= REG_WATERMARK && address != REG_FREE_GROUPS)
        expect_register(address, 32'h0, "after cfg reset");
    if (accepted_total == start)
      fail("no request accepted during the cfg reset");
    wait_drained();
    check_counters("after the cfg reset");

    // META_BASE_LO alone, so the core keeps the bits above it
    wait_quiet();
    register_write(REG_CONTROL, CONTROL_QUIESCE);
    register_write(REG_CONTROL, CONTROL_QUIESCE | CONTROL_INVALIDATE);
    old_base = meta_base;
    do
      meta_base[31:6] = 26'(random32());
    while (meta_base == old_base);
    foreach (applied[key]) begin
      images[key] = {memory[longint'((old_base + {5'd0, 37'(key), 6'd0}) >> 5) + 1],
                     memory[longint'((old_base + {5'd0, 37'(key), 6'd0}) >> 5)]};
      memory.delete(longint'((old_base + {5'd0, 37'(key), 6'd0}) >> 5));
      memory.delete(longint'((old_base + {5'd0, 37'(key), 6'd0}) >> 5) + 1);
    end
    foreach (images[key])
      store_image(meta_address(37'(key)), images[key]);
    register_write(REG_META_BASE_LO, {meta_base[31:6], 6'(random32())});
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
    foreach (pages[i])
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_drained();
    check_counters("after META_BASE_LO alone");

    // FREE_GROUPS alone, and more growing writes than the cache holds, so refills read the old FREE_BASE
    grow_free_list(2);
    grows = cached_model() + 4;
    for (int i = 0; i < grows; i++)
      change_write(growing[i], 1, 0);
    wait_drained();
    check_counters("after FREE_GROUPS alone");

    // second cfg reset while the core is quiesced and requests wait at the port
    wait_quiet();
    register_write(REG_CONTROL, CONTROL_QUIESCE);
    wait_cycles(200);
    start = accepted_total;
    foreach (pages[i])
      read({9'd0, pages[i]}, random_below(64), 0);
    wait_cycles(50);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    release_cfg_reset();
    for (int address = 0; address < REGISTERS; address++)
      register_model[address] = '0;
    expect_register(REG_CONTROL, 32'h0, "after the second cfg reset");
    register_write(REG_WATERMARK, 32'd1);
    wait_cycles(300);
    if (accepted_total != start || host_req_ready)
      fail("request accepted after a cfg reset and a WATERMARK write, while the core holds QUIESCE");
    register_read(REG_STATUS, value);
    if (value !== expected_status(1'b1, cached_model() + 8 * groups_model < 1))
      fail($sformatf("STATUS reads %h after the second cfg reset, expected %h", value,
                     expected_status(1'b1, cached_model() + 8 * groups_model < 1)));

    // the waiting reads fetch from the base that the core still holds
    register_write(REG_CONTROL, CONTROL_QUIESCE | CONTROL_INVALIDATE);
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
    wait_drained();
    check_counters("after the second cfg reset");
    traffic(pages, 60, 20);
    wait_drained();
    finish_run();
  endtask

  // A write poisoned in each of the four ways that enter the lost-page table, then reads of the
  // page after it, reads of other pages, the overflow, CLEAR_LOST and a core reset.
  task automatic run_lost();
    logic [36:0] fetch_failed;
    logic [36:0] ecc_failed;
    logic [36:0] written_back;
    logic [36:0] no_space;
    logic [36:0] fifth;
    logic [36:0] spare;
    logic [36:0] lost [$];
    logic [36:0] others [$];
    injection_t value;
    int slice_index;
    int line;
    int size;
    int first;
    set_axi(100, 100, 2, 6);
    start_engine(0, 0, 1'b0);
    lost_sweep();

    slice_index = random_below(8);
    fetch_failed = new_page(slice_index, random_below(64), 0, 7);
    ecc_failed = new_page(slice_index, random_below(64), 0, 7);
    written_back = new_page(slice_index, random_below(64), 0, 7);
    no_space = new_page(slice_index, random_below(64), 64 * random_between(1, 6), 7);
    fifth = new_page(slice_index, random_below(64), 0, 7);
    spare = new_page(slice_index, random_below(64), 0, 7);
    for (int s = 1; s < 8; s++)
      others.push_back(new_page((slice_index + s) % 8, random_below(64), 0, 7));
    read({9'd0, written_back}, random_below(64), 0);
    read({9'd0, no_space}, random_below(64), 0);
    read({9'd0, fifth}, random_below(64), 0);
    read({9'd0, spare}, random_below(64), 0);
    foreach (others[i])
      read({9'd0, others[i]}, random_below(64), 0);
    wait_drained();

    // the fetch of a missing page answers SLVERR, the write alone behind it
    injections[longint'(fetch_failed)] = injection(INJECT_SLVERR, 0, 0, 0);
    same_count_write(fetch_failed, 0);
    wait_drained();
    lost.push_back(fetch_failed);
    lost_reads(lost, spare, others);
    check_counters("after a failed fetch");

    // an uncorrectable word that holds the written line's class
    line = same_count_line(ecc_failed, size);
    first = random_below(128);
    value = injection(INJECT_DOUBLE, line < 40 ? 2 : 3, first, (first + random_between(1, 127)) % 128);
    value.needed = 1'b1;
    injections[longint'(ecc_failed)] = value;
    issue({9'd0, ecc_failed}, line, 1'b1, size, 0, 0);
    wait_drained();
    lost.push_back(ecc_failed);
    lost_reads(lost, spare, others);

    // a write-back error, with reads before and right after the write
    read({9'd0, written_back}, random_below(64), 0);
    berror_next[longint'(written_back)] = 1'b1;
    same_count_write(written_back, 0);
    read({9'd0, written_back}, random_below(64), 0);
    wait_drained();
    lost.push_back(written_back);

    // a growing write with no chunk anywhere
    read({9'd0, no_space}, random_below(64), 0);
    change_write(no_space, 1, 0);
    read({9'd0, no_space}, random_below(64), 0);
    wait_drained();
    lost.push_back(no_space);
    lost_reads(lost, spare, others);
    check_counters("after the four kinds of failed write");

    // writes to lost pages are served, and the table survives an invalidation
    keep_write({9'd0, written_back}, random_below(64), 0);
    same_count_write(written_back, 0);
    keep_write({9'd0, fetch_failed}, random_below(64), 0);
    wait_drained();
    invalidate_caches();
    lost_reads(lost, spare, others);

    // a page already in the full table fails again, which does not overflow it
    berror_next[longint'(written_back)] = 1'b1;
    same_count_write(written_back, 0);
    wait_drained();
    lost_reads(lost, spare, others);
    check_counters("after a second failure of a lost page");

    // a fifth page overflows the table, and every read of the slice is poisoned
    berror_next[longint'(fifth)] = 1'b1;
    same_count_write(fifth, 0);
    wait_drained();
    if (!lost_overflow[slice_index])
      fail("bench: the fifth failed write did not overflow the lost-page table");
    lost.push_back(fifth);
    lost.push_back(spare);
    lost_reads(lost, spare, others);
    keep_write({9'd0, spare}, random_below(64), 0);
    same_count_write(spare, 0);
    read({9'd0, spare}, random_below(64), 0);
    wait_drained();
    check_counters("after the overflow");

    // CLEAR_LOST empties every table
    wait_quiet();
    register_write(REG_CONTROL, CONTROL_CLEAR_LOST);
    if (lost_any())
      fail("bench: the lost-page tables are not empty after CLEAR_LOST");
    foreach (lost[i])
      read({9'd0, lost[i]}, random_below(64), 0);
    foreach (others[i])
      read({9'd0, others[i]}, random_below(64), 0);
    wait_drained();
    check_counters("after CLEAR_LOST");

    // a core reset empties them as well
    berror_next[longint'(written_back)] = 1'b1;
    same_count_write(written_back, 0);
    read({9'd0, written_back}, random_below(64), 0);
    wait_drained();
    check_counters("before the core reset");
    core_reset_with_access(written_back, 150);
    for (int i = 0; i < 3; i++)
      read({9'd0, written_back}, random_below(64), 0);
    wait_drained();
    check_counters("after the core reset");
    finish_run();
  endtask

  // Every slice's table fills one entry at a time. Each round the pages already in it fail again,
  // which must neither take an entry nor overflow the table, and reads of every lost page and of a
  // page that is not lost follow. CLEAR_LOST then empties every table.
  task automatic lost_sweep();
    logic [36:0] failing [8][4];
    logic [36:0] kept [8];
    for (int s = 0; s < 8; s++) begin
      kept[s] = new_page(s, random_below(64), 0, 7);
      read({9'd0, kept[s]}, random_below(64), 0);
      for (int entry = 0; entry < LOST_ENTRIES; entry++) begin
        failing[s][entry] = new_page(s, random_below(64), 0, 7);
        read({9'd0, failing[s][entry]}, random_below(64), 0);
      end
    end
    wait_drained();
    for (int entry = 0; entry < LOST_ENTRIES; entry++) begin
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i <= entry; i++) begin
          berror_next[longint'(failing[s][i])] = 1'b1;
          same_count_write(failing[s][i], 0);
        end
      end
      wait_drained();
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i <= entry; i++)
          read({9'd0, failing[s][i]}, random_below(64), 0);
        read({9'd0, kept[s]}, random_below(64), 0);
      end
      wait_drained();
    end
    check_counters("after four lost pages in every slice");
    wait_quiet();
    register_write(REG_CONTROL, CONTROL_CLEAR_LOST);
    for (int s = 0; s < 8; s++)
      for (int entry = 0; entry < LOST_ENTRIES; entry++)
        read({9'd0, failing[s][entry]}, random_below(64), 0);
    wait_drained();
  endtask

  // A write to every lost page, which the table does not poison and which fetches the page where
  // it is not cached, then two reads of each, a read of a page of the same slice and one of every
  // other slice.
  task automatic lost_reads(ref logic [36:0] lost [$], input logic [36:0] spare, ref logic [36:0] others [$]);
    foreach (lost[i])
      keep_write({9'd0, lost[i]}, random_below(64), 0);
    wait_drained();
    foreach (lost[i]) begin
      read({9'd0, lost[i]}, random_below(64), 0);
      read({9'd0, lost[i]}, random_below(64), 0);
    end
    read({9'd0, spare}, random_below(64), 0);
    foreach (others[i])
      read({9'd0, others[i]}, random_below(64), 0);
    wait_drained();
  endtask

  task automatic invalidate_caches();
    wait_quiet();
    register_write(REG_CONTROL, CONTROL_QUIESCE);
    register_write(REG_CONTROL, CONTROL_QUIESCE | CONTROL_INVALIDATE);
    wait_cycles(100);
    forget_cache();
    register_write(REG_CONTROL, 32'h0);
  endtask

  task automatic run_mixed();
    logic [36:0] pages [$];
    logic [36:0] page;
    int slice_index;
    int set_index;
    int pick;
    bit switching;
    set_axi(60, 60, 2, 30);
    start_engine(6, 0, 1'b0);
    slice_index = random_below(8);
    set_index = random_below(64);
    for (int i = 0; i < 6; i++)
      pages.push_back(new_page(slice_index, set_index, 0, 7));
    for (int i = 0; i < 14; i++)
      pages.push_back(new_page(random_below(8), random_below(64), 64 * random_between(1, 6) + random_between(-3, 3), 7));

    switching = 1'b1;
    fork
      while (switching) begin
        wait_cycles(400);
        media_mode = random_below(4);
        repack_mode = random_below(4);
        apart_period = random_between(10, 80);
      end
    join_none
    for (int i = 0; i < 1200; i++) begin
      page = pages[random_below(pages.size())];
      pick = random_below(100);
      if (pick < 25)
        random_write(page, chance(85) ? 0 : random_below(20));
      else if (pick < 45)
        keep_write({9'd0, page}, random_below(64), 0);
      else if (pick < 99)
        read({9'd0, page}, random_below(64), chance(85) ? 0 : random_below(20));
      else
        issue({9'(random_between(1, 511)), page}, random_below(64), chance(50), random_below(8), 0, 0);
    end
    wait_drained();
    switching = 1'b0;
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    finish_run();
  endtask

  // quiesce as software does before a planned core reset
  task automatic quiesce_engine();
    logic [31:0] value;
    int reads;
    register_write(REG_CONTROL, CONTROL_QUIESCE);
    reads = 0;
    do begin
      register_read(REG_STATUS, value);
      reads++;
    end while (!(value[0] == 1'b0 && value[1] == 1'b1) && reads < 100 && !failed);
    if (value[0] !== 1'b0 || value[1] !== 1'b1)
      fail($sformatf("STATUS reads %h after QUIESCE, READY 0 and IDLE 1 expected", value));
  endtask

  // A point inside a clk_core cycle, away from both edges
  task automatic inside_core_cycle();
    #(core_period_ns * real'(random_between(5, 95)) / 100.0);
  endtask

  bit write_open_in_reset = 0;

  // A core reset that meets the configuration transfer of a FREE_GROUPS write. The reset falls
  // `delay` cycles after the edge at which reg_req is first seen high.
  task automatic core_reset_in_write(input int groups, input int delay);
    int length;
    write_open_in_reset = 1'b1;
    fork
      begin
        register_write(REG_FREE_GROUPS, 32'(groups));
        write_open_in_reset = 1'b0;
      end
    join_none
    do
      @(posedge clk_core);
    while (!reg_req);
    repeat (delay)
      @(posedge clk_core);
    inside_core_cycle();
    length = random_between(4, 7);
    $display("core reset %0d cycles after the FREE_GROUPS write reached the port, %0d cycles long", delay, length);
    refill_barred = 1'b1;
    rst_core_n = 1'b0;
    repeat (length)
      @(posedge clk_core);
    inside_core_cycle();
    rst_core_n = 1'b1;
    wait (!write_open_in_reset);
  endtask

  // A FREE_GROUPS write made while STATUS.CORE_RESET reads 1
  task automatic write_in_core_reset(input int groups);
    logic [31:0] value;
    int reads;
    @(negedge clk_core);
    $display("core reset at cycle %0d, FREE_GROUPS written inside it", cycle);
    refill_barred = 1'b1;
    rst_core_n = 1'b0;
    reads = 0;
    do begin
      register_read(REG_STATUS, value);
      reads++;
    end while (!value[3] && reads < 20 && !failed);
    if (!value[3])
      fail($sformatf("STATUS reads %h in core reset", value));
    register_write(REG_FREE_GROUPS, 32'(groups));
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // A FREE_GROUPS write made before a core reset ends must not reach the core after it, so nothing is
  // taken from the old list until software writes the rebuilt one. The reset falls 1 to 10 cycles
  // after the write reaches the port, which covers the whole configuration transfer, and last
  // comes a write made inside the reset.
  task automatic run_free_reset();
    logic [36:0] pages [$];
    logic [31:0] value;
    int groups;
    int refills;
    int waited;
    set_axi(100, 100, 1, 3);
    start_engine(6, 0, 1'b0);
    for (int i = 0; i < 16; i++)
      pages.push_back(new_page(i % 8, random_below(64), 64 * random_between(1, 6) + random_between(-2, 2), 7));
    traffic(pages, 80, 25);
    wait_drained();

    for (int delay = 1; delay <= 11; delay++) begin
      wait_quiet();
      quiesce_engine();
      register_read(REG_FREE_GROUPS, value);
      groups = int'(value);
      if (groups != groups_model || groups == 0)
        fail($sformatf("FREE_GROUPS reads %0d before the core reset, expected %0d and not 0", groups, groups_model));
      if (delay <= 10)
        core_reset_in_write(groups, delay);
      else
        write_in_core_reset(groups);

      // no refill and an empty allocator until software writes FREE_GROUPS
      wait_core_running();
      wait_cycles(200);
      expect_register(REG_FREE_GROUPS, 32'h0, "after a core reset that met a FREE_GROUPS write");
      expect_register(REG_FREE_CACHED, 32'h0, "after a core reset that met a FREE_GROUPS write");
      expect_register(REG_STATUS, expected_status(1'b1, 1'b0), "after a core reset that met a FREE_GROUPS write");
      refill_barred = 1'b0;

      // The rebuilt list keeps the groups left in media and gains six, then START.
      refills = refills_seen;
      grow_free_list(6);
      waited = 0;
      while (refills_seen == refills && waited < 500) begin
        @(negedge clk_core);
        waited++;
      end
      if (refills_seen == refills)
        fail("no refill after software wrote FREE_GROUPS");
      register_write(REG_CONTROL, CONTROL_START);
      wait_ready();
      traffic(pages, 40, 30);
      wait_drained();
      check_counters(delay <= 10 ? $sformatf("after the core reset %0d cycles into a FREE_GROUPS write", delay)
                                 : "after a FREE_GROUPS write inside a core reset");
    end
    finish_run();
  endtask

  // Reads of the `cached` pages of each of `sets` neighbouring sets of one slice, one read every
  // `spacing` cycles with the sets taking turns, and a read of one more page of each set among them.
  // No new page's command may wait for the streams to end.
  task automatic starve_round(input int slice_index, input int first_set, input int sets, input int cached,
                              input int spacing, input int reads);
    logic [36:0] set_pages [2][5];
    int missing_at [2];
    int turn;
    int start;
    longint begun;
    string waits;
    for (int s = 0; s < sets; s++)
      for (int i = 0; i <= cached; i++)
        set_pages[s][i] = new_page(slice_index, (first_set + s) % 64, 0, 7);
    for (int s = 0; s < sets; s++)
      for (int i = 0; i < cached; i++)
        read({9'd0, set_pages[s][i]}, random_below(64), 0);
    wait_drained();

    // new pages, the second set's 1 to 39 reads after the first set's
    bounded_limit = STARVE_BOUND;
    bounded_accepted.delete();
    bounded_presented.delete();
    missing_at[0] = reads / 5 / sets * sets;
    if (sets > 1)
      missing_at[1] = missing_at[0] + 1 + 2 * random_below(20);
    for (int s = 0; s < sets; s++) begin
      bounded_accepted[page_key({9'd0, set_pages[s][cached]})] = -1;
      bounded_presented[page_key({9'd0, set_pages[s][cached]})] = -1;
    end

    start = accepted_total;
    begun = cycle;
    for (int i = 0; i < reads; i++) begin
      turn = i % sets;
      if (i == missing_at[turn])
        read({9'd0, set_pages[turn][cached]}, random_below(64), spacing - 1);
      else
        read({9'd0, set_pages[turn][(i / sets) % cached]}, random_below(64), spacing - 1);
    end
    wait_drained();
    waits = "";
    foreach (bounded_accepted[key]) begin
      if (bounded_presented[key] < 0)
        fail($sformatf("no command seen for page %h", 46'(key)));
      waits = {waits, $sformatf(" %0d", bounded_presented[key] - bounded_accepted[key])};
    end
    $display("slice %0d, %0d sets of %0d cached pages, one read every %0d cycles: %0d reads accepted in %0d cycles,%s",
             slice_index, sets, cached, spacing, accepted_total - start, cycle - begun,
             {" new pages waited", waits, " cycles"});
    bounded_limit = 0;
    bounded_accepted.delete();
    bounded_presented.delete();

    // every page is served as before
    for (int s = 0; s < sets; s++)
      for (int i = 0; i <= cached; i++)
        read({9'd0, set_pages[s][i]}, random_below(64), 0);
    wait_drained();
  endtask

  task automatic run_starve();
    int slice_index;
    int set_index;
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    set_axi(100, 100, 1, 2);
    start_engine(2, 0, 1'b0);
    slice_index = random_below(8);
    set_index = random_below(64);
    starve_round(slice_index, set_index, 1, 4, 1, 1500);
    starve_round(slice_index, (set_index + 1) % 64, 1, 4, 2, 750);

    // Each slice has its own miss unit, so every slice gets two full sets in opposite phase, the same
    // with free ways, and one set with free ways that is looked up in every cycle.
    for (int slice = 0; slice < 8; slice++) begin
      starve_round(slice, (set_index + 2) % 64, 2, 4, 1, 400);
      starve_round(slice, (set_index + 4) % 64, 2, 1 + slice % 3, 1, 400);
      starve_round(slice, (set_index + 6) % 64, 1, 1 + (slice + 1) % 3, 1, 400);
    end
    finish_run();
  endtask

  // A cfg reset that falls while reg_ack is high for a STATUS read. We drive reg_req here rather than
  // through the register process, which would drop it at the acknowledge, and the read stays open
  // until the fourth edge of the reset.
  task automatic cfg_reset_in_access();
    int waited;
    int length;
    @(negedge clk_cfg);
    reg_write = 1'b0;
    reg_addr = 6'(REG_STATUS);
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!reg_ack && waited < 200);
    if (!reg_ack)
      fail("no reg_ack for a STATUS read");
    #(4.0 * real'(random_between(5, 95)) / 100.0);
    rst_cfg_n = 1'b0;
    length = random_between(6, 15);
    repeat (4)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    reg_req = 1'b0;
    repeat (length - 4)
      @(posedge clk_cfg);
    #(4.0 * real'(random_between(5, 95)) / 100.0);
    rst_cfg_n = 1'b1;
    for (int address = 0; address < REGISTERS; address++)
      register_model[address] = '0;
  endtask

  // Traffic that keeps host_req_valid high in every cycle, with hits, misses and resizes over all slices
  function automatic void steady_traffic(ref logic [36:0] pages [$], input int count);
    logic [36:0] page;
    int pick;
    for (int i = 0; i < count; i++) begin
      page = pages[random_below(pages.size())];
      pick = random_below(100);
      if (pick < 10)
        read({9'd0, new_page(random_below(8), random_below(64), 0, 7)}, random_below(64), 0);
      else if (pick < 25)
        random_write(page, 0);
      else if (pick < 40)
        keep_write({9'd0, page}, random_below(64), 0);
      else
        read({9'd0, page}, random_below(64), 0);
    end
  endfunction

  // No port takes a transfer at the third edge of a reset or later, while the logic behind it is in
  // reset. Eight core resets fall in mid-traffic, then eight cfg resets in mid-access.
  task automatic run_reset_edges();
    logic [36:0] pages [$];
    int start;
    int length;
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    set_axi(100, 100, 2, 8);
    start_engine(8, 0, 1'b0);
    for (int i = 0; i < 24; i++)
      pages.push_back(new_page(i % 8, random_below(64), 64 * random_between(2, 6) + random_between(-2, 2), 7));
    reset_closed_from = 3;
    release_checked = 2;

    for (int round = 0; round < 8; round++) begin
      start = accepted_total;
      steady_traffic(pages, 400);
      wait_accepted(start + random_between(60, 200));
      @(posedge clk_core);
      inside_core_cycle();
      length = random_between(6, 15);
      $display("core reset at cycle %0d, %0d cycles long", cycle, length);
      rst_core_n = 1'b0;
      repeat (length)
        @(posedge clk_core);
      inside_core_cycle();
      rst_core_n = 1'b1;

      // software rebuilds the free list and starts, while the requests still wait at the port
      wait_core_running();
      grow_free_list(5);
      register_write(REG_CONTROL, CONTROL_START);
      wait_ready();
      wait_drained();
      check_counters($sformatf("after core reset %0d", round));
    end

    for (int round = 0; round < 8; round++) begin
      cfg_reset_in_access();
      wait_quiet();
      program_bases();
      register_write(REG_WATERMARK, 32'd0);
      register_write(REG_CONTROL, 32'h0);
      for (int i = 0; i < 8; i++)
        read({9'd0, pages[random_below(pages.size())]}, random_below(64), 0);
      wait_drained();
    end
    check_counters("after the cfg resets");
    finish_run();
  endtask

  // LOW_FREE against cached pointers plus eight times FREE_GROUPS, computed here at full width
  task automatic low_free_case(input logic [31:0] groups, input int watermark);
    logic [31:0] value;
    longint total;
    bit expected;
    register_write(REG_FREE_GROUPS, groups);
    groups_model = int'(groups & FREE_GROUPS_MASK);
    register_write(REG_WATERMARK, 32'(watermark));
    wait_cycles(200);
    total = longint'(cached_model()) + 8 * longint'(groups_model);
    expected = total < longint'(watermark);
    register_read(REG_STATUS, value);
    if (value[2] !== expected)
      fail($sformatf("FREE_GROUPS %h, %0d pointers cached and WATERMARK %h (%0d free chunks): LOW_FREE reads %0d, expected %0d",
                     groups_model, cached_model(), watermark, total, value[2], expected));
    expect_register(REG_FREE_GROUPS, 32'(groups_model), "FREE_GROUPS read back");
    expect_register(REG_FREE_CACHED, 32'(cached_model()), "FREE_CACHED with a large FREE_GROUPS");
  endtask

  // With one group refilled the group register is full, so the engine starts no refill whatever
  // FREE_GROUPS holds.
  task automatic run_low_free();
    set_axi(100, 100, 1, 3);
    start_engine(1, 0, 1'b0);
    wait_quiet();
    quiesce_engine();
    expect_register(REG_FREE_CACHED, 32'd8, "after one refill");
    low_free_case(32'h03ff_ffff, 1);
    low_free_case(32'h03ff_ffff, 16'hffff);
    low_free_case(32'ha5ff_ffff, 16'hffff);
    low_free_case(32'hfe00_0000, 16'hffff);
    low_free_case(32'h0200_1ffe, 16'hffff);
    low_free_case(32'h0100_0000, 16'hffff);
    low_free_case(32'h00ff_ffff, 1);
    low_free_case(32'h00ff_ffff, 16'hffff);
    low_free_case(32'h00ff_fffe, 16'hffff);
    low_free_case(32'h00e0_0000, 16'hffff);
    low_free_case(32'h0080_0000, 1);
    low_free_case(32'h0000_2000, 16'hffff);
    low_free_case(32'h0000_1fff, 16'hffff);
    low_free_case(32'h0000_1ffe, 16'hffff);
    low_free_case(32'h0000_0001, 17);
    low_free_case(32'h0000_0001, 16);
    low_free_case(32'h0000_0000, 9);
    low_free_case(32'h0000_0000, 8);
    low_free_case(32'h0000_0000, 0);
    register_write(REG_CONTROL, 32'h0);
    finish_run();
  endtask

  // Two misses hold both fetch slots of the slice for SLOW_FETCH cycles, and a third miss, to the
  // set of a cached page, waits for one of them. A miss that waits only for a fetch slot holds no
  // request, so hits to its set, to another set of the slice and to another slice take the unloaded
  // latency when they come alone, and stay within the burst bounds when they come one per cycle.
  task automatic slot_wait_round(input int slice_index, input bit burst, ref int used_sets [$]);
    logic [36:0] near_page;
    logic [36:0] waiting_page;
    logic [36:0] other_set_page;
    logic [36:0] remote_page;
    logic [36:0] slow_pages [2];
    logic [36:0] targets [3];
    logic [45:0] page;
    longint begun;
    longint burst_begun;
    longint latency;
    longint waited;
    longint longest [2];
    longint last_left [2];
    int sets [4];
    int side;
    int late;
    string lone;
    foreach (sets[i]) begin
      do
        sets[i] = random_below(64);
      while (sets[i] inside {used_sets});
      used_sets.push_back(sets[i]);
    end
    near_page = new_page(slice_index, sets[0], 0, 7);
    waiting_page = new_page(slice_index, sets[0], 0, 7);
    other_set_page = new_page(slice_index, sets[1], 0, 7);
    slow_pages[0] = new_page(slice_index, sets[2], 0, 7);
    slow_pages[1] = new_page(slice_index, sets[3], 0, 7);
    remote_page = new_page((slice_index + random_between(1, 7)) % 8, random_below(64), 0, 7);
    read({9'd0, near_page}, random_below(64), 0);
    read({9'd0, other_set_page}, random_below(64), 0);
    read({9'd0, remote_page}, random_below(64), 0);
    wait_drained();
    wait_quiet();

    // both slow misses at edges 0 and 1, the waiting miss at edge 4
    foreach (slow_pages[i])
      r_hold[page_key({9'd0, slow_pages[i]})] = SLOW_FETCH;
    timed_left.delete();
    timed_page.delete();
    issue({9'd0, slow_pages[0]}, random_below(64), 1'b0, 0, 0, FLAG_TIMED);
    issue({9'd0, slow_pages[1]}, random_below(64), 1'b0, 0, 0, FLAG_TIMED);
    issue({9'd0, waiting_page}, random_below(64), 1'b0, 0, 2, FLAG_TIMED);

    // Gaps count from the previous acceptance, so a gap of g puts the next read g + 1 edges later.
    if (!burst) begin
      issue({9'd0, near_page}, random_below(64), 1'b0, 0, 25, FLAG_TIMED);
      issue({9'd0, near_page}, random_below(64), 1'b0, 0, 169, FLAG_TIMED);
      issue({9'd0, other_set_page}, random_below(64), 1'b0, 0, 199, FLAG_TIMED);
      issue({9'd0, near_page}, random_below(64), 1'b0, 0, 199, FLAG_TIMED);
      issue({9'd0, remote_page}, random_below(64), 1'b0, 0, 199, FLAG_TIMED);
    end else begin
      targets = '{near_page, other_set_page, remote_page};
      for (int i = 0; i < BURST_READS; i++)
        issue({9'd0, targets[i % 3]}, random_below(64), 1'b0, 0, i == 0 ? 25 : 0, FLAG_TIMED);
    end
    wait_drained();

    void'(timed_left.first(begun));
    burst_begun = -1;
    waited = 0;
    late = 0;
    lone = "";
    longest = '{default: 0};
    last_left = '{default: 0};
    foreach (timed_left[accepted]) begin
      page = timed_page[accepted];
      latency = timed_left[accepted] - accepted;
      if (page == {9'd0, waiting_page}) begin
        waited = latency;
        continue;
      end
      if (page == {9'd0, slow_pages[0]} || page == {9'd0, slow_pages[1]})
        continue;
      if (!burst) begin
        lone = {lone, $sformatf(" %0d (edge %0d)", latency, accepted - begun)};
        if (latency != HIT_LATENCY)
          late++;
        continue;
      end
      if (burst_begun < 0)
        burst_begun = accepted;
      side = slice_of(page) == 3'(slice_index) ? 0 : 1;
      if (latency > longest[side])
        longest[side] = latency;
      if (timed_left[accepted] - burst_begun > last_left[side])
        last_left[side] = timed_left[accepted] - burst_begun;
      if (latency > BURST_LATENCY || timed_left[accepted] - burst_begun > BURST_SPAN)
        late++;
    end
    if (!burst)
      $display("slice %0d, lone hits beside a miss that waits for a fetch slot took%s cycles; the miss waited %0d cycles",
               slice_index, lone, waited);
    else
      $display("slice %0d, %0d hits from edge %0d beside a miss that waits for a fetch slot: longest %0d cycles in the slice and %0d in slice %0d, last commands %0d and %0d cycles after the burst began; the miss waited %0d cycles",
               slice_index, BURST_READS, burst_begun - begun, longest[0], longest[1], slice_of({9'd0, remote_page}),
               last_left[0], last_left[1], waited);
    if (late > 0 && !burst)
      fail($sformatf("%0d lone hits beside a miss that waits for a fetch slot did not take %0d cycles", late,
                     HIT_LATENCY));
    if (late > 0 && burst)
      fail($sformatf("%0d hits of a burst beside a miss that waits for a fetch slot took more than %0d cycles, or left more than %0d cycles after the burst began",
                     late, BURST_LATENCY, BURST_SPAN));
    if (fetch_sent_at[page_key({9'd0, waiting_page})] < fetch_returned_at[page_key({9'd0, slow_pages[0]})])
      fail($sformatf("page %h fetched at cycle %0d, before the fetch of page %h returned at cycle %0d",
                     waiting_page, fetch_sent_at[page_key({9'd0, waiting_page})], slow_pages[0],
                     fetch_returned_at[page_key({9'd0, slow_pages[0]})]));
  endtask

  // A miss to a set whose four cached pages are hit in most cycles, while one request in
  // miss_every is a miss to another set of the slice, so other misses keep taking the fetch slots.
  task automatic contend_round(input int slice_index, input int miss_every, input int reads);
    logic [36:0] set_pages [5];
    logic [36:0] others [$];
    logic [36:0] page;
    longint key;
    longint waited;
    int set_index;
    int other_set;
    int missing_at;
    int hits;
    int competing;
    set_index = random_below(64);
    foreach (set_pages[i])
      set_pages[i] = new_page(slice_index, set_index, 0, 7);
    for (int i = 0; i < 4; i++)
      read({9'd0, set_pages[i]}, random_below(64), 0);
    wait_drained();

    key = page_key({9'd0, set_pages[4]});
    bounded_limit = STARVE_BOUND;
    bounded_accepted.delete();
    bounded_presented.delete();
    bounded_accepted[key] = -1;
    bounded_presented[key] = -1;
    missing_at = reads / 5 + random_below(miss_every);
    hits = 0;
    for (int i = 0; i < reads; i++) begin
      if (i == missing_at)
        read({9'd0, set_pages[4]}, random_below(64), 0);
      else if (i % miss_every == miss_every - 1) begin
        do
          other_set = random_below(64);
        while (other_set == set_index);
        page = new_page(slice_index, other_set, 0, 7);
        others.push_back(page);
        read({9'd0, page}, random_below(64), 0);
      end else begin
        read({9'd0, set_pages[hits % 4]}, random_below(64), 0);
        hits++;
      end
    end
    wait_drained();
    if (bounded_presented[key] < 0)
      fail($sformatf("no command seen for page %h", set_pages[4]));
    waited = bounded_presented[key] - bounded_accepted[key];
    competing = 0;
    foreach (others[i])
      if (fetch_sent_at[page_key({9'd0, others[i]})] > bounded_accepted[key]
          && fetch_sent_at[page_key({9'd0, others[i]})] < fetch_sent_at[key])
        competing++;
    $display("slice %0d, one miss to another set in every %0d requests: the miss to the busy set waited %0d cycles, while %0d other fetches of the slice went out",
             slice_index, miss_every, waited, competing);
    bounded_limit = 0;
    bounded_accepted.delete();
    bounded_presented.delete();
    foreach (set_pages[i])
      read({9'd0, set_pages[i]}, random_below(64), 0);
    wait_drained();
  endtask

  task automatic run_miss_hold();
    int used_sets [$];
    int slice_index;
    media_mode = READY_HIGH;
    repack_mode = READY_HIGH;
    set_axi(100, 100, 1, 1);
    start_engine(2, 0, 1'b0);
    slice_index = random_below(8);
    slot_wait_round(slice_index, 1'b0, used_sets);
    slot_wait_round(slice_index, 1'b1, used_sets);
    for (int slice = 0; slice < 8; slice++)
      contend_round(slice, 2 + slice % 4, 400);
    finish_run();
  endtask

  // Core reset in any state of the allocator, then the software restart with a rebuilt list of
  // fresh groups. The read waits at the port for the first ready cycle.
  task automatic restart_with_new_list(input logic [36:0] page, input int groups);
    @(negedge clk_core);
    $display("core reset at cycle %0d", cycle);
    rst_core_n = 1'b0;
    host_queue.delete();
    wait_cycles(30);
    foreach (in_media_list[chunk])
      known_free.delete(chunk);
    in_media_list.delete();
    for (int g = 0; g < groups; g++)
      add_free_group(g);
    groups_model = groups;
    read({9'd0, page}, random_below(64), 0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    restart_after_core_reset();
    wait_drained();
    wait_quiet();
  endtask

  // FREE_GROUPS across 2^24 and at its largest value. Every shrinking write returns one chunk and
  // every growing write takes one, and they go one at a time so the stack fills and drains in a
  // known order.
  task automatic run_free_wrap();
    logic [36:0] shrinking [$];
    logic [36:0] growing [$];
    longint waited_from;
    int spills;
    set_axi(100, 100, 1, 3);
    start_engine(1, 16'hffff, 1'b0);
    for (int i = 0; i < 52; i++)
      shrinking.push_back(new_page(i % 8, random_below(64), 64 * random_between(1, 6) + 1, 7));
    for (int i = 0; i < 56; i++)
      growing.push_back(new_page(i % 8, random_below(64), 64 * random_between(1, 6), 7));
    wait_quiet();
    expect_register(REG_FREE_CACHED, 32'd8, "after the first refill");

    // The refill group is full, so writing the count starts no refill. The groups below the count
    // are put in media for the refills that follow the spill.
    quiesce_engine();
    for (int g = 1; g <= 8; g++)
      add_free_group(32'h00ff_ffff - g);
    groups_model = 32'h00ff_ffff;
    register_write(REG_FREE_GROUPS, 32'(groups_model));
    register_write(REG_CONTROL, 32'h0);
    check_counters("FREE_GROUPS at 0xFFFFFF");

    // 24 returns fill the stack, and group 0xFFFFFF is spilled
    spills = spills_seen;
    for (int i = 0; i < 24; i++) begin
      change_write(shrinking[i], -1, 0);
      wait_drained();
    end
    wait_quiet();
    if (spills_seen != spills + 1)
      fail($sformatf("%0d spills after 24 returns, expected 1", spills_seen - spills));
    check_counters("after the spill of group 0xFFFFFF");

    // takes from the stack, the refill group, then refills of groups 0xFFFFFF and below
    for (int i = 0; i < 48; i++) begin
      change_write(growing[i], 1, 0);
      wait_drained();
      if (i % 8 == 7)
        check_counters($sformatf("after %0d growing writes", i + 1));
    end

    // the largest count, from the state after power-up
    restart_with_new_list(shrinking[51], 1);
    expect_register(REG_FREE_CACHED, 32'd8, "after the refill that follows the restart");
    quiesce_engine();
    groups_model = FREE_GROUPS_LARGEST;
    register_write(REG_FREE_GROUPS, 32'(groups_model));
    register_write(REG_CONTROL, 32'h0);
    check_counters("FREE_GROUPS at 0x3FFFFFF");
    spills = spills_seen;
    for (int i = 24; i < 48; i++) begin
      change_write(shrinking[i], -1, 0);
      wait_drained();
    end
    check_counters("stack full with FREE_GROUPS at 0x3FFFFFF");

    // One more return must wait, since no spill may be made at this count. The watchdog allows
    // 6,000 cycles without a command, so we wait 2,000.
    change_write(shrinking[48], -1, 0);
    waited_from = cycle;
    wait_cycles(2000);
    expect_register(REG_FREE_GROUPS, 32'(FREE_GROUPS_LARGEST), "while a return waits at the largest FREE_GROUPS");
    expect_register(REG_FREE_CACHED, 32'd32, "while a return waits at the largest FREE_GROUPS");
    $display("FREE_GROUPS 0x3FFFFFF with a full stack: %0d spills in %0d cycles, %0d requests open",
             spills_seen - spills, cycle - waited_from, outstanding.size());

    // restart, and the new list serves growing writes again
    restart_with_new_list(shrinking[49], 2);
    for (int i = 48; i < 56; i++)
      change_write(growing[i], 1, 0);
    wait_drained();
    finish_run();
  endtask

  // main

  initial begin
    wait_cycles(1);
    next_chunk = random_between(32'h10000, 32'h100000);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "resize": run_resize();
      "misses": run_misses();
      "ordering": run_ordering();
      "credits": run_credits();
      "freelist": run_freelist();
      "errors": run_errors();
      "registers": run_registers();
      "resets": run_resets();
      "idle": run_idle();
      "mixed": run_mixed();
      "repack_stall": run_repack_stall();
      "order_pressure": run_order_pressure();
      "start": run_start();
      "lost": run_lost();
      "cfg_reset": run_cfg_reset();
      "free_reset": run_free_reset();
      "starve": run_starve();
      "reset_edges": run_reset_edges();
      "low_free": run_low_free();
      "miss_hold": run_miss_hold();
      "free_wrap": run_free_wrap();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(2);
    $finish;
  end

endmodule
