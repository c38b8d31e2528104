module vdb_tb;

  // reset timing as seen from the ports
  localparam int SYNC_EDGES = 3;
  localparam int QUIET_EDGES = 20;
  localparam int NETWORK_FIRST_EDGE = 21;
  localparam int LATENCY_LIMIT = 8;
  localparam longint NEVER = 64'sd1 << 40;

  // channel depths at reset
  localparam int REQUEST_CREDITS = 16;
  localparam int FILL_CREDITS = 4;
  localparam int WRITEBACK_CREDITS = 8;
  localparam int WRITEBACK_PLACES = 5;

  // registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] QUOTA_ADDRESS = 12'h100;
  localparam logic [11:0] STATUS_ADDRESS = 12'h140;
  localparam logic [11:0] HIT_ADDRESS = 12'h200;
  localparam logic [11:0] MISS_ADDRESS = 12'h204;
  localparam logic [11:0] MERGE_ADDRESS = 12'h208;
  localparam logic [11:0] FILL_ADDRESS = 12'h20C;
  localparam logic [11:0] WRITEBACK_ADDRESS = 12'h210;
  localparam logic [11:0] FORCED_ADDRESS = 12'h214;
  localparam logic [11:0] STALL_ADDRESS = 12'h218;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h21C;
  localparam logic [11:0] LENGTH_ADDRESS = 12'h300;
  localparam logic [11:0] STRIDE_ADDRESS = 12'h320;
  localparam logic [11:0] ENABLE_ADDRESS = 12'h340;
  localparam logic [31:0] IDENTIFICATION = 32'h5644_4201;
  localparam logic [31:0] QUOTA_RESET = 32'd256;
  localparam logic [31:0] RELEASED = 32'h0001_0000;
  localparam logic [31:0] OVER_QUOTA = 32'h0002_0000;

  typedef struct {
    logic [2:0]       stream;
    logic [3:0]       element_valid;
    logic [3:0]       store;
    logic [3:0][39:0] address;
    logic [3:0][63:0] data;
    logic [3:0][9:0]  tag;
    bit               latency_check;
  } group_t;

  typedef struct {
    int     tag;
    longint accepted;
  } watch_t;

  typedef struct {
    logic [33:0] line;
    logic [7:0]  mask;
  } writeback_t;

  typedef struct {
    bit          select;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          done;
  } ahb_result_t;

  // run settings
  string       test_name = "";
  int unsigned seed = 1;
  real         core_period_ns = 1.0;
  longint      watchdog_cycles = 250000;
  bit          trace = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // lane port
  logic         lane_req_valid = 1'b0;
  logic         lane_req_ready;
  logic [2:0]   lane_req_stream = '0;
  logic [3:0]   lane_req_element_valid = '0;
  logic [3:0]   lane_req_store = '0;
  logic [159:0] lane_req_address = '0;
  logic [255:0] lane_req_data = '0;
  logic [39:0]  lane_req_tag = '0;
  logic [3:0]   lane_rsp_valid;
  logic [255:0] lane_rsp_data;
  logic [39:0]  lane_rsp_tag;
  logic         lane_release_valid = 1'b0;
  logic [2:0]   lane_release_stream = '0;

  // memory port
  logic         mem_req_valid;
  logic [33:0]  mem_req_address;
  logic [5:0]   mem_req_id;
  logic         mem_req_credit = 1'b0;
  logic         mem_fill_valid = 1'b0;
  logic [5:0]   mem_fill_id = '0;
  logic [511:0] mem_fill_data = '0;
  logic         mem_fill_credit;
  logic         mem_wb_valid;
  logic [33:0]  mem_wb_address;
  logic [511:0] mem_wb_data;
  logic [7:0]   mem_wb_mask;
  logic         mem_wb_credit = 1'b0;

  // ahb-lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // scan held off
  logic        scan_en = 1'b0;
  logic [99:0] scan_in = '0;
  logic [99:0] scan_out;

  // Functional runs must hold scan_en at 0, because the flow cuts setup paths from scan_en on that
  // condition and times shift mode at 10 ns.
  always @(posedge core_clk or posedge fabric_clk or scan_en)
    assert (scan_en === 1'b0)
    else fail("scan_en left 0 in a functional run");

  // one subordinate on the bus
  assign hready = hreadyout;

  vdb_top dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .lane_req_valid         (lane_req_valid),
    .lane_req_ready         (lane_req_ready),
    .lane_req_stream        (lane_req_stream),
    .lane_req_element_valid (lane_req_element_valid),
    .lane_req_store         (lane_req_store),
    .lane_req_address       (lane_req_address),
    .lane_req_data          (lane_req_data),
    .lane_req_tag           (lane_req_tag),
    .lane_rsp_valid         (lane_rsp_valid),
    .lane_rsp_data          (lane_rsp_data),
    .lane_rsp_tag           (lane_rsp_tag),
    .lane_release_valid     (lane_release_valid),
    .lane_release_stream    (lane_release_stream),
    .mem_req_valid          (mem_req_valid),
    .mem_req_address        (mem_req_address),
    .mem_req_id             (mem_req_id),
    .mem_req_credit         (mem_req_credit),
    .mem_fill_valid         (mem_fill_valid),
    .mem_fill_id            (mem_fill_id),
    .mem_fill_data          (mem_fill_data),
    .mem_fill_credit        (mem_fill_credit),
    .mem_wb_valid           (mem_wb_valid),
    .mem_wb_address         (mem_wb_address),
    .mem_wb_data            (mem_wb_data),
    .mem_wb_mask            (mem_wb_mask),
    .mem_wb_credit          (mem_wb_credit),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hrdata                 (hrdata),
    .hresp                  (hresp),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        // the offset keeps the two clocks from sharing an edge
        #(core_period_ns * 0.37);
        forever #(core_period_ns * 1.25) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  // errors
  int error_count = 0;
  longint core_edge = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at core edge %0d: %s", core_edge, message);
    else if (error_count == 41)
      $display("further errors are counted but not printed");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge);
    if (error_count == 0) begin
      $display("test %s seed %0d: no errors", test_name, seed);
      $display("BENCH PASS");
    end else begin
      $display("test %s seed %0d: %0d errors", test_name, seed, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // group building and random numbers are class methods, so that Verilator compiles them once instead of
  // inlining them at every call
  class group_maker;
    longint unsigned state = 64'h2545_F491_4F6C_DD1D;
    group_t          building;
    group_t          pending [$];

    function longint unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function void start(int stream);
      building.stream = 3'(stream);
      building.element_valid = '0;
      building.store = '0;
      building.address = '0;
      building.data = '0;
      building.tag = '0;
      building.latency_check = 0;
    endfunction

    function void load(int i, logic [39:0] address);
      building.element_valid[i] = 1'b1;
      building.store[i] = 1'b0;
      building.address[i] = address;
    endfunction

    function void store(int i, logic [39:0] address, logic [63:0] data);
      building.element_valid[i] = 1'b1;
      building.store[i] = 1'b1;
      building.address[i] = address;
      building.data[i] = data;
    endfunction

    function void send();
      pending.push_back(building);
    endfunction

    // elements first + k * stride, four to a group
    function void strided(int stream, logic [39:0] first, longint stride, int count, int store_percent,
                          bit latency_check);
      for (int k = 0; k < count; k += 4) begin
        start(stream);
        building.latency_check = latency_check;
        for (int i = 0; i < 4 && k + i < count; i++) begin
          logic [39:0] address;
          address = first + 40'(stride * (k + i));
          if (chance(store_percent))
            store(i, address, word());
          else
            load(i, address);
        end
        send();
      end
    endfunction

    // the same, wrapped inside a region of whole lines
    function void wrapped(int stream, logic [33:0] base, int lines, longint first, longint stride, int count,
                          int store_percent);
      longint span;
      span = longint'(lines) * 64;
      for (int k = 0; k < count; k += 4) begin
        start(stream);
        for (int i = 0; i < 4 && k + i < count; i++) begin
          longint offset;
          logic [39:0] address;
          offset = (first + stride * (k + i)) % span;
          if (offset < 0)
            offset += span;
          address = {base, 6'b0} + 40'(offset);
          if (chance(store_percent))
            store(i, address, word());
          else
            load(i, address);
        end
        send();
      end
    endfunction

    // a random group in a working set of sets x depth lines from set first_set
    function void random_group(logic [33:0] base, int first_set, int sets, int depth, int streams,
                               int store_percent);
      logic [33:0] line;
      start(below(streams));
      if (!chance(2)) begin
        line = base + 34'(first_set + below(sets)) + 34'(256 * below(depth));
        for (int i = 0; i < 4; i++) begin
          if (chance(10))
            continue;
          if (chance(30))
            line = base + 34'(first_set + below(sets)) + 34'(256 * below(depth));
          if (chance(store_percent))
            store(i, {line, 3'(below(8)), 3'b000}, word());
          else
            load(i, {line, 3'(below(8)), 3'b000});
        end
      end
      send();
    endfunction
  endclass

  group_maker maker = new;

  function automatic longint unsigned random_word();
    return maker.word();
  endfunction

  function automatic int random_below(input int limit);
    return maker.below(limit);
  endfunction

  function automatic bit chance(input int percent);
    return maker.chance(percent);
  endfunction

  // memory contents
  logic [63:0] shadow [logic [36:0]];
  logic [63:0] backing [logic [36:0]];
  bit          stored_elements [logic [36:0]];
  // values stored since the last writeback that carried them, per element
  typedef logic [63:0] value_queue_t [$];
  value_queue_t unwritten_stores [logic [36:0]];

  function automatic logic [63:0] initial_value(input logic [36:0] element);
    logic [63:0] x;
    x = {27'd0, element} + {seed, 32'h9E37_79B9};
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] shadow_value(input logic [36:0] element);
    if (shadow.exists(element))
      return shadow[element];
    return initial_value(element);
  endfunction

  function automatic logic [63:0] backing_value(input logic [36:0] element);
    if (backing.exists(element))
      return backing[element];
    return initial_value(element);
  endfunction

  function automatic logic [39:0] at(input logic [33:0] line, input int column);
    return {line, 3'(column), 3'b000};
  endfunction

  // Fresh address space in regions of 8,192 lines, so that line offsets are sets. Region numbers are
  // scattered over the 21 high line bits, so that every address bit is used at both values.
  localparam int REGION_LINES = 8192;
  localparam logic [20:0] REGION_STEP = 21'h0B_5A93;
  logic [20:0] region_count = 21'd1;

  function automatic logic [33:0] fresh_lines(input int lines);
    logic [20:0] region;
    if (lines > REGION_LINES)
      $error("bench asked for %0d lines, more than a region", lines);
    region = region_count * REGION_STEP;
    region_count++;
    return {region, 13'd0};
  endfunction

  // reset tracking, core side
  int     core_low_edges = 0;
  longint core_since_release = 0;
  bit     core_was_reset = 0;

  function automatic bit core_silent();
    if (core_low_edges > SYNC_EDGES)
      return 1;
    return core_rst_n && core_was_reset && core_since_release <= QUIET_EDGES;
  endfunction

  // A value driven at an edge is seen at the next one, so the network drives from the edge before its first.
  function automatic bit network_may_drive();
    return core_rst_n && core_was_reset && core_since_release >= NETWORK_FIRST_EDGE - 1;
  endfunction

  // Only the edge after core_rst_n falls can still see a transfer driven before the fall.
  function automatic bit network_silent();
    if (!core_rst_n)
      return core_low_edges > 1;
    return core_since_release < NETWORK_FIRST_EDGE;
  endfunction

  // Outputs are judged only once the first reset has acted, because until then they carry the registers'
  // power-up state. Later resets keep the first three edges open for transfers already under way.
  function automatic bit core_judged();
    return core_was_reset && !core_silent();
  endfunction

  // reset tracking, fabric side
  int     fabric_low_edges = 0;
  longint fabric_since_release = 0;
  bit     fabric_was_reset = 0;

  // lane driver
  group_t current_group;
  bit     current_valid = 0;
  int     bubble_percent = 0;
  longint groups_accepted = 0;
  longint elements_accepted = 0;
  longint stall_edges = 0;
  longint first_ready_edge = -1;
  longint first_accept_edge = -1;
  longint last_accept_edge = -1;
  longint lane_offer_edge = 0;

  // scoreboard
  bit          tag_busy [1024];
  logic [63:0] tag_expected [1024];
  logic [36:0] tag_element [1024];
  longint      tag_accept_edge [1024];
  bit          tag_latency [1024];
  int          free_tags [$];
  int          outstanding_loads = 0;
  longint      loads_answered = 0;
  watch_t      latency_watch [$];
  int          latency_max = 0;

  // memory network
  int           request_credits = REQUEST_CREDITS;
  int           writeback_credits = WRITEBACK_CREDITS;
  int           fill_credits = FILL_CREDITS;
  bit           id_outstanding [64];
  logic [33:0]  id_line [64];
  longint       id_due [64];
  logic [511:0] id_data [64];
  int           fill_order [$];
  int           line_requests [logic [33:0]];
  longint       request_credit_due [$];
  longint       writeback_credit_due [$];
  int           unknown_fills [$];
  int           fill_release_ids [$];
  int           duplicate_fill_id = -1;
  int           fill_in_flight = -1;
  int           stray_in_flight = -1;
  longint       request_edge [64];
  longint       fill_taken_edge [64];
  longint       stray_taken_edge [64];
  int           last_request_id = -1;
  logic [33:0]  request_log [$];
  writeback_t   writeback_log [$];
  longint       requests_seen = 0;
  longint       writebacks_seen = 0;
  longint       fills_delivered = 0;
  longint       unknown_fills_delivered = 0;

  // network settings
  int round_trip = 100;
  int round_trip_spread = 0;
  int request_credit_delay = 1;
  int request_credit_spread = 0;
  bit request_credit_hold = 0;
  int writeback_credit_delay = 1;
  int writeback_credit_spread = 0;
  bit writeback_credit_hold = 0;
  bit fill_hold = 0;
  bit fill_any_order = 0;
  int request_credit_release = 0;
  longint request_credit_release_edge = 0;
  int stray_credit_gap = -1;
  longint fill_release_edge = 0;
  longint stray_release_edge = 0;

  // scoreboard reset, also used after a core reset
  task automatic clear_lane_state();
    for (int tag = 0; tag < 1024; tag++) begin
      if (tag_busy[tag]) begin
        tag_busy[tag] = 0;
        free_tags.push_back(tag);
      end
    end
    outstanding_loads = 0;
    latency_watch.delete();
    maker.pending.delete();
    if (current_valid)
      for (int i = 0; i < 4; i++)
        if (current_group.element_valid[i] && !current_group.store[i])
          free_tags.push_back(current_group.tag[i]);
    current_valid = 0;
  endtask

  task automatic clear_network_state();
    for (int id = 0; id < 64; id++)
      id_outstanding[id] = 0;
    fill_order.delete();
    line_requests.delete();
    request_credit_due.delete();
    writeback_credit_due.delete();
    unknown_fills.delete();
    fill_release_ids.delete();
    duplicate_fill_id = -1;
    fill_in_flight = -1;
    request_credit_release = 0;
    stray_credit_gap = -1;
    request_credits = REQUEST_CREDITS;
    writeback_credits = WRITEBACK_CREDITS;
    fill_credits = FILL_CREDITS;
  endtask

  // the dut drops outstanding loads and dirty lines when its reset takes hold
  task automatic core_reset_takes_hold();
    clear_lane_state();
    clear_network_state();
    shadow = backing;
    unwritten_stores.delete();
  endtask

  // bench state at power-on
  initial begin
    current_group = '{stream: '0, element_valid: '0, store: '0, address: '0, data: '0, tag: '0,
                      latency_check: 0};
    for (int tag = 0; tag < 1024; tag++) begin
      tag_busy[tag] = 0;
      tag_expected[tag] = '0;
      tag_element[tag] = '0;
      tag_accept_edge[tag] = 0;
      tag_latency[tag] = 0;
      free_tags.push_back(tag);
    end
    for (int id = 0; id < 64; id++) begin
      id_outstanding[id] = 0;
      id_line[id] = '0;
      id_due[id] = 0;
      id_data[id] = '0;
      request_edge[id] = -1;
      fill_taken_edge[id] = -1;
      stray_taken_edge[id] = -1;
    end
  end

  // port rules on the core side
  task automatic check_core_outputs();
    if (core_judged() && core_rst_n) begin
      if ($isunknown({lane_req_ready, lane_rsp_valid, mem_req_valid, mem_wb_valid, mem_fill_credit}))
        fail("unknown value on a lane or memory control output");
    end
    if (core_silent()) begin
      if (lane_req_ready === 1'b1)
        fail("lane_req_ready high during core reset or the quiet cycles after it");
      if (|lane_rsp_valid)
        fail("lane_rsp_valid high during core reset or the quiet cycles after it");
      if (mem_req_valid === 1'b1)
        fail("mem_req_valid high during core reset or the quiet cycles after it");
      if (mem_wb_valid === 1'b1)
        fail("mem_wb_valid high during core reset or the quiet cycles after it");
      if (mem_fill_credit === 1'b1)
        fail("mem_fill_credit high during core reset or the quiet cycles after it");
    end
  endtask

  // port rules on the network side
  task automatic check_network_inputs();
    string window;
    if (!network_silent())
      return;
    if (core_rst_n)
      window = $sformatf("at edge %0d after core_rst_n rose, before edge %0d", core_since_release,
                         NETWORK_FIRST_EDGE);
    else
      window = "during core reset";
    if (mem_fill_valid)
      fail($sformatf("bench network sent a fill %s", window));
    if (mem_req_credit)
      fail($sformatf("bench network sent a request credit %s", window));
    if (mem_wb_credit)
      fail($sformatf("bench network sent a writeback credit %s", window));
  endtask

  // response monitor
  task automatic monitor_responses();
    for (int position = 0; position < 4; position++) begin
      if (lane_rsp_valid[position] === 1'b1 && core_judged()) begin
        logic [9:0]  tag;
        logic [63:0] data;
        tag = lane_rsp_tag[10*position +: 10];
        data = lane_rsp_data[64*position +: 64];
        if ($isunknown(tag) || $isunknown(data)) begin
          fail($sformatf("unknown tag or data on response position %0d", position));
        end else if (!tag_busy[tag]) begin
          fail($sformatf("response with tag %0d, which no outstanding load has", tag));
        end else begin
          longint age;
          age = core_edge - tag_accept_edge[tag];
          if (data !== tag_expected[tag])
            fail($sformatf("tag %0d address %h: data %h, expected %h", tag, {tag_element[tag], 3'b000}, data,
                           tag_expected[tag]));
          if (tag_latency[tag]) begin
            if (age > LATENCY_LIMIT)
              fail($sformatf("hit of tag %0d answered after %0d cycles", tag, age));
            if (age > latency_max)
              latency_max = int'(age);
          end
          if (trace)
            $display("[%0d] response %0d tag %0d data %h", core_edge, position, tag, data);
          tag_busy[tag] = 0;
          loads_answered++;
          outstanding_loads--;
          free_tags.push_back(tag);
        end
      end
    end

    // hits that were due and not answered
    while (latency_watch.size() > 0) begin
      watch_t watch;
      watch = latency_watch[0];
      if (!tag_busy[watch.tag] || tag_accept_edge[watch.tag] != watch.accepted) begin
        void'(latency_watch.pop_front());
      end else if (core_edge - watch.accepted >= LATENCY_LIMIT) begin
        fail($sformatf("hit of tag %0d not answered within %0d cycles", watch.tag, LATENCY_LIMIT));
        void'(latency_watch.pop_front());
      end else begin
        break;
      end
    end
  endtask

  // lane driver and acceptance
  task automatic accept_group(input group_t group);
    groups_accepted++;
    last_accept_edge = core_edge;
    if (first_accept_edge < 0)
      first_accept_edge = core_edge;
    for (int i = 0; i < 4; i++) begin
      if (group.element_valid[i]) begin
        logic [36:0] element;
        element = group.address[i][39:3];
        elements_accepted++;
        if (group.store[i]) begin
          shadow[element] = group.data[i];
          stored_elements[element] = 1;
          unwritten_stores[element].push_back(group.data[i]);
          if (trace)
            $display("[%0d] store address %h data %h", core_edge, {element, 3'b000}, group.data[i]);
        end else begin
          int tag;
          tag = group.tag[i];
          if (tag_busy[tag])
            fail($sformatf("bench reused tag %0d", tag));
          tag_busy[tag] = 1;
          tag_expected[tag] = shadow_value(element);
          tag_element[tag] = element;
          tag_accept_edge[tag] = core_edge;
          tag_latency[tag] = group.latency_check;
          if (trace)
            $display("[%0d] load tag %0d address %h expect %h", core_edge, tag, {element, 3'b000},
                     tag_expected[tag]);
          outstanding_loads++;
          if (group.latency_check)
            latency_watch.push_back('{tag: tag, accepted: core_edge});
        end
      end
    end
  endtask

  function automatic int loads_in(input group_t group);
    int count = 0;
    for (int i = 0; i < 4; i++)
      if (group.element_valid[i] && !group.store[i])
        count++;
    return count;
  endfunction

  task automatic lane_edge();
    if (lane_req_valid && lane_req_ready === 1'b0)
      stall_edges++;
    if (lane_req_ready === 1'b1 && first_ready_edge < 0 && core_was_reset)
      first_ready_edge = core_edge;
    if (lane_req_valid && lane_req_ready === 1'b1 && current_valid) begin
      accept_group(current_group);
      current_valid = 0;
    end

    // next group, with its load tags
    if (!current_valid && maker.pending.size() > 0 && core_rst_n && core_edge >= lane_offer_edge &&
        !chance(bubble_percent)) begin
      if (free_tags.size() >= loads_in(maker.pending[0])) begin
        current_group = maker.pending.pop_front();
        for (int i = 0; i < 4; i++) begin
          // unused fields and the ignored address bits carry noise
          if (current_group.element_valid[i] && !current_group.store[i])
            current_group.tag[i] = 10'(free_tags.pop_front());
          else
            current_group.tag[i] = 10'(random_word());
          current_group.address[i][2:0] = 3'(random_word());
          if (!current_group.element_valid[i])
            current_group.address[i] = 40'(random_word());
          if (!current_group.element_valid[i] || !current_group.store[i])
            current_group.data[i] = random_word();
        end
        current_valid = 1;
      end
    end
    if (!core_rst_n && current_valid) begin
      for (int i = 0; i < 4; i++)
        if (current_group.element_valid[i] && !current_group.store[i])
          free_tags.push_back(current_group.tag[i]);
      current_valid = 0;
    end

    lane_req_valid <= current_valid;
    lane_req_stream <= current_group.stream;
    lane_req_element_valid <= current_group.element_valid;
    lane_req_store <= current_group.store;
    lane_req_address <= current_group.address;
    lane_req_data <= current_group.data;
    lane_req_tag <= current_group.tag;
  endtask

  // A writeback must carry only stored elements, each with a value stored since the last writeback of
  // it. That store and every earlier one are then written.
  task automatic check_written_store(input logic [36:0] element, input logic [63:0] value);
    int found;
    found = -1;
    if (unwritten_stores.exists(element))
      foreach (unwritten_stores[element][k])
        if (found < 0 && unwritten_stores[element][k] == value)
          found = k;
    if (found < 0) begin
      fail($sformatf("writeback of element %h with value %h, which no store since its last writeback has",
                     {element, 3'b000}, value));
    end else begin
      for (int k = 0; k <= found; k++)
        void'(unwritten_stores[element].pop_front());
      if (unwritten_stores[element].size() == 0)
        unwritten_stores.delete(element);
    end
  endtask

  // memory network model
  task automatic memory_edge();
    bit judged;
    judged = core_judged();

    // read requests
    if (mem_req_valid === 1'b1 && judged) begin
      int          id;
      logic [33:0] line;
      if ($isunknown({mem_req_id, mem_req_address}))
        fail("unknown identifier or address on a read request");
      id = mem_req_id;
      line = mem_req_address;
      if (request_credits == 0)
        fail("read request sent with no request credit");
      else
        request_credits--;
      if (id_outstanding[id])
        fail($sformatf("second read request for outstanding identifier %0d", id));
      if (line_requests.exists(line) && line_requests[line] > 0)
        fail($sformatf("line %h requested while an earlier request for it is outstanding", line));
      if (mem_wb_valid === 1'b1 && mem_wb_address === line)
        fail($sformatf("line %h read in the same cycle as its writeback", line));
      if (trace)
        $display("[%0d] request id %0d line %h", core_edge, id, line);
      id_outstanding[id] = 1;
      id_line[id] = line;
      request_edge[id] = core_edge;
      last_request_id = id;
      id_due[id] = core_edge + round_trip + random_below(round_trip_spread + 1);
      for (int column = 0; column < 8; column++)
        id_data[id][64*column +: 64] = backing_value({line, 3'(column)});
      fill_order.push_back(id);
      if (line_requests.exists(line))
        line_requests[line]++;
      else
        line_requests[line] = 1;
      request_log.push_back(line);
      requests_seen++;
      request_credit_due.push_back(core_edge + request_credit_delay + random_below(request_credit_spread + 1));
    end

    // writebacks
    if (mem_wb_valid === 1'b1 && judged) begin
      logic [33:0] line;
      if ($isunknown({mem_wb_address, mem_wb_mask}))
        fail("unknown address or mask on a writeback");
      line = mem_wb_address;
      if (writeback_credits == 0)
        fail("writeback sent with no writeback credit");
      else
        writeback_credits--;
      for (int column = 0; column < 8; column++) begin
        if (mem_wb_mask[column]) begin
          if ($isunknown(mem_wb_data[64*column +: 64]))
            fail($sformatf("unknown data in column %0d of a writeback", column));
          check_written_store({line, 3'(column)}, mem_wb_data[64*column +: 64]);
          backing[{line, 3'(column)}] = mem_wb_data[64*column +: 64];
        end
      end
      if (trace)
        $display("[%0d] writeback line %h mask %b", core_edge, line, mem_wb_mask);
      writeback_log.push_back('{line: line, mask: mem_wb_mask});
      writebacks_seen++;
      writeback_credit_due.push_back(core_edge + writeback_credit_delay +
                                     random_below(writeback_credit_spread + 1));
    end

    // credits and fills driven by the bench in the cycle that ends here
    if (mem_req_credit) begin
      request_credits++;
      if (request_credits > REQUEST_CREDITS)
        fail("bench returned more request credits than the channel holds");
    end
    if (mem_wb_credit) begin
      writeback_credits++;
      if (writeback_credits > WRITEBACK_CREDITS)
        fail("bench returned more writeback credits than the channel holds");
    end
    if (mem_fill_valid && fill_in_flight >= 0) begin
      int id;
      id = fill_in_flight;
      id_outstanding[id] = 0;
      line_requests[id_line[id]]--;
      fill_taken_edge[id] = core_edge;
      fills_delivered++;
    end else if (mem_fill_valid && fill_in_flight == -2) begin
      stray_taken_edge[stray_in_flight] = core_edge;
      unknown_fills_delivered++;
    end
    fill_in_flight = -1;

    // fill credits from the dut
    if (mem_fill_credit === 1'b1 && judged) begin
      fill_credits++;
      if (fill_credits > FILL_CREDITS)
        fail("fill credit returned with no fill to match it");
    end

    // drive the next cycle
    mem_req_credit <= 1'b0;
    mem_wb_credit <= 1'b0;
    mem_fill_valid <= 1'b0;
    if (network_may_drive()) begin
      if (request_credit_due.size() > 0 && request_credit_due[0] <= core_edge &&
          (!request_credit_hold || (request_credit_release > 0 && core_edge >= request_credit_release_edge))) begin
        void'(request_credit_due.pop_front());
        mem_req_credit <= 1'b1;
        if (request_credit_hold)
          request_credit_release--;
      end
      if (!writeback_credit_hold && writeback_credit_due.size() > 0 && writeback_credit_due[0] <= core_edge) begin
        void'(writeback_credit_due.pop_front());
        mem_wb_credit <= 1'b1;
      end
      // fills released by identifier go first, then stray fills, which fill_hold does not hold
      if (fill_credits > 0) begin
        int pick;
        pick = -1;
        if (fill_release_ids.size() > 0 && core_edge >= fill_release_edge) begin
          foreach (fill_order[i])
            if (fill_order[i] == fill_release_ids[0])
              pick = i;
          if (pick < 0)
            fail($sformatf("bench released a fill for identifier %0d, which has no request", fill_release_ids[0]));
          void'(fill_release_ids.pop_front());
        end else if (unknown_fills.size() > 0 && !id_outstanding[unknown_fills[0]] &&
                     core_edge >= stray_release_edge) begin
          int id;
          id = unknown_fills.pop_front();
          mem_fill_valid <= 1'b1;
          mem_fill_id <= 6'(id);
          mem_fill_data <= {8{random_word()}};
          if (trace)
            $display("[%0d] stray fill id %0d", core_edge, id);
          fill_credits--;
          fill_in_flight = -2;
          stray_in_flight = id;
          if (unknown_fills.size() == 0 && stray_credit_gap >= 0) begin
            request_credit_release_edge = core_edge + stray_credit_gap;
            stray_credit_gap = -1;
          end
        end else if (!fill_hold && core_edge >= fill_release_edge) begin
          if (fill_any_order) begin
            int ready [$];
            foreach (fill_order[i])
              if (id_due[fill_order[i]] <= core_edge + 1)
                ready.push_back(i);
            if (ready.size() > 0)
              pick = ready[random_below(ready.size())];
          end else if (fill_order.size() > 0 && id_due[fill_order[0]] <= core_edge + 1) begin
            pick = 0;
          end
        end
        if (pick >= 0) begin
          int id;
          id = fill_order[pick];
          fill_order.delete(pick);
          mem_fill_valid <= 1'b1;
          mem_fill_id <= 6'(id);
          mem_fill_data <= id_data[id];
          if (trace)
            $display("[%0d] fill id %0d line %h", core_edge, id, id_line[id]);
          fill_credits--;
          fill_in_flight = id;
          if (id == duplicate_fill_id) begin
            unknown_fills.push_front(id);
            duplicate_fill_id = -1;
          end
        end
      end
    end
  endtask

  // core clock edge
  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_since_release = 0;
      if (core_low_edges > SYNC_EDGES)
        core_was_reset = 1;
    end else begin
      core_low_edges = 0;
      core_since_release++;
    end

    check_core_outputs();
    check_network_inputs();
    monitor_responses();
    memory_edge();
    lane_edge();

    if (!core_rst_n && core_low_edges == SYNC_EDGES)
      core_reset_takes_hold();
    if (error_count >= 400)
      finish_run();
  end

  // fabric clock edge
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_since_release = 0;
      if (fabric_low_edges > SYNC_EDGES)
        fabric_was_reset = 1;
    end else begin
      fabric_low_edges = 0;
      fabric_since_release++;
    end
    if (fabric_low_edges > SYNC_EDGES || (fabric_rst_n && fabric_was_reset && fabric_since_release <= 2)) begin
      if (hreadyout === 1'b1)
        fail("hreadyout high while the fabric side is in reset");
    end else if (fabric_was_reset && fabric_rst_n) begin
      if ($isunknown({hreadyout, hresp}))
        fail("unknown value on hreadyout or hresp");
    end
  end

  // watchdog
  initial begin
    @(posedge core_clk);
    while (core_edge < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: run did not end within %0d core cycles", watchdog_cycles));
    finish_run();
  end

  // waiting
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // drain until every group is taken and every load answered. Only a stretch of limit cycles without an
  // acceptance or a response is a failure, since the design gives no bound under contention.
  task automatic drain_body(input int limit);
    longint last_progress;
    longint last_accepted;
    longint last_answered;
    last_progress = core_edge;
    last_accepted = groups_accepted;
    last_answered = loads_answered;
    while ((maker.pending.size() > 0 || current_valid || outstanding_loads > 0) &&
           core_edge - last_progress < longint'(limit)) begin
      @(posedge core_clk);
      if (groups_accepted != last_accepted || loads_answered != last_answered) begin
        last_progress = core_edge;
        last_accepted = groups_accepted;
        last_answered = loads_answered;
      end
    end
    if (maker.pending.size() > 0 || current_valid) begin
      fail($sformatf("no progress for %0d cycles with %0d groups still queued", limit,
                     maker.pending.size() + current_valid));
      maker.pending.delete();
    end
    if (outstanding_loads > 0) begin
      int shown = 0;
      fail($sformatf("%0d loads never answered, none for %0d cycles", outstanding_loads, limit));
      for (int tag = 0; tag < 1024; tag++) begin
        if (tag_busy[tag]) begin
          if (shown < 8)
            $display("  tag %0d address %h accepted at edge %0d", tag, {tag_element[tag], 3'b000},
                     tag_accept_edge[tag]);
          shown++;
          tag_busy[tag] = 0;
          free_tags.push_back(tag);
        end
      end
      outstanding_loads = 0;
    end
  endtask

  // every request filled and every fill place returned
  task automatic memory_idle_body(input int limit);
    int waited = 0;
    while ((fill_order.size() > 0 || unknown_fills.size() > 0 || fill_credits != FILL_CREDITS) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (fill_order.size() > 0 || unknown_fills.size() > 0)
      fail($sformatf("%0d fills not delivered", fill_order.size() + unknown_fills.size()));
    if (fill_credits != FILL_CREDITS)
      fail($sformatf("%0d fill credits never returned", FILL_CREDITS - fill_credits));
  endtask

  task automatic settle();
    drain();
    wait_memory_idle();
    cycles(24);
  endtask

  task automatic wait_accepted(input longint count, input int limit = 5000);
    int waited = 0;
    while (groups_accepted < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (groups_accepted < count)
      fail("groups not accepted in time");
  endtask

  // identifier of the outstanding request for a line, or -1
  function automatic int request_id(input logic [33:0] line);
    for (int id = 0; id < 64; id++)
      if (id_outstanding[id] && id_line[id] == line)
        return id;
    return -1;
  endfunction

  task automatic wait_request(input logic [33:0] line, output int id);
    int waited = 0;
    id = request_id(line);
    while (id < 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
      id = request_id(line);
    end
    if (id < 0)
      fail($sformatf("no read request for line %h", line));
  endtask

  task automatic wait_requests(input longint count, input int limit = 300);
    int waited = 0;
    while (requests_seen < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (requests_seen != count)
      fail($sformatf("%0d read requests seen, expected %0d", requests_seen, count));
  endtask

  // every stray fill and released fill sent and every fill credit back
  task automatic wait_strays(input int limit);
    int waited = 0;
    while ((unknown_fills.size() > 0 || fill_release_ids.size() > 0 || fill_credits != FILL_CREDITS) &&
           waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (unknown_fills.size() > 0 || fill_release_ids.size() > 0)
      fail($sformatf("%0d stray or released fills not sent in %0d cycles", unknown_fills.size() +
                     fill_release_ids.size(), limit));
    if (fill_credits != FILL_CREDITS)
      fail($sformatf("%0d fill credits not returned in %0d cycles", FILL_CREDITS - fill_credits, limit));
  endtask

  // A bounded wait for the loads of one directed case. Loads that earlier cases left unanswered are not
  // counted again, and the final drain lists them.
  task automatic wait_answers(input int limit, input int unanswered, input string what);
    int waited = 0;
    while ((maker.pending.size() > 0 || current_valid || outstanding_loads > unanswered) &&
           waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (maker.pending.size() > 0 || current_valid || outstanding_loads > unanswered)
      fail($sformatf("%s: %0d groups queued and %0d loads not answered after %0d cycles", what,
                     maker.pending.size() + current_valid, outstanding_loads - unanswered, limit));
  endtask

  // groups
  task automatic start_group(input int stream);
    maker.start(stream);
  endtask

  task automatic add_load(input int i, input logic [39:0] address);
    maker.load(i, address);
  endtask

  task automatic add_store(input int i, input logic [39:0] address, input logic [63:0] data);
    maker.store(i, address, data);
  endtask

  task automatic send_group();
    maker.send();
  endtask

  task automatic send_load(input int stream, input logic [39:0] address);
    maker.start(stream);
    maker.load(0, address);
    maker.send();
  endtask

  task automatic push_stride(input int stream, input logic [39:0] first, input longint stride, input int count,
                             input int store_percent, input bit latency_check = 0);
    maker.strided(stream, first, stride, count, store_percent, latency_check);
  endtask

  task automatic push_wrapped(input int stream, input logic [33:0] base, input int lines, input longint start,
                              input longint stride, input int count, input int store_percent);
    maker.wrapped(stream, base, lines, start, stride, count, store_percent);
  endtask

  task automatic send_random_group(input logic [33:0] base, input int first_set, input int sets, input int depth,
                                   input int streams, input int store_percent);
    maker.random_group(base, first_set, sets, depth, streams, store_percent);
  endtask

  task automatic release_stream(input int stream);
    @(negedge core_clk);
    lane_release_valid = 1'b1;
    lane_release_stream = 3'(stream);
    @(negedge core_clk);
    lane_release_valid = 1'b0;
  endtask

  // queued groups are dropped and the group on the port stays until taken
  task automatic cancel_queue();
    maker.pending.delete();
  endtask

  // ahb-lite manager, pipelined, on fabric_clk. It samples at the rising edge and drives at the falling
  // edge, because a value driven from a suspended process at the rising edge reaches the design at that edge.
  task automatic ahb_drive_address(input ahb_request_t request);
    hsel = request.select;
    haddr = request.address;
    htrans = 2'b10;
    hwrite = request.write;
    hsize = request.size;
  endtask

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic ahb_sequence_body(input ahb_request_t requests [$], output ahb_result_t results [$],
                                   output bit aborted);
    int address_index;
    int data_index;
    int waited;
    bit error_first;
    address_index = 0;
    data_index = -1;
    waited = 0;
    error_first = 0;
    aborted = 0;
    results.delete();
    foreach (requests[i])
      results.push_back('{data: '0, error: 0, done: 0});
    if (requests.size() == 0)
      return;
    ahb_drive_address(requests[0]);
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        @(negedge fabric_clk);
        ahb_drive_idle();
        aborted = 1;
        return;
      end
      if (hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          results[data_index].data = hrdata;
          results[data_index].error = hresp;
          results[data_index].done = 1;
          if (hresp === 1'b1 && !error_first)
            fail("ERROR response without its first cycle (hresp high with hreadyout low)");
          if ($isunknown(hresp) || (!requests[data_index].write && hresp === 1'b0 && $isunknown(hrdata)))
            fail($sformatf("unknown read data or response at address %h", requests[data_index].address));
        end
        error_first = 0;
        waited = 0;
        data_index = address_index < requests.size() ? address_index : -1;
        address_index++;
        @(negedge fabric_clk);
        if (data_index >= 0)
          hwdata = requests[data_index].data;
        if (address_index < requests.size())
          ahb_drive_address(requests[address_index]);
        else
          ahb_drive_idle();
        if (data_index < 0)
          return;
      end else begin
        error_first = hresp === 1'b1;
        waited++;
        if (waited > 600) begin
          fail("AHB transfer not completed within 600 fabric cycles");
          @(negedge fabric_clk);
          ahb_drive_idle();
          aborted = 1;
          return;
        end
      end
    end
  endtask

  function automatic ahb_request_t ahb_request(input bit write, input logic [11:0] address,
                                               input logic [31:0] data = '0, input logic [2:0] size = 3'd2,
                                               input bit select = 1);
    return '{select: select, write: write, address: address, size: size, data: data};
  endfunction

  // blocking work runs in this one process, so that the code at each call stays small
  typedef enum int {DRAIN_JOB, IDLE_JOB, SEQUENCE_JOB, TRANSFER_JOB} job_kind_t;
  typedef enum int {CHECK_NONE, CHECK_OKAY, CHECK_VALUE, CHECK_ERROR} check_t;
  job_kind_t    job_kind = DRAIN_JOB;
  int           job_limit = 0;
  ahb_request_t job_requests [$];
  ahb_result_t  job_results [$];
  bit           job_aborted = 0;
  bit           job_write = 0;
  logic [11:0]  job_address = '0;
  logic [31:0]  job_data = '0;
  logic [2:0]   job_size = 3'd2;
  check_t       job_check = CHECK_NONE;
  logic [31:0]  job_expected = '0;
  logic [31:0]  job_mask = '0;
  string        job_what = "";
  logic [31:0]  job_read_data = '0;
  bit           job_error = 0;
  int           jobs_started = 0;
  int           jobs_done = 0;

  task automatic transfer_body();
    ahb_request_t requests [$];
    requests.push_back(ahb_request(job_write, job_address, job_data, job_size));
    ahb_sequence_body(requests, job_results, job_aborted);
    job_read_data = job_results[0].data;
    job_error = job_results[0].error;
    case (job_check)
      CHECK_OKAY, CHECK_VALUE: begin
        if (job_aborted || job_error)
          fail($sformatf("AHB %s of %h got %s", job_write ? "write" : "read", job_address,
                         job_aborted ? "no response" : "ERROR"));
        else if (job_check == CHECK_VALUE && (job_read_data & job_mask) !== (job_expected & job_mask))
          fail($sformatf("register %h reads %h, expected %h (mask %h)", job_address, job_read_data, job_expected,
                         job_mask));
      end
      CHECK_ERROR: begin
        if (!job_error)
          fail($sformatf("%s at %h answered OKAY, expected ERROR", job_what, job_address));
      end
      default: ;
    endcase
  endtask

  initial begin
    forever begin
      wait (jobs_done != jobs_started);
      case (job_kind)
        DRAIN_JOB: drain_body(job_limit);
        IDLE_JOB: memory_idle_body(job_limit);
        SEQUENCE_JOB: ahb_sequence_body(job_requests, job_results, job_aborted);
        TRANSFER_JOB: transfer_body();
      endcase
      jobs_done = jobs_started;
    end
  end

  task automatic run_job(input job_kind_t kind, input int limit);
    job_kind = kind;
    job_limit = limit;
    jobs_started++;
    wait (jobs_done == jobs_started);
  endtask

  task automatic drain(input int limit = 2000);
    run_job(DRAIN_JOB, limit);
  endtask

  task automatic wait_memory_idle(input int limit = 3000);
    run_job(IDLE_JOB, limit);
    cycles(4);
  endtask

  task automatic ahb_sequence(input ahb_request_t requests [$], output ahb_result_t results [$],
                              output bit aborted);
    job_requests = requests;
    run_job(SEQUENCE_JOB, 0);
    results = job_results;
    aborted = job_aborted;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input check_t check, input logic [31:0] expected = '0,
                              input logic [31:0] mask = '1, input string what = "");
    job_write = write;
    job_address = address;
    job_data = data;
    job_size = size;
    job_check = check;
    job_expected = expected;
    job_mask = mask;
    job_what = what;
    run_job(TRANSFER_JOB, 0);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    ahb_transfer(write, address, data, size, CHECK_NONE);
    read_data = job_read_data;
    error = job_error;
    aborted = job_aborted;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, '0, 3'd2, CHECK_OKAY);
    data = job_read_data;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1, address, data, 3'd2, CHECK_OKAY);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    ahb_transfer(0, address, '0, 3'd2, CHECK_VALUE, expected, mask);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    ahb_transfer(write, address, 32'h0000_0155, size, CHECK_ERROR, '0, '1, what);
  endtask

  function automatic logic [11:0] quota_address(input int stream);
    return QUOTA_ADDRESS + 12'(4 * stream);
  endfunction

  function automatic logic [11:0] status_address(input int stream);
    return STATUS_ADDRESS + 12'(4 * stream);
  endfunction

  // counters as the bench saw them
  typedef struct {
    longint requests;
    longint writebacks;
    longint fills;
    longint unknown_fills;
    longint stalls;
  } snapshot_t;

  function automatic snapshot_t snapshot();
    return '{requests: requests_seen, writebacks: writebacks_seen, fills: fills_delivered,
             unknown_fills: unknown_fills_delivered, stalls: stall_edges};
  endfunction

  task automatic clear_counters();
    ahb_write(CONTROL_ADDRESS, 32'd1);
    expect_register(CONTROL_ADDRESS, 32'd0);
  endtask

  // counters that the bench can predict exactly since the snapshot
  task automatic expect_counters(input snapshot_t since, input bit demand_only);
    expect_register(FILL_ADDRESS, 32'(fills_delivered - since.fills));
    expect_register(WRITEBACK_ADDRESS, 32'(writebacks_seen - since.writebacks));
    expect_register(DROPPED_ADDRESS, 32'(unknown_fills_delivered - since.unknown_fills));
    expect_register(STALL_ADDRESS, 32'(stall_edges - since.stalls));
    if (demand_only)
      expect_register(MISS_ADDRESS, 32'(requests_seen - since.requests));
  endtask

  // every line out of the buffer, then every stored element read back
  task automatic flush_buffer();
    logic [33:0] base;
    for (int stream = 0; stream < 7; stream++)
      release_stream(stream);
    base = fresh_lines(1024);
    for (int k = 0; k < 1024; k += 4) begin
      start_group(7);
      for (int i = 0; i < 4; i++)
        add_load(i, at(base + 34'(k + i), (k / 4 + i) % 8));
      send_group();
    end
    settle();
  endtask

  task automatic read_back();
    logic [36:0] elements [$];
    foreach (stored_elements[element])
      elements.push_back(element);
    for (int k = 0; k < elements.size(); ) begin
      start_group(6);
      for (int i = 0; i < 4 && k < elements.size(); i++) begin
        add_load(i, {elements[k], 3'b000});
        k++;
        if (k < elements.size() && elements[k][36:3] != elements[k - 1][36:3])
          break;
      end
      send_group();
    end
    settle();
  endtask

  task automatic flush_and_read_back();
    $display("flush and read back of %0d stored elements", stored_elements.size());
    flush_buffer();
    read_back();
  endtask

  // resets
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cycles(12);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    cycles(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cycles(QUIET_EDGES + 4);
  endtask

  // background traffic for the reset runs
  bit background_on = 0;
  bit background_pause = 0;
  logic [33:0] background_base = '0;

  task automatic background_traffic();
    while (background_on) begin
      if (!background_pause && core_rst_n && maker.pending.size() < 4)
        send_random_group(background_base, 0, 32, 10, 4, 30);
      @(posedge core_clk);
    end
  endtask

  function automatic logic [33:0] set_line(input logic [33:0] base, input int set, input int index);
    return base + 34'(set) + 34'(256 * index);
  endfunction

  // sustained workload
  task automatic test_workload();
    logic [33:0] miss_base;
    logic [33:0] hit_base;
    longint      start_elements;
    longint      start_groups;
    real         figure;

    // unit-stride loads that all miss
    miss_base = fresh_lines(4096);
    push_stride(0, at(miss_base, 0), 8, 4 * 5200, 0);
    wait_accepted(1);
    cycles(1500);
    start_elements = elements_accepted;
    cycles(3000);
    if (maker.pending.size() == 0)
      fail("the miss workload ran out of groups inside its window");
    figure = real'(elements_accepted - start_elements) / 3000.0;
    $display("FIGURE miss_elements_per_cycle %0.3f", figure);
    cancel_queue();
    settle();

    // unit-stride loads that all hit
    release_stream(0);
    hit_base = fresh_lines(256);
    push_stride(1, at(hit_base, 0), 8, 256 * 8, 0);
    settle();
    for (int pass = 0; pass < 6; pass++)
      push_stride(1, at(hit_base, 0), 8, 256 * 8, 0, 1);
    wait_accepted(groups_accepted + 300);
    start_groups = groups_accepted;
    cycles(2000);
    if (maker.pending.size() == 0)
      fail("the hit workload ran out of groups inside its window");
    figure = real'(groups_accepted - start_groups) / 2000.0;
    $display("FIGURE hit_groups_per_cycle %0.3f", figure);
    cancel_queue();
    settle();
    $display("FIGURE hit_latency_cycles %0d", latency_max);
  endtask

  // hits, misses and merges
  task automatic test_hits_merges();
    logic [33:0] present;
    logic [33:0] base;
    logic [33:0] second;
    longint      start_edge;
    int          hit_strides [8] = '{64, 72, 128, 136, 24, -8, 520, -200};
    int          miss_strides [8] = '{8, 16, 24, 40, 64, 200, -8, -72};
    logic [15:0] row_patterns [$] = '{16'h5555, 16'h3333, 16'h0F0F, 16'h00FF, 16'hCC33};
    logic [15:0] high_rows [3] = '{16'h0700, 16'h3800, 16'hC000};

    // 128 lines, each the first of its set, so all in bank 0
    present = fresh_lines(1024);
    push_stride(0, at(present, 0), 8, 128 * 8, 0);
    settle();

    // Two groups that each miss on two new lines, then a hit. With every entry free, each miss group
    // takes both its entries in its own pass, so the hit meets no contention.
    base = fresh_lines(1024);
    for (int round = 0; round < 4; round++) begin
      int first;
      int start;
      for (int pair = 0; pair < 2; pair++) begin
        logic [33:0] line;
        line = base + 34'(128 + 4 * round + 2 * pair);
        start_group(1);
        for (int i = 0; i < 4; i++)
          add_load(i, at(line + 34'(i / 2), (round + 3 * i) % 8));
        send_group();
      end
      first = random_below(128);
      start = random_below(8);
      start_group(0);
      maker.building.latency_check = 1;
      for (int i = 0; i < 4; i++)
        add_load(i, at(present + 34'((first + 37 * (i % 2)) % 128), (start + i) % 8));
      send_group();
      settle();
    end

    // isolated hits of one to four lines
    for (int k = 0; k < 48; k++) begin
      int     lines;
      int     first;
      int     start;
      int     step;
      lines = 1 + k % 4;
      first = random_below(128);
      start = random_below(8);
      step = 1 + 2 * random_below(4);
      start_group(0);
      maker.building.latency_check = 1;
      for (int i = 0; i < 4; i++)
        add_load(i, at(present + 34'((first + 37 * (i % lines)) % 128), (start + i * step) % 8));
      send_group();
      cycles(12);
    end
    drain();
    $display("isolated hits answered within %0d cycles", latency_max);

    // strided hits and stores
    foreach (hit_strides[i])
      push_wrapped(0, present, 128, 8 * random_below(1024), hit_strides[i], 256, 20);
    drain();

    // strided misses and merges
    foreach (miss_strides[i]) begin
      base = fresh_lines(2048);
      push_stride(1, at(base + 1024, 0), miss_strides[i], 256, 20);
    end
    drain();

    // two loads waiting on one element
    base = fresh_lines(64);
    for (int k = 0; k < 16; k++) begin
      send_load(2, at(base + 34'(k), 3));
      start_group(2);
      add_load(0, at(base + 34'(k), 3));
      add_store(1, at(base + 34'(k), 5), random_word());
      add_load(2, at(base + 34'(k), 3));
      add_load(3, at(base + 34'(k), 5));
      send_group();
    end
    drain();

    // stride-zero loads, more than the overflow table holds
    base = fresh_lines(64);
    for (int k = 0; k < 4; k++)
      for (int repeat_count = 0; repeat_count < 10; repeat_count++)
        push_stride(3, at(base + 34'(k), 2), 0, 4, 0);
    for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
      start_group(3);
      add_load(0, at(base + 8, 6));
      add_store(1, at(base + 8, 6), random_word());
      add_load(2, at(base + 8, 6));
      add_store(3, at(base + 8, 6), random_word());
      send_group();
    end
    drain();

    // The overflow table filled to one free row or to three, with the fill held, then a group that needs
    // one overflow row more than are free. The load without a row must wait for the fill.
    base = fresh_lines(64);
    for (int variant = 0; variant < 4; variant++) begin
      int          columns [4][4] = '{'{0, 0, 1, 2}, '{0, 1, 0, 2}, '{0, 1, 2, 0}, '{0, 0, 0, 0}};
      logic [33:0] line;
      int          free_rows;
      int          id;
      int          unanswered;
      line = base + 34'(variant);
      free_rows = variant == 3 ? 3 : 1;
      unanswered = outstanding_loads;
      fill_release_edge = NEVER;
      send_load(3, at(line, 0));
      wait_request(line, id);
      for (int k = 0; k < 3; k++)
        push_stride(3, at(line, 0), 0, 4, 0);
      push_stride(3, at(line, 0), 0, 4 - free_rows, 0);
      wait_accepted(groups_accepted + 4);
      cycles(12);
      start_group(3);
      for (int i = 0; i < 4; i++)
        add_load(i, at(line, columns[variant][i]));
      send_group();
      cycles(40);
      fill_release_edge = core_edge;
      wait_answers(400, unanswered,
                   $sformatf("overflow table with %0d free rows, case %0d", free_rows, variant));
    end
    fill_release_edge = 0;
    drain();

    // Two pending lines share the overflow rows, one load a group, with the rows of the first line in
    // alternate rows, pairs, fours, eights, or where row bits 1 and 3 agree, and the other line in the rest.
    // The fills are held until the table is full. Then the first line takes every row, so that rows 0 to 3
    // are freed first and the next loads take the rows in order, and the second line takes one of rows 4
    // to 7 and a run of higher rows. The first line keeps rows 0 to 3, which restores the order.
    row_patterns.push_back(16'hFFFF);
    for (int low = 4; low < 8; low++)
      foreach (high_rows[h])
        row_patterns.push_back(~(16'(1 << low) | high_rows[h]));
    base = fresh_lines(64);
    foreach (row_patterns[k]) begin
      logic [33:0] lines [2];
      int          id;
      int          unanswered;
      longint      accepted;
      unanswered = outstanding_loads;
      fill_release_edge = NEVER;
      for (int n = 0; n < 2; n++) begin
        lines[n] = base + 34'(2 * k + n);
        send_load(3, at(lines[n], 4));
        wait_request(lines[n], id);
      end
      accepted = groups_accepted + 16;
      for (int row = 0; row < 16; row++)
        send_load(3, at(lines[row_patterns[k][row] ? 0 : 1], 4));
      wait_accepted(accepted);
      cycles(12);
      fill_release_edge = core_edge;
      wait_answers(400, unanswered, $sformatf("overflow rows %h of one line", row_patterns[k]));
    end
    fill_release_edge = 0;
    drain();

    // b[i] = a[i] + a[i+1]
    base = fresh_lines(256);
    second = fresh_lines(256);
    start_edge = core_edge;
    for (int i = 0; i < 1024; i += 4) begin
      logic [39:0] element;
      element = at(base, 0) + 40'(8 * i);
      start_group(1);
      for (int j = 0; j < 4; j++)
        add_load(j, element + 40'(8 * j));
      send_group();
      start_group(2);
      for (int j = 0; j < 4; j++)
        add_load(j, element + 40'(8 * j + 8));
      send_group();
      start_group(3);
      for (int j = 0; j < 4; j++)
        add_store(j, at(second, 0) + 40'(8 * (i + j)),
                  shadow_value(element[39:3] + 37'(j)) + shadow_value(element[39:3] + 37'(j + 1)));
      send_group();
    end
    drain();
    $display("FIGURE overlapping_load_elements_per_cycle %0.3f", 2048.0 / real'(core_edge - start_edge));

    // one group meeting itself on an element, a line or a column
    base = fresh_lines(64);
    for (int pass = 0; pass < 2; pass++) begin
      logic [33:0] line;
      logic [33:0] other;
      line = pass == 0 ? present + 5 : base + 1;
      other = pass == 0 ? present + 6 : base + 2;
      start_group(4);
      add_store(0, at(line, 1), random_word());
      add_load(1, at(line, 1));
      add_load(2, at(line, 2));
      add_store(3, at(line, 1), random_word());
      send_group();
      start_group(4);
      add_load(0, at(line, 3));
      add_store(1, at(line, 3), random_word());
      add_store(2, at(other, 3), random_word());
      add_load(3, at(other, 3));
      send_group();
      start_group(4);
      add_store(0, at(line, 4), random_word());
      add_store(1, at(line, 4), random_word());
      add_load(2, at(line, 4));
      add_load(3, at(other, 4));
      send_group();
      start_group(4);
      add_load(0, at(line, 0));
      add_load(1, at(other, 0));
      add_store(2, at(line, 0), random_word());
      add_load(3, at(other, 0));
      send_group();
      start_group(4);
      add_store(0, at(line, 7), random_word());
      send_group();
      send_load(4, at(line, 7));
      start_group(4);
      send_group();
      send_load(4, at(other, 7));
    end
    drain();

    // a load merging into a pending line around the cycle in which the line's fill is handled. The fill is
    // taken from 6 cycles before to 6 cycles after the second group's acceptance, with the second load on the
    // first load's element, on another element, or on both.
    base = fresh_lines(64);
    round_trip = 1;
    for (int layout = 0; layout < 3; layout++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        logic [33:0] line;
        int          column;
        int          other;
        int          id;
        int          unanswered;
        longint      offer;
        line = base + 34'(13 * layout + offset + 6);
        column = random_below(8);
        other = (column + 1 + random_below(7)) % 8;
        unanswered = outstanding_loads;
        fill_release_edge = NEVER;
        send_load(5, at(line, column));
        wait_request(line, id);

        offer = core_edge + 10;
        lane_offer_edge = offer;
        fill_release_edge = offer + offset;
        start_group(5);
        if (layout != 1)
          add_load(0, at(line, column));
        if (layout != 0)
          add_load(1, at(line, other));
        send_group();
        wait_answers(300, unanswered,
                     $sformatf("fill taken %0d cycles after the merge's acceptance, layout %0d", offset, layout));
        if (id >= 0 && (last_accept_edge != offer + 1 || fill_taken_edge[id] != offer + 1 + offset))
          fail($sformatf("group accepted at edge %0d and fill taken at edge %0d, planned %0d and %0d",
                         last_accept_edge, fill_taken_edge[id], offer + 1, offer + 1 + offset));
      end
    end
    fill_release_edge = 0;
    lane_offer_edge = 0;
    round_trip = 100;
    drain();

    // random groups over 16 sets, six lines deep
    base = fresh_lines(4096);
    bubble_percent = 5;
    for (int k = 0; k < 1500; k++)
      send_random_group(base, 0, 16, 6, 4, 35);
    drain();
    bubble_percent = 0;
    flush_and_read_back();
  endtask

  // Every way of every set, from an empty buffer, in three rounds of one store a line. The rounds store
  // columns 0 to 3, 4 to 7 and 0 to 3 again, and each round is released and taken by the next, so that
  // every writeback must carry only the column stored since the line's allocation. The last round is
  // taken by the traffic that follows. The element position turns with the set and the way, so every set
  // is stored from every position, and the stream changes with every set, so that each round's lines held
  // count exactly. One line a group keeps a tag copy free in every other cycle.
  task automatic sweep_sets();
    logic [33:0] base;
    round_trip = 30;
    for (int round = 0; round < 3; round++) begin
      int streams;
      int held [8];
      streams = 1 + 3 * (round % 2);
      base = fresh_lines(1024);
      held = '{default: 0};
      for (int pair = 0; pair < 128; pair++)
        for (int way = 0; way < 4; way++)
          for (int set = 2 * pair; set < 2 * pair + 2; set++) begin
            held[streams + (set + way) % 3]++;
            start_group(streams + (set + way) % 3);
            add_store((set + way + round) % 4, at(set_line(base, set, way), 4 * (round % 2) + (set + way) % 4),
                      random_word());
            send_group();
          end
      settle();

      // the lines of the last round were all evicted
      for (int stream = 1; stream < 7; stream++)
        expect_register(status_address(stream), 32'(held[stream]), 32'h7FF);
      for (int stream = streams; stream < streams + 3; stream++)
        release_stream(stream);
    end
    round_trip = 100;
  endtask

  // stores and dirty writebacks
  task automatic test_stores_writebacks();
    logic [33:0] base;
    logic [33:0] arrays [6];
    int          sources [8][3] = '{'{0, 1, 2}, '{2, 0, 3}, '{3, 1, 4}, '{4, 2, 0},
                                    '{0, 3, 5}, '{5, 4, 1}, '{1, 5, 2}, '{2, 3, 4}};
    snapshot_t   start;

    start = snapshot();
    sweep_sets();

    // c[i] = a[i] + b[i] over six arrays 16 KB apart, so on the same sets
    base = fresh_lines(2048);
    for (int k = 0; k < 6; k++)
      arrays[k] = base + 34'(256 * k);
    for (int round = 0; round < 8; round++) begin
      if (round == 4)
        for (int stream = 0; stream < 3; stream++)
          ahb_write(quota_address(stream), 32'd4);
      for (int i = 0; i < 256; i += 4) begin
        logic [39:0] first;
        logic [39:0] second;
        first = at(arrays[sources[round][0]], 0) + 40'(8 * i);
        second = at(arrays[sources[round][1]], 0) + 40'(8 * i);
        start_group(0);
        for (int j = 0; j < 4; j++)
          add_load(j, first + 40'(8 * j));
        send_group();
        start_group(1);
        for (int j = 0; j < 4; j++)
          add_load(j, second + 40'(8 * j));
        send_group();
        start_group(2);
        for (int j = 0; j < 4; j++)
          add_store(j, at(arrays[sources[round][2]], 0) + 40'(8 * (i + j)),
                    shadow_value(first[39:3] + 37'(j)) + shadow_value(second[39:3] + 37'(j)));
        send_group();
      end
    end
    drain();
    for (int stream = 0; stream < 3; stream++)
      ahb_write(quota_address(stream), QUOTA_RESET);

    // a misaligned stream of stores, then loads and stores over it again
    base = fresh_lines(1024);
    push_stride(5, at(base, 1), 8, 4 * 1024, 100);
    push_stride(5, at(base, 1), 8, 4 * 512, 40);
    drain();

    flush_and_read_back();
    expect_counters(start, 1);
  endtask

  // victims, quotas and release
  task automatic test_victims();
    logic [33:0] base;
    logic [33:0] none [$];
    logic [31:0] forced;
    snapshot_t   mark;
    int          first_request;

    base = fresh_lines(8192);

    // quota and status
    ahb_write(quota_address(1), 32'd8);
    for (int set = 0; set < 20; set++)
      send_load(1, at(set_line(base, set, 0), 0));
    settle();
    expect_register(status_address(1), 20 | OVER_QUOTA);
    for (int stream = 2; stream < 8; stream++)
      expect_register(status_address(stream), 0);

    // released flag, set by a release and cleared by a request
    release_stream(1);
    expect_register(status_address(1), 20 | OVER_QUOTA | RELEASED);
    send_load(1, at(set_line(base, 0, 0), 1));
    settle();
    expect_register(status_address(1), 20 | OVER_QUOTA);

    // forced eviction of the lowest bank
    ahb_read(FORCED_ADDRESS, forced);
    for (int stream = 2; stream < 6; stream++)
      send_load(stream, at(set_line(base, 40, stream - 2), 0));
    settle();
    send_load(6, at(set_line(base, 40, 4), 0));
    settle();
    expect_register(FORCED_ADDRESS, forced + 1);
    expect_register(status_address(2), 0);
    expect_register(status_address(6), 1);
    for (int stream = 3; stream < 6; stream++)
      expect_register(status_address(stream), 1);
    send_load(2, at(set_line(base, 40, 0), 0));
    settle();
    expect_register(FORCED_ADDRESS, forced + 2);
    expect_register(status_address(2), 1);
    expect_register(status_address(6), 0);

    // a stream at its quota gives up its own line
    ahb_write(quota_address(4), 32'd1);
    send_load(3, at(set_line(base, 50, 0), 0));
    send_load(3, at(set_line(base, 50, 1), 0));
    send_load(4, at(set_line(base, 50, 2), 0));
    send_load(4, at(set_line(base, 50, 3), 0));
    settle();
    expect_register(status_address(4), 3 | OVER_QUOTA);
    expect_register(status_address(3), 3);
    send_load(4, at(set_line(base, 50, 4), 0));
    settle();
    expect_register(status_address(4), 3 | OVER_QUOTA);
    expect_register(status_address(3), 3);
    expect_register(FORCED_ADDRESS, forced + 2);

    // a released stream gives up its lines after the invalid ways and before any other
    send_load(3, at(set_line(base, 60, 0), 0));
    send_load(3, at(set_line(base, 60, 1), 0));
    send_load(5, at(set_line(base, 60, 2), 0));
    send_load(5, at(set_line(base, 60, 3), 0));
    send_load(5, at(set_line(base, 65, 0), 0));
    settle();
    release_stream(5);
    send_load(3, at(set_line(base, 65, 1), 0));
    settle();
    expect_register(status_address(5), 4 | RELEASED);
    send_load(3, at(set_line(base, 60, 4), 0));
    settle();
    expect_register(status_address(5), 3 | RELEASED);
    expect_register(status_address(3), 7);
    expect_register(FORCED_ADDRESS, forced + 2);

    // a release while the lines are pending
    for (int set = 70; set < 78; set++)
      for (int index = 1; index < 4; index++)
        send_load(3, at(set_line(base, set, index), 0));
    settle();
    for (int set = 70; set < 78; set++)
      push_stride(6, at(set_line(base, set, 0), 0), 8, 4, 0);
    wait_accepted(groups_accepted + 8);
    release_stream(6);
    settle();
    expect_register(status_address(6), 8 | RELEASED);
    for (int set = 70; set < 78; set++)
      send_load(3, at(set_line(base, set, 4), 0));
    settle();
    expect_register(status_address(6), 0 | RELEASED);
    expect_register(status_address(3), 39);
    expect_register(FORCED_ADDRESS, forced + 2);

    // a store hits a line while another element of its group misses on the same set, stream at quota
    ahb_write(quota_address(2), 32'd1);
    for (int set = 90; set < 93; set++)
      for (int index = 0; index < 4; index++)
        send_load(2, at(set_line(base, set, index), 0));
    settle();
    mark = snapshot();
    start_group(2);
    add_store(0, at(set_line(base, 90, 0), 5), random_word());
    add_load(1, at(set_line(base, 90, 4), 0));
    send_group();
    start_group(2);
    add_load(0, at(set_line(base, 91, 4), 0));
    add_store(1, at(set_line(base, 91, 0), 6), random_word());
    send_group();
    start_group(2);
    add_store(0, at(set_line(base, 92, 0), 1), random_word());
    add_store(1, at(set_line(base, 92, 4), 1), random_word());
    add_load(2, at(set_line(base, 92, 0), 1));
    send_group();
    settle();

    // the victims were the clean lines in bank 1, so nothing is written back and the stored lines still hit
    if (writebacks_seen != mark.writebacks)
      fail("a line stored by the group was taken as the victim of its set");
    first_request = request_log.size();
    start_group(2);
    add_load(0, at(set_line(base, 90, 0), 5));
    add_load(1, at(set_line(base, 91, 0), 6));
    add_load(2, at(set_line(base, 92, 0), 1));
    add_load(3, at(set_line(base, 92, 4), 1));
    send_group();
    settle();
    none.delete();
    check_requests(first_request, none, none, "loads of lines stored beside a miss on their set");

    // two streams missing in turn on one set
    for (int k = 0; k < 64; k++) begin
      start_group(2 + k % 2);
      if (chance(50))
        add_store(0, at(set_line(base, 100, random_below(10)), random_below(8)), random_word());
      else
        add_load(0, at(set_line(base, 100, random_below(10)), random_below(8)));
      add_load(1, at(set_line(base, 100, random_below(10)), random_below(8)));
      send_group();
    end
    settle();

    writeback_places_full();
    flush_and_read_back();
  endtask

  // Dirty lines are taken with writeback credits held, one victim at a time, so that each is sent before
  // the next until the credits run out and the later ones fill the places in order. With every place
  // full, misses on sets of clean lines must still be served. In the second round the victims for the
  // last two places come back to back, and the hit behind them must not wait.
  task automatic writeback_places_full();
    logic [33:0] clean;
    snapshot_t   mark;
    int          victims;
    int          credits;
    int          unanswered;

    flush_buffer();
    clean = fresh_lines(256);
    for (int round = 0; round < 2; round++) begin
      logic [33:0] dirty;
      logic [33:0] taking;
      dirty = fresh_lines(64);
      taking = fresh_lines(64);
      victims = writeback_credits + WRITEBACK_PLACES;

      // dirty lines of stream 5, released
      for (int set = 0; set < victims; set++) begin
        start_group(5);
        add_store(0, at(dirty + 34'(set), set % 8), random_word());
        send_group();
      end
      settle();
      release_stream(5);

      writeback_credit_hold = 1;
      mark = snapshot();
      credits = writeback_credits;
      for (int set = 0; set < victims; set++) begin
        send_load(3, at(taking + 34'(set), 0));
        if (round == 0 || set < victims - 2)
          cycles(30);
      end
      if (round == 1) begin
        start_group(3);
        maker.building.latency_check = 1;
        for (int i = 0; i < 4; i++)
          add_load(i, at(taking, 2 * i + 1));
        send_group();
      end
      cycles(60);
      if (writebacks_seen - mark.writebacks != credits)
        fail($sformatf("%0d writebacks sent with %0d writeback credits", writebacks_seen - mark.writebacks,
                       credits));

      // every set holds clean lines only
      if (round == 0) begin
        unanswered = outstanding_loads;
        for (int set = 0; set < 256; set++)
          send_load(6, at(clean + 34'(set), random_below(8)));
        wait_answers(2000, unanswered, "misses on sets of clean lines with every writeback place full");
      end

      writeback_credit_hold = 0;
      settle();
      if (writebacks_seen - mark.writebacks != victims)
        fail($sformatf("%0d writebacks for %0d dirty victims", writebacks_seen - mark.writebacks, victims));
    end
  endtask

  // free-list exhaustion and holds
  task automatic test_free_list();
    logic [33:0] base;
    logic [33:0] recent [$];
    logic [31:0] configuration;
    int          entries;
    int          next;

    // unit-stride loads and stores that all miss, long enough to run out of entries
    base = fresh_lines(2048);
    push_stride(0, at(base, 0), 8, 4 * 1600, 25);
    drain();

    // new lines mixed with lines still pending, loads and stores
    base = fresh_lines(4096);
    next = 0;
    for (int k = 0; k < 400; k++) begin
      start_group(1 + k % 2);
      for (int i = 0; i < 4; i++) begin
        logic [33:0] line;
        if (recent.size() == 0 || chance(55)) begin
          line = base + 34'(next);
          next++;
          recent.push_back(line);
          if (recent.size() > 12)
            void'(recent.pop_front());
        end else begin
          line = recent[random_below(recent.size())];
        end
        if (chance(40))
          add_store(i, at(line, random_below(8)), random_word());
        else
          add_load(i, at(line, random_below(8)));
      end
      send_group();
    end
    drain();

    // slow memory, fills in any order, four lines a group and stride-zero loads between
    round_trip = 250;
    round_trip_spread = 100;
    fill_any_order = 1;
    base = fresh_lines(1024);
    for (int k = 0; k < 60; k++) begin
      push_stride(3, at(base + 34'(4 * k), k % 8), 64, 4, 30);
      if (k % 4 == 0)
        push_stride(4, at(base + 34'(4 * k), 3), 0, 4, 0);
    end
    drain();
    round_trip = 100;
    round_trip_spread = 0;
    fill_any_order = 0;
    settle();

    // Every entry holds five waiting loads, four in columns 0 to 3 and the fifth in column 4 to 7, so
    // each fill answers in two batches. The fifth column turns with the line and the round, and the
    // fills are held until every line is allocated.
    ahb_read(CONFIG_ADDRESS, configuration);
    entries = configuration[7:0];
    for (int round = 0; round < 4; round++) begin
      longint accepted;
      int     unanswered;
      unanswered = outstanding_loads;
      base = fresh_lines(64);
      fill_hold = 1;
      accepted = groups_accepted + 2 * entries;
      for (int line = 0; line < entries; line++) begin
        push_stride(5, at(base + 34'(line), 0), 8, 4, 0);
        send_load(5, at(base + 34'(line), 4 + (line + round) % 4));
      end
      wait_accepted(accepted);
      cycles(20);
      fill_hold = 0;
      wait_answers(1500, unanswered, $sformatf("fills with five waiting loads, round %0d", round));
    end
    settle();

    flush_and_read_back();
  endtask

  // 32-byte strides and starved tag writes
  task automatic test_tag_writes();
    logic [33:0] base;
    logic [33:0] present;
    longint      start_edge;
    longint      start_elements;
    int          fresh_count;

    // two new lines a group
    base = fresh_lines(2048);
    start_edge = core_edge;
    start_elements = elements_accepted;
    push_stride(0, at(base, 0), 32, 4 * 500, 0);
    drain();
    $display("FIGURE stride32_miss_elements_per_cycle %0.3f",
             real'(elements_accepted - start_elements) / real'(core_edge - start_edge));

    // two-line hits in every cycle, with new lines allocated between them
    present = fresh_lines(1024);
    push_stride(1, at(present, 0), 8, 64 * 8, 0);
    settle();
    base = fresh_lines(2048);
    fresh_count = 0;
    for (int k = 0; k < 1200; k++) begin
      if (k % 6 == 5) begin
        push_stride(2, at(base + 34'(2 * fresh_count), 0), 32, 4, 20);
        fresh_count++;
      end else begin
        push_wrapped(1, present, 64, longint'(k) * 128, 32, 4, 20);
      end
    end
    drain();

    // misaligned unit-stride loads and stores
    base = fresh_lines(1024);
    push_stride(3, at(base, 3), 8, 4 * 600, 15);
    drain();

    flush_and_read_back();
  endtask

  // fills and dirty evictions into one bank under continuous hits and stores
  task automatic test_bank_contention();
    logic [33:0] hot;
    logic [33:0] base;
    snapshot_t   start;
    int          next;

    // hot lines in bank 0 of sets 0 to 127
    hot = fresh_lines(1024);
    push_stride(0, at(hot, 0), 8, 128 * 8, 0);

    // dirty lines of stream 2 in every way of sets 128 to 191, then released
    base = fresh_lines(8192);
    for (int index = 0; index < 4; index++)
      for (int set = 128; set < 192; set++) begin
        start_group(2);
        add_store(0, at(set_line(base, set, index), random_below(8)), random_word());
        add_store(1, at(set_line(base, set, index), random_below(8)), random_word());
        send_group();
      end
    settle();
    release_stream(2);
    cycles(8);
    clear_counters();
    start = snapshot();

    // stream 1 takes the released lines from bank 0 up, with eight loads waiting on each fill
    next = 0;
    for (int k = 0; k < 1200; k++) begin
      if (k % 2 == 0) begin
        push_wrapped(0, hot, 128, longint'(k) * 16, 8, 4, 25);
      end else begin
        logic [33:0] line;
        line = set_line(base, 128 + (next / 2) % 64, 4 + (next / 2) / 64);
        push_stride(1, at(line, 4 * (next % 2)), 8, 4, 0);
        next++;
      end
    end
    drain();
    wait_memory_idle();
    cycles(8);
    expect_counters(start, 1);
    $display("FIGURE contention_stall_cycles %0d", stall_edges - start.stalls);

    flush_and_read_back();
  endtask

  // credits held back, slow and out of order fills, unknown identifiers
  task automatic test_credits_fills();
    logic [33:0] base;
    logic [31:0] configuration;
    snapshot_t   start;
    snapshot_t   mark;
    int          entries;
    int          id;
    int          line_index;
    string       gaps;
    int          closest;
    longint      strays;
    longint      taken;
    int          duplicate_offsets [13] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 40};

    ahb_read(CONFIG_ADDRESS, configuration);
    entries = configuration[7:0];
    start = snapshot();

    // request credits held back
    request_credit_hold = 1;
    base = fresh_lines(1024);
    push_stride(0, at(base, 0), 8, 4 * 400, 20);
    mark = snapshot();
    cycles(400);
    if (requests_seen - mark.requests > REQUEST_CREDITS)
      fail("more requests than request credits");
    $display("%0d requests sent with request credits held", requests_seen - mark.requests);
    request_credit_hold = 0;
    drain();

    // writeback credits held back, with dirty victims to send
    base = fresh_lines(8192);
    for (int index = 0; index < 4; index++)
      for (int set = 0; set < 64; set++) begin
        start_group(1);
        add_store(0, at(set_line(base, set, index), random_below(8)), random_word());
        send_group();
      end
    settle();
    release_stream(1);
    writeback_credit_hold = 1;
    mark = snapshot();
    for (int index = 4; index < 8; index++)
      for (int set = 0; set < 64; set++)
        send_load(2, at(set_line(base, set, index), 0));
    cycles(500);
    if (writebacks_seen - mark.writebacks > WRITEBACK_CREDITS)
      fail("more writebacks than writeback credits");
    $display("%0d writebacks sent with writeback credits held", writebacks_seen - mark.writebacks);
    writeback_credit_hold = 0;
    drain();

    // dirty victims read again while they wait in the writeback buffer. Eleven dirty lines of sets 200 to
    // 210 are evicted with writeback credits held, so eight are sent and three stay queued, and the queued
    // ones are read first.
    base = fresh_lines(8192);
    for (int index = 0; index < 4; index++)
      for (int set = 200; set < 216; set++) begin
        start_group(5);
        add_store(0, at(set_line(base, set, index), 2), random_word());
        send_group();
      end
    settle();
    release_stream(5);
    writeback_credit_hold = 1;
    for (int set = 200; set < 211; set++)
      send_load(2, at(set_line(base, set, 4), 0));
    cycles(60);
    for (int set = 210; set >= 200; set--)
      send_load(3, at(set_line(base, set, 0), 2));
    cycles(200);
    writeback_credit_hold = 0;
    drain();

    // slow credits, round trips from 60 to 300 cycles, fills in any order
    request_credit_delay = 4;
    request_credit_spread = 30;
    writeback_credit_delay = 4;
    writeback_credit_spread = 30;
    round_trip = 60;
    round_trip_spread = 240;
    fill_any_order = 1;
    base = fresh_lines(4096);
    for (int k = 0; k < 800; k++)
      send_random_group(base, 0, 64, 8, 4, 35);
    drain();

    // fills held, then delivered back to back
    fill_hold = 1;
    base = fresh_lines(1024);
    push_stride(3, at(base, 0), 64, 4 * 16, 0);
    cycles(400);
    fill_hold = 0;
    drain();
    request_credit_delay = 1;
    request_credit_spread = 0;
    writeback_credit_delay = 1;
    writeback_credit_spread = 0;
    round_trip = 100;
    round_trip_spread = 0;
    fill_any_order = 0;
    settle();

    // unknown identifiers, an unused entry while idle and one beyond the entries in mid-traffic
    unknown_fills.push_back(entries > 5 ? 5 : 0);
    settle();
    base = fresh_lines(1024);
    push_stride(4, at(base, 0), 8, 4 * 300, 10);
    cycles(150);
    unknown_fills.push_back(63);
    settle();
    if (entries > 63)
      fail($sformatf("CONFIG reports %0d miss entries, more than the identifiers", entries));
    if (entries <= REQUEST_CREDITS)
      fail($sformatf("CONFIG reports %0d miss entries, too few to leave requests waiting", entries));
    expect_counters(start, 1);

    // stray fills while requests wait for credits. Every entry is allocated with eight loads, 16 requests
    // go out and the others wait, and every identifier that is not outstanding gets a stray fill. Then all
    // but one waiting request go out, and the remaining identifiers get stray fills again, the ones below
    // the entry count last and behind three fills with eight waiting loads each, so that they wait in the
    // fill buffer. The last request credit follows the last stray fill after 0, 2, 4 or 6 cycles.
    gaps = "";
    closest = 1000;
    strays = unknown_fills_delivered;
    for (int round = 0; round < 4; round++) begin
      longint round_start;
      longint accepted;
      int     padding;
      round_start = core_edge;
      base = fresh_lines(1024);
      request_credit_hold = 1;
      fill_hold = 1;
      mark = snapshot();
      accepted = groups_accepted + 2 * entries;
      for (int line = 0; line < entries; line++)
        for (int half = 0; half < 2; half++) begin
          start_group(6);
          for (int i = 0; i < 4; i++)
            add_load(i, at(base + 34'(line), 4 * half + i));
          send_group();
        end
      wait_accepted(accepted);
      cycles(30);
      if (requests_seen - mark.requests != REQUEST_CREDITS)
        fail($sformatf("%0d requests sent with %0d request credits", requests_seen - mark.requests,
                       REQUEST_CREDITS));
      for (int stray = 0; stray < 64; stray++)
        if (!id_outstanding[stray])
          unknown_fills.push_back(stray);
      wait_strays(800);

      request_credit_release = entries - REQUEST_CREDITS - 1;
      request_credit_release_edge = 0;
      wait_requests(mark.requests + entries - 1);
      cycles(10);
      for (int stray = entries; stray < 64; stray++)
        if (!id_outstanding[stray])
          unknown_fills.push_back(stray);
      wait_strays(400);

      // Stray fills pad the count of fills taken, so that the last stray fill of the round is taken as
      // the count reaches a different value modulo 4 in each round, one for each fill place.
      padding = int'((longint'(round) - fills_delivered - unknown_fills_delivered - 3) % 4);
      if (padding < 0)
        padding += 4;
      for (int k = 0; k < padding; k++)
        unknown_fills.push_back(63);
      wait_strays(100);

      for (int k = 0; k < 3 && k < fill_order.size(); k++)
        fill_release_ids.push_back(fill_order[k]);
      for (int stray = 0; stray < entries; stray++)
        if (!id_outstanding[stray])
          unknown_fills.push_back(stray);
      stray_credit_gap = 2 * round;
      request_credit_release = 1;
      request_credit_release_edge = NEVER;
      wait_requests(mark.requests + entries);
      id = last_request_id;
      if (id >= 0 && request_edge[id] > round_start && stray_taken_edge[id] > round_start) begin
        gaps = $sformatf("%s %0d", gaps, request_edge[id] - stray_taken_edge[id]);
        if (request_edge[id] - stray_taken_edge[id] < closest)
          closest = int'(request_edge[id] - stray_taken_edge[id]);
      end else begin
        fail("the last request of the round had no stray fill before it");
      end
      request_credit_hold = 0;
      fill_hold = 0;
      drain();
      wait_memory_idle();
    end
    $display("stray fills before requests: %0d delivered, cycles from the last one to its request:%s",
             unknown_fills_delivered - strays, gaps);
    if (closest > 8)
      fail($sformatf("no stray fill was taken within 8 cycles before its identifier's request (closest %0d)",
                     closest));
    expect_counters(start, 1);

    // a second fill for an identifier whose fill was taken, from 1 cycle after the first fill (entry
    // retiring) to 40 cycles after it (line valid, entry free), with stores to the line 1 or 4 cycles after
    // the first fill
    base = fresh_lines(64);
    line_index = 0;
    round_trip = 1;
    for (int store_offset = 1; store_offset <= 4; store_offset += 3) begin
      foreach (duplicate_offsets[j]) begin
        logic [33:0] line;
        int          unanswered;
        unanswered = outstanding_loads;
        line = base + 34'(line_index);
        line_index++;
        fill_release_edge = NEVER;
        send_load(6, at(line, 0));
        wait_request(line, id);

        taken = core_edge + 10;
        fill_release_edge = taken - 1;
        lane_offer_edge = taken + store_offset - 1;
        stray_release_edge = taken + duplicate_offsets[j] - 1;
        start_group(6);
        add_store(0, at(line, 3), random_word());
        add_store(1, at(line, 6), random_word());
        send_group();
        if (id >= 0)
          unknown_fills.push_back(id);
        wait_strays(200);
        if (id >= 0 && (fill_taken_edge[id] != taken || last_accept_edge != taken + store_offset ||
                        stray_taken_edge[id] != taken + duplicate_offsets[j]))
          fail($sformatf("fill, stores and second fill at edges %0d, %0d and %0d, planned %0d, %0d and %0d",
                         fill_taken_edge[id], last_accept_edge, stray_taken_edge[id], taken,
                         taken + store_offset, taken + duplicate_offsets[j]));

        for (int half = 0; half < 2; half++) begin
          start_group(6);
          for (int i = 0; i < 4; i++)
            add_load(i, at(line, 4 * half + i));
          send_group();
        end
        wait_answers(300, unanswered,
                     $sformatf("second fill %0d cycles after the first", duplicate_offsets[j]));
      end
    end
    fill_release_edge = 0;
    lane_offer_edge = 0;
    stray_release_edge = 0;
    expect_counters(start, 1);

    // two fills for one identifier back to back, behind 0 to 2 fills with eight waiting loads each, with
    // stores to the line 1 to 3 cycles after the first of them is taken
    for (int ahead = 0; ahead < 3; ahead++) begin
      for (int store_offset = 1; store_offset <= 3; store_offset++) begin
        logic [33:0] lines [$];
        int          ids [$];
        bit          requested;
        int          unanswered;
        longint      first_release;
        unanswered = outstanding_loads;
        fill_hold = 1;
        for (int n = 0; n <= ahead; n++) begin
          lines.push_back(base + 34'(line_index));
          line_index++;
          for (int half = 0; half < 2; half++) begin
            start_group(7);
            for (int i = 0; i < 4; i++)
              add_load(i, at(lines[n], 4 * half + i));
            send_group();
          end
        end
        requested = 1;
        foreach (lines[n]) begin
          wait_request(lines[n], id);
          ids.push_back(id);
          if (id < 0)
            requested = 0;
        end
        cycles(4);

        first_release = core_edge + 10;
        taken = first_release + ahead + 1;
        fill_release_edge = first_release;
        lane_offer_edge = taken + store_offset - 1;
        if (requested) begin
          fill_release_ids = ids;
          duplicate_fill_id = ids[ahead];
        end
        start_group(7);
        add_store(0, at(lines[ahead], 1), random_word());
        add_store(1, at(lines[ahead], 6), random_word());
        send_group();
        wait_strays(300);
        id = ids[ahead];
        if (id >= 0 && (fill_taken_edge[id] != taken || stray_taken_edge[id] != taken + 1 ||
                        last_accept_edge != taken + store_offset))
          fail($sformatf("fills and stores at edges %0d, %0d and %0d, planned %0d, %0d and %0d",
                         fill_taken_edge[id], stray_taken_edge[id], last_accept_edge, taken, taken + 1,
                         taken + store_offset));
        fill_hold = 0;

        for (int half = 0; half < 2; half++) begin
          start_group(7);
          for (int i = 0; i < 4; i++)
            add_load(i, at(lines[ahead], 4 * half + i));
          send_group();
        end
        wait_answers(300, unanswered, $sformatf("two fills back to back behind %0d fills", ahead));
      end
    end
    fill_release_edge = 0;
    lane_offer_edge = 0;
    round_trip = 100;
    settle();
    expect_counters(start, 1);

    flush_and_read_back();
  endtask

  // core reset alone in mid-traffic
  task automatic core_reset_in_traffic(input int hold_cycles, input int round);
    logic [31:0] unused;
    logic [33:0] first_line;
    logic [33:0] second_line;
    bit          release_write_error;
    bit          aborted;
    int          stream;
    int          waited;
    longint      fall_edge;
    longint      rise_edge;

    waited = 0;
    while (outstanding_loads == 0 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (outstanding_loads == 0)
      fail("no loads outstanding when the core reset was due");
    $display("core reset with %0d loads outstanding and %0d fills pending", outstanding_loads, fill_order.size());

    background_pause = 1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall_edge = core_edge;

    // ahb accesses while the core is in reset
    fabric_cycles(6);
    expect_error(0, ID_ADDRESS, 3'd2, "read during core reset");
    expect_error(1, quota_address(3), 3'd2, "write during core reset");

    // one group waits on the lane port for the first cycle allowed
    stream = round % 4;
    first_line = set_line(background_base, random_below(32), random_below(10));
    second_line = set_line(background_base, random_below(32), 10);
    start_group(stream);
    add_load(0, at(first_line, random_below(8)));
    add_load(1, at(second_line, random_below(8)));
    send_group();
    while (core_edge < fall_edge + hold_cycles)
      @(posedge core_clk);
    first_ready_edge = -1;
    first_accept_edge = -1;

    // a stray fill waits for the first edge the network is allowed
    stray_taken_edge[63] = -1;
    unknown_fills.push_back(63);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rise_edge = core_edge;

    // an ahb write at the release takes effect or gets ERROR, nothing between
    ahb_access(1, quota_address(2), 32'h3C, 3'd2, unused, release_write_error, aborted);
    waited = 0;
    while (first_accept_edge < 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (first_accept_edge < 0)
      fail("no group accepted after the core reset");
    else if (first_accept_edge != first_ready_edge)
      fail("the group offered at the release was not taken at the first edge with lane_req_ready high");
    if (stray_taken_edge[63] < 0)
      fail("stray fill queued during the core reset was not sent");
    else if (stray_taken_edge[63] != rise_edge + NETWORK_FIRST_EDGE)
      fail($sformatf("stray fill after the core reset sent at edge %0d after the release, not at edge %0d",
                     stray_taken_edge[63] - rise_edge, NETWORK_FIRST_EDGE));
    settle();

    // state after the reset
    expect_register(quota_address(2), release_write_error ? QUOTA_RESET : 32'h3C);
    for (int other = 0; other < 8; other++)
      if (other != 2)
        expect_register(quota_address(other), QUOTA_RESET);
    expect_register(HIT_ADDRESS, 0);
    expect_register(MISS_ADDRESS, 2);
    expect_register(MERGE_ADDRESS, 2);
    expect_register(FILL_ADDRESS, 2);
    expect_register(WRITEBACK_ADDRESS, 0);
    expect_register(FORCED_ADDRESS, 0);
    expect_register(DROPPED_ADDRESS, 1);
    for (int other = 0; other < 8; other++) begin
      expect_register(status_address(other), other == stream ? 2 : 0);
      expect_register(LENGTH_ADDRESS + 12'(4 * other), 0);
      expect_register(STRIDE_ADDRESS + 12'(4 * other), 0);
    end
    expect_register(ENABLE_ADDRESS, 0);
    ahb_write(quota_address(2), QUOTA_RESET);
    background_pause = 0;
  endtask

  task automatic test_core_reset();
    int sweep_okay;
    int sweep_error;
    int sweep_wrong;

    background_base = fresh_lines(4096);
    background_on = 1;
    fork
      background_traffic();
    join_none
    for (int round = 0; round < 3; round++) begin
      // settings that the reset must clear
      ahb_write(quota_address(3), 32'h12);
      ahb_write(LENGTH_ADDRESS + 4, 32'h55);
      ahb_write(STRIDE_ADDRESS + 4, 32'h40);
      cycles(500 + random_below(400));
      core_reset_in_traffic(40 + 20 * round, round);
      cycles(300);
    end
    background_on = 0;
    drain();

    // An AHB write to QUOTA[4] with a core reset falling from 5 fabric cycles before its start to 3
    // after it. The write is answered OKAY or ERROR, and the quota is at its reset value afterwards.
    for (int offset = -5; offset <= 3; offset++) begin
      logic [31:0] unused;
      bit          error;
      bit          aborted;
      fork
        begin
          if (offset < 0)
            fabric_cycles(-offset);
          ahb_access(1, quota_address(4), 32'h3C, 3'd2, unused, error, aborted);
          if (aborted)
            fail($sformatf("AHB write %0d fabric cycles before a core reset was not answered", offset));
        end
        begin
          if (offset > 0)
            fabric_cycles(offset);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          cycles(40);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      cycles(QUIET_EDGES + 4);
      expect_register(quota_address(4), QUOTA_RESET);
    end

    // A write to QUOTA[1] with core_rst_n falling in steps of a tenth of a core cycle, from 9 cycles before
    // the fabric edge that samples its address phase to 0.9 cycles after it, low for 4 to 7 cycles. An
    // OKAY write must read back as written and an ERROR write must leave the reset value. Even the latest
    // fall holds the core side in reset by the first edge at which the write could be performed, so a
    // write can only take effect after the reset.
    for (int width = 4; width <= 7; width++) begin
      sweep_okay = 0;
      sweep_error = 0;
      sweep_wrong = 0;
      for (int step = 0; step < 100; step++) begin
        logic [31:0] unused;
        logic [31:0] value;
        logic [31:0] written;
        real         offset;
        bit          error;
        bit          aborted;
        offset = -9.0 + 0.1 * real'(step);
        written = 32'(1000 + step);
        @(negedge fabric_clk);
        fork
          begin
            repeat (4) @(negedge fabric_clk);
            ahb_access(1, quota_address(1), written, 3'd2, unused, error, aborted);
          end
          begin
            #((11.25 + offset) * core_period_ns);
            core_rst_n = 1'b0;
            #(real'(width) * core_period_ns);
            core_rst_n = 1'b1;
          end
        join
        cycles(QUIET_EDGES + 4);
        ahb_read(quota_address(1), value);
        if (aborted) begin
          fail($sformatf("write to QUOTA[1] with core_rst_n low %0.1f ns from %0.1f ns not answered",
                         width * core_period_ns, offset * core_period_ns));
        end else if (value !== (error ? QUOTA_RESET : written)) begin
          fail($sformatf("write of %0d to QUOTA[1] answered %s, then reads %0d (core_rst_n low %0.1f ns from %0.1f ns)",
                         written, error ? "ERROR" : "OKAY", value, width * core_period_ns, offset * core_period_ns));
          sweep_wrong++;
        end
        if (error)
          sweep_error++;
        else
          sweep_okay++;
      end
      $display("core_rst_n low %0.1f ns across a write: %0d writes, %0d OKAY, %0d ERROR, %0d not as answered",
               width * core_period_ns, sweep_okay + sweep_error, sweep_okay, sweep_error, sweep_wrong);
    end
    flush_and_read_back();
  endtask

  // fabric reset alone in the middle of an ahb write
  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    bit          error;
    bit          aborted;
    bit          completed;

    background_base = fresh_lines(4096);
    background_on = 1;
    fork
      background_traffic();
    join_none
    ahb_write(quota_address(4), 32'h0AB);
    ahb_write(quota_address(5), 32'h155);
    old_value = 32'h155;
    for (int delay = 0; delay < 16; delay++) begin
      new_value = old_value == 32'h155 ? 32'h2AA : 32'h155;
      ahb_read(HIT_ADDRESS, hits_before);
      completed = 0;
      fork
        begin
          ahb_access(1, quota_address(5), new_value, 3'd2, value, error, aborted);
          completed = !aborted && !error;
        end
        begin
          fabric_cycles(delay);
          @(negedge fabric_clk);
          fabric_rst_n = 1'b0;
          fabric_cycles(3 + delay % 3);
          @(negedge fabric_clk);
          fabric_rst_n = 1'b1;
        end
      join

      // the first cycle after the reset
      if (delay % 2 == 0) begin
        ahb_read(quota_address(5), value);
      end else begin
        written = 32'((delay * 67 + 3) % 2048);
        ahb_write(quota_address(6), written);
        expect_register(quota_address(6), written);
        ahb_read(quota_address(5), value);
      end
      if (value !== old_value && value !== new_value)
        fail($sformatf("QUOTA[5] reads %h after a fabric reset during its write, neither %h nor %h", value,
                       old_value, new_value));
      if (completed && value !== new_value)
        fail("a write completed before the fabric reset was lost");
      old_value = value;
      expect_register(quota_address(4), 32'h0AB);
      ahb_read(HIT_ADDRESS, hits_after);
      if (hits_after < hits_before)
        fail("HIT_COUNT went back across a fabric reset");
      cycles(40);
    end
    background_on = 0;
    drain();
    flush_and_read_back();
  endtask

  // registers
  task automatic test_registers();
    logic [31:0]  value;
    logic [31:0]  hits;
    logic [31:0]  merges;
    longint       start_elements;
    logic [31:0]  configuration;
    logic [33:0]  base;
    snapshot_t    start;
    ahb_request_t requests [$];
    ahb_result_t  results [$];
    bit           aborted;
    logic [11:0]  unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h120, 12'h13C, 12'h160, 12'h1FC, 12'h220,
                                   12'h344, 12'hFFC};
    logic [11:0]  counters [8] = '{HIT_ADDRESS, MISS_ADDRESS, MERGE_ADDRESS, FILL_ADDRESS, WRITEBACK_ADDRESS,
                                   FORCED_ADDRESS, STALL_ADDRESS, DROPPED_ADDRESS};
    logic [31:0]  patterns [5] = '{32'h0000_07FF, 32'h0000_0000, 32'h0000_0555, 32'h0000_02AA, 32'hFFFF_F800};

    // identification and configuration
    expect_register(ID_ADDRESS, IDENTIFICATION);
    ahb_read(CONFIG_ADDRESS, configuration);
    $display("CONFIG %h: %0d miss entries, %s revision", configuration, configuration[7:0],
             configuration[8] ? "prefetch" : "base");
    if (configuration[7:0] < 32 || configuration[7:0] > 48)
      fail($sformatf("CONFIG reports %0d miss entries, outside 32 to 48", configuration[7:0]));
    if (configuration[11:9] != 3'(WRITEBACK_PLACES))
      fail($sformatf("CONFIG reports %0d writeback places, expected %0d", configuration[11:9],
                     WRITEBACK_PLACES));
    if (configuration[14:12] != 3'd4)
      fail($sformatf("CONFIG reports %0d fill places, expected 4", configuration[14:12]));

    // reset values
    expect_register(CONTROL_ADDRESS, 0);
    for (int stream = 0; stream < 8; stream++) begin
      expect_register(quota_address(stream), QUOTA_RESET);
      expect_register(status_address(stream), 0);
    end
    foreach (counters[i])
      expect_register(counters[i], 0);

    // read-only registers ignore writes
    ahb_write(ID_ADDRESS, 32'h0);
    ahb_write(CONFIG_ADDRESS, 32'h0);
    ahb_write(status_address(2), 32'h0003_07FF);
    ahb_write(HIT_ADDRESS, 32'd5);
    ahb_write(STALL_ADDRESS, 32'd7);
    expect_register(ID_ADDRESS, IDENTIFICATION);
    expect_register(CONFIG_ADDRESS, configuration);
    expect_register(status_address(2), 0);
    expect_register(HIT_ADDRESS, 0);
    expect_register(STALL_ADDRESS, 0);

    // quotas
    for (int stream = 0; stream < 8; stream++)
      ahb_write(quota_address(stream), 32'((stream * 291 + 17) % 2048));
    for (int stream = 0; stream < 8; stream++)
      expect_register(quota_address(stream), 32'((stream * 291 + 17) % 2048), 32'h7FF);
    foreach (patterns[i]) begin
      ahb_write(quota_address(0), patterns[i]);
      expect_register(quota_address(0), patterns[i] & 32'h7FF, 32'h7FF);
    end

    // back-to-back transfers
    requests.delete();
    requests.push_back(ahb_request(1, quota_address(1), 32'h123));
    requests.push_back(ahb_request(0, quota_address(1)));
    requests.push_back(ahb_request(1, quota_address(2), 32'h321));
    requests.push_back(ahb_request(1, quota_address(3), 32'h0F0));
    requests.push_back(ahb_request(0, quota_address(2)));
    requests.push_back(ahb_request(0, quota_address(3)));
    requests.push_back(ahb_request(0, ID_ADDRESS));
    ahb_sequence(requests, results, aborted);
    foreach (results[i])
      if (!results[i].done || results[i].error)
        fail($sformatf("back-to-back transfer %0d not completed with OKAY", i));
    if ((results[1].data & 32'h7FF) !== 32'h123 || (results[4].data & 32'h7FF) !== 32'h321 ||
        (results[5].data & 32'h7FF) !== 32'h0F0 || results[6].data !== IDENTIFICATION)
      fail($sformatf("back-to-back reads returned %h %h %h %h", results[1].data, results[4].data,
                     results[5].data, results[6].data));

    // a transfer with hsel low has no effect
    requests.delete();
    requests.push_back(ahb_request(1, quota_address(1), 32'h7, 3'd2, 0));
    ahb_sequence(requests, results, aborted);
    expect_register(quota_address(1), 32'h123, 32'h7FF);

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0);
    end

    // transfers other than a word get ERROR and have no effect
    expect_error(0, ID_ADDRESS, 3'd0, "byte read");
    expect_error(0, CONFIG_ADDRESS, 3'd1, "halfword read");
    expect_error(0, quota_address(1), 3'd3, "doubleword read");
    expect_error(1, quota_address(1), 3'd1, "halfword write");
    expect_error(1, quota_address(1), 3'd0, "byte write");
    expect_register(quota_address(1), 32'h123, 32'h7FF);
    for (int stream = 0; stream < 8; stream++)
      ahb_write(quota_address(stream), QUOTA_RESET);

    // counters of one miss, five merges and six hits
    clear_counters();
    start = snapshot();
    base = fresh_lines(1024);
    send_load(1, at(base, 0));
    start_group(1);
    for (int i = 0; i < 4; i++)
      add_load(i, at(base, i + 1));
    send_group();
    settle();
    push_stride(1, at(base, 0), 8, 4, 0);
    start_group(1);
    add_store(0, at(base, 5), random_word());
    add_store(1, at(base, 6), random_word());
    send_group();
    settle();
    expect_register(HIT_ADDRESS, 6);
    expect_register(MISS_ADDRESS, 1);
    expect_register(MERGE_ADDRESS, 5);
    expect_register(FORCED_ADDRESS, 0);
    expect_counters(start, 1);
    expect_register(status_address(1), 1);

    // counters of a load that allocates its line, then of four loads on one new line
    clear_counters();
    base = fresh_lines(1024);
    send_load(0, at(base, 0));
    settle();
    expect_register(HIT_ADDRESS, 0);
    expect_register(MERGE_ADDRESS, 1);
    expect_register(MISS_ADDRESS, 1);
    start_group(0);
    for (int i = 0; i < 4; i++)
      add_load(i, at(base + 1, i));
    send_group();
    settle();
    expect_register(HIT_ADDRESS, 0);
    expect_register(MERGE_ADDRESS, 5);
    expect_register(MISS_ADDRESS, 2);
    $display("exact counters checked for a load on a new line and a group of four on another");

    // stall cycles from a burst of misses, with every element served once
    clear_counters();
    start = snapshot();
    start_elements = elements_accepted;
    base = fresh_lines(2048);
    push_stride(2, at(base, 0), 64, 4 * 150, 0);
    settle();
    expect_counters(start, 1);
    $display("%0d stall cycles counted", stall_edges - start.stalls);
    if (stall_edges == start.stalls)
      fail("the miss burst caused no stall, so STALL_COUNT was not exercised");
    ahb_read(HIT_ADDRESS, hits);
    ahb_read(MERGE_ADDRESS, merges);
    $display("miss burst: %0d hits and %0d merges counted for %0d elements", hits, merges,
             elements_accepted - start_elements);
    if (longint'(hits) + longint'(merges) != elements_accepted - start_elements)
      fail($sformatf("HIT_COUNT %0d plus MERGE_COUNT %0d is not the %0d elements served", hits, merges,
                     elements_accepted - start_elements));

    // released and over-quota flags
    base = fresh_lines(1024);
    ahb_write(quota_address(3), 32'd3);
    for (int k = 0; k < 5; k++)
      send_load(3, at(base + 34'(k), 0));
    settle();
    expect_register(status_address(3), 5 | OVER_QUOTA);
    release_stream(3);
    expect_register(status_address(3), 5 | OVER_QUOTA | RELEASED);
    send_load(3, at(base, 1));
    settle();
    expect_register(status_address(3), 5 | OVER_QUOTA);
    ahb_write(quota_address(3), 32'd6);
    expect_register(status_address(3), 5);
    ahb_write(quota_address(3), 32'd5);
    expect_register(status_address(3), 5 | OVER_QUOTA);
    ahb_write(quota_address(3), QUOTA_RESET);

    // released flag of every stream
    base = fresh_lines(1024);
    for (int stream = 0; stream < 8; stream++) begin
      release_stream(stream);
      for (int other = 0; other < 8; other++)
        expect_register(status_address(other), other <= stream ? RELEASED : 0, RELEASED);
    end
    for (int stream = 0; stream < 8; stream++) begin
      send_load(stream, at(base + 34'(stream), 0));
      settle();
      for (int other = 0; other < 8; other++)
        expect_register(status_address(other), other <= stream ? 0 : RELEASED, RELEASED);
    end

    // writebacks counted
    clear_counters();
    start = snapshot();
    base = fresh_lines(1024);
    push_stride(4, at(base, 0), 64, 64, 100);
    settle();
    flush_buffer();
    expect_counters(start, 1);
    if (writebacks_seen == start.writebacks)
      fail("no writeback seen after the flush of dirty lines");

    // CONTROL clears every counter
    clear_counters();
    foreach (counters[i])
      expect_register(counters[i], 0);
  endtask

  // request log checks for the prefetch run
  task automatic check_requests(input int mark, input logic [33:0] required [$], input logic [33:0] allowed [$],
                                input string what);
    int counts [logic [33:0]];
    for (int i = mark; i < request_log.size(); i++) begin
      if (counts.exists(request_log[i]))
        counts[request_log[i]]++;
      else
        counts[request_log[i]] = 1;
    end
    foreach (required[i])
      if (!counts.exists(required[i]))
        fail($sformatf("%s: line %h not requested", what, required[i]));
    foreach (counts[line]) begin
      bit listed = 0;
      foreach (allowed[i])
        if (allowed[i] == line)
          listed = 1;
      if (!listed)
        fail($sformatf("%s: line %h requested", what, line));
      if (counts[line] > 1)
        fail($sformatf("%s: line %h requested %0d times", what, line, counts[line]));
    end
  endtask

  function automatic logic [11:0] length_address(input int stream);
    return LENGTH_ADDRESS + 12'(4 * stream);
  endfunction

  function automatic logic [11:0] stride_address(input int stream);
    return STRIDE_ADDRESS + 12'(4 * stream);
  endfunction

  // prefetch, or its absence in the base revision
  task automatic test_prefetch();
    logic [31:0] configuration;
    logic [33:0] base;
    logic [33:0] line;
    logic [33:0] required [$];
    logic [33:0] allowed [$];
    snapshot_t   start;
    int          mark;
    int          written;
    int          victims [int];

    ahb_read(CONFIG_ADDRESS, configuration);
    start = snapshot();
    if (!configuration[8]) begin
      $display("base revision: prefetch registers read zero and nothing is fetched ahead");
      for (int stream = 0; stream < 8; stream++) begin
        ahb_write(length_address(stream), 32'hFFFF);
        ahb_write(stride_address(stream), 32'h40);
      end
      ahb_write(ENABLE_ADDRESS, 32'hFF);
      for (int stream = 0; stream < 8; stream++) begin
        expect_register(length_address(stream), 0);
        expect_register(stride_address(stream), 0);
      end
      expect_register(ENABLE_ADDRESS, 0);
      base = fresh_lines(1024);
      push_stride(0, at(base, 0), 8, 4 * 64, 0);
      settle();
      if (requests_seen - start.requests != 32)
        fail($sformatf("%0d lines requested for 32 demand lines", requests_seen - start.requests));
      expect_counters(start, 1);
      return;
    end

    $display("prefetch revision");

    // registers
    for (int stream = 0; stream < 8; stream++) begin
      ahb_write(length_address(stream), 32'h1234 + 32'(stream));
      ahb_write(stride_address(stream), 32'hFFFFC0 ^ 32'(stream * 8));
    end
    for (int stream = 0; stream < 8; stream++) begin
      expect_register(length_address(stream), 32'h1234 + 32'(stream), 32'hFFFF);
      expect_register(stride_address(stream), 32'hFFFFC0 ^ 32'(stream * 8), 32'hFF_FFFF);
    end
    ahb_write(ENABLE_ADDRESS, 32'hA5);
    expect_register(ENABLE_ADDRESS, 32'hA5, 32'hFF);
    ahb_write(ENABLE_ADDRESS, 32'h0);
    for (int stream = 0; stream < 8; stream++) begin
      ahb_write(length_address(stream), 0);
      ahb_write(stride_address(stream), 0);
    end

    // lines requested ahead of a unit-stride stream
    base = fresh_lines(1024);
    line = base + 100;
    ahb_write(length_address(3), 32'd4096);
    ahb_write(stride_address(3), 32'd8);
    ahb_write(ENABLE_ADDRESS, 32'h08);
    mark = request_log.size();
    push_stride(3, at(line, 0), 8, 4, 0);
    settle();
    cycles(60);
    required.delete();
    for (int k = 0; k <= 8; k++)
      required.push_back(line + 34'(k));
    check_requests(mark, required, required, "eight lines ahead");
    expect_register(length_address(3), 4096 - 4, 32'hFFFF);
    mark = request_log.size();
    push_stride(3, at(line + 1, 0), 8, 64, 0);
    settle();
    required.delete();
    check_requests(mark, required, required, "loads of prefetched lines");
    expect_register(length_address(3), 4096 - 68, 32'hFFFF);

    // negative stride
    line = base + 300;
    ahb_write(length_address(4), 32'd100);
    ahb_write(stride_address(4), 32'hFF_FFC0);
    ahb_write(ENABLE_ADDRESS, 32'h10);
    mark = request_log.size();
    send_load(4, at(line, 0));
    settle();
    cycles(60);
    required.delete();
    for (int k = 0; k <= 8; k++)
      required.push_back(line - 34'(k));
    check_requests(mark, required, required, "eight lines behind");

    // a short remaining length limits the lines ahead
    line = base + 500;
    ahb_write(length_address(5), 32'd20);
    ahb_write(stride_address(5), 32'd8);
    ahb_write(ENABLE_ADDRESS, 32'h20);
    mark = request_log.size();
    push_stride(5, at(line, 0), 8, 4, 0);
    settle();
    cycles(60);
    required.delete();
    required.push_back(line);
    required.push_back(line + 1);
    allowed = required;
    allowed.push_back(line + 2);
    check_requests(mark, required, allowed, "twenty elements ahead");
    push_stride(5, at(line, 4), 8, 24, 0);
    settle();
    expect_register(length_address(5), 0, 32'hFFFF);

    // a group that uses up the remaining length is fetched alone
    line = base + 700;
    ahb_write(length_address(2), 32'd4);
    ahb_write(stride_address(2), 32'd64);
    ahb_write(ENABLE_ADDRESS, 32'h04);
    mark = request_log.size();
    start_group(2);
    for (int i = 0; i < 4; i++)
      add_load(i, at(line, i));
    send_group();
    settle();
    cycles(60);
    required.delete();
    required.push_back(line);
    check_requests(mark, required, required, "four elements of a length of four");
    expect_register(length_address(2), 0, 32'hFFFF);
    $display("four elements of a length of four: line %h requested, with %0d lines after it", line,
             request_log.size() - mark - 1);

    // a short remaining length behind a negative stride
    // With 17 or 18 elements of -8 bytes the span ends in the third line back, so the case does not
    // depend on whether the missing element is counted before the product is taken.
    base = fresh_lines(1024);
    line = base + 100;
    ahb_write(length_address(7), 32'd18);
    ahb_write(stride_address(7), 32'hFF_FFF8);
    ahb_write(ENABLE_ADDRESS, 32'h80);
    mark = request_log.size();
    send_load(7, at(line, 0));
    settle();
    cycles(60);
    required.delete();
    for (int k = 0; k <= 3; k++)
      required.push_back(line - 34'(k));
    check_requests(mark, required, required, "eighteen elements behind");
    expect_register(length_address(7), 17, 32'hFFFF);

    // spans of 2^32 bytes
    // A 4 MiB stride is run with 1024 and 1025 elements, so that one of them gives a product of
    // exactly 2^32 (a reach of 2^26 lines) whichever length the engine takes.
    for (int extra = 0; extra < 2; extra++) begin
      line = base + 34'(300 + 200 * extra);
      ahb_write(length_address(7), 32'(1024 + extra));
      ahb_write(stride_address(7), 32'h40_0000);
      mark = request_log.size();
      send_load(7, at(line, 0));
      settle();
      cycles(60);
      required.delete();
      for (int k = 0; k <= 8; k++)
        required.push_back(line + 34'(k));
      check_requests(mark, required, required, $sformatf("%0d elements of 4 MiB ahead", 1024 + extra));
      expect_register(length_address(7), 32'(1023 + extra), 32'hFFFF);
    end
    ahb_write(ENABLE_ADDRESS, 32'h0);

    // a stream overtaking its own prefetches
    base = fresh_lines(2048);
    ahb_write(length_address(6), 32'hFFFF);
    ahb_write(stride_address(6), 32'd32);
    ahb_write(ENABLE_ADDRESS, 32'h40);
    start = snapshot();
    push_stride(6, at(base, 0), 32, 4 * 400, 20);
    push_stride(6, at(base + 800, 0), 8, 4 * 200, 20);
    settle();
    $display("overtaking stream: %0d lines requested for 900 demand lines", requests_seen - start.requests);
    ahb_write(ENABLE_ADDRESS, 32'h0);

    // prefetches held back by two-line groups, then the same with a release while they are queued. The
    // overtaking stream is released first, so that the prefetched lines have victims.
    release_stream(6);
    base = fresh_lines(1024);
    push_stride(1, at(base, 0), 8, 32 * 8, 0);
    settle();
    ahb_write(length_address(2), 32'd4096);
    ahb_write(stride_address(2), 32'd64);
    ahb_write(ENABLE_ADDRESS, 32'h04);
    for (int pass = 0; pass < 2; pass++) begin
      line = fresh_lines(1024) + 64;
      mark = request_log.size();
      send_load(2, at(line, 0));
      for (int k = 0; k < 120; k++) begin
        start_group(1);
        add_load(0, at(base + 34'((2 * k) % 32), 0));
        add_load(1, at(base + 34'((2 * k) % 32), 1));
        add_load(2, at(base + 34'((2 * k + 1) % 32), 2));
        add_load(3, at(base + 34'((2 * k + 1) % 32), 3));
        send_group();
      end
      wait_accepted(groups_accepted + 31);
      if (pass == 1)
        release_stream(2);
      settle();
      cycles(100);
      required.delete();
      for (int k = 0; k <= (pass == 0 ? 8 : 0); k++)
        required.push_back(line + 34'(k));
      check_requests(mark, required, required, pass == 0 ? "prefetches after two-line groups" :
                                                             "release with prefetches queued");
    end
    ahb_write(ENABLE_ADDRESS, 32'h0);

    // prefetches whose victims are dirty
    // Every stream is released first, so that the stores take invalid ways and released lines only and
    // stream 0 ends up holding all four ways of sets 128 to 136 with one stored element a line. Stream 0
    // is then released, since a prefetch may not force an eviction.
    for (int stream = 0; stream < 8; stream++)
      release_stream(stream);
    base = fresh_lines(1024);
    for (int index = 1; index <= 4; index++)
      for (int set = 128; set <= 136; set++) begin
        start_group(0);
        add_store(0, at(set_line(base, set, index), (set + index) % 8), random_word());
        send_group();
      end
    settle();
    release_stream(0);
    expect_register(status_address(0), 36 | RELEASED);

    line = set_line(base, 128, 0);
    ahb_write(length_address(5), 32'd4096);
    ahb_write(stride_address(5), 32'd64);
    ahb_write(ENABLE_ADDRESS, 32'h20);
    mark = request_log.size();
    written = writeback_log.size();
    send_load(5, at(line, 0));
    settle();
    cycles(60);
    required.delete();
    for (int k = 0; k <= 8; k++)
      required.push_back(line + 34'(k));
    check_requests(mark, required, required, "prefetches over dirty victims");

    // one stored line of each set written back with its own column
    victims.delete();
    for (int i = written; i < writeback_log.size(); i++) begin
      logic [33:0] victim;
      int          set;
      int          index;
      victim = writeback_log[i].line;
      set = int'(victim[7:0]);
      index = int'(victim[12:8]);
      if (victim[33:13] != base[33:13] || set < 128 || set > 136 || index < 1 || index > 4) begin
        fail($sformatf("prefetches over dirty victims: line %h written back", victim));
        continue;
      end
      if (writeback_log[i].mask != 8'(1 << ((set + index) % 8)))
        fail($sformatf("prefetches over dirty victims: line %h written back with mask %b", victim,
                       writeback_log[i].mask));
      if (victims.exists(set))
        victims[set]++;
      else
        victims[set] = 1;
    end
    for (int set = 128; set <= 136; set++) begin
      if (!victims.exists(set))
        fail($sformatf("prefetches over dirty victims: no victim of set %0d written back", set));
      else if (victims[set] > 1)
        fail($sformatf("prefetches over dirty victims: %0d victims of set %0d written back", victims[set], set));
    end
    ahb_write(ENABLE_ADDRESS, 32'h0);

    // prefetched lines hit, and the stored elements read back
    mark = request_log.size();
    for (int k = 1; k <= 8; k++)
      send_load(5, at(line + 34'(k), k % 8));
    settle();
    required.delete();
    check_requests(mark, required, required, "loads of lines prefetched over dirty victims");
    for (int index = 1; index <= 4; index++)
      for (int set = 128; set <= 136; set++)
        send_load(0, at(set_line(base, set, index), (set + index) % 8));
    settle();

    flush_and_read_back();
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    maker.state = maker.state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random_word());
    power_on_reset();
    $display("test %s seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test_name, seed, core_period_ns,
             core_period_ns * 2.5);
    case (test_name)
      "workload": test_workload();
      "hits_merges": test_hits_merges();
      "stores_writebacks": test_stores_writebacks();
      "victims": test_victims();
      "free_list": test_free_list();
      "tag_writes": test_tag_writes();
      "bank_contention": test_bank_contention();
      "credits_fills": test_credits_fills();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      "prefetch": test_prefetch();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    settle();
    finish_run();
  end

endmodule

