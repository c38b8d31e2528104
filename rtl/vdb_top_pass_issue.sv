module vdb_top_pass_issue
    import vdb_pkg::*;
    import vdb_config::*;
#(
    localparam int PLACE_ADDRESS_WIDTH = ADDRESS_WIDTH - 3,
    localparam int PAIRS = ELEMENTS * (ELEMENTS - 1) / 2
)
(
    input  logic                                                  core_clk,
    input  logic                                                  core_rst_n,

    input  logic [GROUP_QUEUE_DEPTH*STREAM_WIDTH-1:0]             place_stream,
    input  logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_store,
    input  logic [GROUP_QUEUE_DEPTH*ELEMENTS*PLACE_ADDRESS_WIDTH-1:0] place_address,
    input  logic [GROUP_QUEUE_DEPTH*ELEMENTS*LANE_TAG_WIDTH-1:0]  place_tag,
    input  logic [GROUP_QUEUE_DEPTH*PAIRS-1:0]                    place_same_line,
    input  logic [GROUP_QUEUE_DEPTH-1:0]                          place_valid_next,
    input  logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_open_next,
    input  logic [GROUP_QUEUE_DEPTH-1:0]                          place_write,
    input  logic [ELEMENTS-1:0]                                   lane_req_element_valid,
    input  logic [PAIRS-1:0]                                      lane_same_line,
    input  logic [ELEMENTS-1:0]                                   lane_set_odd,
    input  logic [ELEMENTS*LINE_WIDTH-1:0]                        fresh_line,

    input  logic                                                  lookup_block,
    input  logic                                                  result_valid,
    input  logic [GROUP_WIDTH-1:0]                                result_group,
    input  logic [ELEMENTS-1:0]                                   result_served,
    input  logic                                                  result_hold,

    input  logic                                                  prefetch_valid,
    input  logic [LINE_WIDTH-1:0]                                 prefetch_line,
    input  logic [STREAM_WIDTH-1:0]                               prefetch_stream,
    output logic                                                  prefetch_taken,

    input  logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0]              stream_prefetch_length_next,
    input  logic [STREAMS*PREFETCH_STRIDE_WIDTH-1:0]              stream_prefetch_stride,
    input  logic [STREAMS-1:0]                                    stream_prefetch_enable,

    output logic [LOOKUPS-1:0]                                    lookup_valid,
    output logic [LOOKUPS*LINE_WIDTH-1:0]                         lookup_line,

    output logic                                                  pass_valid,
    output logic [GROUP_WIDTH-1:0]                                pass_group,
    output logic [STREAM_WIDTH-1:0]                               pass_stream,
    output logic [LOOKUPS-1:0]                                    pass_line_valid,
    output logic [LOOKUPS-1:0]                                    pass_line_prefetch,
    output logic [LOOKUPS*LINE_WIDTH-1:0]                         pass_line,
    output logic [ELEMENTS-1:0]                                   pass_element_valid,
    output logic [ELEMENTS-1:0]                                   pass_element_store,
    output logic [ELEMENTS-1:0]                                   pass_element_line,
    output logic [ELEMENTS*COLUMN_WIDTH-1:0]                      pass_element_column,
    output logic [ELEMENTS*LANE_TAG_WIDTH-1:0]                    pass_element_tag,
    output logic [PREFETCH_LENGTH_WIDTH-1:0]                      pass_prefetch_length,
    output logic [PREFETCH_STRIDE_WIDTH-1:0]                      pass_prefetch_stride,
    output logic                                                  pass_prefetch_enable,

    output logic                                                  served_valid,
    output logic [GROUP_WIDTH-1:0]                                served_place,
    output logic [ELEMENTS-1:0]                                   served_mask,

    output logic                                                  store_load,
    output logic [GROUP_QUEUE_DEPTH-1:0]                          store_place
);

    // first one or two lines of the unserved elements, packed as
    // {remaining, has_b, has_a, on_b, first_b, on_a, first_a}
    localparam int PICK_WIDTH = 4 * ELEMENTS + 3;

    function automatic logic [PICK_WIDTH-1:0] pick_lines(input logic [ELEMENTS-1:0] unserved,
                                                        input logic [PAIRS-1:0]    same_line);
        logic [ELEMENTS-1:0] first_a;
        logic [ELEMENTS-1:0] on_a;
        logic [ELEMENTS-1:0] rest;
        logic [ELEMENTS-1:0] first_b;
        logic [ELEMENTS-1:0] on_b;
        logic [ELEMENTS-1:0] remaining;

        first_a = unserved & ~(unserved - 1'b1);
        on_a = first_a;
        for (int first = 0; first < ELEMENTS; first++)
            for (int second = first + 1; second < ELEMENTS; second++)
                if (first_a[first] && same_line[first*(2*ELEMENTS-first-1)/2+second-first-1])
                    on_a[second] = 1'b1;
        on_a = on_a & unserved;

        rest = unserved & ~on_a;
        first_b = rest & ~(rest - 1'b1);
        on_b = first_b;
        for (int first = 0; first < ELEMENTS; first++)
            for (int second = first + 1; second < ELEMENTS; second++)
                if (first_b[first] && same_line[first*(2*ELEMENTS-first-1)/2+second-first-1])
                    on_b[second] = 1'b1;
        on_b = on_b & rest;
        remaining = rest & ~on_b;

        pick_lines = {|remaining, |rest, |unserved, on_b, first_b, on_a, first_a};
    endfunction

    function automatic logic [LINE_WIDTH-1:0] line_of(input logic [ELEMENTS-1:0]            element,
                                                      input logic [ELEMENTS*LINE_WIDTH-1:0] lines);
        line_of = '0;
        for (int index = 0; index < ELEMENTS; index++)
            line_of = line_of | ({LINE_WIDTH{element[index]}} & lines[index*LINE_WIDTH +: LINE_WIDTH]);
    endfunction

    // a pass with one line looks it up in the slot of its set[0], so its line may sit in slot 1
    function automatic logic pick_odd(input logic [PICK_WIDTH-1:0]        pick,
                                      input logic [ELEMENTS*LINE_WIDTH-1:0] lines);
        logic [LINE_WIDTH-1:0] line_a;

        line_a = line_of(pick[0 +: ELEMENTS], lines);
        pick_odd = pick[4*ELEMENTS] & ~pick[4*ELEMENTS+1] & line_a[0];
    endfunction

    function automatic logic [ELEMENTS-1:0] slot_1_element(input logic [PICK_WIDTH-1:0] pick,
                                                           input logic                  odd);
        slot_1_element = pick[2*ELEMENTS +: ELEMENTS] | ({ELEMENTS{odd}} & pick[0 +: ELEMENTS]);
    endfunction

    // element lines of every place
    logic [GROUP_QUEUE_DEPTH-1:0][ELEMENTS*LINE_WIDTH-1:0] place_lines;

    for (genvar place = 0; place < GROUP_QUEUE_DEPTH; place++) begin : place_line_fields
        for (genvar element = 0; element < ELEMENTS; element++) begin : elements
            assign place_lines[place][element*LINE_WIDTH +: LINE_WIDTH] =
                place_address[(place*ELEMENTS+element)*PLACE_ADDRESS_WIDTH+COLUMN_WIDTH +: LINE_WIDTH];
        end
    end

    // registered candidates
    // The pass of a replay and the pass of the issue order are both prepared from registers,
    // and the tracker's result only selects among them, so no queue or place select follows it.
    logic [GROUP_QUEUE_DEPTH-1:0] issue_place;
    logic [ELEMENTS-1:0]          covered;
    logic                         use_fresh;
    logic                         prepared_valid;
    logic [PICK_WIDTH-1:0]        prepared_pick;
    logic                         prepared_odd;
    logic [LINE_WIDTH-1:0]        prepared_line_a;
    logic [LINE_WIDTH-1:0]        prepared_line_1;
    logic [PICK_WIDTH-1:0]        fresh_pick;
    logic                         fresh_odd;
    logic [ELEMENTS-1:0]          fresh_slot_1;
    logic [GROUP_QUEUE_DEPTH-1:0] access_place;
    logic [ELEMENTS-1:0]          access_elements;
    logic [GROUP_QUEUE_DEPTH-1:0] replay_place;
    logic                         replay_valid;
    logic [ELEMENTS-1:0]          replay_elements;
    logic [ELEMENTS-1:0][PICK_WIDTH-1:0] replay_candidate_pick;
    logic [ELEMENTS-1:0]                 replay_candidate_odd;
    logic [ELEMENTS-1:0][LINE_WIDTH-1:0] replay_candidate_line_a;
    logic [ELEMENTS-1:0][LINE_WIDTH-1:0] replay_candidate_line_1;

    // replay candidate
    // The held group is issued again at once, with the elements just served taken off. A serves
    // the pass in element order, so the highest element served selects one of four passes
    // prepared for the group (none served, or up to element 0, 1 or 2), and the select depends
    // on result_served alone.
    logic                  replay;
    logic [ELEMENTS-1:0]   replay_select;
    logic [PICK_WIDTH-1:0] replay_pick;
    logic                  replay_odd;
    logic [LINE_WIDTH-1:0] replay_line_a;
    logic [LINE_WIDTH-1:0] replay_line_1;

    assign replay = result_valid & result_hold;
    assign replay_odd = |(replay_select & replay_candidate_odd);

    always_comb begin
        replay_select[0] = result_served == '0;
        for (int element = 1; element < ELEMENTS; element++)
            replay_select[element] = result_served[element-1] & ((result_served >> element) == '0);
    end

    always_comb begin
        replay_pick = '0;
        replay_line_a = '0;
        replay_line_1 = '0;
        for (int served = 0; served < ELEMENTS; served++) begin
            replay_pick = replay_pick | ({PICK_WIDTH{replay_select[served]}} & replay_candidate_pick[served]);
            replay_line_a = replay_line_a | ({LINE_WIDTH{replay_select[served]}} & replay_candidate_line_a[served]);
            replay_line_1 = replay_line_1 | ({LINE_WIDTH{replay_select[served]}} & replay_candidate_line_1[served]);
        end
    end

    assign served_valid = result_valid;
    assign served_place = result_group;
    assign served_mask = result_served;

    // issue-order candidate
    logic                  issue_valid;
    logic [PICK_WIDTH-1:0] issue_pick;
    logic                  issue_odd;
    logic [LINE_WIDTH-1:0] issue_line_a;
    logic [LINE_WIDTH-1:0] issue_line_1;

    assign issue_valid = use_fresh | prepared_valid;
    assign issue_pick = use_fresh ? fresh_pick : prepared_pick;
    assign issue_odd = use_fresh ? fresh_odd : prepared_odd;
    assign issue_line_a = use_fresh ? line_of(fresh_pick[0 +: ELEMENTS], fresh_line) : prepared_line_a;
    assign issue_line_1 = use_fresh ? line_of(fresh_slot_1, fresh_line) : prepared_line_1;

    // late select
    logic                  selected_valid;
    logic [PICK_WIDTH-1:0] selected_pick;
    logic [ELEMENTS-1:0]   on_a;
    logic [ELEMENTS-1:0]   on_b;
    logic                  has_a;
    logic                  has_b;
    logic                  remaining;
    logic                  odd;
    logic [LINE_WIDTH-1:0] line_a;
    logic [LINE_WIDTH-1:0] line_1;

    assign selected_valid = replay ? replay_valid : issue_valid;
    assign selected_pick = replay ? replay_pick : issue_pick;
    assign on_a = selected_pick[ELEMENTS +: ELEMENTS];
    assign on_b = selected_pick[3*ELEMENTS +: ELEMENTS];
    assign has_a = selected_pick[4*ELEMENTS];
    assign has_b = selected_pick[4*ELEMENTS+1];
    assign remaining = selected_pick[4*ELEMENTS+2];
    assign odd = replay ? replay_odd : issue_odd;
    assign line_a = replay ? replay_line_a : issue_line_a;
    assign line_1 = replay ? replay_line_1 : issue_line_1;

    // prefetch slot
    // the head takes a free lookup of a pass with at most one lane line, and is dropped when it equals that line
    logic                  prefetch_slot_0;
    logic                  prefetch_slot_1;
    logic                  unswap;
    logic [LINE_WIDTH-1:0] prefetch_lookup;
    logic [STREAM_WIDTH-1:0] prefetch_lookup_stream;

    if (PREFETCH) begin : prefetch_slot
        logic                take;
        logic [ELEMENTS-1:0] candidate_match;
        logic [ELEMENTS-1:0] fresh_match;
        logic                prepared_match;
        logic                duplicate;

        // every candidate line is compared with the head, so that only the select is late
        for (genvar element = 0; element < ELEMENTS; element++) begin : prefetch_compare
            assign candidate_match[element] = replay_candidate_line_a[element] == prefetch_line;
            assign fresh_match[element] = fresh_line[element*LINE_WIDTH +: LINE_WIDTH] == prefetch_line;
        end

        assign prepared_match = prepared_line_a == prefetch_line;
        assign duplicate = replay ? |(replay_select & candidate_match)
                         : use_fresh ? |(fresh_pick[0 +: ELEMENTS] & fresh_match)
                         : prepared_match;
        assign take = prefetch_valid & ~lookup_block & ~has_b;

        assign prefetch_taken = take;
        assign prefetch_slot_0 = take & ~has_a & ~prefetch_line[0];
        assign prefetch_slot_1 = take & (has_a ? ~duplicate : prefetch_line[0]);
        assign prefetch_lookup = prefetch_line;
        assign prefetch_lookup_stream = prefetch_stream;

        // a one-line pass has no second line, so its swap is undone without waiting for take
        assign unswap = odd & prefetch_valid & ~lookup_block & ~duplicate;
    end else begin : no_prefetch_slot
        assign prefetch_taken = 1'b0;
        assign prefetch_slot_0 = 1'b0;
        assign prefetch_slot_1 = 1'b0;
        assign unswap = 1'b0;
        assign prefetch_lookup = '0;
        assign prefetch_lookup_stream = '0;
    end

    // lookups to the banks
    // A pass with one line looks it up in slot set[0], so that unit-stride passes leave each tag
    // copy free in every other cycle for the tracker's tag writes. Each candidate carries its
    // slot-1 line with that swap applied, and a prefetch taken into slot 1 undoes it.
    logic lane_issue;
    logic swap;

    assign lane_issue = has_a & ~lookup_block;
    assign swap = odd & ~unswap;
    assign lookup_valid[0] = (lane_issue & ~swap) | prefetch_slot_0;
    assign lookup_valid[1] = (has_b & ~lookup_block) | (lane_issue & swap) | prefetch_slot_1;

    // every candidate's line is zero where it has no such line, so only the prefetch line is gated
    assign lookup_line[0 +: LINE_WIDTH] = line_a | ({LINE_WIDTH{~has_a}} & prefetch_lookup);
    assign lookup_line[LINE_WIDTH +: LINE_WIDTH] = ({LINE_WIDTH{~unswap}} & line_1)
                                                 | ({LINE_WIDTH{~has_b & ~swap}} & prefetch_lookup);

    // issue order
    logic [GROUP_QUEUE_DEPTH-1:0] select;
    logic [GROUP_QUEUE_DEPTH-1:0] select_after;
    logic [ELEMENTS-1:0]          covered_before;
    logic [GROUP_QUEUE_DEPTH-1:0] issue_place_next;
    logic [ELEMENTS-1:0]          covered_next;

    assign select = replay ? replay_place : issue_place;
    assign select_after = {select[GROUP_QUEUE_DEPTH-2:0], select[GROUP_QUEUE_DEPTH-1]};
    assign covered_before = replay ? '0 : covered;

    always_comb begin
        if (lookup_block) begin
            issue_place_next = select;
            covered_next = covered_before;
        end else if (!selected_valid) begin
            issue_place_next = select;
            covered_next = '0;
        end else if (remaining) begin
            issue_place_next = select;
            covered_next = covered_before | on_a | on_b;
        end else begin
            issue_place_next = select_after;
            covered_next = '0;
        end
    end

    // next cycle's candidates
    // The issue-order pass is picked here for the next cycle. A group written at the next edge
    // is picked from the lane port instead, and the group in A from its place.
    logic [ELEMENTS-1:0]            next_open;
    logic [PAIRS-1:0]               next_same_line;
    logic [ELEMENTS*LINE_WIDTH-1:0] next_lines;
    logic                           next_valid;
    logic [PICK_WIDTH-1:0]          next_pick;
    logic [ELEMENTS-1:0]            access_open;
    logic [PAIRS-1:0]               access_same_line;
    logic [ELEMENTS*LINE_WIDTH-1:0] access_lines;
    logic                           access_valid;

    always_comb begin
        next_open = '0;
        next_same_line = '0;
        next_lines = '0;
        next_valid = 1'b0;
        access_open = '0;
        access_same_line = '0;
        access_lines = '0;
        access_valid = 1'b0;
        for (int place = 0; place < GROUP_QUEUE_DEPTH; place++) begin
            next_open = next_open | ({ELEMENTS{issue_place_next[place]}} & place_open_next[place*ELEMENTS +: ELEMENTS]);
            next_same_line = next_same_line | ({PAIRS{issue_place_next[place]}} & place_same_line[place*PAIRS +: PAIRS]);
            next_lines = next_lines | ({ELEMENTS*LINE_WIDTH{issue_place_next[place]}} & place_lines[place]);
            next_valid = next_valid | (issue_place_next[place] & place_valid_next[place]);
            access_open = access_open | ({ELEMENTS{access_place[place]}} & place_open_next[place*ELEMENTS +: ELEMENTS]);
            access_same_line = access_same_line | ({PAIRS{access_place[place]}} & place_same_line[place*PAIRS +: PAIRS]);
            access_lines = access_lines | ({ELEMENTS*LINE_WIDTH{access_place[place]}} & place_lines[place]);
            access_valid = access_valid | (access_place[place] & place_valid_next[place]);
        end
    end

    assign next_pick = pick_lines(next_open & ~covered_next, next_same_line);

    // first pass of the group on the lane port
    logic [PICK_WIDTH-1:0] lane_pick;
    logic                  lane_odd;

    assign lane_pick = pick_lines(lane_req_element_valid, lane_same_line);
    assign lane_odd = lane_pick[4*ELEMENTS] & ~lane_pick[4*ELEMENTS+1] & |(lane_pick[0 +: ELEMENTS] & lane_set_odd);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            issue_place <= GROUP_QUEUE_DEPTH'(1);
            covered <= '0;
            use_fresh <= 1'b0;
            prepared_valid <= 1'b0;
            prepared_pick <= '0;
            replay_valid <= 1'b0;
        end else begin
            issue_place <= issue_place_next;
            covered <= covered_next;
            use_fresh <= |(issue_place_next & place_write);
            prepared_valid <= next_valid;
            prepared_pick <= next_pick;
            replay_valid <= access_valid;
        end
    end

    // one replay pass for each point where A may stop, by the elements it served before
    for (genvar served = 0; served < ELEMENTS; served++) begin : replay_candidates
        logic [PICK_WIDTH-1:0] candidate;

        assign candidate = pick_lines(access_open & ~(access_elements & ELEMENTS'((1 << served) - 1)), access_same_line);

        always_ff @(posedge core_clk) begin
            replay_candidate_pick[served] <= candidate;
            replay_candidate_odd[served] <= pick_odd(candidate, access_lines);
            replay_candidate_line_a[served] <= line_of(candidate[0 +: ELEMENTS], access_lines);
            replay_candidate_line_1[served] <= line_of(slot_1_element(candidate, pick_odd(candidate, access_lines)), access_lines);
        end
    end

    always_ff @(posedge core_clk) begin
        prepared_line_a <= line_of(next_pick[0 +: ELEMENTS], next_lines);
        prepared_odd <= pick_odd(next_pick, next_lines);
        prepared_line_1 <= line_of(slot_1_element(next_pick, pick_odd(next_pick, next_lines)), next_lines);
        fresh_pick <= lane_pick;
        fresh_odd <= lane_odd;
        fresh_slot_1 <= slot_1_element(lane_pick, lane_odd);
        replay_place <= access_place;
        replay_elements <= access_elements;
    end

    // group fields of the pass
    logic [STREAM_WIDTH-1:0]                 selected_stream;
    logic [ELEMENTS-1:0]                     selected_store;
    logic [ELEMENTS*PLACE_ADDRESS_WIDTH-1:0] selected_address;
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0]      selected_tag;
    logic [GROUP_WIDTH-1:0]                  selected_index;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]        selected_column;

    always_comb begin
        selected_stream = '0;
        selected_store = '0;
        selected_address = '0;
        selected_tag = '0;
        selected_index = '0;
        for (int place = 0; place < GROUP_QUEUE_DEPTH; place++) begin
            selected_stream = selected_stream | ({STREAM_WIDTH{select[place]}} & place_stream[place*STREAM_WIDTH +: STREAM_WIDTH]);
            selected_store = selected_store | ({ELEMENTS{select[place]}} & place_store[place*ELEMENTS +: ELEMENTS]);
            selected_address = selected_address
                             | ({ELEMENTS*PLACE_ADDRESS_WIDTH{select[place]}} & place_address[place*ELEMENTS*PLACE_ADDRESS_WIDTH +: ELEMENTS*PLACE_ADDRESS_WIDTH]);
            selected_tag = selected_tag | ({ELEMENTS*LANE_TAG_WIDTH{select[place]}} & place_tag[place*ELEMENTS*LANE_TAG_WIDTH +: ELEMENTS*LANE_TAG_WIDTH]);
            selected_index = selected_index | ({GROUP_WIDTH{select[place]}} & GROUP_WIDTH'(place));
        end
        for (int element = 0; element < ELEMENTS; element++)
            selected_column[element*COLUMN_WIDTH +: COLUMN_WIDTH] = selected_address[element*PLACE_ADDRESS_WIDTH +: COLUMN_WIDTH];
    end

    // pass to the tracker
    logic                    access_store;
    logic [ELEMENTS-1:0]     pass_elements;
    logic [STREAM_WIDTH-1:0] stream_next;

    assign pass_elements = {ELEMENTS{lane_issue}} & (on_a | on_b);
    assign stream_next = has_a ? selected_stream : prefetch_lookup_stream;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            pass_valid <= 1'b0;
            pass_line_valid <= '0;
            pass_line_prefetch <= '0;
            pass_element_valid <= '0;
            access_store <= 1'b0;
        end else begin
            pass_valid <= |lookup_valid;
            pass_line_valid <= lookup_valid;
            pass_line_prefetch <= {prefetch_slot_1, prefetch_slot_0};
            pass_element_valid <= pass_elements;
            access_store <= |pass_element_store;
        end
    end

    always_ff @(posedge core_clk) begin
        pass_group <= selected_index;
        pass_stream <= stream_next;
        pass_line <= lookup_line;
        pass_element_store <= pass_elements & selected_store;
        pass_element_line <= on_b | ({ELEMENTS{swap}} & on_a);
        pass_element_column <= selected_column;
        pass_element_tag <= selected_tag;
        access_elements <= pass_element_valid;
        for (int place = 0; place < GROUP_QUEUE_DEPTH; place++)
            access_place[place] <= pass_group == GROUP_WIDTH'(place);
    end

    assign store_load = access_store;
    assign store_place = access_place;

    // assertions wait for the first reset, since the registers power up undefined
    bit reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            reset_seen <= 1'b1;
    end

    // the replay candidates assume that A reports the group of the pass in A, and serves a
    // leading part of its elements
    always @(posedge core_clk) begin
        if (reset_seen && core_rst_n && result_valid) begin
            assert (replay_place == (GROUP_QUEUE_DEPTH'(1) << result_group));
            assert ((result_served & ~replay_elements) == '0);
            for (int element = 1; element < ELEMENTS; element++)
                if (result_served[element])
                    assert ((replay_elements & ~result_served & ELEMENTS'((1 << element) - 1)) == '0);
        end
    end

    // stream settings of the pass
    // the length is the stream table's next value, so that it already counts
    // the group accepted in the cycle before, whose decrement lands at this edge
    if (PREFETCH) begin : prefetch_settings
        logic [PREFETCH_LENGTH_WIDTH-1:0] length;
        logic [PREFETCH_STRIDE_WIDTH-1:0] stride;
        logic                             enable;

        always_comb begin
            length = '0;
            stride = '0;
            enable = 1'b0;
            for (int stream = 0; stream < STREAMS; stream++) begin
                length = length | ({PREFETCH_LENGTH_WIDTH{stream_next == STREAM_WIDTH'(stream)}}
                                   & stream_prefetch_length_next[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH]);
                stride = stride | ({PREFETCH_STRIDE_WIDTH{stream_next == STREAM_WIDTH'(stream)}}
                                   & stream_prefetch_stride[stream*PREFETCH_STRIDE_WIDTH +: PREFETCH_STRIDE_WIDTH]);
                enable = enable | ((stream_next == STREAM_WIDTH'(stream)) & stream_prefetch_enable[stream]);
            end
        end

        always_ff @(posedge core_clk) begin
            pass_prefetch_length <= length;
            pass_prefetch_stride <= stride;
            pass_prefetch_enable <= enable;
        end
    end else begin : no_prefetch_settings
        assign pass_prefetch_length = '0;
        assign pass_prefetch_stride = '0;
        assign pass_prefetch_enable = 1'b0;
    end

endmodule
