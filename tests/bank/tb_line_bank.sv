module tb_line_bank;
    import vdb_pkg::*;

    localparam logic [BANK_WIDTH-1:0] BANK = 2'd2;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;

    always #5 core_clk = ~core_clk;

    logic [LOOKUPS-1:0]                lookup_valid;
    logic [LOOKUPS*LINE_WIDTH-1:0]     lookup_line;
    logic [LOOKUPS-1:0]                lookup_hit;
    logic [LOOKUPS-1:0]                lookup_state_valid;
    logic [LOOKUPS-1:0]                lookup_state_pending;
    logic [LOOKUPS-1:0]                lookup_state_dirty;
    logic [LOOKUPS*STREAM_WIDTH-1:0]   lookup_state_stream;
    logic [LOOKUPS*TAG_WIDTH-1:0]      lookup_state_tag;
    logic [LOOKUPS-1:0]                tag_write_valid;
    logic [SET_WIDTH-1:0]              tag_write_set;
    logic [TAG_WIDTH-1:0]              tag_write_tag;
    logic [ELEMENTS-1:0]               element_valid;
    logic [ELEMENTS-1:0]               element_write;
    logic [ELEMENTS*BANK_WIDTH-1:0]    element_bank;
    logic [ELEMENTS*SET_WIDTH-1:0]     element_set;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]  element_column;
    logic [ELEMENTS*ELEMENT_WIDTH-1:0] element_data;
    logic                              fill_write_valid;
    logic [BANK_WIDTH-1:0]             fill_write_bank;
    logic [SET_WIDTH-1:0]              fill_write_set;
    logic [COLUMNS-1:0]                fill_write_mask;
    logic [LINE_BITS-1:0]              fill_data;
    logic                              victim_read_valid;
    logic [BANK_WIDTH-1:0]             victim_read_bank;
    logic [SET_WIDTH-1:0]              victim_read_set;
    logic [LOOKUPS-1:0]                allocate_valid;
    logic [LOOKUPS*BANK_WIDTH-1:0]     allocate_bank;
    logic [LOOKUPS*SET_WIDTH-1:0]      allocate_set;
    logic [LOOKUPS*STREAM_WIDTH-1:0]   allocate_stream;
    logic [ELEMENTS-1:0]               read_valid;
    logic [ELEMENTS*ELEMENT_WIDTH-1:0] read_data;
    logic                              victim_valid;
    logic [LINE_BITS-1:0]              victim_data;
    logic [COLUMNS-1:0]                victim_mask;
    logic                              scan_en;
    logic [BANK_SCAN_CHAINS-1:0]       scan_in;
    logic [BANK_SCAN_CHAINS-1:0]       scan_out;

    vdb_line_bank dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .bank_id              (BANK),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_hit           (lookup_hit),
        .lookup_state_valid   (lookup_state_valid),
        .lookup_state_pending (lookup_state_pending),
        .lookup_state_dirty   (lookup_state_dirty),
        .lookup_state_stream  (lookup_state_stream),
        .lookup_state_tag     (lookup_state_tag),
        .tag_write_valid      (tag_write_valid),
        .tag_write_set        (tag_write_set),
        .tag_write_tag        (tag_write_tag),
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
        .read_valid           (read_valid),
        .read_data            (read_data),
        .victim_valid         (victim_valid),
        .victim_data          (victim_data),
        .victim_mask          (victim_mask),
        .scan_en              (scan_en),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    // reference model
    logic [TAG_WIDTH-1:0]     model_tag [LOOKUPS][SETS];
    logic [ELEMENT_WIDTH-1:0] model_data [COLUMNS][SETS];
    logic                     model_valid [SETS];
    logic                     model_pending [SETS];
    logic [STREAM_WIDTH-1:0]  model_stream [SETS];
    logic [COLUMNS-1:0]       model_dirty [SETS];

    // expected read outputs, two stages
    logic [ELEMENTS-1:0]               expect_read_valid [2];
    logic [ELEMENTS*ELEMENT_WIDTH-1:0] expect_read_data [2];
    logic                              expect_victim_valid [2];
    logic [LINE_BITS-1:0]              expect_victim_data [2];
    logic [COLUMNS-1:0]                expect_victim_mask [2];

    int checks = 0;
    int errors = 0;
    int random_cycles = 20000;

    // random phase coverage
    int covered_hits = 0;
    int covered_pending = 0;
    int covered_shared_reads = 0;
    int covered_dirty_victims = 0;
    int covered_store_allocate = 0;
    int covered_stores = 0;
    int covered_fills = 0;
    int covered_blocked_tag_writes = 0;
    int covered_victim_allocate = 0;
    int covered_upper_sets = 0;

    function automatic logic [SET_WIDTH-1:0] set_of(input logic [LINE_WIDTH-1:0] line);
        return line[SET_WIDTH-1:0];
    endfunction

    function automatic logic [TAG_WIDTH-1:0] tag_of(input logic [LINE_WIDTH-1:0] line);
        return line[LINE_WIDTH-1:SET_WIDTH];
    endfunction

    // Most sets come from 16 whose halves are shared with one another, so a line selected by the
    // wrong half of its set shows. The rest cover every set.
    function automatic logic [SET_WIDTH-1:0] random_set();
        if ($urandom % 4 == 0)
            return 8'($urandom);
        return {4'(5 * ($urandom % 4)), 4'(5 * ($urandom % 4))};
    endfunction

    function automatic logic [ELEMENT_WIDTH-1:0] random_element();
        return {$urandom, $urandom};
    endfunction

    task automatic check(input string name, input logic [LINE_BITS-1:0] actual, input logic [LINE_BITS-1:0] expected);
        checks++;
        if (actual !== expected) begin
            errors++;
            if (errors <= 20)
                $display("error at %0t: %s is %0h, expected %0h", $time, name, actual, expected);
        end
    endtask

    task automatic idle();
        lookup_valid = '0;
        lookup_line = '0;
        tag_write_valid = '0;
        tag_write_set = '0;
        tag_write_tag = '0;
        element_valid = '0;
        element_write = '0;
        element_bank = '0;
        element_set = '0;
        element_column = '0;
        element_data = '0;
        fill_write_valid = 1'b0;
        fill_write_bank = '0;
        fill_write_set = '0;
        fill_write_mask = '0;
        fill_data = '0;
        victim_read_valid = 1'b0;
        victim_read_bank = '0;
        victim_read_set = '0;
        allocate_valid = '0;
        allocate_bank = '0;
        allocate_set = '0;
        allocate_stream = '0;
    endtask

    // expected outputs of the steering driven in this cycle
    task automatic predict_reads();
        expect_read_valid[1] = '0;
        expect_read_data[1] = '0;
        expect_victim_valid[1] = 1'b0;
        expect_victim_data[1] = '0;
        expect_victim_mask[1] = '0;

        for (int slot = 0; slot < ELEMENTS; slot++) begin
            if (element_valid[slot] && element_bank[slot*2 +: 2] == BANK && !element_write[slot]) begin
                expect_read_valid[1][slot] = 1'b1;
                expect_read_data[1][slot*64 +: 64] = model_data[element_column[slot*3 +: 3]][element_set[slot*8 +: 8]];
            end
        end

        if (victim_read_valid && victim_read_bank == BANK) begin
            expect_victim_valid[1] = 1'b1;
            for (int column = 0; column < COLUMNS; column++)
                expect_victim_data[1][column*64 +: 64] = model_data[column][victim_read_set];
            expect_victim_mask[1] = model_dirty[victim_read_set];
        end
    endtask

    // model updates at the clock edge
    task automatic update_model();
        if (!core_rst_n) begin
            for (int line = 0; line < SETS; line++) begin
                model_valid[line] = 1'b0;
                model_pending[line] = 1'b0;
                model_dirty[line] = '0;
                model_stream[line] = '0;
            end
        end

        for (int copy = 0; copy < LOOKUPS; copy++) begin
            if (tag_write_valid[copy] && !lookup_valid[copy])
                model_tag[copy][tag_write_set] = tag_write_tag;
        end

        if (fill_write_valid && fill_write_bank == BANK) begin
            for (int column = 0; column < COLUMNS; column++) begin
                if (fill_write_mask[column])
                    model_data[column][fill_write_set] = fill_data[column*64 +: 64];
            end
            if (core_rst_n) begin
                model_valid[fill_write_set] = 1'b1;
                model_pending[fill_write_set] = 1'b0;
            end
        end

        for (int index = 0; index < LOOKUPS; index++) begin
            if (allocate_valid[index] && allocate_bank[index*2 +: 2] == BANK) begin
                if (core_rst_n) begin
                    model_stream[allocate_set[index*8 +: 8]] = allocate_stream[index*3 +: 3];
                    model_valid[allocate_set[index*8 +: 8]] = 1'b0;
                    model_pending[allocate_set[index*8 +: 8]] = 1'b1;
                    model_dirty[allocate_set[index*8 +: 8]] = '0;
                end
            end
        end

        for (int slot = 0; slot < ELEMENTS; slot++) begin
            if (element_valid[slot] && element_bank[slot*2 +: 2] == BANK && element_write[slot]) begin
                model_data[element_column[slot*3 +: 3]][element_set[slot*8 +: 8]] = element_data[slot*64 +: 64];
                if (core_rst_n)
                    model_dirty[element_set[slot*8 +: 8]][element_column[slot*3 +: 3]] = 1'b1;
            end
        end
    endtask

    task automatic check_lookups();
        for (int index = 0; index < LOOKUPS; index++) begin
            logic [SET_WIDTH-1:0] set;
            logic                 active;
            logic                 occupied;
            logic                 hit;

            set = set_of(lookup_line[index*LINE_WIDTH +: LINE_WIDTH]);
            active = lookup_valid[index];
            occupied = active && (model_valid[set] || model_pending[set]);
            hit = active && model_valid[set] && model_tag[index][set] == tag_of(lookup_line[index*LINE_WIDTH +: LINE_WIDTH]);

            check("lookup_hit", lookup_hit[index], hit);
            check("lookup_state_valid", lookup_state_valid[index], active && model_valid[set]);
            check("lookup_state_pending", lookup_state_pending[index], active && model_pending[set]);
            check("lookup_state_dirty", lookup_state_dirty[index], active && model_dirty[set] != '0);
            check("lookup_state_stream", lookup_state_stream[index*3 +: 3], occupied ? model_stream[set] : '0);
            check("lookup_state_tag", lookup_state_tag[index*26 +: 26], occupied ? model_tag[index][set] : '0);

            if (hit)
                covered_hits++;
            if (hit && set[7:4] != 4'd0)
                covered_upper_sets++;
            if (active && model_pending[set])
                covered_pending++;
        end
    endtask

    task automatic check_reads();
        check("read_valid", read_valid, expect_read_valid[0]);
        check("read_data", read_data, expect_read_data[0]);
        check("victim_valid", victim_valid, expect_victim_valid[0]);
        check("victim_data", victim_data, expect_victim_data[0]);
        check("victim_mask", victim_mask, expect_victim_mask[0]);
        check("scan_out", scan_out, '0);
    endtask

    // one clock cycle with the stimulus now on the inputs
    task automatic cycle();
        predict_reads();
        @(posedge core_clk);
        update_model();
        #1;
        check_lookups();
        check_reads();
        expect_read_valid[0] = expect_read_valid[1];
        expect_read_data[0] = expect_read_data[1];
        expect_victim_valid[0] = expect_victim_valid[1];
        expect_victim_data[0] = expect_victim_data[1];
        expect_victim_mask[0] = expect_victim_mask[1];
        idle();
    endtask

    // directed stimulus
    task automatic lookup(input int index, input logic [TAG_WIDTH-1:0] tag, input logic [SET_WIDTH-1:0] set);
        lookup_valid[index] = 1'b1;
        lookup_line[index*LINE_WIDTH +: LINE_WIDTH] = {tag, set};
    endtask

    task automatic element(input int slot, input logic write, input logic [BANK_WIDTH-1:0] bank, input logic [SET_WIDTH-1:0] set, input logic [COLUMN_WIDTH-1:0] column, input logic [ELEMENT_WIDTH-1:0] data);
        element_valid[slot] = 1'b1;
        element_write[slot] = write;
        element_bank[slot*2 +: 2] = bank;
        element_set[slot*8 +: 8] = set;
        element_column[slot*3 +: 3] = column;
        element_data[slot*64 +: 64] = data;
    endtask

    task automatic allocate(input int index, input logic [BANK_WIDTH-1:0] bank, input logic [SET_WIDTH-1:0] set, input logic [STREAM_WIDTH-1:0] stream);
        allocate_valid[index] = 1'b1;
        allocate_bank[index*2 +: 2] = bank;
        allocate_set[index*8 +: 8] = set;
        allocate_stream[index*3 +: 3] = stream;
    endtask

    task automatic fill(input logic [BANK_WIDTH-1:0] bank, input logic [SET_WIDTH-1:0] set, input logic [COLUMNS-1:0] mask);
        fill_write_valid = 1'b1;
        fill_write_bank = bank;
        fill_write_set = set;
        fill_write_mask = mask;
        for (int column = 0; column < COLUMNS; column++)
            fill_data[column*64 +: 64] = random_element();
    endtask

    task automatic victim(input logic [BANK_WIDTH-1:0] bank, input logic [SET_WIDTH-1:0] set);
        victim_read_valid = 1'b1;
        victim_read_bank = bank;
        victim_read_set = set;
    endtask

    // random stimulus within the tracker's rules
    task automatic random_stimulus();
        logic [BANK_WIDTH-1:0] other_bank;
        logic                  bank_busy;
        logic                  store_seen;
        int                    mode;

        other_bank = BANK ^ 2'(1 + $urandom % 3);
        mode = $urandom % 10;

        for (int index = 0; index < LOOKUPS; index++) begin
            if ($urandom % 3 != 0)
                lookup(index, 26'(20 + $urandom % 3), random_set());
        end

        if ($urandom % 3 == 0) begin
            tag_write_valid = 2'($urandom);
            tag_write_set = random_set();
            tag_write_tag = 26'(20 + $urandom % 3);
            if ((tag_write_valid & lookup_valid) != '0)
                covered_blocked_tag_writes++;
        end

        bank_busy = 1'b0;
        if (mode == 0) begin
            fill(($urandom % 2) != 0 ? BANK : other_bank, random_set(), 8'($urandom));
            bank_busy = fill_write_bank == BANK;
        end else if (mode == 1) begin
            victim(($urandom % 2) != 0 ? BANK : other_bank, random_set());
            bank_busy = victim_read_bank == BANK;
        end

        store_seen = 1'b0;
        for (int slot = 0; slot < ELEMENTS; slot++) begin
            logic [BANK_WIDTH-1:0]   bank;
            logic [SET_WIDTH-1:0]    set;
            logic [COLUMN_WIDTH-1:0] column;
            logic                    write;
            logic                    allowed;
            logic                    shared;

            bank = ($urandom % 4 != 0) ? BANK : other_bank;
            set = random_set();
            column = 3'($urandom % 8);
            write = ($urandom % 3) == 0;
            allowed = !(bank == BANK && bank_busy);
            shared = 1'b0;

            // one access per column, except reads of one row
            for (int earlier = 0; earlier < slot; earlier++) begin
                if (element_valid[earlier] && element_bank[earlier*2 +: 2] == BANK && bank == BANK && element_column[earlier*3 +: 3] == column) begin
                    if (write || element_write[earlier] || element_set[earlier*8 +: 8] != set)
                        allowed = 1'b0;
                    else
                        shared = 1'b1;
                end
            end

            if ($urandom % 4 != 0 && allowed) begin
                element(slot, write, bank, set, column, random_element());
                if (shared)
                    covered_shared_reads++;
                if (write && bank == BANK)
                    store_seen = 1'b1;
            end
        end

        if (store_seen)
            covered_stores++;
        if (fill_write_valid && fill_write_bank == BANK)
            covered_fills++;
        if (victim_read_valid && victim_read_bank == BANK && model_dirty[victim_read_set] != '0)
            covered_dirty_victims++;

        // the way of a victim is often allocated in the same cycle, as the tracker does
        for (int index = 0; index < LOOKUPS; index++) begin
            logic                  victim_way;
            logic [BANK_WIDTH-1:0] bank;
            logic [SET_WIDTH-1:0]  set;

            victim_way = index == 0 && victim_read_valid && $urandom % 2 == 0;
            if (victim_way || $urandom % 6 == 0) begin
                bank = victim_way ? victim_read_bank : (($urandom % 2) != 0 ? BANK : other_bank);
                set = victim_way ? victim_read_set : random_set();
                if (victim_way && bank == BANK && model_dirty[set] != '0)
                    covered_victim_allocate++;
                // two allocations of one way, or a fill and an allocation of one line, never meet
                if (!(bank == BANK && fill_write_valid && fill_write_bank == BANK && fill_write_set == set) &&
                    !(index == 1 && allocate_valid[0] && allocate_bank[1:0] == bank && allocate_set[7:0] == set)) begin
                    allocate(index, bank, set, 3'($urandom));
                    for (int slot = 0; slot < ELEMENTS; slot++) begin
                        if (bank == BANK && element_valid[slot] && element_write[slot] && element_bank[slot*2 +: 2] == BANK && element_set[slot*8 +: 8] == set)
                            covered_store_allocate++;
                    end
                end
            end
        end
    endtask

    logic [ELEMENT_WIDTH-1:0] stored_value;
    logic [LINE_BITS-1:0]     filled_line;
    logic [ELEMENT_WIDTH-1:0] old_column_four;

    initial begin
        if ($value$plusargs("cycles=%d", random_cycles))
            $display("random cycles: %0d", random_cycles);
        scan_en = 1'b0;
        scan_in = '0;
        for (int stage = 0; stage < 2; stage++) begin
            expect_read_valid[stage] = '0;
            expect_read_data[stage] = '0;
            expect_victim_valid[stage] = 1'b0;
            expect_victim_data[stage] = '0;
            expect_victim_mask[stage] = '0;
        end
        idle();

        // reset, then fill every tag and column so no read returns unwritten contents
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        #1;
        for (int step = 0; step < 4; step++)
            cycle();
        core_rst_n = 1'b1;

        for (int set = 0; set < SETS; set++) begin
            tag_write_valid = 2'b11;
            tag_write_set = 8'(set);
            tag_write_tag = 26'(set + 1000);
            fill(BANK, 8'(set), 8'hff);
            cycle();
        end

        // a reset clears the line state and keeps the memories
        core_rst_n = 1'b0;
        cycle();
        cycle();
        core_rst_n = 1'b1;
        lookup(0, 26'(1007), 8'd7);
        lookup(1, 26'(1007), 8'd7);
        cycle();
        check("reset clears valid", lookup_state_valid, 2'b00);
        check("reset clears hit", lookup_hit, 2'b00);

        // tag write waits for an idle copy
        allocate(0, BANK, 8'd9, 3'd5);
        cycle();
        lookup(0, 26'h155, 8'd9);
        tag_write_valid = 2'b11;
        tag_write_set = 8'd9;
        tag_write_tag = 26'h155;
        cycle();
        check("busy copy not written", lookup_state_tag[25:0], 26'(1009));
        tag_write_valid = 2'b01;
        tag_write_set = 8'd9;
        tag_write_tag = 26'h155;
        cycle();
        lookup(0, 26'h155, 8'd9);
        lookup(1, 26'h155, 8'd9);
        cycle();
        check("pending line", lookup_state_pending, 2'b11);
        check("pending line is no hit", lookup_hit, 2'b00);
        check("stream of pending line", lookup_state_stream, {3'd5, 3'd5});
        check("tag copies", lookup_state_tag, {26'h155, 26'h155});

        // store into the pending line, then a fill that skips the stored column
        stored_value = 64'h0123_4567_89ab_cdef;
        old_column_four = model_data[4][9];
        element(1, 1'b1, BANK, 8'd9, 3'd0, stored_value);
        cycle();
        fill(BANK, 8'd9, 8'b1110_1110);
        filled_line = fill_data;
        cycle();
        lookup(0, 26'h155, 8'd9);
        lookup(1, 26'h154, 8'd9);
        cycle();
        check("filled line hits", lookup_hit, 2'b01);
        check("filled line valid", lookup_state_valid, 2'b11);
        check("filled line dirty", lookup_state_dirty, 2'b11);

        // element reads after the store and the fill
        element(0, 1'b0, BANK, 8'd9, 3'd0, '0);
        element(1, 1'b0, BANK, 8'd9, 3'd1, '0);
        element(2, 1'b0, BANK, 8'd9, 3'd4, '0);
        element(3, 1'b0, BANK, 8'd9, 3'd0, '0);
        cycle();
        cycle();
        check("read slots valid", read_valid, 4'b1111);
        check("stored column", read_data[63:0], stored_value);
        check("filled column", read_data[127:64], filled_line[127:64]);
        check("column outside the fill mask", read_data[191:128], old_column_four);
        check("shared read", read_data[255:192], stored_value);
        cycle();
        check("read slots clear", read_valid, 4'b0000);
        check("read data clear", read_data, '0);

        // commands for another bank are ignored
        element(2, 1'b0, BANK ^ 2'd1, 8'd9, 3'd1, '0);
        victim(BANK ^ 2'd3, 8'd9);
        cycle();
        cycle();
        check("other bank read", read_valid, 4'b0000);
        check("other bank victim", victim_valid, 1'b0);

        // victim read with its dirty mask
        victim(BANK, 8'd9);
        cycle();
        cycle();
        check("victim valid", victim_valid, 1'b1);
        check("victim mask", victim_mask, 8'b0000_0001);
        check("victim stored column", victim_data[63:0], stored_value);
        check("victim filled columns", victim_data[511:320], filled_line[511:320]);

        // a store to a line allocated at the same edge stays dirty
        allocate(1, BANK, 8'd9, 3'd2);
        element(0, 1'b1, BANK, 8'd9, 3'd6, 64'hfeed);
        cycle();
        victim(BANK, 8'd9);
        cycle();
        cycle();
        check("store with allocation", victim_mask, 8'b0100_0000);
        check("stored column in victim", victim_data[447:384], 64'hfeed);

        // a victim read takes the dirty mask from before an allocation at the same edge
        element(0, 1'b1, BANK, 8'h39, 3'd3, 64'hbeef);
        cycle();
        victim(BANK, 8'h39);
        allocate(0, BANK, 8'h39, 3'd1);
        cycle();
        victim(BANK, 8'h39);
        cycle();
        check("victim before its allocation", victim_mask, 8'b0000_1000);
        cycle();
        check("victim after its allocation", victim_mask, 8'b0000_0000);

        // sets that share one half are kept apart
        element(1, 1'b1, BANK, 8'h93, 3'd5, 64'h93);
        cycle();
        victim(BANK, 8'h13);
        cycle();
        victim(BANK, 8'h9a);
        cycle();
        check("victim sharing the low half", victim_mask, 8'b0000_0000);
        victim(BANK, 8'h93);
        cycle();
        check("victim sharing the high half", victim_mask, 8'b0000_0000);
        cycle();
        check("victim of a set with both halves set", victim_mask, 8'b0010_0000);
        lookup(0, 26'h0, 8'h13);
        lookup(1, 26'h0, 8'h93);
        cycle();
        check("dirty by set", lookup_state_dirty, 2'b10);

        // random phase within the tracker's rules
        for (int step = 0; step < random_cycles; step++) begin
            random_stimulus();
            cycle();
        end
        repeat (2)
            cycle();

        $display("coverage: hits %0d, pending lookups %0d, shared reads %0d, stores %0d, fills %0d, dirty victims %0d, stores with allocation %0d, blocked tag writes %0d, dirty victims with allocation %0d, hits on sets above 15 %0d",
                 covered_hits, covered_pending, covered_shared_reads, covered_stores, covered_fills, covered_dirty_victims, covered_store_allocate, covered_blocked_tag_writes,
                 covered_victim_allocate, covered_upper_sets);
        if (covered_hits == 0 || covered_pending == 0 || covered_shared_reads == 0 || covered_stores == 0 ||
            covered_fills == 0 || covered_dirty_victims == 0 || covered_store_allocate == 0 || covered_blocked_tag_writes == 0 ||
            covered_victim_allocate == 0 || covered_upper_sets == 0) begin
            errors++;
            $display("error: a random case was never reached");
        end

        if (errors == 0 && checks > 15 * random_cycles) begin
            $display("PASS: %0d checks", checks);
            $finish;
        end else begin
            $fatal(1, "FAIL: %0d errors in %0d checks", errors, checks);
        end
    end

endmodule
