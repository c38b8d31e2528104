module tb_pass_issue;
    import vdb_pkg::*;
    import vdb_config::*;

    localparam int PLACE_ADDRESS_WIDTH = ADDRESS_WIDTH - 3;
    localparam int GROUPS = 3000;
    localparam int MAX_GROUPS = GROUPS + 200;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;

    always #5 core_clk = ~core_clk;

    // lane side
    logic                              lane_req_valid = 1'b0;
    logic                              lane_req_ready;
    logic [STREAM_WIDTH-1:0]           lane_req_stream = '0;
    logic [ELEMENTS-1:0]               lane_req_element_valid = '0;
    logic [ELEMENTS-1:0]               lane_req_store = '0;
    logic [ELEMENTS*ADDRESS_WIDTH-1:0] lane_req_address = '0;
    logic [ELEMENTS*ELEMENT_WIDTH-1:0] lane_req_data = '0;
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0] lane_req_tag = '0;
    logic                              quiet = 1'b1;

    // design
    logic [GROUP_QUEUE_DEPTH-1:0]                          place_valid;
    logic [GROUP_QUEUE_DEPTH*STREAM_WIDTH-1:0]             place_stream;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_store;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_open;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS*PLACE_ADDRESS_WIDTH-1:0] place_address;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS*LANE_TAG_WIDTH-1:0]  place_tag;
    logic [GROUP_QUEUE_DEPTH*6-1:0]                        place_same_line;
    logic [GROUP_QUEUE_DEPTH-1:0]                          place_valid_next;
    logic [GROUP_QUEUE_DEPTH*ELEMENTS-1:0]                 place_open_next;
    logic [GROUP_QUEUE_DEPTH-1:0]                          place_write;
    logic [5:0]                                            lane_same_line;
    logic [ELEMENTS-1:0]                                   lane_set_odd;
    logic [ELEMENTS*LINE_WIDTH-1:0]                        fresh_line;
    logic                                                  served_valid;
    logic [GROUP_WIDTH-1:0]                                served_place;
    logic [ELEMENTS-1:0]                                   served_mask;
    logic                                                  store_load;
    logic [GROUP_QUEUE_DEPTH-1:0]                          store_place;
    logic [ELEMENTS*ELEMENT_WIDTH-1:0]                     element_data;
    logic                                                  request_valid;
    logic [STREAM_WIDTH-1:0]                               request_stream;
    logic [ELEMENTS-1:0]                                   request_elements;

    logic                                  lookup_block = 1'b0;
    logic                                  result_valid = 1'b0;
    logic [GROUP_WIDTH-1:0]                result_group = '0;
    logic [ELEMENTS-1:0]                   result_served = '0;
    logic                                  result_hold = 1'b0;
    logic                                  prefetch_valid;
    logic [LINE_WIDTH-1:0]                 prefetch_line;
    logic                                  prefetch_taken;
    logic [LOOKUPS-1:0]                    lookup_valid;
    logic [LOOKUPS*LINE_WIDTH-1:0]         lookup_line;
    logic                                  pass_valid;
    logic [GROUP_WIDTH-1:0]                pass_group;
    logic [STREAM_WIDTH-1:0]               pass_stream;
    logic [LOOKUPS-1:0]                    pass_line_valid;
    logic [LOOKUPS-1:0]                    pass_line_prefetch;
    logic [LOOKUPS*LINE_WIDTH-1:0]         pass_line;
    logic [ELEMENTS-1:0]                   pass_element_valid;
    logic [ELEMENTS-1:0]                   pass_element_store;
    logic [ELEMENTS-1:0]                   pass_element_line;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]      pass_element_column;
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0]    pass_element_tag;
    logic [PREFETCH_LENGTH_WIDTH-1:0]      pass_prefetch_length;
    logic [PREFETCH_STRIDE_WIDTH-1:0]      pass_prefetch_stride;
    logic                                  pass_prefetch_enable;
    logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0] stream_prefetch_length;
    logic [STREAMS*PREFETCH_STRIDE_WIDTH-1:0] stream_prefetch_stride;
    logic [STREAMS-1:0]                       stream_prefetch_enable;

    initial begin
        for (int stream = 0; stream < STREAMS; stream++) begin
            stream_prefetch_length[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH] = PREFETCH_LENGTH_WIDTH'($urandom);
            stream_prefetch_stride[stream*PREFETCH_STRIDE_WIDTH +: PREFETCH_STRIDE_WIDTH] = PREFETCH_STRIDE_WIDTH'($urandom);
        end
        stream_prefetch_enable = STREAMS'($urandom);
    end

    vdb_top_group_queue group_queue (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .scan_en                (1'b0),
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

    vdb_top_pass_issue pass_issue (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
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
        .prefetch_stream        (3'd7),
        .prefetch_taken         (prefetch_taken),
        .stream_prefetch_length_next (stream_prefetch_length),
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

    // queue state for the reference
    assign place_valid = group_queue.place_valid;
    for (genvar place = 0; place < GROUP_QUEUE_DEPTH; place++) begin : place_state
        assign place_open[place*ELEMENTS +: ELEMENTS] = group_queue.places[place].open;
    end

    // the unpipelined stage G, which must issue the same passes in the same cycles
    logic                                  reference_prefetch_taken;
    logic [LOOKUPS-1:0]                    reference_lookup_valid;
    logic [LOOKUPS*LINE_WIDTH-1:0]         reference_lookup_line;
    logic                                  reference_pass_valid;
    logic [GROUP_WIDTH-1:0]                reference_pass_group;
    logic [STREAM_WIDTH-1:0]               reference_pass_stream;
    logic [LOOKUPS-1:0]                    reference_pass_line_valid;
    logic [LOOKUPS-1:0]                    reference_pass_line_prefetch;
    logic [LOOKUPS*LINE_WIDTH-1:0]         reference_pass_line;
    logic [ELEMENTS-1:0]                   reference_pass_element_valid;
    logic [ELEMENTS-1:0]                   reference_pass_element_store;
    logic [ELEMENTS-1:0]                   reference_pass_element_line;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]      reference_pass_element_column;
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0]    reference_pass_element_tag;
    logic [PREFETCH_LENGTH_WIDTH-1:0]      reference_pass_prefetch_length;
    logic [PREFETCH_STRIDE_WIDTH-1:0]      reference_pass_prefetch_stride;
    logic                                  reference_pass_prefetch_enable;
    logic                                  reference_served_valid;
    logic [GROUP_WIDTH-1:0]                reference_served_place;
    logic [ELEMENTS-1:0]                   reference_served_mask;
    logic                                  reference_store_load;
    logic [GROUP_QUEUE_DEPTH-1:0]          reference_store_place;

    tb_pass_reference reference (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .place_valid            (place_valid),
        .place_stream           (place_stream),
        .place_store            (place_store),
        .place_open             (place_open),
        .place_address          (place_address),
        .place_tag              (place_tag),
        .lookup_block           (lookup_block),
        .result_valid           (result_valid),
        .result_group           (result_group),
        .result_served          (result_served),
        .result_hold            (result_hold),
        .prefetch_valid         (prefetch_valid),
        .prefetch_line          (prefetch_line),
        .prefetch_stream        (3'd7),
        .prefetch_taken         (reference_prefetch_taken),
        .stream_prefetch_length (stream_prefetch_length),
        .stream_prefetch_stride (stream_prefetch_stride),
        .stream_prefetch_enable (stream_prefetch_enable),
        .lookup_valid           (reference_lookup_valid),
        .lookup_line            (reference_lookup_line),
        .pass_valid             (reference_pass_valid),
        .pass_group             (reference_pass_group),
        .pass_stream            (reference_pass_stream),
        .pass_line_valid        (reference_pass_line_valid),
        .pass_line_prefetch     (reference_pass_line_prefetch),
        .pass_line              (reference_pass_line),
        .pass_element_valid     (reference_pass_element_valid),
        .pass_element_store     (reference_pass_element_store),
        .pass_element_line      (reference_pass_element_line),
        .pass_element_column    (reference_pass_element_column),
        .pass_element_tag       (reference_pass_element_tag),
        .pass_prefetch_length   (reference_pass_prefetch_length),
        .pass_prefetch_stride   (reference_pass_prefetch_stride),
        .pass_prefetch_enable   (reference_pass_prefetch_enable),
        .served_valid           (reference_served_valid),
        .served_place           (reference_served_place),
        .served_mask            (reference_served_mask),
        .store_load             (reference_store_load),
        .store_place            (reference_store_place)
    );

    int failures = 0;
    int cycle = 0;
    int compared = 0;

    task automatic fail(input string what);
        if (failures < 20)
            $display("FAIL cycle %0d: %s", cycle, what);
        failures++;
    endtask

    // groups as accepted, in order
    logic [ELEMENTS-1:0]                    group_valid [MAX_GROUPS];
    logic [ELEMENTS-1:0]                    group_store [MAX_GROUPS];
    logic [ELEMENTS-1:0]                    group_served [MAX_GROUPS];
    logic [ELEMENTS*ADDRESS_WIDTH-1:0]      group_address [MAX_GROUPS];
    logic [ELEMENTS*ELEMENT_WIDTH-1:0]      group_data [MAX_GROUPS];
    logic [ELEMENTS*LANE_TAG_WIDTH-1:0]     group_tag [MAX_GROUPS];
    int                                     place_group [GROUP_QUEUE_DEPTH];
    int                                     accepted = 0;
    int                                     stored = 0;
    int                                     tail = 0;
    int                                     next_group = 0;
    int                                     holds = 0;
    int                                     replays = 0;
    int                                     second_passes = 0;

    // stimulus settings
    int  hold_percent = 0;
    int  block_percent = 0;
    int  offer_percent = 100;
    int  line_pool = 6;
    bit  one_line = 1'b0;

    function automatic logic [LINE_WIDTH-1:0] element_line(input logic [ELEMENTS*ADDRESS_WIDTH-1:0] address, input int element);
        return address[element*ADDRESS_WIDTH+6 +: LINE_WIDTH];
    endfunction

    // lane driver
    task automatic new_group();
        lane_req_stream = 3'($urandom_range(0, 7));
        lane_req_element_valid = ($urandom_range(0, 19) == 0) ? 4'b0000 : 4'($urandom_range(1, 15));
        lane_req_store = 4'($urandom);
        for (int element = 0; element < ELEMENTS; element++) begin
            logic [LINE_WIDTH-1:0] line;
            line = one_line ? 34'(accepted) : 34'h3_0000_0000 + 34'($urandom_range(0, line_pool - 1) * 257);
            lane_req_address[element*ADDRESS_WIDTH +: ADDRESS_WIDTH] = {line, 3'($urandom), 3'($urandom)};
            lane_req_data[element*ELEMENT_WIDTH +: ELEMENT_WIDTH] = {$urandom, $urandom};
            lane_req_tag[element*LANE_TAG_WIDTH +: LANE_TAG_WIDTH] = 10'($urandom);
        end
        lane_req_valid = ($urandom_range(0, 99) < offer_percent);
    endtask

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (lane_req_valid && lane_req_ready) begin
            group_valid[accepted] = lane_req_element_valid;
            group_served[accepted] = '0;
            if (lane_req_element_valid != '0) begin
                if (place_valid[tail])
                    fail("group written into a busy place");
                group_store[accepted] = lane_req_store;
                group_address[accepted] = lane_req_address;
                group_data[accepted] = lane_req_data;
                group_tag[accepted] = lane_req_tag;
                place_group[tail] = accepted;
                tail = (tail + 1) % GROUP_QUEUE_DEPTH;
            end
            accepted = accepted + 1;
        end
    end

    // tracker stand-in
    // serves the pass elements in order, and on a hold drops what reaches A in the next two cycles
    logic                              access_valid = 1'b0;
    logic [GROUP_WIDTH-1:0]            access_group;
    logic [ELEMENTS-1:0]               access_elements;
    logic [ELEMENTS-1:0]               access_stores;
    int                                kill = 0;
    logic                              check_data = 1'b0;
    int                                check_group;
    logic [ELEMENTS-1:0]               check_stores;

    always @(posedge core_clk) begin
        if (check_data) begin
            for (int element = 0; element < ELEMENTS; element++)
                if (check_stores[element] && element_data[element*ELEMENT_WIDTH +: ELEMENT_WIDTH] !== group_data[check_group][element*ELEMENT_WIDTH +: ELEMENT_WIDTH])
                    fail($sformatf("store data of group %0d element %0d", check_group, element));
        end
        check_data <= 1'b0;

        access_valid <= core_rst_n && pass_valid;
        access_group <= pass_group;
        access_elements <= pass_element_valid;
        access_stores <= pass_element_store;

        result_valid <= 1'b0;
        result_hold <= 1'b0;
        if (kill != 0) begin
            kill <= kill - 1;
        end else if (access_valid) begin
            logic [ELEMENTS-1:0] served;
            int                  group;
            served = access_elements;
            if (access_elements != '0 && $urandom_range(0, 99) < hold_percent) begin
                int keep;
                keep = $urandom_range(0, $countones(access_elements) - 1);
                served = '0;
                for (int element = 0; element < ELEMENTS; element++)
                    if (access_elements[element] && keep > 0) begin
                        served[element] = 1'b1;
                        keep--;
                    end
                result_hold <= 1'b1;
                kill <= 2;
                holds++;
            end
            result_valid <= 1'b1;
            result_group <= access_group;
            result_served <= served;

            // elements of one line are served in acceptance and element order
            group = place_group[access_group];
            for (int element = 0; element < ELEMENTS; element++) begin
                if (served[element]) begin
                    if (group_served[group][element])
                        fail($sformatf("group %0d element %0d served twice", group, element));
                    for (int older = next_group; older <= group; older++)
                        for (int earlier = 0; earlier < ELEMENTS; earlier++)
                            if ((older < group || earlier < element) && group_valid[older][earlier] && !group_served[older][earlier]
                                && element_line(group_address[older], earlier) == element_line(group_address[group], element))
                                fail($sformatf("group %0d element %0d served before group %0d element %0d", group, element, older, earlier));
                    group_served[group][element] = 1'b1;
                end
            end
            while (next_group < accepted && (group_valid[next_group] & ~group_served[next_group]) == '0)
                next_group++;
            if (access_stores != '0) begin
                check_data <= 1'b1;
                check_group <= group;
                check_stores <= access_stores;
            end
            if ((store_load !== 1'b1) && (access_stores != '0))
                fail("store data not loaded");
            if (store_load && store_place !== (GROUP_QUEUE_DEPTH'(1) << access_group))
                fail("store data from the wrong place");
        end
    end

    // prefetch head stand-in, popped at the edge where it is taken
    logic [LINE_WIDTH-1:0] prefetch_lines [4];
    int                    prefetch_count = 0;

    assign prefetch_valid = PREFETCH && (prefetch_count != 0);
    assign prefetch_line = prefetch_lines[0];

    // checks of each lookup and pass
    logic [LOOKUPS-1:0]          lookup_valid_before;
    logic [LOOKUPS*LINE_WIDTH-1:0] lookup_line_before;
    logic                        prefetch_in_lookup;
    int                          prefetch_issued = 0;
    int                          prefetch_dropped = 0;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (lookup_block && lookup_valid != '0)
                fail("lookup during lookup_block");
            if (lookup_valid == 2'b11 && lookup_line[0 +: LINE_WIDTH] == lookup_line[LINE_WIDTH +: LINE_WIDTH])
                fail("one line looked up twice");
            if (lookup_valid == 2'b10 && !lookup_line[LINE_WIDTH])
                fail("one even-set line looked up in slot 1");
            if (lookup_valid == 2'b01 && lookup_line[0] && !prefetch_taken)
                fail("one odd-set line looked up in slot 0");

            // prefetch slot
            if (prefetch_taken) begin
                if (!PREFETCH || !prefetch_valid || lookup_block)
                    fail("prefetch taken when not offered");
                prefetch_in_lookup = 1'b0;
                for (int lookup = 0; lookup < LOOKUPS; lookup++)
                    if (lookup_valid[lookup] && lookup_line[lookup*LINE_WIDTH +: LINE_WIDTH] == prefetch_line)
                        prefetch_in_lookup = 1'b1;
                if (!prefetch_in_lookup)
                    fail("taken prefetch line is not looked up");
                prefetch_lines[0] = prefetch_lines[1];
                prefetch_count--;
                prefetch_dropped++;
            end
            if (pass_line_prefetch != '0) begin
                prefetch_issued++;
                prefetch_dropped--;
            end

            // pass registers against the lookups of the cycle before
            if (pass_line_valid !== lookup_valid_before)
                fail("pass lines differ from the lookups");
            for (int lookup = 0; lookup < LOOKUPS; lookup++)
                if (lookup_valid_before[lookup] && pass_line[lookup*LINE_WIDTH +: LINE_WIDTH] !== lookup_line_before[lookup*LINE_WIDTH +: LINE_WIDTH])
                    fail("pass line addresses differ from the lookups");
            for (int element = 0; element < ELEMENTS; element++) begin
                if (pass_element_valid[element]) begin
                    int group;
                    int lookup;
                    group = place_group[pass_group];
                    lookup = pass_element_line[element];
                    if (!group_valid[group][element])
                        fail("pass carries an invalid element");
                    if (!pass_line_valid[lookup] || pass_line_prefetch[lookup])
                        fail("element on a lookup that is not a lane line");
                    if (pass_line[lookup*LINE_WIDTH +: LINE_WIDTH] !== element_line(group_address[group], element))
                        fail($sformatf("element %0d of group %0d on the wrong lookup line", element, group));
                    if (pass_element_store[element] !== group_store[group][element])
                        fail("store bit");
                    if (pass_element_tag[element*LANE_TAG_WIDTH +: LANE_TAG_WIDTH] !== group_tag[group][element*LANE_TAG_WIDTH +: LANE_TAG_WIDTH])
                        fail("tag");
                    if (pass_element_column[element*COLUMN_WIDTH +: COLUMN_WIDTH] !== group_address[group][element*ADDRESS_WIDTH+3 +: COLUMN_WIDTH])
                        fail("column");
                end
            end
        end
        lookup_valid_before <= lookup_valid;
        lookup_line_before <= lookup_line;
    end

    // a replay is issued in the cycle its hold is seen
    always @(posedge core_clk) begin
        if (core_rst_n && result_valid && result_hold && !lookup_block) begin
            replays++;
            if (lookup_valid == '0)
                fail("no lookup in the cycle of a hold");
        end
    end

    // every port of stage G against the reference, every cycle
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            compared++;
            if (lookup_valid !== reference_lookup_valid || lookup_line !== reference_lookup_line)
                fail($sformatf("lookups %b %h, reference %b %h", lookup_valid, lookup_line, reference_lookup_valid, reference_lookup_line));
            if (prefetch_taken !== reference_prefetch_taken)
                fail("prefetch_taken differs from the reference");
            if ({pass_valid, pass_group, pass_stream, pass_line_valid, pass_line_prefetch, pass_line} !==
                {reference_pass_valid, reference_pass_group, reference_pass_stream, reference_pass_line_valid,
                 reference_pass_line_prefetch, reference_pass_line})
                fail("pass lines differ from the reference");
            if ({pass_element_valid, pass_element_store, pass_element_line, pass_element_column, pass_element_tag} !==
                {reference_pass_element_valid, reference_pass_element_store, reference_pass_element_line,
                 reference_pass_element_column, reference_pass_element_tag})
                fail("pass elements differ from the reference");
            if ({pass_prefetch_length, pass_prefetch_stride, pass_prefetch_enable} !==
                {reference_pass_prefetch_length, reference_pass_prefetch_stride, reference_pass_prefetch_enable})
                fail("pass stream settings differ from the reference");
            if ({served_valid, served_place, served_mask, store_load, store_place} !==
                {reference_served_valid, reference_served_place, reference_served_mask, reference_store_load, reference_store_place})
                fail("served or store outputs differ from the reference");
        end
    end

    // stimulus
    always @(posedge core_clk) begin
        if (!core_rst_n || lane_req_ready || !lane_req_valid) begin
            #1;
            if (accepted < GROUPS)
                new_group();
            else
                lane_req_valid = 1'b0;
            lookup_block = ($urandom_range(0, 99) < block_percent);
            if (PREFETCH && core_rst_n && prefetch_count < 2 && $urandom_range(0, 3) == 0) begin
                prefetch_lines[prefetch_count] = 34'h3_0000_0000 + 34'($urandom_range(0, line_pool - 1) * 257);
                prefetch_count++;
            end
        end else begin
            #1;
            lookup_block = ($urandom_range(0, 99) < block_percent);
        end
    end

    task automatic run_phase(input string name, input int groups);
        int start_accepted;
        int start_cycle;
        int limit;
        start_accepted = accepted;
        start_cycle = cycle;
        limit = accepted + groups;
        while (accepted < limit && cycle - start_cycle < groups * 20)
            @(posedge core_clk);
        if (accepted < limit)
            fail($sformatf("%s: lane port stopped", name));
        if (one_line && cycle - start_cycle > groups + 10)
            fail($sformatf("%s: one-line groups not accepted every cycle", name));
        $display("%s: %0d groups in %0d cycles", name, accepted - start_accepted, cycle - start_cycle);
    endtask

    initial begin
        repeat (4) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        quiet = 1'b0;

        // one line a group, every cycle
        one_line = 1'b1;
        run_phase("one line a group", 400);

        // mixed lines, blocks and holds
        one_line = 1'b0;
        line_pool = 6;
        block_percent = 5;
        run_phase("mixed groups", 800);
        hold_percent = 20;
        run_phase("mixed groups with holds", 800);
        offer_percent = 60;
        line_pool = 40;
        run_phase("sparse offers", 800);

        // drain
        offer_percent = 0;
        hold_percent = 0;
        repeat (50) @(posedge core_clk);
        if (place_valid != '0)
            fail("groups left in the queue");
        while (next_group < accepted && (group_valid[next_group] & ~group_served[next_group]) == '0)
            next_group++;
        if (next_group < accepted)
            fail($sformatf("only %0d of %0d groups served", next_group, accepted));
        $display("holds %0d, replays %0d, prefetch issued %0d, dropped %0d, cycles compared %0d", holds, replays,
                 prefetch_issued, prefetch_dropped, compared);
        if (holds == 0 || replays == 0)
            fail("no hold exercised");
        if (PREFETCH && prefetch_issued == 0)
            fail("no prefetch issued");

        if (failures == 0)
            $display("PASS tb_pass_issue");
        else
            $display("FAIL tb_pass_issue: %0d failures", failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_pass_issue: timeout");
        $finish;
    end

endmodule
