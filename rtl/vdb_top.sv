module vdb_top
    import vdb_pkg::*;
(
    input  logic                                core_clk,
    input  logic                                core_rst_n,
    input  logic                                fabric_clk,
    input  logic                                fabric_rst_n,

    input  logic                                lane_req_valid,
    output logic                                lane_req_ready,
    input  logic [STREAM_WIDTH-1:0]             lane_req_stream,
    input  logic [ELEMENTS-1:0]                 lane_req_element_valid,
    input  logic [ELEMENTS-1:0]                 lane_req_store,
    input  logic [ELEMENTS*ADDRESS_WIDTH-1:0]   lane_req_address,
    input  logic [ELEMENTS*ELEMENT_WIDTH-1:0]   lane_req_data,
    input  logic [ELEMENTS*LANE_TAG_WIDTH-1:0]  lane_req_tag,
    output logic [ELEMENTS-1:0]                 lane_rsp_valid,
    output logic [ELEMENTS*ELEMENT_WIDTH-1:0]   lane_rsp_data,
    output logic [ELEMENTS*LANE_TAG_WIDTH-1:0]  lane_rsp_tag,
    input  logic                                lane_release_valid,
    input  logic [STREAM_WIDTH-1:0]             lane_release_stream,

    output logic                                mem_req_valid,
    output logic [LINE_WIDTH-1:0]               mem_req_address,
    output logic [MEM_ID_WIDTH-1:0]             mem_req_id,
    input  logic                                mem_req_credit,
    input  logic                                mem_fill_valid,
    input  logic [MEM_ID_WIDTH-1:0]             mem_fill_id,
    input  logic [LINE_BITS-1:0]                mem_fill_data,
    output logic                                mem_fill_credit,
    output logic                                mem_wb_valid,
    output logic [LINE_WIDTH-1:0]               mem_wb_address,
    output logic [LINE_BITS-1:0]                mem_wb_data,
    output logic [COLUMNS-1:0]                  mem_wb_mask,
    input  logic                                mem_wb_credit,

    input  logic                                hsel,
    input  logic [11:0]                         haddr,
    input  logic [1:0]                          htrans,
    input  logic                                hwrite,
    input  logic [2:0]                          hsize,
    input  logic [31:0]                         hwdata,
    input  logic                                hready,
    output logic                                hreadyout,
    output logic [31:0]                         hrdata,
    output logic                                hresp,

    input  logic                                scan_en,
    input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
    output logic [TOP_SCAN_CHAINS-1:0]          scan_out
);

    localparam int WORD_ADDRESS_WIDTH = 10;
    localparam int COUNTERS = 8;
    localparam int QUIET_WIDTH = $clog2(RESET_QUIET_CYCLES + 1);
    localparam int PAIRS = ELEMENTS * (ELEMENTS - 1) / 2;

    // reset synchronizers
    logic core_reset_n;
    logic fabric_reset_n;

    vdb_synchronizer core_reset_synchronizer (
        .clock    (core_clk),
        .data_in  (core_rst_n),
        .data_out (core_reset_n)
    );

    vdb_synchronizer fabric_reset_synchronizer (
        .clock    (fabric_clk),
        .data_in  (fabric_rst_n),
        .data_out (fabric_reset_n)
    );

    // reset quiet period
    logic [QUIET_WIDTH-1:0] quiet_count;
    logic                   quiet;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            quiet_count <= QUIET_WIDTH'(RESET_QUIET_CYCLES);
            quiet <= 1'b1;
        end else begin
            if (quiet_count != '0)
                quiet_count <= quiet_count - 1'b1;
            quiet <= quiet_count != '0;
        end
    end

    // bank results
    logic [LOOKUPS-1:0]                  bank0_lookup_hit;
    logic [LOOKUPS-1:0]                  bank0_lookup_state_valid;
    logic [LOOKUPS-1:0]                  bank0_lookup_state_pending;
    logic [LOOKUPS-1:0]                  bank0_lookup_state_dirty;
    logic [LOOKUPS*STREAM_WIDTH-1:0]     bank0_lookup_state_stream;
    logic [LOOKUPS*TAG_WIDTH-1:0]        bank0_lookup_state_tag;
    logic [LOOKUPS-1:0]                  bank1_lookup_hit;
    logic [LOOKUPS-1:0]                  bank1_lookup_state_valid;
    logic [LOOKUPS-1:0]                  bank1_lookup_state_pending;
    logic [LOOKUPS-1:0]                  bank1_lookup_state_dirty;
    logic [LOOKUPS*STREAM_WIDTH-1:0]     bank1_lookup_state_stream;
    logic [LOOKUPS*TAG_WIDTH-1:0]        bank1_lookup_state_tag;
    logic [LOOKUPS-1:0]                  bank2_lookup_hit;
    logic [LOOKUPS-1:0]                  bank2_lookup_state_valid;
    logic [LOOKUPS-1:0]                  bank2_lookup_state_pending;
    logic [LOOKUPS-1:0]                  bank2_lookup_state_dirty;
    logic [LOOKUPS*STREAM_WIDTH-1:0]     bank2_lookup_state_stream;
    logic [LOOKUPS*TAG_WIDTH-1:0]        bank2_lookup_state_tag;
    logic [LOOKUPS-1:0]                  bank3_lookup_hit;
    logic [LOOKUPS-1:0]                  bank3_lookup_state_valid;
    logic [LOOKUPS-1:0]                  bank3_lookup_state_pending;
    logic [LOOKUPS-1:0]                  bank3_lookup_state_dirty;
    logic [LOOKUPS*STREAM_WIDTH-1:0]     bank3_lookup_state_stream;
    logic [LOOKUPS*TAG_WIDTH-1:0]        bank3_lookup_state_tag;

    // tag writes
    logic [LOOKUPS-1:0]                  bank0_tag_write_valid;
    logic [SET_WIDTH-1:0]                bank0_tag_write_set;
    logic [TAG_WIDTH-1:0]                bank0_tag_write_tag;
    logic [LOOKUPS-1:0]                  bank1_tag_write_valid;
    logic [SET_WIDTH-1:0]                bank1_tag_write_set;
    logic [TAG_WIDTH-1:0]                bank1_tag_write_tag;
    logic [LOOKUPS-1:0]                  bank2_tag_write_valid;
    logic [SET_WIDTH-1:0]                bank2_tag_write_set;
    logic [TAG_WIDTH-1:0]                bank2_tag_write_tag;
    logic [LOOKUPS-1:0]                  bank3_tag_write_valid;
    logic [SET_WIDTH-1:0]                bank3_tag_write_set;
    logic [TAG_WIDTH-1:0]                bank3_tag_write_tag;

    // bank commands
    logic [ELEMENTS-1:0]                 element_valid;
    logic [ELEMENTS-1:0]                 element_write;
    logic [ELEMENTS*BANK_WIDTH-1:0]      element_bank;
    logic [ELEMENTS*SET_WIDTH-1:0]       element_set;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]    element_column;
    logic [ELEMENTS*ELEMENT_WIDTH-1:0]   element_data;
    logic                                fill_write_valid;
    logic [BANK_WIDTH-1:0]               fill_write_bank;
    logic [SET_WIDTH-1:0]                fill_write_set;
    logic [COLUMNS-1:0]                  fill_write_mask;
    logic [LINE_BITS-1:0]                fill_data;
    logic                                victim_read_valid;
    logic [BANK_WIDTH-1:0]               victim_read_bank;
    logic [SET_WIDTH-1:0]                victim_read_set;
    logic [PLACE_WIDTH-1:0]              victim_read_place;
    logic [LINE_WIDTH-1:0]               victim_read_line;
    logic [LOOKUPS-1:0]                  allocate_valid;
    logic [LOOKUPS*BANK_WIDTH-1:0]       allocate_bank;
    logic [LOOKUPS*SET_WIDTH-1:0]        allocate_set;
    logic [LOOKUPS*STREAM_WIDTH-1:0]     allocate_stream;
    logic [LOOKUPS-1:0]                  allocate_prefetch;
    logic [LOOKUPS-1:0]                  evict_valid;
    logic [LOOKUPS*STREAM_WIDTH-1:0]     evict_stream;

    // bank outputs
    logic [BANKS-1:0][ELEMENTS-1:0]               bank_read_valid;
    logic [BANKS-1:0][ELEMENTS*ELEMENT_WIDTH-1:0] bank_read_data;
    logic [BANKS-1:0]                             bank_victim_valid;
    logic [BANKS-1:0][LINE_BITS-1:0]              bank_victim_data;
    logic [BANKS-1:0][COLUMNS-1:0]                bank_victim_mask;

    // lookups and pass
    logic [LOOKUPS-1:0]                  lookup_valid;
    logic [LOOKUPS*LINE_WIDTH-1:0]       lookup_line;
    logic                                pass_valid;
    logic [GROUP_WIDTH-1:0]              pass_group;
    logic [STREAM_WIDTH-1:0]             pass_stream;
    logic [LOOKUPS-1:0]                  pass_line_valid;
    logic [LOOKUPS-1:0]                  pass_line_prefetch;
    logic [LOOKUPS*LINE_WIDTH-1:0]       pass_line;
    logic [ELEMENTS-1:0]                 pass_element_valid;
    logic [ELEMENTS-1:0]                 pass_element_store;
    logic [ELEMENTS-1:0]                 pass_element_line;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]    pass_element_column;
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0]  pass_element_tag;
    logic [PREFETCH_LENGTH_WIDTH-1:0]    pass_prefetch_length;
    logic [PREFETCH_STRIDE_WIDTH-1:0]    pass_prefetch_stride;
    logic                                pass_prefetch_enable;
    logic                                result_valid;
    logic [GROUP_WIDTH-1:0]              result_group;
    logic [ELEMENTS-1:0]                 result_served;
    logic                                result_hold;
    logic                                lookup_block;
    logic                                prefetch_valid;
    logic [LINE_WIDTH-1:0]               prefetch_line;
    logic [STREAM_WIDTH-1:0]             prefetch_stream;
    logic                                prefetch_taken;

    // responses
    logic [ELEMENTS-1:0]                 response_valid;
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0]  response_tag;
    logic [ELEMENTS-1:0]                 response_from_fill;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]    response_select;
    logic [FILL_SLOT_WIDTH-1:0]          response_fill_slot;

    // fills, writebacks and requests
    logic                                fill_valid;
    logic [MEM_ID_WIDTH-1:0]             fill_id;
    logic [FILL_SLOT_WIDTH-1:0]          fill_slot;
    logic                                fill_done;
    logic                                fill_dropped;
    logic                                fill_head_dropped;
    logic [FILL_PLACES*LINE_BITS-1:0]    fill_place_data;
    logic [WRITEBACK_PLACES-1:0]         writeback_sent;
    logic                                mem_request_valid;
    logic [LINE_WIDTH-1:0]               mem_request_line;
    logic [MEM_ID_WIDTH-1:0]             mem_request_id;
    logic                                mem_request_credit;

    // streams and events
    logic [STREAMS-1:0]                  stream_released;
    logic [STREAMS-1:0]                  stream_over_quota;
    logic                                release_valid;
    logic [STREAM_WIDTH-1:0]             release_stream;
    logic [2:0]                          event_hit;
    logic [2:0]                          event_merge;
    logic [1:0]                          event_miss;
    logic [1:0]                          event_forced;
    logic                                event_fill;

    // group queue
    logic [GROUP_QUEUE_DEPTH*STREAM_WIDTH-1:0]             place_stream;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_store;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS*(ADDRESS_WIDTH-3)-1:0] place_address;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS*LANE_TAG_WIDTH-1:0]  place_tag;
    logic [GROUP_QUEUE_DEPTH*PAIRS-1:0]                    place_same_line;
    logic [GROUP_QUEUE_DEPTH-1:0]                          place_valid_next;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_open_next;
    logic [GROUP_QUEUE_DEPTH-1:0]                          place_write;
    logic [PAIRS-1:0]                                      lane_same_line;
    logic [ELEMENTS-1:0]                                   lane_set_odd;
    logic [ELEMENTS*LINE_WIDTH-1:0]                        fresh_line;
    logic                                                  served_valid;
    logic [GROUP_WIDTH-1:0]                                served_place;
    logic [ELEMENTS-1:0]                                   served_mask;
    logic                                                  store_load;
    logic [GROUP_QUEUE_DEPTH-1:0]                          store_place;
    logic                                                  request_valid;
    logic [STREAM_WIDTH-1:0]                               request_stream;
    logic [ELEMENTS-1:0]                                   request_elements;

    vdb_top_group_queue group_queue (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .scan_en                (scan_en),
        .quiet                  (quiet),
        .lane_req_valid         (lane_req_valid),
        .lane_req_ready         (lane_req_ready),
        .lane_req_stream        (lane_req_stream),
        .lane_req_element_valid (lane_req_element_valid),
        .lane_req_store         (lane_req_store),
        .lane_req_address       (lane_req_address),
        .lane_req_data          (lane_req_data),
        .lane_req_tag           (lane_req_tag),
        .place_stream           (place_stream),
        .place_store            (place_store),
        .place_address          (place_address),
        .place_tag              (place_tag),
        .place_same_line        (place_same_line),
        .place_valid_next       (place_valid_next),
        .place_open_next        (place_open_next),
        .place_write            (place_write),
        .lane_same_line         (lane_same_line),
        .lane_set_odd           (lane_set_odd),
        .fresh_line             (fresh_line),
        .served_valid           (served_valid),
        .served_place           (served_place),
        .served_mask            (served_mask),
        .store_load             (store_load),
        .store_place            (store_place),
        .element_data           (element_data),
        .request_valid          (request_valid),
        .request_stream         (request_stream),
        .request_elements       (request_elements)
    );

    // stage G and the pass registers
    logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0] stream_prefetch_length;
    logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0] stream_prefetch_length_next;
    logic [STREAMS*PREFETCH_STRIDE_WIDTH-1:0] stream_prefetch_stride;
    logic [STREAMS-1:0]                       stream_prefetch_enable;

    vdb_top_pass_issue pass_issue (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .place_stream           (place_stream),
        .place_store            (place_store),
        .place_address          (place_address),
        .place_tag              (place_tag),
        .place_same_line        (place_same_line),
        .place_valid_next       (place_valid_next),
        .place_open_next        (place_open_next),
        .place_write            (place_write),
        .lane_same_line         (lane_same_line),
        .lane_set_odd           (lane_set_odd),
        .fresh_line             (fresh_line),
        .lane_req_element_valid (lane_req_element_valid),
        .lookup_block           (lookup_block),
        .result_valid           (result_valid),
        .result_group           (result_group),
        .result_served          (result_served),
        .result_hold            (result_hold),
        .prefetch_valid         (prefetch_valid),
        .prefetch_line          (prefetch_line),
        .prefetch_stream        (prefetch_stream),
        .prefetch_taken         (prefetch_taken),
        .stream_prefetch_length_next (stream_prefetch_length_next),
        .stream_prefetch_stride (stream_prefetch_stride),
        .stream_prefetch_enable (stream_prefetch_enable),
        .lookup_valid           (lookup_valid),
        .lookup_line            (lookup_line),
        .pass_valid             (pass_valid),
        .pass_group             (pass_group),
        .pass_stream            (pass_stream),
        .pass_line_valid        (pass_line_valid),
        .pass_line_prefetch     (pass_line_prefetch),
        .pass_line              (pass_line),
        .pass_element_valid     (pass_element_valid),
        .pass_element_store     (pass_element_store),
        .pass_element_line      (pass_element_line),
        .pass_element_column    (pass_element_column),
        .pass_element_tag       (pass_element_tag),
        .pass_prefetch_length   (pass_prefetch_length),
        .pass_prefetch_stride   (pass_prefetch_stride),
        .pass_prefetch_enable   (pass_prefetch_enable),
        .served_valid           (served_valid),
        .served_place           (served_place),
        .served_mask            (served_mask),
        .store_load             (store_load),
        .store_place            (store_place)
    );

    // miss tracker
    vdb_miss_tracker u_miss_tracker (
        .core_clk                   (core_clk),
        .core_rst_n                 (core_reset_n),
        .bank0_lookup_hit           (bank0_lookup_hit),
        .bank0_lookup_state_valid   (bank0_lookup_state_valid),
        .bank0_lookup_state_pending (bank0_lookup_state_pending),
        .bank0_lookup_state_dirty   (bank0_lookup_state_dirty),
        .bank0_lookup_state_stream  (bank0_lookup_state_stream),
        .bank0_lookup_state_tag     (bank0_lookup_state_tag),
        .bank1_lookup_hit           (bank1_lookup_hit),
        .bank1_lookup_state_valid   (bank1_lookup_state_valid),
        .bank1_lookup_state_pending (bank1_lookup_state_pending),
        .bank1_lookup_state_dirty   (bank1_lookup_state_dirty),
        .bank1_lookup_state_stream  (bank1_lookup_state_stream),
        .bank1_lookup_state_tag     (bank1_lookup_state_tag),
        .bank2_lookup_hit           (bank2_lookup_hit),
        .bank2_lookup_state_valid   (bank2_lookup_state_valid),
        .bank2_lookup_state_pending (bank2_lookup_state_pending),
        .bank2_lookup_state_dirty   (bank2_lookup_state_dirty),
        .bank2_lookup_state_stream  (bank2_lookup_state_stream),
        .bank2_lookup_state_tag     (bank2_lookup_state_tag),
        .bank3_lookup_hit           (bank3_lookup_hit),
        .bank3_lookup_state_valid   (bank3_lookup_state_valid),
        .bank3_lookup_state_pending (bank3_lookup_state_pending),
        .bank3_lookup_state_dirty   (bank3_lookup_state_dirty),
        .bank3_lookup_state_stream  (bank3_lookup_state_stream),
        .bank3_lookup_state_tag     (bank3_lookup_state_tag),
        .bank0_tag_write_valid      (bank0_tag_write_valid),
        .bank0_tag_write_set        (bank0_tag_write_set),
        .bank0_tag_write_tag        (bank0_tag_write_tag),
        .bank1_tag_write_valid      (bank1_tag_write_valid),
        .bank1_tag_write_set        (bank1_tag_write_set),
        .bank1_tag_write_tag        (bank1_tag_write_tag),
        .bank2_tag_write_valid      (bank2_tag_write_valid),
        .bank2_tag_write_set        (bank2_tag_write_set),
        .bank2_tag_write_tag        (bank2_tag_write_tag),
        .bank3_tag_write_valid      (bank3_tag_write_valid),
        .bank3_tag_write_set        (bank3_tag_write_set),
        .bank3_tag_write_tag        (bank3_tag_write_tag),
        .lookup_valid               (lookup_valid),
        .pass_valid                 (pass_valid),
        .pass_group                 (pass_group),
        .pass_stream                (pass_stream),
        .pass_line_valid            (pass_line_valid),
        .pass_line_prefetch         (pass_line_prefetch),
        .pass_line                  (pass_line),
        .pass_element_valid         (pass_element_valid),
        .pass_element_store         (pass_element_store),
        .pass_element_line          (pass_element_line),
        .pass_element_column        (pass_element_column),
        .pass_element_tag           (pass_element_tag),
        .pass_prefetch_length       (pass_prefetch_length),
        .pass_prefetch_stride       (pass_prefetch_stride),
        .pass_prefetch_enable       (pass_prefetch_enable),
        .result_valid               (result_valid),
        .result_group               (result_group),
        .result_served              (result_served),
        .result_hold                (result_hold),
        .lookup_block               (lookup_block),
        .element_valid              (element_valid),
        .element_write              (element_write),
        .element_bank               (element_bank),
        .element_set                (element_set),
        .element_column             (element_column),
        .fill_write_valid           (fill_write_valid),
        .fill_write_bank            (fill_write_bank),
        .fill_write_set             (fill_write_set),
        .fill_write_mask            (fill_write_mask),
        .victim_read_valid          (victim_read_valid),
        .victim_read_bank           (victim_read_bank),
        .victim_read_set            (victim_read_set),
        .victim_read_place          (victim_read_place),
        .victim_read_line           (victim_read_line),
        .allocate_valid             (allocate_valid),
        .allocate_bank              (allocate_bank),
        .allocate_set               (allocate_set),
        .allocate_stream            (allocate_stream),
        .allocate_prefetch          (allocate_prefetch),
        .evict_valid                (evict_valid),
        .evict_stream               (evict_stream),
        .response_valid             (response_valid),
        .response_tag               (response_tag),
        .response_from_fill         (response_from_fill),
        .response_select            (response_select),
        .response_fill_slot         (response_fill_slot),
        .fill_valid                 (fill_valid),
        .fill_id                    (fill_id),
        .fill_slot                  (fill_slot),
        .fill_done                  (fill_done),
        .fill_dropped               (fill_dropped),
        .writeback_sent             (writeback_sent),
        .mem_request_valid          (mem_request_valid),
        .mem_request_line           (mem_request_line),
        .mem_request_id             (mem_request_id),
        .mem_request_credit         (mem_request_credit),
        .quiet                      (quiet),
        .stream_released            (stream_released),
        .stream_over_quota          (stream_over_quota),
        .release_valid              (release_valid),
        .release_stream             (release_stream),
        .prefetch_valid             (prefetch_valid),
        .prefetch_line              (prefetch_line),
        .prefetch_stream            (prefetch_stream),
        .prefetch_taken             (prefetch_taken),
        .event_hit                  (event_hit),
        .event_merge                (event_merge),
        .event_miss                 (event_miss),
        .event_forced               (event_forced),
        .event_fill                 (event_fill),
        .scan_en                    (scan_en),
        .scan_in                    (scan_in[47:24]),
        .scan_out                   (scan_out[47:24])
    );

    // line banks
    vdb_line_bank u_line_bank_0 (
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .bank_id              (2'd0),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_hit           (bank0_lookup_hit),
        .lookup_state_valid   (bank0_lookup_state_valid),
        .lookup_state_pending (bank0_lookup_state_pending),
        .lookup_state_dirty   (bank0_lookup_state_dirty),
        .lookup_state_stream  (bank0_lookup_state_stream),
        .lookup_state_tag     (bank0_lookup_state_tag),
        .tag_write_valid      (bank0_tag_write_valid),
        .tag_write_set        (bank0_tag_write_set),
        .tag_write_tag        (bank0_tag_write_tag),
        .element_valid        (element_valid),
        .element_write        (element_write),
        .element_bank         (element_bank),
        .element_set          (element_set),
        .element_column       (element_column),
        .element_data         (element_data),
        .fill_write_valid     (fill_write_valid),
        .fill_write_bank      (fill_write_bank),
        .fill_write_set       (fill_write_set),
        .fill_write_mask      (fill_write_mask),
        .fill_data            (fill_data),
        .victim_read_valid    (victim_read_valid),
        .victim_read_bank     (victim_read_bank),
        .victim_read_set      (victim_read_set),
        .allocate_valid       (allocate_valid),
        .allocate_bank        (allocate_bank),
        .allocate_set         (allocate_set),
        .allocate_stream      (allocate_stream),
        .read_valid           (bank_read_valid[0]),
        .read_data            (bank_read_data[0]),
        .victim_valid         (bank_victim_valid[0]),
        .victim_data          (bank_victim_data[0]),
        .victim_mask          (bank_victim_mask[0]),
        .scan_en              (scan_en),
        .scan_in              (scan_in[11:0]),
        .scan_out             (scan_out[11:0])
    );

    vdb_line_bank u_line_bank_1 (
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .bank_id              (2'd1),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_hit           (bank1_lookup_hit),
        .lookup_state_valid   (bank1_lookup_state_valid),
        .lookup_state_pending (bank1_lookup_state_pending),
        .lookup_state_dirty   (bank1_lookup_state_dirty),
        .lookup_state_stream  (bank1_lookup_state_stream),
        .lookup_state_tag     (bank1_lookup_state_tag),
        .tag_write_valid      (bank1_tag_write_valid),
        .tag_write_set        (bank1_tag_write_set),
        .tag_write_tag        (bank1_tag_write_tag),
        .element_valid        (element_valid),
        .element_write        (element_write),
        .element_bank         (element_bank),
        .element_set          (element_set),
        .element_column       (element_column),
        .element_data         (element_data),
        .fill_write_valid     (fill_write_valid),
        .fill_write_bank      (fill_write_bank),
        .fill_write_set       (fill_write_set),
        .fill_write_mask      (fill_write_mask),
        .fill_data            (fill_data),
        .victim_read_valid    (victim_read_valid),
        .victim_read_bank     (victim_read_bank),
        .victim_read_set      (victim_read_set),
        .allocate_valid       (allocate_valid),
        .allocate_bank        (allocate_bank),
        .allocate_set         (allocate_set),
        .allocate_stream      (allocate_stream),
        .read_valid           (bank_read_valid[1]),
        .read_data            (bank_read_data[1]),
        .victim_valid         (bank_victim_valid[1]),
        .victim_data          (bank_victim_data[1]),
        .victim_mask          (bank_victim_mask[1]),
        .scan_en              (scan_en),
        .scan_in              (scan_in[23:12]),
        .scan_out             (scan_out[23:12])
    );

    vdb_line_bank u_line_bank_2 (
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .bank_id              (2'd2),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_hit           (bank2_lookup_hit),
        .lookup_state_valid   (bank2_lookup_state_valid),
        .lookup_state_pending (bank2_lookup_state_pending),
        .lookup_state_dirty   (bank2_lookup_state_dirty),
        .lookup_state_stream  (bank2_lookup_state_stream),
        .lookup_state_tag     (bank2_lookup_state_tag),
        .tag_write_valid      (bank2_tag_write_valid),
        .tag_write_set        (bank2_tag_write_set),
        .tag_write_tag        (bank2_tag_write_tag),
        .element_valid        (element_valid),
        .element_write        (element_write),
        .element_bank         (element_bank),
        .element_set          (element_set),
        .element_column       (element_column),
        .element_data         (element_data),
        .fill_write_valid     (fill_write_valid),
        .fill_write_bank      (fill_write_bank),
        .fill_write_set       (fill_write_set),
        .fill_write_mask      (fill_write_mask),
        .fill_data            (fill_data),
        .victim_read_valid    (victim_read_valid),
        .victim_read_bank     (victim_read_bank),
        .victim_read_set      (victim_read_set),
        .allocate_valid       (allocate_valid),
        .allocate_bank        (allocate_bank),
        .allocate_set         (allocate_set),
        .allocate_stream      (allocate_stream),
        .read_valid           (bank_read_valid[2]),
        .read_data            (bank_read_data[2]),
        .victim_valid         (bank_victim_valid[2]),
        .victim_data          (bank_victim_data[2]),
        .victim_mask          (bank_victim_mask[2]),
        .scan_en              (scan_en),
        .scan_in              (scan_in[59:48]),
        .scan_out             (scan_out[59:48])
    );

    vdb_line_bank u_line_bank_3 (
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .bank_id              (2'd3),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_hit           (bank3_lookup_hit),
        .lookup_state_valid   (bank3_lookup_state_valid),
        .lookup_state_pending (bank3_lookup_state_pending),
        .lookup_state_dirty   (bank3_lookup_state_dirty),
        .lookup_state_stream  (bank3_lookup_state_stream),
        .lookup_state_tag     (bank3_lookup_state_tag),
        .tag_write_valid      (bank3_tag_write_valid),
        .tag_write_set        (bank3_tag_write_set),
        .tag_write_tag        (bank3_tag_write_tag),
        .element_valid        (element_valid),
        .element_write        (element_write),
        .element_bank         (element_bank),
        .element_set          (element_set),
        .element_column       (element_column),
        .element_data         (element_data),
        .fill_write_valid     (fill_write_valid),
        .fill_write_bank      (fill_write_bank),
        .fill_write_set       (fill_write_set),
        .fill_write_mask      (fill_write_mask),
        .fill_data            (fill_data),
        .victim_read_valid    (victim_read_valid),
        .victim_read_bank     (victim_read_bank),
        .victim_read_set      (victim_read_set),
        .allocate_valid       (allocate_valid),
        .allocate_bank        (allocate_bank),
        .allocate_set         (allocate_set),
        .allocate_stream      (allocate_stream),
        .read_valid           (bank_read_valid[3]),
        .read_data            (bank_read_data[3]),
        .victim_valid         (bank_victim_valid[3]),
        .victim_data          (bank_victim_data[3]),
        .victim_mask          (bank_victim_mask[3]),
        .scan_en              (scan_en),
        .scan_in              (scan_in[71:60]),
        .scan_out             (scan_out[71:60])
    );

    // bank outputs are zero where a bank did not read
    logic [ELEMENTS*ELEMENT_WIDTH-1:0] read_data;
    logic                              victim_valid;
    logic [LINE_BITS-1:0]              victim_data;
    logic [COLUMNS-1:0]                victim_mask;

    assign read_data = bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3];
    assign victim_valid = |bank_victim_valid;
    assign victim_data = bank_victim_data[0] | bank_victim_data[1] | bank_victim_data[2] | bank_victim_data[3];
    assign victim_mask = bank_victim_mask[0] | bank_victim_mask[1] | bank_victim_mask[2] | bank_victim_mask[3];

    // lane responses
    vdb_top_response response (
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .scan_en            (scan_en),
        .response_valid     (response_valid),
        .response_tag       (response_tag),
        .response_from_fill (response_from_fill),
        .response_select    (response_select),
        .response_fill_slot (response_fill_slot),
        .read_data          (read_data),
        .fill_place_data    (fill_place_data),
        .lane_rsp_valid     (lane_rsp_valid),
        .lane_rsp_data      (lane_rsp_data),
        .lane_rsp_tag       (lane_rsp_tag)
    );

    // fill buffer
    vdb_top_fill_buffer fill_buffer (
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .scan_en         (scan_en),
        .quiet           (quiet),
        .request_valid   (mem_req_valid),
        .request_id      (mem_req_id),
        .mem_fill_valid  (mem_fill_valid),
        .mem_fill_id     (mem_fill_id),
        .mem_fill_data   (mem_fill_data),
        .mem_fill_credit (mem_fill_credit),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_slot       (fill_slot),
        .fill_done       (fill_done),
        .fill_dropped    (fill_dropped),
        .fill_data       (fill_data),
        .head_dropped    (fill_head_dropped),
        .place_data      (fill_place_data)
    );

    // writeback buffer
    vdb_top_writeback_buffer writeback_buffer (
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .scan_en           (scan_en),
        .quiet             (quiet),
        .victim_read_place (victim_read_place),
        .victim_read_line  (victim_read_line),
        .victim_valid      (victim_valid),
        .victim_data       (victim_data),
        .victim_mask       (victim_mask),
        .writeback_sent    (writeback_sent),
        .mem_wb_valid      (mem_wb_valid),
        .mem_wb_address    (mem_wb_address),
        .mem_wb_data       (mem_wb_data),
        .mem_wb_mask       (mem_wb_mask),
        .mem_wb_credit     (mem_wb_credit)
    );

    // memory requests
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            mem_req_valid <= 1'b0;
            mem_request_credit <= 1'b0;
        end else begin
            mem_req_valid <= mem_request_valid;
            mem_request_credit <= mem_req_credit;
        end
    end

    always_ff @(posedge core_clk) begin
        mem_req_address <= mem_request_line;
        mem_req_id <= mem_request_id;
    end

    // stream table
    logic [STREAMS-1:0]             quota_write;
    logic [STREAMS-1:0]             length_write;
    logic [STREAMS-1:0]             stride_write;
    logic                           enable_write;
    logic [31:0]                    write_data;
    logic [STREAMS*QUOTA_WIDTH-1:0] stream_quota;
    logic [STREAMS*QUOTA_WIDTH-1:0] stream_lines;

    vdb_top_stream_table stream_table (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .request_valid          (request_valid),
        .request_stream         (request_stream),
        .request_elements       (request_elements),
        .lane_release_valid     (lane_release_valid),
        .lane_release_stream    (lane_release_stream),
        .release_valid          (release_valid),
        .release_stream         (release_stream),
        .allocate_valid         (allocate_valid),
        .allocate_stream        (allocate_stream),
        .evict_valid            (evict_valid),
        .evict_stream           (evict_stream),
        .quota_write            (quota_write),
        .length_write           (length_write),
        .stride_write           (stride_write),
        .enable_write           (enable_write),
        .write_data             (write_data),
        .stream_released        (stream_released),
        .stream_over_quota      (stream_over_quota),
        .stream_quota           (stream_quota),
        .stream_lines           (stream_lines),
        .stream_prefetch_length (stream_prefetch_length),
        .stream_prefetch_length_next (stream_prefetch_length_next),
        .stream_prefetch_stride (stream_prefetch_stride),
        .stream_prefetch_enable (stream_prefetch_enable)
    );

    // event counters
    // stalls are counted from registered copies of the lane handshake
    logic                         request_offered;
    logic                         ready_before;
    logic                         counters_clear;
    logic [COUNTERS*32-1:0]       counters;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            request_offered <= 1'b0;
            ready_before <= 1'b0;
        end else begin
            request_offered <= lane_req_valid;
            ready_before <= lane_req_ready;
        end
    end

    vdb_top_event_counters event_counters (
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .clear              (counters_clear),
        .event_hit          (event_hit),
        .event_miss         (event_miss),
        .event_merge        (event_merge),
        .event_fill         (event_fill),
        .event_writeback    (mem_wb_valid),
        .event_forced       (event_forced),
        .event_stall        (request_offered & ~ready_before),
        .event_dropped_fill (fill_dropped | fill_head_dropped),
        .counters           (counters)
    );

    // register crossing
    logic                          access_request;
    logic [WORD_ADDRESS_WIDTH-1:0] access_address;
    logic                          access_write;
    logic [31:0]                   access_data;
    logic                          access_acknowledge;
    logic [31:0]                   access_read_data;
    logic                          access_refused;

    vdb_top_registers registers (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .access_request         (access_request),
        .access_address         (access_address),
        .access_write           (access_write),
        .access_data            (access_data),
        .access_acknowledge     (access_acknowledge),
        .access_read_data       (access_read_data),
        .access_refused         (access_refused),
        .counters_clear         (counters_clear),
        .quota_write            (quota_write),
        .length_write           (length_write),
        .stride_write           (stride_write),
        .enable_write           (enable_write),
        .write_data             (write_data),
        .stream_released        (stream_released),
        .stream_over_quota      (stream_over_quota),
        .stream_quota           (stream_quota),
        .stream_lines           (stream_lines),
        .stream_prefetch_length (stream_prefetch_length),
        .stream_prefetch_stride (stream_prefetch_stride),
        .stream_prefetch_enable (stream_prefetch_enable),
        .counters               (counters)
    );

    vdb_ahb_subordinate ahb_subordinate (
        .fabric_clk         (fabric_clk),
        .fabric_rst_n       (fabric_reset_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hrdata             (hrdata),
        .hresp              (hresp),
        .access_request     (access_request),
        .access_address     (access_address),
        .access_write       (access_write),
        .access_data        (access_data),
        .access_acknowledge (access_acknowledge),
        .access_read_data   (access_read_data),
        .access_refused     (access_refused)
    );

    // own chains are stitched in the flow
    assign scan_out[TOP_SCAN_CHAINS-1:4*BANK_SCAN_CHAINS+TRACKER_SCAN_CHAINS] = '0;

endmodule
