module vdb_bank_line_state
    import vdb_pkg::*;
(
    input  logic                              core_clk,
    input  logic                              core_rst_n,

    input  logic [LOOKUPS-1:0]                lookup_enable,
    input  logic [LOOKUPS*SET_WIDTH-1:0]      lookup_set,
    output logic [LOOKUPS-1:0]                lookup_valid,
    output logic [LOOKUPS-1:0]                lookup_occupied,
    output logic [LOOKUPS-1:0]                lookup_dirty,
    output logic [LOOKUPS*STREAM_WIDTH-1:0]   lookup_stream,

    input  logic [LOOKUPS-1:0]                allocate_enable,
    input  logic [LOOKUPS*SET_WIDTH-1:0]      allocate_set,
    input  logic [LOOKUPS*STREAM_WIDTH-1:0]   allocate_stream,

    input  logic                              fill_enable,
    input  logic [SET_WIDTH-1:0]              fill_set,

    input  logic [ELEMENTS-1:0]               store_enable,
    input  logic [ELEMENTS*SET_WIDTH-1:0]     store_set,
    input  logic [ELEMENTS*COLUMN_WIDTH-1:0]  store_column,

    input  logic                              victim_enable,
    input  logic [SET_WIDTH-1:0]              victim_set,
    output logic [COLUMNS-1:0]                victim_dirty
);

    // one 256-bit vector per state bit, indexed by set
    // a line is pending when it is occupied and not valid, so the read of occupied needs no or
    logic [SETS-1:0]                   line_valid;
    logic [SETS-1:0]                   line_occupied;
    logic [STREAM_WIDTH-1:0][SETS-1:0] line_stream;
    logic [COLUMNS-1:0][SETS-1:0]      line_dirty;
    logic [SETS-1:0]                   line_dirty_any;

    // Commands are registered at edge 4 and written into the state at edge 5, to keep the port
    // paths off the state flops. A read in between sees the registered command through a set
    // compare, so the state behaves as if written at edge 4.
    logic [LOOKUPS-1:0]               registered_allocate;
    logic [LOOKUPS*SET_WIDTH-1:0]     registered_allocate_set;
    logic [LOOKUPS*STREAM_WIDTH-1:0]  registered_allocate_stream;
    logic                             registered_fill;
    logic [SET_WIDTH-1:0]             registered_fill_set;
    logic [ELEMENTS-1:0]              registered_store;
    logic [ELEMENTS*SET_WIDTH-1:0]    registered_store_set;
    logic [ELEMENTS*COLUMN_WIDTH-1:0] registered_store_column;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            registered_allocate <= '0;
            registered_fill <= 1'b0;
            registered_store <= '0;
        end else begin
            registered_allocate <= allocate_enable;
            registered_fill <= fill_enable;
            registered_store <= store_enable;
        end
    end

    always_ff @(posedge core_clk) begin
        registered_allocate_set <= allocate_set;
        registered_allocate_stream <= allocate_stream;
        registered_fill_set <= fill_set;
        registered_store_set <= store_set;
        registered_store_column <= store_column;
    end

    // write predecoders
    logic [LOOKUPS-1:0][SET_HALF_VALUES-1:0]  allocate_high;
    logic [LOOKUPS-1:0][SET_HALF_VALUES-1:0]  allocate_low;
    logic [SET_HALF_VALUES-1:0]               fill_high;
    logic [SET_HALF_VALUES-1:0]               fill_low;
    logic [ELEMENTS-1:0][SET_HALF_VALUES-1:0] element_high;
    logic [ELEMENTS-1:0][SET_HALF_VALUES-1:0] element_low;
    logic [COLUMNS-1:0][SET_HALF_VALUES-1:0]  store_high;
    logic [COLUMNS-1:0][SET_HALF_VALUES-1:0]  store_low;

    for (genvar index = 0; index < LOOKUPS; index++) begin : allocate_decoders
        vdb_bank_set_decoder decoder (
            .enable      (registered_allocate[index]),
            .set         (registered_allocate_set[index*SET_WIDTH +: SET_WIDTH]),
            .high_select (allocate_high[index]),
            .low_select  (allocate_low[index])
        );
    end

    vdb_bank_set_decoder fill_decoder (
        .enable      (registered_fill),
        .set         (registered_fill_set),
        .high_select (fill_high),
        .low_select  (fill_low)
    );

    // both halves of a store are qualified before the column select, because slots that do not
    // store may name the same column
    for (genvar slot = 0; slot < ELEMENTS; slot++) begin : store_decoders
        logic [SET_HALF_VALUES-1:0] low;

        vdb_bank_set_decoder decoder (
            .enable      (registered_store[slot]),
            .set         (registered_store_set[slot*SET_WIDTH +: SET_WIDTH]),
            .high_select (element_high[slot]),
            .low_select  (low)
        );

        assign element_low[slot] = {SET_HALF_VALUES{registered_store[slot]}} & low;
    end

    // each column takes the predecode of the one slot that stores into it
    always_comb begin
        for (int column = 0; column < COLUMNS; column++) begin
            store_high[column] = '0;
            store_low[column] = '0;
            for (int slot = 0; slot < ELEMENTS; slot++) begin
                if (registered_store_column[slot*COLUMN_WIDTH +: COLUMN_WIDTH] == COLUMN_WIDTH'(column)) begin
                    store_high[column] = store_high[column] | element_high[slot];
                    store_low[column] = store_low[column] | element_low[slot];
                end
            end
        end
    end

    // line write enables, one and of two predecoded halves each
    logic [LOOKUPS-1:0][SETS-1:0] allocate_select;
    logic [SETS-1:0]              allocate_line;
    logic [SETS-1:0]              fill_line;
    logic [COLUMNS-1:0][SETS-1:0] store_line;

    for (genvar line = 0; line < SETS; line++) begin : line_selects
        localparam int HIGH = line / SET_HALF_VALUES;
        localparam int LOW = line % SET_HALF_VALUES;

        for (genvar index = 0; index < LOOKUPS; index++) begin : allocations
            assign allocate_select[index][line] = allocate_high[index][HIGH] & allocate_low[index][LOW];
        end

        assign allocate_line[line] = allocate_select[0][line] | allocate_select[1][line];
        assign fill_line[line] = fill_high[HIGH] & fill_low[LOW];

        for (genvar column = 0; column < COLUMNS; column++) begin : stores
            assign store_line[column][line] = store_high[column][HIGH] & store_low[column][LOW];
        end
    end

    // valid and occupied
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            line_valid <= '0;
            line_occupied <= '0;
        end else begin
            line_valid <= ~allocate_line & (line_valid | fill_line);
            line_occupied <= line_occupied | allocate_line | fill_line;
        end
    end

    // stream
    // reset to zero, so that a line never allocated reads stream 0 without the occupied mask
    always_ff @(posedge core_clk) begin
        for (int bit_index = 0; bit_index < STREAM_WIDTH; bit_index++) begin
            if (!core_rst_n)
                line_stream[bit_index] <= '0;
            else
                line_stream[bit_index] <= (allocate_select[0] & {SETS{registered_allocate_stream[bit_index]}})
                                        | (allocate_select[1] & ~allocate_select[0] & {SETS{registered_allocate_stream[STREAM_WIDTH+bit_index]}})
                                        | (line_stream[bit_index] & ~allocate_line);
        end
    end

    // dirty mask
    // a store to a line allocated at the same edge is a store to the new line, so the store wins over the clear
    always_ff @(posedge core_clk) begin
        for (int column = 0; column < COLUMNS; column++) begin
            if (!core_rst_n)
                line_dirty[column] <= '0;
            else
                line_dirty[column] <= store_line[column] | (line_dirty[column] & ~allocate_line);
        end
    end

    // the or of the mask has a register of its own, to keep an 8-input or off the lookup read
    logic [SETS-1:0] store_any_line;

    for (genvar line = 0; line < SETS; line++) begin : store_any
        logic [ELEMENTS-1:0] slot_line;

        for (genvar slot = 0; slot < ELEMENTS; slot++) begin : slots
            assign slot_line[slot] = element_high[slot][line / SET_HALF_VALUES] & element_low[slot][line % SET_HALF_VALUES];
        end

        assign store_any_line[line] = |slot_line;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            line_dirty_any <= '0;
        else
            line_dirty_any <= store_any_line | (line_dirty_any & ~allocate_line);
    end

    // lookup reads
    // The set is predecoded ahead of the edge into 64 lines of set[7:6] and set[3:0] and four
    // groups of set[5:4], so that each register drives 24 gates of a two-level and-or read.
    localparam int QUARTERS = 4;
    localparam int GROUPS_PER_QUARTER = SET_HALF_VALUES / QUARTERS;

    function automatic logic read_line(input logic [SETS-1:0] lines, input logic [GROUPS_PER_QUARTER-1:0] group, input logic [QUARTERS*SET_HALF_VALUES-1:0] line);
        logic result;

        result = 1'b0;
        for (int quarter = 0; quarter < QUARTERS; quarter++) begin
            for (int member = 0; member < GROUPS_PER_QUARTER; member++)
                result = result | (group[member] & |(lines[(quarter*GROUPS_PER_QUARTER+member)*SET_HALF_VALUES +: SET_HALF_VALUES] & line[quarter*SET_HALF_VALUES +: SET_HALF_VALUES]));
        end
        return result;
    endfunction

    for (genvar index = 0; index < LOOKUPS; index++) begin : lookup_reads
        logic [SET_WIDTH-1:0]                   set;
        logic [GROUPS_PER_QUARTER-1:0]          group_next;
        logic [QUARTERS*SET_HALF_VALUES-1:0]    line_next;
        logic [GROUPS_PER_QUARTER-1:0]          group;
        logic [QUARTERS*SET_HALF_VALUES-1:0]    line;

        assign set = lookup_set[index*SET_WIDTH +: SET_WIDTH];

        for (genvar member = 0; member < GROUPS_PER_QUARTER; member++) begin : groups
            assign group_next[member] = lookup_enable[index] & (set[SET_HALF_WIDTH +: 2] == 2'(member));
        end

        for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : quarters
            for (genvar low = 0; low < SET_HALF_VALUES; low++) begin : lines
                assign line_next[quarter*SET_HALF_VALUES+low] = (set[SET_WIDTH-1 -: 2] == 2'(quarter)) & (set[SET_HALF_WIDTH-1:0] == SET_HALF_WIDTH'(low));
            end
        end

        logic                    active;
        logic [SET_WIDTH-1:0]    set_registered;
        logic [LOOKUPS-1:0]      allocate_match;
        logic                    fill_match;
        logic [ELEMENTS-1:0]     store_match;
        logic                    allocate_hit;
        logic                    store_hit;
        logic                    read_valid;
        logic                    read_occupied;
        logic                    read_dirty;
        logic [STREAM_WIDTH-1:0] read_stream;

        // an idle lookup leaves the groups zero, so its reads are zero
        always_ff @(posedge core_clk) begin
            if (!core_rst_n) begin
                group <= '0;
                active <= 1'b0;
            end else begin
                group <= group_next;
                active <= lookup_enable[index];
            end
        end

        always_ff @(posedge core_clk) begin
            line <= line_next;
            set_registered <= set;
        end

        // registered commands at this set
        for (genvar command = 0; command < LOOKUPS; command++) begin : allocate_matches
            assign allocate_match[command] = active & registered_allocate[command] & (registered_allocate_set[command*SET_WIDTH +: SET_WIDTH] == set_registered);
        end

        for (genvar slot = 0; slot < ELEMENTS; slot++) begin : store_matches
            assign store_match[slot] = active & registered_store[slot] & (registered_store_set[slot*SET_WIDTH +: SET_WIDTH] == set_registered);
        end

        assign fill_match = active & registered_fill & (registered_fill_set == set_registered);
        assign allocate_hit = |allocate_match;
        assign store_hit = |store_match;

        assign read_valid = read_line(line_valid, group, line);
        assign read_occupied = read_line(line_occupied, group, line);
        assign read_dirty = read_line(line_dirty_any, group, line);

        for (genvar bit_index = 0; bit_index < STREAM_WIDTH; bit_index++) begin : stream_bits
            assign read_stream[bit_index] = read_line(line_stream[bit_index], group, line);
        end

        // same results as the next state of the line
        assign lookup_valid[index] = ~allocate_hit & (fill_match | read_valid);
        assign lookup_occupied[index] = allocate_hit | fill_match | read_occupied;
        assign lookup_dirty[index] = store_hit | (~allocate_hit & read_dirty);
        assign lookup_stream[index*STREAM_WIDTH +: STREAM_WIDTH] =
            allocate_match[0] ? registered_allocate_stream[0 +: STREAM_WIDTH] :
            allocate_match[1] ? registered_allocate_stream[STREAM_WIDTH +: STREAM_WIDTH] :
            read_stream;
    end

    // victim dirty mask
    // The registered set reads the state in the cycle after the victim command, when the state
    // holds the writes up to edge 3 and the write of edge 4 still waits in the command registers.
    logic [SET_WIDTH-1:0]       victim_set_registered;
    logic [SET_HALF_VALUES-1:0] victim_high;
    logic [SET_HALF_VALUES-1:0] victim_low;

    always_ff @(posedge core_clk) begin
        if (victim_enable)
            victim_set_registered <= victim_set;
    end

    vdb_bank_set_decoder victim_decoder (
        .enable      (1'b1),
        .set         (victim_set_registered),
        .high_select (victim_high),
        .low_select  (victim_low)
    );

    for (genvar column = 0; column < COLUMNS; column++) begin : victim_reads
        logic [SET_HALF_VALUES-1:0] high_hits;

        for (genvar high = 0; high < SET_HALF_VALUES; high++) begin : halves
            assign high_hits[high] = victim_high[high] & |(line_dirty[column][high*SET_HALF_VALUES +: SET_HALF_VALUES] & victim_low);
        end

        assign victim_dirty[column] = |high_hits;
    end

endmodule
