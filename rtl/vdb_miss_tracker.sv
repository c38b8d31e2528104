module vdb_miss_tracker
    import vdb_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    // bank lookup results
    input  logic [1:0]   bank0_lookup_hit,
    input  logic [1:0]   bank0_lookup_state_valid,
    input  logic [1:0]   bank0_lookup_state_pending,
    input  logic [1:0]   bank0_lookup_state_dirty,
    input  logic [5:0]   bank0_lookup_state_stream,
    input  logic [51:0]  bank0_lookup_state_tag,
    input  logic [1:0]   bank1_lookup_hit,
    input  logic [1:0]   bank1_lookup_state_valid,
    input  logic [1:0]   bank1_lookup_state_pending,
    input  logic [1:0]   bank1_lookup_state_dirty,
    input  logic [5:0]   bank1_lookup_state_stream,
    input  logic [51:0]  bank1_lookup_state_tag,
    input  logic [1:0]   bank2_lookup_hit,
    input  logic [1:0]   bank2_lookup_state_valid,
    input  logic [1:0]   bank2_lookup_state_pending,
    input  logic [1:0]   bank2_lookup_state_dirty,
    input  logic [5:0]   bank2_lookup_state_stream,
    input  logic [51:0]  bank2_lookup_state_tag,
    input  logic [1:0]   bank3_lookup_hit,
    input  logic [1:0]   bank3_lookup_state_valid,
    input  logic [1:0]   bank3_lookup_state_pending,
    input  logic [1:0]   bank3_lookup_state_dirty,
    input  logic [5:0]   bank3_lookup_state_stream,
    input  logic [51:0]  bank3_lookup_state_tag,

    // tag writes
    output logic [1:0]   bank0_tag_write_valid,
    output logic [7:0]   bank0_tag_write_set,
    output logic [25:0]  bank0_tag_write_tag,
    output logic [1:0]   bank1_tag_write_valid,
    output logic [7:0]   bank1_tag_write_set,
    output logic [25:0]  bank1_tag_write_tag,
    output logic [1:0]   bank2_tag_write_valid,
    output logic [7:0]   bank2_tag_write_set,
    output logic [25:0]  bank2_tag_write_tag,
    output logic [1:0]   bank3_tag_write_valid,
    output logic [7:0]   bank3_tag_write_set,
    output logic [25:0]  bank3_tag_write_tag,

    // lookups and pass
    input  logic [1:0]   lookup_valid,
    input  logic         pass_valid,
    input  logic [2:0]   pass_group,
    input  logic [2:0]   pass_stream,
    input  logic [1:0]   pass_line_valid,
    input  logic [1:0]   pass_line_prefetch,
    input  logic [67:0]  pass_line,
    input  logic [3:0]   pass_element_valid,
    input  logic [3:0]   pass_element_store,
    input  logic [3:0]   pass_element_line,
    input  logic [11:0]  pass_element_column,
    input  logic [39:0]  pass_element_tag,
    input  logic [15:0]  pass_prefetch_length,
    input  logic [23:0]  pass_prefetch_stride,
    input  logic         pass_prefetch_enable,

    // pass result
    output logic         result_valid,
    output logic [2:0]   result_group,
    output logic [3:0]   result_served,
    output logic         result_hold,
    output logic         lookup_block,

    // bank commands
    output logic [3:0]   element_valid,
    output logic [3:0]   element_write,
    output logic [7:0]   element_bank,
    output logic [31:0]  element_set,
    output logic [11:0]  element_column,
    output logic         fill_write_valid,
    output logic [1:0]   fill_write_bank,
    output logic [7:0]   fill_write_set,
    output logic [7:0]   fill_write_mask,
    output logic         victim_read_valid,
    output logic [1:0]   victim_read_bank,
    output logic [7:0]   victim_read_set,
    output logic [2:0]   victim_read_place,
    output logic [33:0]  victim_read_line,
    output logic [1:0]   allocate_valid,
    output logic [3:0]   allocate_bank,
    output logic [15:0]  allocate_set,
    output logic [5:0]   allocate_stream,
    output logic [1:0]   allocate_prefetch,
    output logic [1:0]   evict_valid,
    output logic [5:0]   evict_stream,

    // response plan
    output logic [3:0]   response_valid,
    output logic [39:0]  response_tag,
    output logic [3:0]   response_from_fill,
    output logic [11:0]  response_select,
    output logic [1:0]   response_fill_slot,

    // fills and writebacks
    input  logic         fill_valid,
    input  logic [5:0]   fill_id,
    input  logic [1:0]   fill_slot,
    output logic         fill_done,
    output logic         fill_dropped,
    input  logic [4:0]   writeback_sent,

    // memory requests
    output logic         mem_request_valid,
    output logic [33:0]  mem_request_line,
    output logic [5:0]   mem_request_id,
    input  logic         mem_request_credit,
    input  logic         quiet,

    // streams
    input  logic [7:0]   stream_released,
    input  logic [7:0]   stream_over_quota,
    input  logic         release_valid,
    input  logic [2:0]   release_stream,

    // prefetch queue head
    output logic         prefetch_valid,
    output logic [33:0]  prefetch_line,
    output logic [2:0]   prefetch_stream,
    input  logic         prefetch_taken,

    // events
    output logic [2:0]   event_hit,
    output logic [2:0]   event_merge,
    output logic [1:0]   event_miss,
    output logic [1:0]   event_forced,
    output logic         event_fill,

    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    localparam int ENTRIES = vdb_config::MISS_ENTRIES;
    localparam bit PREFETCH_REVISION = vdb_config::PREFETCH;
    localparam int INDEX_WIDTH = MEM_ID_WIDTH;
    localparam int ROWS = OVERFLOW_TAGS;
    localparam int POSITIONS = ELEMENTS;
    localparam int TAGS_WIDTH = COLUMNS * LANE_TAG_WIDTH;
    localparam int WAIT_WIDTH = $clog2(FILL_PATIENCE + 1);
    localparam int RETIRE_WIDTH = $clog2(RETIRE_DELAY + 1);

    function automatic logic [BANK_WIDTH-1:0] encode_bank(input logic [BANKS-1:0] onehot);
        encode_bank = '0;
        for (int b = 0; b < BANKS; b++)
            if (onehot[b])
                encode_bank = encode_bank | BANK_WIDTH'(b);
    endfunction

    function automatic logic [2:0] count_four(input logic [3:0] bits);
        count_four = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    endfunction

    // threshold of set bits, bit k high when at least k of the bits are set, up to four
    function automatic logic [4:0] at_least_four(input logic [3:0] bits);
        at_least_four[0] = 1'b1;
        at_least_four[1] = |bits;
        at_least_four[2] = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
        at_least_four[3] = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
        at_least_four[4] = &bits;
    endfunction

    function automatic logic [4:0] at_least_sum(input logic [4:0] first, input logic [4:0] second);
        for (int k = 0; k <= 4; k++) begin
            at_least_sum[k] = 1'b0;
            for (int i = 0; i <= k; i++)
                at_least_sum[k] = at_least_sum[k] | (first[i] & second[k-i]);
        end
    endfunction

    function automatic logic [4:0] at_least(input logic [OVERFLOW_TAGS-1:0] bits);
        at_least = at_least_sum(at_least_sum(at_least_four(bits[3:0]), at_least_four(bits[7:4])),
                                at_least_sum(at_least_four(bits[11:8]), at_least_four(bits[15:12])));
    endfunction

    function automatic logic over_four(input logic [OVERFLOW_TAGS-1:0] bits);
        over_four = (5'(count_four(bits[3:0])) + 5'(count_four(bits[7:4])) + 5'(count_four(bits[11:8]))
            + 5'(count_four(bits[15:12]))) > 5'd4;
    endfunction

    // bank results, by bank then lookup
    logic [BANKS*LOOKUPS-1:0]              results_hit;
    logic [BANKS*LOOKUPS-1:0]              results_valid;
    logic [BANKS*LOOKUPS-1:0]              results_pending;
    logic [BANKS*LOOKUPS-1:0]              results_dirty;
    logic [BANKS*LOOKUPS*STREAM_WIDTH-1:0] results_stream;
    logic [BANKS*LOOKUPS*TAG_WIDTH-1:0]    results_tag;

    assign results_hit = {bank3_lookup_hit, bank2_lookup_hit, bank1_lookup_hit, bank0_lookup_hit};
    assign results_valid = {bank3_lookup_state_valid, bank2_lookup_state_valid, bank1_lookup_state_valid, bank0_lookup_state_valid};
    assign results_pending = {bank3_lookup_state_pending, bank2_lookup_state_pending, bank1_lookup_state_pending, bank0_lookup_state_pending};
    assign results_dirty = {bank3_lookup_state_dirty, bank2_lookup_state_dirty, bank1_lookup_state_dirty, bank0_lookup_state_dirty};
    assign results_stream = {bank3_lookup_state_stream, bank2_lookup_state_stream, bank1_lookup_state_stream, bank0_lookup_state_stream};
    assign results_tag = {bank3_lookup_state_tag, bank2_lookup_state_tag, bank1_lookup_state_tag, bank0_lookup_state_tag};

    // miss entries
    logic [ENTRIES-1:0]        entry_valid;
    logic [ENTRIES-1:0]        entry_sent;
    logic [ENTRIES-1:0]        entry_retiring;
    logic [ENTRIES-1:0]        entry_complete;
    logic [1:0]                entry_tag_written [ENTRIES];
    logic [RETIRE_WIDTH-1:0]   entry_retire_count [ENTRIES];
    logic [LINE_WIDTH-1:0]     entry_line [ENTRIES];
    logic [BANK_WIDTH-1:0]     entry_bank [ENTRIES];
    logic [COLUMNS-1:0]        entry_load_mask [ENTRIES];
    logic [COLUMNS-1:0]        entry_store_mask [ENTRIES];
    logic [ENTRIES-1:0]        held_sent;
    logic [ENTRIES-1:0]        held_retiring;
    logic [ENTRIES-1:0]        held_complete;
    logic [1:0]                held_tag_written [ENTRIES];
    logic [RETIRE_WIDTH-1:0]   held_retire_count [ENTRIES];
    logic [COLUMNS-1:0]        held_load_mask [ENTRIES];
    logic [COLUMNS-1:0]        held_store_mask [ENTRIES];
    logic [TAGS_WIDTH-1:0]     entry_load_tag [ENTRIES];
    logic [BANKS-1:0]          entry_bank_onehot [ENTRIES];
    logic [ENTRIES-1:0]        entry_ready;
    logic [ENTRIES-1:0]        entry_release;
    logic [ENTRIES-1:0]        entry_leaving;
    logic [ENTRIES-1:0]        entry_keep;
    logic [ENTRIES-1:0]        entry_allocate;
    logic [ENTRIES-1:0]        entry_allocate_prefetch;
    logic [ENTRIES-1:0]        entry_fresh;
    logic [ENTRIES-1:0]        entry_fresh_prefetch;
    logic [INDEX_WIDTH-1:0]    fill_id_last;
    logic                      fill_write_last;
    logic                      fill_done_last;

    logic [ENTRIES-1:0][LINE_WIDTH-1:0] entry_line_packed;
    logic [ENTRIES-1:0][1:0]            entry_tag_written_packed;
    logic [BANKS-1:0][ENTRIES-1:0]      tag_waiting;

    // An allocation, a fill write and a fill done reach the entry state one cycle late, through
    // the registered flags below, so that the late allocate and fill decisions drive a few flops
    // instead of every status and mask bit.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_sent[e] = held_sent[e] & ~entry_fresh[e];
            entry_retiring[e] = (held_retiring[e] | (fill_write_last & (fill_id_last == INDEX_WIDTH'(e)))) & ~entry_fresh[e];
            entry_complete[e] = (held_complete[e] | (fill_done_last & (fill_id_last == INDEX_WIDTH'(e)))) & ~entry_fresh[e];
            entry_tag_written[e] = entry_fresh[e] ? 2'b00 : held_tag_written[e];
            entry_retire_count[e] = entry_fresh[e] ? '0 : held_retire_count[e];
            entry_load_mask[e] = entry_fresh_prefetch[e] ? '0 : held_load_mask[e];
            entry_store_mask[e] = entry_fresh_prefetch[e] ? '0 : held_store_mask[e];
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_bank_onehot[e] = BANKS'(1) << entry_bank[e];
            entry_ready[e] = entry_valid[e] & entry_retiring[e] & entry_complete[e] & (&entry_tag_written[e]);
            entry_release[e] = entry_ready[e] & (entry_retire_count[e] == RETIRE_WIDTH'(RETIRE_DELAY - 1));
            entry_leaving[e] = entry_ready[e] & (entry_retire_count[e] >= RETIRE_WIDTH'(RETIRE_DELAY - 2));
        end
        entry_keep = entry_valid & ~entry_release;
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : entry_packing
        assign entry_line_packed[e] = entry_line[e];
        assign entry_tag_written_packed[e] = entry_tag_written[e];
    end

    // stage A registers for the pass, the bank results and the compares of T
    logic                          a_pass_valid;
    logic [GROUP_WIDTH-1:0]        a_group;
    logic [STREAM_WIDTH-1:0]       a_stream;
    logic [LOOKUPS-1:0]            a_line_valid;
    logic [LOOKUPS-1:0]            a_line_prefetch;
    logic [LINE_WIDTH-1:0]         a_line [LOOKUPS];
    logic [ELEMENTS-1:0]           a_element_valid;
    logic [ELEMENTS-1:0]           a_element_store;
    logic [ELEMENTS-1:0]           a_element_line;
    logic [COLUMN_WIDTH-1:0]       a_element_column [ELEMENTS];
    logic [LANE_TAG_WIDTH-1:0]     a_element_tag [ELEMENTS];
    logic [PREFETCH_LENGTH_WIDTH-1:0] a_prefetch_length;
    logic [PREFETCH_STRIDE_WIDTH-1:0] a_prefetch_stride;
    logic                          a_prefetch_enable;
    logic [STREAM_WIDTH-1:0]       a_prefetch_stream;
    logic [BANKS-1:0]              a_hit [LOOKUPS];
    logic [BANKS-1:0]              a_state_valid [LOOKUPS];
    logic [BANKS-1:0]              a_state_pending [LOOKUPS];
    logic [BANKS-1:0]              a_state_dirty [LOOKUPS];
    logic [STREAM_WIDTH-1:0]       a_state_stream [LOOKUPS][BANKS];
    logic [TAG_WIDTH-1:0]          a_state_tag [LOOKUPS][BANKS];
    logic [STREAMS-1:0]            a_released;
    logic [ENTRIES-1:0]            a_match [LOOKUPS];
    logic [BANKS-1:0]              a_match_bank [LOOKUPS];
    logic [BANKS-1:0]              a_held [LOOKUPS];
    logic [LOOKUPS-1:0]            a_pending_match;
    logic [LOOKUPS-1:0]            a_retiring_match;
    logic [LOOKUPS-1:0]            a_fill_match;
    logic [COLUMNS-1:0]            a_load_mask [LOOKUPS];
    logic [COLUMNS-1:0]            a_store_mask [LOOKUPS];
    logic [BANKS-1:0]              a_dirty_older [LOOKUPS];
    logic [LOOKUPS-1:0]            a_same_line_previous [LOOKUPS];
    logic [LOOKUPS-1:0]            a_same_set_previous [LOOKUPS];
    logic [LOOKUPS-1:0]            a_place_match;
    logic [LOOKUPS-1:0]            a_over_quota;
    logic                          a_same_set;
    logic [ELEMENTS-1:0]           a_same_line [ELEMENTS];
    logic [ELEMENTS-1:0]           a_same_column [ELEMENTS];

    // what the previous pass in A did
    logic [LOOKUPS-1:0]            last_allocate;
    logic [ENTRIES-1:0]            last_allocate_entry [LOOKUPS];
    logic [BANKS-1:0]              last_allocate_bank [LOOKUPS];
    logic [COLUMNS-1:0]            last_add_load [LOOKUPS];
    logic [COLUMNS-1:0]            last_add_store [LOOKUPS];
    logic                          last_fill_write;
    logic [BANKS-1:0]              last_store_bank [LOOKUPS];
    logic [SET_WIDTH-1:0]          last_set [LOOKUPS];
    logic                          last_reserve;
    logic [LINE_WIDTH-1:0]         last_reserve_line;

    logic                          hold_previous;
    logic                          killed;
    logic [LOOKUPS-1:0]            lookup_valid_previous;
    logic [STREAM_WIDTH-1:0]       t_prefetch_stream;
    logic                          prefetch_live;

    // compares of T against the entries, the places and the passes ahead
    logic [ENTRIES-1:0]            fill_select;
    logic [LOOKUPS-1:0][LINE_WIDTH-1:0] t_line_packed;
    logic [LINE_WIDTH-1:0]         t_line [LOOKUPS];
    logic [LOOKUPS-1:0]            t_line_prefetch;
    logic [STREAM_WIDTH-1:0]       t_stream [LOOKUPS];
    logic [ENTRIES-1:0]            t_match [LOOKUPS];
    logic [ENTRIES-1:0]            t_same_set [LOOKUPS];
    logic [BANKS-1:0]              t_match_bank [LOOKUPS];
    logic [BANKS-1:0]              t_held [LOOKUPS];
    logic [LOOKUPS-1:0]            t_pending_match;
    logic [LOOKUPS-1:0]            t_retiring_match;
    logic [LOOKUPS-1:0]            t_fill_match;
    logic [COLUMNS-1:0]            t_load_mask [LOOKUPS];
    logic [COLUMNS-1:0]            t_store_mask [LOOKUPS];
    logic [BANKS-1:0]              t_dirty_older [LOOKUPS];
    logic [LOOKUPS-1:0]            t_same_line_previous [LOOKUPS];
    logic [LOOKUPS-1:0]            t_same_set_previous [LOOKUPS];
    logic [LOOKUPS-1:0]            t_place_match;
    logic [LOOKUPS-1:0]            t_over_quota;
    logic [COLUMN_WIDTH-1:0]       t_column [ELEMENTS];
    logic [ELEMENTS-1:0]           t_same_line [ELEMENTS];
    logic [ELEMENTS-1:0]           t_same_column [ELEMENTS];

    assign t_line_packed = pass_line;
    assign t_line_prefetch = PREFETCH_REVISION ? pass_line_prefetch : '0;

    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            t_line[l] = pass_line[l*LINE_WIDTH +: LINE_WIDTH];
            t_stream[l] = t_line_prefetch[l] ? t_prefetch_stream : pass_stream;
            t_over_quota[l] = stream_over_quota[t_stream[l]];
            t_match[l] = '0;
            t_match_bank[l] = '0;
            t_held[l] = '0;
            t_load_mask[l] = '0;
            t_store_mask[l] = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                t_same_set[l][e] = entry_keep[e] & (entry_line[e][SET_WIDTH-1:0] == t_line[l][SET_WIDTH-1:0]);
                t_match[l][e] = t_same_set[l][e] & (entry_line[e][LINE_WIDTH-1:SET_WIDTH] == t_line[l][LINE_WIDTH-1:SET_WIDTH]);
                if (t_match[l][e]) begin
                    t_match_bank[l] = t_match_bank[l] | entry_bank_onehot[e];
                    t_load_mask[l] = t_load_mask[l] | entry_load_mask[e];
                    t_store_mask[l] = t_store_mask[l] | entry_store_mask[e];
                end
                if (t_same_set[l][e])
                    t_held[l] = t_held[l] | entry_bank_onehot[e];
            end
            t_pending_match[l] = |(t_match[l] & ~entry_retiring);
            t_retiring_match[l] = |(t_match[l] & entry_retiring);
            t_fill_match[l] = |(t_match[l] & fill_select);
            t_dirty_older[l] = '0;
            for (int k = 0; k < LOOKUPS; k++) begin
                t_same_line_previous[l][k] = a_line_valid[k] & (a_line[k] == t_line[l]);
                t_same_set_previous[l][k] = a_line_valid[k] & (a_line[k][SET_WIDTH-1:0] == t_line[l][SET_WIDTH-1:0]);
                if (last_set[k] == t_line[l][SET_WIDTH-1:0])
                    t_dirty_older[l] = t_dirty_older[l] | last_store_bank[k];
            end
        end
        for (int i = 0; i < ELEMENTS; i++)
            t_column[i] = pass_element_column[i*COLUMN_WIDTH +: COLUMN_WIDTH];
        for (int i = 0; i < ELEMENTS; i++) begin
            for (int j = 0; j < ELEMENTS; j++) begin
                t_same_line[i][j] = pass_element_line[i] == pass_element_line[j];
                t_same_column[i][j] = t_column[i] == t_column[j];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            a_pass_valid <= 1'b0;
            a_line_valid <= '0;
            a_element_valid <= '0;
            lookup_valid_previous <= '0;
        end else begin
            a_pass_valid <= pass_valid;
            a_line_valid <= pass_line_valid;
            a_element_valid <= pass_element_valid;
            lookup_valid_previous <= lookup_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        a_group <= pass_group;
        a_stream <= pass_stream;
        a_line_prefetch <= t_line_prefetch;
        a_element_store <= pass_element_store;
        a_element_line <= pass_element_line;
        a_prefetch_length <= pass_prefetch_length;
        a_prefetch_stride <= pass_prefetch_stride;
        a_prefetch_enable <= pass_prefetch_enable;
        a_prefetch_stream <= t_prefetch_stream;
        a_released <= stream_released;
        a_place_match <= t_place_match;
        a_pending_match <= t_pending_match;
        a_retiring_match <= t_retiring_match;
        a_fill_match <= t_fill_match;
        a_over_quota <= t_over_quota;
        a_same_set <= &pass_line_valid & (t_line[0][SET_WIDTH-1:0] == t_line[1][SET_WIDTH-1:0]);
        for (int i = 0; i < ELEMENTS; i++) begin
            a_element_column[i] <= t_column[i];
            a_element_tag[i] <= pass_element_tag[i*LANE_TAG_WIDTH +: LANE_TAG_WIDTH];
            a_same_line[i] <= t_same_line[i];
            a_same_column[i] <= t_same_column[i];
        end
        for (int l = 0; l < LOOKUPS; l++) begin
            a_line[l] <= t_line[l];
            a_match[l] <= t_match[l];
            a_match_bank[l] <= t_match_bank[l];
            a_held[l] <= t_held[l];
            a_load_mask[l] <= t_load_mask[l];
            a_store_mask[l] <= t_store_mask[l];
            a_dirty_older[l] <= t_dirty_older[l];
            a_same_line_previous[l] <= t_same_line_previous[l];
            a_same_set_previous[l] <= t_same_set_previous[l];
            for (int b = 0; b < BANKS; b++) begin
                a_hit[l][b] <= results_hit[b*LOOKUPS + l];
                a_state_valid[l][b] <= results_valid[b*LOOKUPS + l];
                a_state_pending[l][b] <= results_pending[b*LOOKUPS + l];
                a_state_dirty[l][b] <= results_dirty[b*LOOKUPS + l];
                a_state_stream[l][b] <= results_stream[(b*LOOKUPS + l)*STREAM_WIDTH +: STREAM_WIDTH];
                a_state_tag[l][b] <= results_tag[(b*LOOKUPS + l)*TAG_WIDTH +: TAG_WIDTH];
            end
        end
    end

    // the two passes after a hold are dropped
    assign killed = result_hold | hold_previous;

    // free entries
    logic [ENTRIES-1:0] head_first;
    logic [ENTRIES-1:0] head_second;
    logic               head_first_valid;
    logic               head_second_valid;
    logic               use_first;
    logic               use_second;

    // an entry joins the list one cycle before it is released, so that it can be allocated
    // again at the edge at which it leaves
    vdb_tracker_free_list #(.ENTRIES(ENTRIES)) u_free_list (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .entry_free   (~entry_valid | entry_leaving),
        .use_first    (use_first),
        .use_second   (use_second),
        .first        (head_first),
        .second       (head_second),
        .first_valid  (head_first_valid),
        .second_valid (head_second_valid)
    );

    // writeback places
    logic                   reserve;
    logic [LINE_WIDTH-1:0]  reserve_line;
    logic                   place_head_valid;
    logic [PLACE_WIDTH-1:0] place_head_index;

    vdb_tracker_places u_places (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .reserve      (reserve),
        .reserve_line (reserve_line),
        .sent         (writeback_sent),
        .lookup_line  (t_line_packed),
        .lookup_match (t_place_match),
        .head_valid   (place_head_valid),
        .head_index   (place_head_index)
    );

    // overflow table
    logic [2:0]                                  row_want_count;
    logic [ELEMENTS-1:0]                         row_write_valid;
    logic [ELEMENTS-1:0]                         row_write_want;
    logic [ELEMENTS-1:0][INDEX_WIDTH-1:0]        row_write_entry;
    logic [ELEMENTS-1:0][COLUMN_WIDTH-1:0]       row_write_column;
    logic [ELEMENTS-1:0][LANE_TAG_WIDTH-1:0]     row_write_tag;
    logic [ELEMENTS-1:0]                         row_head_valid;
    logic [ROWS-1:0]                             row_fill;
    logic [ROWS-1:0][COLUMN_WIDTH-1:0]           row_column;
    logic [ROWS-1:0][LANE_TAG_WIDTH-1:0]         row_tag;
    logic [ROWS-1:0]                             row_release;

    vdb_tracker_overflow u_overflow (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .want_count   (row_want_count),
        .write_valid  (row_write_valid),
        .write_want   (row_write_want),
        .write_entry  (row_write_entry),
        .write_column (row_write_column),
        .write_tag    (row_write_tag),
        .head_valid   (row_head_valid),
        .fill_entry   (fill_id),
        .fill_rows    (row_fill),
        .row_column   (row_column),
        .row_tag      (row_tag),
        .release_rows (row_release)
    );

    // read requests
    logic [ENTRIES-1:0] request_send;

    vdb_tracker_request #(.ENTRIES(ENTRIES)) u_request (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .waiting           (entry_valid & ~entry_sent & ~entry_retiring),
        .entry_line        (entry_line_packed),
        .credit            (mem_request_credit),
        .quiet             (quiet),
        .send              (request_send),
        .mem_request_valid (mem_request_valid),
        .mem_request_line  (mem_request_line),
        .mem_request_id    (mem_request_id)
    );

    // deferred tag writes
    logic [ENTRIES-1:0][1:0]          tag_learned;
    logic                             tag_expired;
    logic                             lookup_block_next;
    logic [BANKS-1:0][1:0]            tag_write_valid;
    logic [BANKS-1:0][SET_WIDTH-1:0]  tag_write_set;
    logic [BANKS-1:0][TAG_WIDTH-1:0]  tag_write_tag;

    for (genvar b = 0; b < BANKS; b++) begin : tag_bank
        logic [ENTRIES-1:0] waiting;

        always_comb begin
            for (int e = 0; e < ENTRIES; e++)
                waiting[e] = entry_valid[e] & (entry_bank[e] == BANK_WIDTH'(b)) & ~&entry_tag_written[e];
        end

        assign tag_waiting[b] = waiting;
    end

    // no block two cycles in a row, since the blocked cycle completes the write
    assign lookup_block_next = tag_expired & ~lookup_block;

    vdb_tracker_tag_write #(.ENTRIES(ENTRIES)) u_tag_write (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .waiting               (tag_waiting),
        .tag_written           (entry_tag_written_packed),
        .entry_line            (entry_line_packed),
        .lookup_valid_previous (lookup_valid_previous),
        .block                 (lookup_block_next),
        .learned               (tag_learned),
        .expired               (tag_expired),
        .tag_write_valid       (tag_write_valid),
        .tag_write_set         (tag_write_set),
        .tag_write_tag         (tag_write_tag)
    );

    assign bank0_tag_write_valid = tag_write_valid[0];
    assign bank0_tag_write_set = tag_write_set[0];
    assign bank0_tag_write_tag = tag_write_tag[0];
    assign bank1_tag_write_valid = tag_write_valid[1];
    assign bank1_tag_write_set = tag_write_set[1];
    assign bank1_tag_write_tag = tag_write_tag[1];
    assign bank2_tag_write_valid = tag_write_valid[2];
    assign bank2_tag_write_set = tag_write_set[2];
    assign bank2_tag_write_tag = tag_write_tag[2];
    assign bank3_tag_write_valid = tag_write_valid[3];
    assign bank3_tag_write_set = tag_write_set[3];
    assign bank3_tag_write_tag = tag_write_tag[3];

    // lookup lines in A
    logic [LOOKUPS-1:0]        line_active;
    logic [LOOKUPS-1:0]        line_demand;
    logic [STREAM_WIDTH-1:0]   line_stream [LOOKUPS];
    logic [LOOKUPS-1:0]        line_new_match [LOOKUPS];
    logic [LOOKUPS-1:0]        line_fill_turn;
    logic [ENTRIES-1:0]        line_match [LOOKUPS];
    logic [BANKS-1:0]          line_entry_bank [LOOKUPS];
    logic [BANKS-1:0]          line_held [LOOKUPS];
    logic [BANKS-1:0]          line_dirty_fix [LOOKUPS];
    logic [BANKS-1:0]          line_raw_hit [LOOKUPS];
    logic [BANKS-1:0]          line_tag_hit [LOOKUPS];
    logic [BANKS-1:0]          line_hit_bank [LOOKUPS];
    logic [LOOKUPS-1:0]        line_pending;
    logic [LOOKUPS-1:0]        line_retiring_hit;
    logic [LOOKUPS-1:0]        line_hit;
    logic [LOOKUPS-1:0]        line_miss;
    logic [LOOKUPS-1:0]        line_place_wait;
    logic [COLUMNS-1:0]        line_load_mask [LOOKUPS];
    logic [COLUMNS-1:0]        line_store_mask [LOOKUPS];

    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            line_active[l] = a_line_valid[l] & ~killed & (a_pass_valid | a_line_prefetch[l]) & (~a_line_prefetch[l] | prefetch_live);
            line_demand[l] = ~a_line_prefetch[l];
            line_stream[l] = a_line_prefetch[l] ? a_prefetch_stream : a_stream;

            // the previous pass's allocations, merges and fill write were not yet seen in T
            for (int k = 0; k < LOOKUPS; k++)
                line_new_match[l][k] = last_allocate[k] & a_same_line_previous[l][k];
            line_fill_turn[l] = last_fill_write & a_fill_match[l];
            line_match[l] = a_match[l];
            line_entry_bank[l] = a_match_bank[l];
            line_held[l] = a_held[l];
            line_dirty_fix[l] = a_dirty_older[l];
            line_load_mask[l] = a_load_mask[l];
            line_store_mask[l] = a_store_mask[l];
            for (int k = 0; k < LOOKUPS; k++) begin
                if (line_new_match[l][k]) begin
                    line_match[l] = line_match[l] | last_allocate_entry[k];
                    line_entry_bank[l] = line_entry_bank[l] | last_allocate_bank[k];
                end
                if (a_same_line_previous[l][k]) begin
                    line_load_mask[l] = line_load_mask[l] | last_add_load[k];
                    line_store_mask[l] = line_store_mask[l] | last_add_store[k];
                end
                if (last_allocate[k] && a_same_set_previous[l][k])
                    line_held[l] = line_held[l] | last_allocate_bank[k];
                if (a_same_set_previous[l][k])
                    line_dirty_fix[l] = line_dirty_fix[l] | last_store_bank[k];
            end

            line_pending[l] = line_active[l] & ((a_pending_match[l] & ~line_fill_turn[l]) | (|line_new_match[l]));
            line_retiring_hit[l] = line_active[l] & (a_retiring_match[l] | line_fill_turn[l]);

            // a tag hit in a way that an entry holds is stale
            line_raw_hit[l] = a_hit[l] & a_state_valid[l];
            line_tag_hit[l] = line_raw_hit[l] & ~line_held[l];
            line_hit[l] = line_active[l] & ~line_pending[l] & (line_retiring_hit[l] | (|line_tag_hit[l]));
            line_hit_bank[l] = line_retiring_hit[l] ? line_entry_bank[l] : line_tag_hit[l];
            line_miss[l] = line_active[l] & ~line_pending[l] & ~line_hit[l];
            line_place_wait[l] = a_place_match[l] | (last_reserve & (last_reserve_line == a_line[l]));
        end
    end

    // victim ways
    logic [BANKS-1:0] way_candidate [LOOKUPS];
    logic [BANKS-1:0] way_invalid [LOOKUPS];
    logic [BANKS-1:0] way_released [LOOKUPS];
    logic [BANKS-1:0] way_own [LOOKUPS];
    logic [BANKS-1:0] way_dirty [LOOKUPS];

    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            for (int b = 0; b < BANKS; b++) begin
                way_released[l][b] = a_state_valid[l][b] & a_released[a_state_stream[l][b]];
                way_own[l][b] = a_state_valid[l][b] & a_over_quota[l] & (a_state_stream[l][b] == line_stream[l]);
            end
            way_candidate[l] = ~line_held[l] & ~a_state_pending[l] & ~(a_same_set ? line_raw_hit[1-l] : '0);
            way_invalid[l] = ~a_state_valid[l];
            way_dirty[l] = a_state_valid[l] & (a_state_dirty[l] | line_dirty_fix[l]);
        end
    end

    logic [BANKS-1:0]   victim [LOOKUPS];
    logic [LOOKUPS-1:0] victim_found;
    logic               two_candidates;
    logic [LOOKUPS-1:0] victim_forced;
    logic [BANKS-1:0]   first_choice [LOOKUPS];
    logic [BANKS-1:0]   second_choice [LOOKUPS];
    logic [LOOKUPS-1:0] first_forced;
    logic [LOOKUPS-1:0] second_forced;
    logic               shared_set;

    for (genvar l = 0; l < LOOKUPS; l++) begin : victim_line
        vdb_tracker_victim u_victim (
            .candidate      (way_candidate[l]),
            .invalid        (way_invalid[l]),
            .released       (way_released[l]),
            .own_over_quota (way_own[l]),
            .first          (first_choice[l]),
            .second         (second_choice[l]),
            .first_forced   (first_forced[l]),
            .second_forced  (second_forced[l])
        );
    end

    // two demand misses at one set see the same ways, so line 1 takes line 0's second choice
    assign shared_set = a_same_set & line_miss[0] & line_demand[0] & line_demand[1];

    always_comb begin
        victim[0] = first_choice[0];
        victim_forced[0] = first_forced[0];
        victim[1] = shared_set ? second_choice[0] : first_choice[1];
        victim_forced[1] = shared_set ? second_forced[0] : first_forced[1];
    end

    // found from the candidates alone, ahead of the choice. Line 1 at line 0's set needs two.
    assign two_candidates = |(way_candidate[0] & (way_candidate[0] - 1'b1));
    assign victim_found[0] = |way_candidate[0];
    assign victim_found[1] = shared_set ? two_candidates : |way_candidate[1];

    // allocation
    logic [LOOKUPS-1:0]  victim_dirty;
    logic [LOOKUPS-1:0]  victim_live;
    logic [ENTRIES-1:0]  line_head [LOOKUPS];
    logic [LOOKUPS-1:0]  entry_available;
    logic [LOOKUPS-1:0]  dirty_possible;
    logic [LOOKUPS-1:0]  place_ok;
    logic [LOOKUPS-1:0]  allocation_base;
    logic [LOOKUPS-1:0]  allocate_demand;
    logic [LOOKUPS-1:0]  allocate_prefetch_line;
    logic [LOOKUPS-1:0]  line_allocate;
    logic [LOOKUPS-1:0]  prefetch_wait;
    logic                prefetch_retry;
    logic [BANKS-1:0]    victim_read_block;
    logic [BANKS-1:0]    fill_force;
    logic [BANKS-1:0]    element_wants_bank;
    logic [LOOKUPS-1:0]  new_line_access;

    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            victim_dirty[l] = |(victim[l] & way_dirty[l]);
            victim_live[l] = |(victim[l] & ~way_invalid[l]);
        end

        line_head[0] = head_first;
        entry_available[0] = head_first_valid;
        line_head[1] = line_miss[0] ? head_second : head_first;
        entry_available[1] = line_miss[0] ? head_second_valid : head_first_valid;

        // the place is checked against any dirty candidate rather than the chosen way, so that
        // allocation does not wait for the victim choice. A pass takes one dirty victim at most,
        // and none while a fill past its patience holds a bank.
        for (int l = 0; l < LOOKUPS; l++)
            dirty_possible[l] = line_miss[l] & |(way_candidate[l] & way_dirty[l]);
        place_ok[0] = place_head_valid & ~|fill_force;
        place_ok[1] = place_ok[0] & ~dirty_possible[0];

        for (int l = 0; l < LOOKUPS; l++) begin
            allocation_base[l] = line_miss[l] & ~line_place_wait[l] & entry_available[l] & victim_found[l];
            allocate_demand[l] = allocation_base[l] & line_demand[l] & (~dirty_possible[l] | place_ok[l]);
        end

        victim_read_block = '0;
        for (int l = 0; l < LOOKUPS; l++)
            if (line_miss[l] && line_demand[l])
                victim_read_block = victim_read_block | (victim[l] & way_dirty[l]);
    end

    // a prefetch line takes only what the demand line and the elements leave
    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            allocate_prefetch_line[l] = PREFETCH_REVISION & allocation_base[l] & ~line_demand[l] & ~victim_forced[l]
                & ~(a_same_set & line_miss[1-l])
                & (~victim_dirty[l] | (place_ok[l] & ~|(victim[l] & element_wants_bank) & ~|new_line_access));
            line_allocate[l] = allocate_demand[l] | allocate_prefetch_line[l];

            // A prefetch miss that is not allocated, and would not need a forced eviction, lacks a
            // resource of this cycle only. It goes back to the queue head, as does one in a killed pass.
            prefetch_wait[l] = a_line_valid[l] & a_line_prefetch[l]
                & (killed | (line_miss[l] & ~allocate_prefetch_line[l] & ~(victim_found[l] & victim_forced[l])));
        end
        prefetch_retry = PREFETCH_REVISION & prefetch_live & |prefetch_wait;

        use_first = line_allocate[0] | (line_allocate[1] & ~line_miss[0]);
        use_second = line_allocate[1] & line_miss[0];

        reserve = (line_allocate[0] & victim_dirty[0]) | (line_allocate[1] & victim_dirty[1]);
        reserve_line = '0;
        for (int l = 0; l < LOOKUPS; l++)
            for (int b = 0; b < BANKS; b++)
                if (line_allocate[l] && victim_dirty[l] && victim[l][b])
                    reserve_line = {a_state_tag[l][b], a_line[l][SET_WIDTH-1:0]};
    end

    // fill head
    logic                    fill_present;
    logic                    fill_entry_valid;
    logic                    fill_entry_sent;
    logic                    fill_entry_retiring;
    logic [BANKS-1:0]        fill_bank;
    logic [SET_WIDTH-1:0]    fill_set;
    logic [COLUMNS-1:0]      fill_store_mask;
    logic [COLUMNS-1:0]      fill_load_mask;
    logic [TAGS_WIDTH-1:0]   fill_tag;
    logic                    fill_head_written;
    logic [WAIT_WIDTH-1:0]   fill_wait;
    logic [BANKS-1:0]        fill_bank_previous;
    logic                    fill_drop;
    logic                    fill_live;
    logic                    fill_need_write;
    logic                    fill_expired;
    logic                    fill_write_now;
    logic                    fill_done_now;
    logic                    fill_done_early;
    logic                    fill_finishing;
    logic                    fill_merge;
    logic [BANKS-1:0]        pass_wants_bank;

    // The head seen while done or dropped is high is the one just handled, except after an early
    // done, when it answers its last columns in that cycle.
    assign fill_present = fill_valid & ~fill_dropped & (~fill_done | fill_finishing);

    always_comb begin
        fill_entry_valid = 1'b0;
        fill_entry_sent = 1'b0;
        fill_entry_retiring = 1'b0;
        fill_bank = '0;
        fill_set = '0;
        fill_store_mask = '0;
        fill_load_mask = '0;
        fill_tag = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            fill_select[e] = fill_id == INDEX_WIDTH'(e);
            if (fill_select[e]) begin
                fill_entry_valid = fill_entry_valid | entry_valid[e];
                fill_entry_sent = fill_entry_sent | entry_sent[e];
                fill_entry_retiring = fill_entry_retiring | entry_retiring[e];
                fill_bank = fill_bank | entry_bank_onehot[e];
                fill_set = fill_set | entry_line[e][SET_WIDTH-1:0];
                fill_store_mask = fill_store_mask | entry_store_mask[e];
                fill_load_mask = fill_load_mask | entry_load_mask[e];
                fill_tag = fill_tag | entry_load_tag[e];
            end
        end
    end

    assign fill_drop = fill_present & ~fill_head_written & (~fill_entry_valid | ~fill_entry_sent | fill_entry_retiring);
    assign fill_live = fill_present & ~fill_drop;
    assign fill_need_write = fill_live & ~fill_head_written;
    assign fill_expired = fill_wait >= WAIT_WIDTH'(FILL_PATIENCE);
    // a fill past its patience has been the head for four cycles, so its bank is the registered one
    assign fill_force = fill_expired ? fill_bank_previous : '0;
    assign fill_write_now = fill_need_write & (fill_expired | ~|(fill_bank & pass_wants_bank));

    // the head fill answers its column slots first and its overflow rows after them. A batch
    // chosen in this cycle takes the first response positions of the next one.
    logic [COLUMNS-1:0]          fill_columns;
    logic [ROWS-1:0]             fill_rows;
    logic [ROWS-1:0]             row_fill_previous;
    logic                        answer_rows;
    logic [2:0]                  fill_count;
    logic [2:0]                  answer_count;
    logic [2:0]                  fill_answer_count;
    logic [POSITIONS-1:0]        answer_valid;
    logic [COLUMN_WIDTH-1:0]     answer_column [POSITIONS];
    logic [LANE_TAG_WIDTH-1:0]   answer_tag [POSITIONS];
    logic [FILL_SLOT_WIDTH-1:0]  answer_slot;
    logic [4:0]                  row_below [ROWS];
    logic [4:0]                  fill_waiting;
    logic                        fill_all_answered;
    logic [POSITIONS-1:0]        fill_answer_valid;
    logic [COLUMN_WIDTH-1:0]     fill_row_column [POSITIONS];
    logic [LANE_TAG_WIDTH-1:0]   fill_row_tag [POSITIONS];
    logic                        answer_from_rows;
    logic [COLUMN_WIDTH-1:0]     answer_row_column [POSITIONS];
    logic [LANE_TAG_WIDTH-1:0]   answer_row_tag [POSITIONS];
    logic [COLUMNS-1:0]          answer_position [POSITIONS];
    logic [TAGS_WIDTH-1:0]       answer_load_tag;

    // Every entry ranks its own load slots, since fill_id comes late from the top and should
    // only select the result. Column c takes position p when exactly p slots below it wait.
    logic [4:0]              entry_load_count [ENTRIES];
    logic [COLUMNS-1:0]      entry_answered [ENTRIES];
    logic [ENTRIES-1:0]      entry_over_batch;
    logic [COLUMNS-1:0]      entry_position [ENTRIES][POSITIONS];

    // Each block writes only its own locals. Written in place, the shared arrays woke all forty
    // blocks in Icarus at every change, and the simulation never settled.
    for (genvar e = 0; e < ENTRIES; e++) begin : entry_rank
        logic [4:0]              slots_below [COLUMNS];
        logic [COLUMNS-1:0]      answered;
        logic                    over_batch;
        logic [COLUMNS-1:0]      position [POSITIONS];

        always_comb begin
            answered = '0;
            over_batch = 1'b0;
            for (int p = 0; p < POSITIONS; p++)
                position[p] = '0;
            for (int c = 0; c < COLUMNS; c++) begin
                slots_below[c] = at_least(ROWS'(entry_load_mask[e] & COLUMNS'((1 << c) - 1)));
                if (entry_load_mask[e][c]) begin
                    if (slots_below[c][4])
                        over_batch = 1'b1;
                    else
                        answered[c] = 1'b1;
                    for (int p = 0; p < POSITIONS; p++)
                        if (slots_below[c][p] && !slots_below[c][p+1])
                            position[p][c] = 1'b1;
                end
            end
        end

        assign entry_load_count[e] = at_least(ROWS'(entry_load_mask[e]));
        assign entry_answered[e] = answered;
        assign entry_over_batch[e] = over_batch;

        for (genvar p = 0; p < POSITIONS; p++) begin : rank_position
            assign entry_position[e][p] = position[p];
        end
    end

    logic [4:0]              fill_load_count;
    logic                    fill_over_batch;
    logic [COLUMNS-1:0]      fill_position [POSITIONS];

    always_comb begin
        fill_load_count = '0;
        fill_over_batch = 1'b0;
        for (int p = 0; p < POSITIONS; p++)
            fill_position[p] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (fill_select[e]) begin
                fill_load_count = fill_load_count | entry_load_count[e];
                fill_over_batch = fill_over_batch | entry_over_batch[e];
                for (int p = 0; p < POSITIONS; p++)
                    fill_position[p] = fill_position[p] | entry_position[e][p];
            end
        end
    end

    // Rows are ranked from the previous cycle's match and answered only after every column slot.
    // The previous match is kept only where it still holds, because in the cycle before a new head
    // fill_id still names the head just handled, or an old place when the buffer was empty. A row
    // written meanwhile waits a cycle.
    always_comb begin
        fill_columns = fill_load_mask;
        fill_rows = row_fill_previous & row_fill;
        answer_rows = ~|fill_columns;

        for (int r = 0; r < ROWS; r++)
            row_below[r] = at_least(fill_rows & ROWS'((1 << r) - 1));

        // answers are contiguous from position 0, so their count is a threshold of the waiting loads
        if (!fill_live)
            fill_waiting = 5'b00001;
        else if (answer_rows)
            fill_waiting = at_least(fill_rows);
        else
            fill_waiting = fill_load_count;
        fill_answer_valid = fill_waiting[4:1];
        fill_answer_count = count_four(fill_answer_valid);

        row_release = '0;
        for (int p = 0; p < POSITIONS; p++) begin
            fill_row_column[p] = '0;
            fill_row_tag[p] = '0;
        end
        for (int r = 0; r < ROWS; r++) begin
            if (fill_rows[r] && !row_below[r][4]) begin
                for (int p = 0; p < POSITIONS; p++) begin
                    if (row_below[r][p] && !row_below[r][p+1]) begin
                        fill_row_column[p] = fill_row_column[p] | row_column[r];
                        fill_row_tag[p] = fill_row_tag[p] | row_tag[r];
                    end
                end
            end
        end
        if (answer_rows) begin
            for (int r = 0; r < ROWS; r++)
                if (fill_rows[r] && !row_below[r][4])
                    row_release[r] = fill_live & row_fill[r];
            // every row of the head answers in this batch when each was already matched in the
            // previous cycle and at most four are left, which needs no row ranks
            if (fill_live)
                fill_all_answered = ~|(row_fill & ~row_fill_previous) & ~over_four(row_fill);
            else
                fill_all_answered = ~|row_fill;
        end else begin
            fill_all_answered = ~|row_fill & ~fill_over_batch;
        end
    end

    assign fill_count = answer_count;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            answer_valid <= '0;
            answer_count <= '0;
        end else begin
            answer_valid <= fill_answer_valid;
            answer_count <= fill_answer_count;
        end
    end

    always_ff @(posedge core_clk) begin
        answer_slot <= fill_slot;
        for (int p = 0; p < POSITIONS; p++) begin
            answer_row_column[p] <= fill_row_column[p];
            answer_row_tag[p] <= fill_row_tag[p];
            answer_position[p] <= fill_position[p];
        end
        answer_from_rows <= answer_rows;
        answer_load_tag <= fill_tag;
    end

    // the column answers take their tags after the edge, off the fill_id path
    always_comb begin
        for (int p = 0; p < POSITIONS; p++) begin
            answer_column[p] = '0;
            answer_tag[p] = '0;
            if (answer_from_rows) begin
                answer_column[p] = answer_row_column[p];
                answer_tag[p] = answer_row_tag[p];
            end else begin
                for (int c = 0; c < COLUMNS; c++) begin
                    if (answer_position[p][c]) begin
                        answer_column[p] = answer_column[p] | COLUMN_WIDTH'(c);
                        answer_tag[p] = answer_tag[p] | answer_load_tag[c*LANE_TAG_WIDTH +: LANE_TAG_WIDTH];
                    end
                end
            end
        end
    end

    // elements, served in order up to the first one that must wait
    logic [ELEMENTS-1:0]   element_active;
    logic [ELEMENTS-1:0]   element_store;
    logic [ELEMENTS-1:0]   element_hit;
    logic [ELEMENTS-1:0]   element_pending;
    logic [ELEMENTS-1:0]   element_miss;
    logic [ELEMENTS-1:0]   element_marked;
    logic [ELEMENTS-1:0]   element_taken;
    logic [ELEMENTS-1:0]   element_store_before;
    logic [ELEMENTS-1:0]   element_access;
    logic [ELEMENTS-1:0]   element_read;
    logic [ELEMENTS-1:0]   element_record;
    logic [ELEMENTS-1:0]   element_slot;
    logic [ELEMENTS-1:0]   element_overflow;
    logic [ELEMENTS-1:0]   element_conflict;
    logic [ELEMENTS-1:0]   element_blocked;
    logic [ELEMENTS-1:0]   element_ok;
    logic [ELEMENTS-1:0]   element_served;
    logic [BANKS-1:0]      element_bank_onehot [ELEMENTS];
    logic [2:0]            reads_before [ELEMENTS];
    logic [2:0]            overflows_before [ELEMENTS];
    logic [BANKS-1:0]      line_bank [LOOKUPS];
    logic                  banks_apart;
    logic                  hold;

    always_comb begin
        for (int l = 0; l < LOOKUPS; l++)
            line_bank[l] = line_hit[l] ? line_hit_bank[l] : line_pending[l] ? line_entry_bank[l] : victim[l];

        // a new line's bank is known late, so a column shared with it counts as taken
        banks_apart = ~line_miss[0] & ~line_miss[1] & ~|(line_bank[0] & line_bank[1]);

        for (int i = 0; i < ELEMENTS; i++) begin
            element_active[i] = a_pass_valid & ~killed & a_element_valid[i];
            element_store[i] = a_element_store[i];
            element_hit[i] = line_hit[a_element_line[i]];
            element_pending[i] = line_pending[a_element_line[i]];
            element_miss[i] = line_miss[a_element_line[i]];
            element_bank_onehot[i] = line_bank[a_element_line[i]];
            element_marked[i] = element_pending[i] & line_store_mask[a_element_line[i]][a_element_column[i]];
            element_taken[i] = element_pending[i] & line_load_mask[a_element_line[i]][a_element_column[i]];
        end

        element_wants_bank = '0;
        new_line_access = '0;
        row_want_count = 3'd0;
        for (int i = 0; i < ELEMENTS; i++) begin
            // a load after a store to its element in this pass reads the column
            element_store_before[i] = 1'b0;
            for (int j = 0; j < i; j++)
                if (element_active[j] && element_store[j] && a_same_line[j][i] && a_same_column[j][i])
                    element_store_before[i] = 1'b1;

            element_access[i] = element_active[i] & (element_hit[i] | element_store[i] | element_marked[i] | element_store_before[i]);
            element_read[i] = element_access[i] & ~element_store[i];
            element_record[i] = element_active[i] & ~element_access[i];

            // the first waiting load of a column takes its slot, later ones a row
            element_slot[i] = element_record[i] & ~element_taken[i];
            for (int j = 0; j < i; j++)
                if (element_record[j] && a_same_line[j][i] && a_same_column[j][i])
                    element_slot[i] = 1'b0;
            element_overflow[i] = element_record[i] & ~element_slot[i];

            // one access a column, except that two reads of one row share it
            element_conflict[i] = 1'b0;
            for (int j = 0; j < i; j++) begin
                if (element_access[j] && element_access[i] && a_same_column[j][i]) begin
                    if (a_same_line[j][i])
                        element_conflict[i] = element_conflict[i] | element_store[j] | element_store[i];
                    else
                        element_conflict[i] = element_conflict[i] | ~banks_apart;
                end
            end
            element_blocked[i] = element_access[i] & |(element_bank_onehot[i] & (fill_force | victim_read_block));

            reads_before[i] = 3'd0;
            overflows_before[i] = 3'd0;
            for (int j = 0; j < i; j++) begin
                reads_before[i] = reads_before[i] + 3'(element_read[j]);
                overflows_before[i] = overflows_before[i] + 3'(element_overflow[j]);
            end

            element_ok[i] = ~element_active[i]
                | (~(element_miss[i] & ~allocate_demand[a_element_line[i]])
                   & ~element_conflict[i]
                   & ~element_blocked[i]
                   & (~element_read[i] | (fill_count + reads_before[i] < 3'd4))
                   & (~element_overflow[i] | (row_head_valid[overflows_before[i][1:0]] & ~overflows_before[i][2])));

            if (element_access[i] && !element_miss[i])
                element_wants_bank = element_wants_bank | element_bank_onehot[i];
            if (element_access[i] && element_miss[i])
                new_line_access[a_element_line[i]] = 1'b1;
            row_want_count = row_want_count + 3'(element_overflow[i]);
        end

        hold = 1'b0;
        for (int i = 0; i < ELEMENTS; i++) begin
            element_served[i] = element_active[i];
            for (int j = 0; j <= i; j++)
                element_served[i] = element_served[i] & element_ok[j];
            hold = hold | (element_active[i] & ~element_served[i]);
        end
    end

    // a fill yields to the banks the pass uses. A new line's way is known late, so a new line
    // that stores or evicts a dirty way counts as using every bank.
    always_comb begin
        pass_wants_bank = element_wants_bank;
        for (int l = 0; l < LOOKUPS; l++)
            if (dirty_possible[l] || new_line_access[l])
                pass_wants_bank = '1;
    end

    // what the elements add to their entries. Tags and row contents are written for every
    // element that wants them, since a slot or row that is not marked in use ignores its value.
    logic [ENTRIES-1:0]        line_target [LOOKUPS];
    logic [INDEX_WIDTH-1:0]    line_row_index [LOOKUPS];
    logic [COLUMNS-1:0]        line_add_load [LOOKUPS];
    logic [COLUMNS-1:0]        line_add_store [LOOKUPS];
    logic [COLUMNS-1:0]        line_tag_write [LOOKUPS];
    logic [TAGS_WIDTH-1:0]     line_add_tag [LOOKUPS];
    logic [LOOKUPS-1:0]        line_records;

    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            // a new line's head is its target whether or not it allocates, since nothing is served
            // on a line that does not
            if (line_pending[l])
                line_target[l] = line_match[l];
            else if (line_miss[l])
                line_target[l] = line_head[l];
            else
                line_target[l] = '0;
            // a row is kept only for a served element, whose line is pending or allocated
            line_row_index[l] = '0;
            for (int e = 0; e < ENTRIES; e++)
                if (line_pending[l] ? line_match[l][e] : line_head[l][e])
                    line_row_index[l] = line_row_index[l] | INDEX_WIDTH'(e);
            line_add_load[l] = '0;
            line_add_store[l] = '0;
            line_tag_write[l] = '0;
            line_add_tag[l] = '0;
            line_records[l] = 1'b0;
            for (int i = 0; i < ELEMENTS; i++) begin
                if (int'(a_element_line[i]) == l) begin
                    if (element_slot[i]) begin
                        line_tag_write[l][a_element_column[i]] = 1'b1;
                        // decode the column instead of using it as a part-select offset, because Yosys
                        // writes that offset as a negative part-select base that Verilator reads as zero
                        for (int c = 0; c < COLUMNS; c++)
                            if (a_element_column[i] == COLUMN_WIDTH'(c))
                                line_add_tag[l][c*LANE_TAG_WIDTH +: LANE_TAG_WIDTH] = a_element_tag[i];
                    end
                    if (element_served[i] && element_slot[i])
                        line_add_load[l][a_element_column[i]] = 1'b1;
                    if (element_served[i] && element_store[i] && !element_hit[i])
                        line_add_store[l][a_element_column[i]] = 1'b1;
                    if (element_record[i])
                        line_records[l] = 1'b1;
                end
            end
        end

        row_write_valid = '0;
        row_write_want = '0;
        row_write_entry = '0;
        row_write_column = '0;
        row_write_tag = '0;
        for (int i = 0; i < ELEMENTS; i++) begin
            if (element_overflow[i]) begin
                row_write_want[overflows_before[i][1:0]] = 1'b1;
                row_write_valid[overflows_before[i][1:0]] = element_served[i];
                row_write_entry[overflows_before[i][1:0]] = line_row_index[a_element_line[i]];
                row_write_column[overflows_before[i][1:0]] = a_element_column[i];
                row_write_tag[overflows_before[i][1:0]] = a_element_tag[i];
            end
        end

        // a load that joins the head fill's entry keeps the fill until the next cycle
        fill_merge = 1'b0;
        for (int l = 0; l < LOOKUPS; l++)
            if (line_pending[l] && line_records[l] && line_row_index[l] == fill_id)
                fill_merge = 1'b1;
    end

    assign fill_done_now = fill_live & ~fill_finishing & (fill_head_written | fill_write_now) & fill_all_answered & ~fill_merge;

    // Done is reported one cycle early when the columns left after this batch fit in the next one,
    // so that the next head follows with no gap. A written line gets no new loads after the write
    // cycle, since later passes see it as retiring.
    assign fill_done_early = fill_live & ~fill_finishing & (fill_head_written | fill_write_now) & ~fill_merge
        & ~|row_fill & fill_over_batch;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            fill_head_written <= 1'b0;
            fill_wait <= '0;
            fill_finishing <= 1'b0;
        end else begin
            fill_finishing <= fill_done_early;
            if (fill_done_now || fill_drop || fill_finishing)
                fill_head_written <= 1'b0;
            else if (fill_write_now)
                fill_head_written <= 1'b1;
            if (!fill_need_write || fill_write_now)
                fill_wait <= '0;
            else if (!fill_expired)
                fill_wait <= fill_wait + 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        fill_bank_previous <= fill_bank;
    end

    // assertions wait for the first reset, since the registers power up undefined
    bit reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            reset_seen <= 1'b1;
    end

    // the batch after an early done answers every load still waiting on the head
    always @(posedge core_clk) begin
        if (reset_seen && core_rst_n && fill_finishing)
            assert (fill_all_answered && !fill_merge && !fill_need_write);
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            row_fill_previous <= '0;
        else
            row_fill_previous <= row_fill & ~row_release;
    end

    // entry updates; an allocation reaches the held registers through entry_fresh in the next cycle
    logic [ENTRIES-1:0]  entry_allocate_demand;
    logic [ENTRIES-1:0]  entry_from_second;
    logic [ENTRIES-1:0]  entry_line_second;
    logic [COLUMNS-1:0]  entry_tag_write [ENTRIES];
    logic [COLUMNS-1:0]  entry_add_load [ENTRIES];
    logic [COLUMNS-1:0]  entry_add_store [ENTRIES];

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_allocate_demand[e] = (allocate_demand[0] & line_head[0][e]) | (allocate_demand[1] & line_head[1][e]);
            entry_allocate_prefetch[e] = (allocate_prefetch_line[0] & line_head[0][e]) | (allocate_prefetch_line[1] & line_head[1][e]);
            entry_allocate[e] = entry_allocate_demand[e] | entry_allocate_prefetch[e];
            entry_from_second[e] = line_target[1][e];
            entry_line_second[e] = head_second[e] | (head_first[e] & ~line_miss[0]);
            entry_tag_write[e] = (line_target[0][e] ? line_tag_write[0] : '0) | (line_target[1][e] ? line_tag_write[1] : '0);
            entry_add_load[e] = (line_target[0][e] ? line_add_load[0] : '0) | (line_target[1][e] ? line_add_load[1] : '0);
            entry_add_store[e] = (line_target[0][e] ? line_add_store[0] : '0) | (line_target[1][e] ? line_add_store[1] : '0);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            entry_valid <= '0;
        else
            entry_valid <= (entry_valid & ~entry_release) | entry_allocate;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            entry_fresh <= '0;
            entry_fresh_prefetch <= '0;
            fill_write_last <= 1'b0;
            fill_done_last <= 1'b0;
        end else begin
            entry_fresh <= entry_allocate;
            entry_fresh_prefetch <= entry_allocate_prefetch;
            fill_write_last <= fill_write_now;
            fill_done_last <= fill_done_now | fill_finishing;
        end
    end

    always_ff @(posedge core_clk) begin
        fill_id_last <= fill_id;
        for (int e = 0; e < ENTRIES; e++) begin
            held_sent[e] <= entry_sent[e] | request_send[e];
            held_retiring[e] <= entry_retiring[e];
            held_complete[e] <= entry_complete[e];
            held_tag_written[e] <= entry_tag_written[e] | tag_learned[e];
            held_retire_count[e] <= entry_retire_count[e] + RETIRE_WIDTH'(entry_ready[e]);
            held_load_mask[e] <= (entry_allocate_demand[e] ? '0 : entry_load_mask[e] & ~((fill_select[e] & fill_live) ? entry_answered[e] : '0))
                | entry_add_load[e];
            held_store_mask[e] <= (entry_allocate_demand[e] ? '0 : entry_store_mask[e]) | entry_add_store[e];
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : entry_payload
        vdb_tracker_entry_payload u_payload (
            .core_clk      (core_clk),
            .scan_en       (scan_en),
            .allocate      (entry_allocate[e]),
            .allocate_line (entry_line_second[e] ? a_line[1] : a_line[0]),
            .allocate_bank (encode_bank(entry_line_second[e] ? victim[1] : victim[0])),
            .tag_write     (entry_tag_write[e]),
            .tag_data      (entry_from_second[e] ? line_add_tag[1] : line_add_tag[0]),
            .line          (entry_line[e]),
            .bank          (entry_bank[e]),
            .load_tag      (entry_load_tag[e])
        );
    end

    // prefetch engine
    logic prefetch_idle;
    logic prefetch_start;
    logic prefetch_release;

    assign prefetch_release = release_valid & (release_stream == a_stream);
    assign prefetch_start = PREFETCH_REVISION & a_prefetch_enable & (|allocate_demand) & prefetch_idle & ~prefetch_release;

    if (PREFETCH_REVISION) begin : prefetch_engine
        vdb_tracker_prefetch u_prefetch (
            .core_clk        (core_clk),
            .core_rst_n      (core_rst_n),
            .start           (prefetch_start),
            .start_line      (allocate_demand[0] ? a_line[0] : a_line[1]),
            .start_stream    (a_stream),
            .start_length    (a_prefetch_length),
            .start_stride    (a_prefetch_stride),
            .release_valid   (release_valid),
            .release_stream  (release_stream),
            .taken           (prefetch_taken),
            .retry           (prefetch_retry),
            .retry_line      (a_line_prefetch[1] ? a_line[1] : a_line[0]),
            .idle            (prefetch_idle),
            .live            (prefetch_live),
            .prefetch_valid  (prefetch_valid),
            .prefetch_line   (prefetch_line),
            .prefetch_stream (prefetch_stream)
        );

        always_ff @(posedge core_clk) begin
            t_prefetch_stream <= prefetch_stream;
        end
    end else begin : prefetch_absent
        assign prefetch_idle = 1'b0;
        assign prefetch_live = 1'b0;
        assign prefetch_valid = 1'b0;
        assign prefetch_line = '0;
        assign prefetch_stream = '0;
        assign t_prefetch_stream = '0;
    end

    // what this pass did, for the next two passes
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            last_allocate <= '0;
            last_fill_write <= 1'b0;
            last_reserve <= 1'b0;
            hold_previous <= 1'b0;
            for (int l = 0; l < LOOKUPS; l++)
                last_store_bank[l] <= '0;
        end else begin
            last_allocate <= line_allocate;
            last_fill_write <= fill_write_now;
            last_reserve <= reserve;
            hold_previous <= result_hold;
            for (int l = 0; l < LOOKUPS; l++) begin
                last_store_bank[l] <= '0;
                for (int i = 0; i < ELEMENTS; i++)
                    if (element_served[i] && element_store[i] && int'(a_element_line[i]) == l)
                        last_store_bank[l] <= element_bank_onehot[i];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        last_reserve_line <= reserve_line;
        for (int l = 0; l < LOOKUPS; l++) begin
            last_allocate_entry[l] <= line_head[l];
            last_allocate_bank[l] <= victim[l];
            last_add_load[l] <= line_add_load[l];
            last_add_store[l] <= line_add_store[l];
            last_set[l] <= a_line[l][SET_WIDTH-1:0];
        end
    end

    // response plan with the fill answers first, then the served reads in element order
    logic [POSITIONS-1:0]       response_valid_next;
    logic [POSITIONS-1:0]       response_from_fill_next;
    logic [LANE_TAG_WIDTH-1:0]  response_tag_next [POSITIONS];
    logic [2:0]                 response_select_next [POSITIONS];

    always_comb begin
        for (int p = 0; p < POSITIONS; p++) begin
            response_from_fill_next[p] = answer_valid[p];
            response_valid_next[p] = answer_valid[p];
            response_tag_next[p] = answer_tag[p];
            response_select_next[p] = answer_column[p];
            for (int i = 0; i < ELEMENTS; i++) begin
                if (element_served[i] && element_read[i] && fill_count + reads_before[i] == 3'(p)) begin
                    response_valid_next[p] = 1'b1;
                    response_tag_next[p] = a_element_tag[i];
                    response_select_next[p] = 3'(i);
                end
            end
        end
    end

    // registered outputs
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_valid <= 1'b0;
            result_served <= '0;
            result_hold <= 1'b0;
            lookup_block <= 1'b0;
            element_valid <= '0;
            fill_write_valid <= 1'b0;
            victim_read_valid <= 1'b0;
            allocate_valid <= '0;
            allocate_prefetch <= '0;
            evict_valid <= '0;
            response_valid <= '0;
            response_from_fill <= '0;
            fill_done <= 1'b0;
            fill_dropped <= 1'b0;
            event_hit <= '0;
            event_merge <= '0;
            event_miss <= '0;
            event_forced <= '0;
            event_fill <= 1'b0;
        end else begin
            result_valid <= a_pass_valid & ~killed;
            result_served <= element_served;
            result_hold <= hold;
            lookup_block <= lookup_block_next;
            element_valid <= element_served & element_access;
            fill_write_valid <= fill_write_now;
            victim_read_valid <= reserve;
            allocate_valid <= line_allocate;
            allocate_prefetch <= allocate_prefetch_line;
            evict_valid <= line_allocate & victim_live;
            response_valid <= response_valid_next;
            response_from_fill <= response_from_fill_next;
            fill_done <= fill_done_now | fill_done_early;
            fill_dropped <= fill_drop;
            event_hit <= count_four(element_served & element_hit);
            event_merge <= count_four(element_served & (element_pending | element_miss));
            event_miss <= 2'(allocate_demand[0]) + 2'(allocate_demand[1]);
            event_forced <= 2'(allocate_demand[0] & victim_forced[0]) + 2'(allocate_demand[1] & victim_forced[1]);
            event_fill <= fill_write_now;
        end
    end

    always_ff @(posedge core_clk) begin
        result_group <= a_group;
        for (int i = 0; i < ELEMENTS; i++) begin
            element_write[i] <= element_store[i];
            element_bank[i*BANK_WIDTH +: BANK_WIDTH] <= encode_bank(element_bank_onehot[i]);
            element_set[i*SET_WIDTH +: SET_WIDTH] <= a_line[a_element_line[i]][SET_WIDTH-1:0];
            element_column[i*COLUMN_WIDTH +: COLUMN_WIDTH] <= a_element_column[i];
        end
        fill_write_bank <= encode_bank(fill_bank);
        fill_write_set <= fill_set;
        fill_write_mask <= ~fill_store_mask;
        victim_read_bank <= encode_bank((line_allocate[0] & victim_dirty[0]) ? victim[0] : victim[1]);
        victim_read_set <= (line_allocate[0] & victim_dirty[0]) ? a_line[0][SET_WIDTH-1:0] : a_line[1][SET_WIDTH-1:0];
        victim_read_place <= place_head_index;
        victim_read_line <= reserve_line;
        for (int l = 0; l < LOOKUPS; l++) begin
            allocate_bank[l*BANK_WIDTH +: BANK_WIDTH] <= encode_bank(victim[l]);
            allocate_set[l*SET_WIDTH +: SET_WIDTH] <= a_line[l][SET_WIDTH-1:0];
            allocate_stream[l*STREAM_WIDTH +: STREAM_WIDTH] <= line_stream[l];
            evict_stream[l*STREAM_WIDTH +: STREAM_WIDTH] <= '0;
            for (int b = 0; b < BANKS; b++)
                if (victim[l][b])
                    evict_stream[l*STREAM_WIDTH +: STREAM_WIDTH] <= a_state_stream[l][b];
        end
        for (int p = 0; p < POSITIONS; p++) begin
            response_tag[p*LANE_TAG_WIDTH +: LANE_TAG_WIDTH] <= response_tag_next[p];
            response_select[p*3 +: 3] <= response_select_next[p];
        end
        response_fill_slot <= answer_slot;
    end

    assign scan_out = '0;

endmodule
