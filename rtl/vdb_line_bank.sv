module vdb_line_bank
    import vdb_pkg::*;
(
    input  logic                                core_clk,
    input  logic                                core_rst_n,
    input  logic [BANK_WIDTH-1:0]               bank_id,

    input  logic [LOOKUPS-1:0]                  lookup_valid,
    input  logic [LOOKUPS*LINE_WIDTH-1:0]       lookup_line,
    output logic [LOOKUPS-1:0]                  lookup_hit,
    output logic [LOOKUPS-1:0]                  lookup_state_valid,
    output logic [LOOKUPS-1:0]                  lookup_state_pending,
    output logic [LOOKUPS-1:0]                  lookup_state_dirty,
    output logic [LOOKUPS*STREAM_WIDTH-1:0]     lookup_state_stream,
    output logic [LOOKUPS*TAG_WIDTH-1:0]        lookup_state_tag,

    input  logic [LOOKUPS-1:0]                  tag_write_valid,
    input  logic [SET_WIDTH-1:0]                tag_write_set,
    input  logic [TAG_WIDTH-1:0]                tag_write_tag,

    input  logic [ELEMENTS-1:0]                 element_valid,
    input  logic [ELEMENTS-1:0]                 element_write,
    input  logic [ELEMENTS*BANK_WIDTH-1:0]      element_bank,
    input  logic [ELEMENTS*SET_WIDTH-1:0]       element_set,
    input  logic [ELEMENTS*COLUMN_WIDTH-1:0]    element_column,
    input  logic [ELEMENTS*ELEMENT_WIDTH-1:0]   element_data,

    input  logic                                fill_write_valid,
    input  logic [BANK_WIDTH-1:0]               fill_write_bank,
    input  logic [SET_WIDTH-1:0]                fill_write_set,
    input  logic [COLUMNS-1:0]                  fill_write_mask,
    input  logic [LINE_BITS-1:0]                fill_data,

    input  logic                                victim_read_valid,
    input  logic [BANK_WIDTH-1:0]               victim_read_bank,
    input  logic [SET_WIDTH-1:0]                victim_read_set,

    input  logic [LOOKUPS-1:0]                  allocate_valid,
    input  logic [LOOKUPS*BANK_WIDTH-1:0]       allocate_bank,
    input  logic [LOOKUPS*SET_WIDTH-1:0]        allocate_set,
    input  logic [LOOKUPS*STREAM_WIDTH-1:0]     allocate_stream,

    output logic [ELEMENTS-1:0]                 read_valid,
    output logic [ELEMENTS*ELEMENT_WIDTH-1:0]   read_data,
    output logic                                victim_valid,
    output logic [LINE_BITS-1:0]                victim_data,
    output logic [COLUMNS-1:0]                  victim_mask,

    input  logic                                scan_en,
    input  logic [BANK_SCAN_CHAINS-1:0]         scan_in,
    output logic [BANK_SCAN_CHAINS-1:0]         scan_out
);

    localparam int TAG_SRAM_WIDTH = 32;

    // lookup registers
    logic [LOOKUPS*SET_WIDTH-1:0]      lookup_set;
    logic [LOOKUPS-1:0][TAG_WIDTH-1:0] lookup_tag;

    for (genvar index = 0; index < LOOKUPS; index++) begin : lookups
        assign lookup_set[index*SET_WIDTH +: SET_WIDTH] = lookup_line[index*LINE_WIDTH +: SET_WIDTH];
    end

    always_ff @(posedge core_clk) begin
        for (int index = 0; index < LOOKUPS; index++)
            lookup_tag[index] <= lookup_line[index*LINE_WIDTH+SET_WIDTH +: TAG_WIDTH];
    end

    // line state
    logic [LOOKUPS-1:0]              state_valid;
    logic [LOOKUPS-1:0]              state_occupied;
    logic [LOOKUPS-1:0]              state_dirty;
    logic [LOOKUPS*STREAM_WIDTH-1:0] state_stream;
    logic [LOOKUPS-1:0]              allocate_enable;
    logic                            fill_here;
    logic                            victim_here;
    logic [ELEMENTS-1:0]             store_enable;
    logic [COLUMNS-1:0]              victim_dirty;

    for (genvar index = 0; index < LOOKUPS; index++) begin : allocations
        assign allocate_enable[index] = allocate_valid[index] & (allocate_bank[index*BANK_WIDTH +: BANK_WIDTH] == bank_id);
    end

    vdb_bank_line_state line_state (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .lookup_enable   (lookup_valid),
        .lookup_set      (lookup_set),
        .lookup_valid    (state_valid),
        .lookup_occupied (state_occupied),
        .lookup_dirty    (state_dirty),
        .lookup_stream   (state_stream),
        .allocate_enable (allocate_enable),
        .allocate_set    (allocate_set),
        .allocate_stream (allocate_stream),
        .fill_enable     (fill_here),
        .fill_set        (fill_write_set),
        .store_enable    (store_enable),
        .store_set       (element_set),
        .store_column    (element_column),
        .victim_enable   (victim_here),
        .victim_set      (victim_read_set),
        .victim_dirty    (victim_dirty)
    );

    // tag copies and compare
    // each copy serves its own lookup and takes the pending tag write at any edge where that lookup is idle
    for (genvar index = 0; index < LOOKUPS; index++) begin : tags
        logic                      enable;
        logic                      write;
        logic [SET_WIDTH-1:0]      address;
        logic [TAG_SRAM_WIDTH-1:0] stored;
        logic                      match;

        assign enable = lookup_valid[index] | tag_write_valid[index];
        assign write = tag_write_valid[index] & ~lookup_valid[index];
        assign address = lookup_valid[index] ? lookup_line[index*LINE_WIDTH +: SET_WIDTH] : tag_write_set;

        vdb_sram_tag memory (
            .clock      (core_clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (TAG_SRAM_WIDTH'(tag_write_tag)),
            .read_data  (stored)
        );

        // the state reads are zero without a lookup, and the tag of an empty way is zeroed to keep
        // unwritten contents off the outputs
        assign match = stored[TAG_WIDTH-1:0] == lookup_tag[index];

        assign lookup_hit[index] = state_valid[index] & match;
        assign lookup_state_valid[index] = state_valid[index];
        assign lookup_state_pending[index] = state_occupied[index] & ~state_valid[index];
        assign lookup_state_dirty[index] = state_dirty[index];
        assign lookup_state_stream[index*STREAM_WIDTH +: STREAM_WIDTH] = state_stream[index*STREAM_WIDTH +: STREAM_WIDTH];
        assign lookup_state_tag[index*TAG_WIDTH +: TAG_WIDTH] = {TAG_WIDTH{state_occupied[index]}} & stored[TAG_WIDTH-1:0];
    end

    // steering decode
    logic [ELEMENTS-1:0]              slot_here;
    logic [ELEMENTS-1:0][COLUMNS-1:0] slot_column;
    logic [ELEMENTS-1:0][COLUMNS-1:0] slot_store;
    logic [COLUMNS-1:0]               fill_column;

    for (genvar slot = 0; slot < ELEMENTS; slot++) begin : slots
        assign slot_here[slot] = element_valid[slot] & (element_bank[slot*BANK_WIDTH +: BANK_WIDTH] == bank_id);

        assign store_enable[slot] = slot_here[slot] & element_write[slot];

        for (genvar column = 0; column < COLUMNS; column++) begin : columns
            assign slot_column[slot][column] = slot_here[slot] & (element_column[slot*COLUMN_WIDTH +: COLUMN_WIDTH] == COLUMN_WIDTH'(column));
            assign slot_store[slot][column] = store_enable[slot] & (element_column[slot*COLUMN_WIDTH +: COLUMN_WIDTH] == COLUMN_WIDTH'(column));
        end
    end

    assign fill_here = fill_write_valid & (fill_write_bank == bank_id);
    assign victim_here = victim_read_valid & (victim_read_bank == bank_id);
    assign fill_column = {COLUMNS{fill_here}} & fill_write_mask;

    // column memories
    // The sources of one column never conflict, so address and data are plain and-or selects.
    // Address and enable take every access and the write data only stores, which keeps the
    // address selects off the 64-bit data fanout.
    logic [COLUMNS-1:0][ELEMENT_WIDTH-1:0] column_read;

    for (genvar column = 0; column < COLUMNS; column++) begin : columns
        logic                     enable;
        logic                     write;
        logic [SET_WIDTH-1:0]     address;
        logic [ELEMENT_WIDTH-1:0] write_data;
        logic [ELEMENTS-1:0]      select;
        logic [ELEMENTS-1:0]      store;
        logic                     fill_select;
        logic [ELEMENT_WIDTH-1:0] fill_word;

        for (genvar slot = 0; slot < ELEMENTS; slot++) begin : slots
            assign select[slot] = slot_column[slot][column];
            assign store[slot] = slot_store[slot][column];
        end

        assign fill_select = fill_column[column];
        assign fill_word = fill_data[column*ELEMENT_WIDTH +: ELEMENT_WIDTH];

        assign enable = |select | fill_select | victim_here;
        assign write = |store | fill_select;

        always_comb begin
            address = ({SET_WIDTH{fill_select}} & fill_write_set) | ({SET_WIDTH{victim_here}} & victim_read_set);
            write_data = {ELEMENT_WIDTH{fill_select}} & fill_word;
            for (int slot = 0; slot < ELEMENTS; slot++) begin
                address = address | ({SET_WIDTH{select[slot]}} & element_set[slot*SET_WIDTH +: SET_WIDTH]);
                write_data = write_data | ({ELEMENT_WIDTH{store[slot]}} & element_data[slot*ELEMENT_WIDTH +: ELEMENT_WIDTH]);
            end
        end

        vdb_sram_column memory (
            .clock      (core_clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (write_data),
            .read_data  (column_read[column])
        );
    end

    // reads in flight
    logic [ELEMENTS-1:0]                   read_pending;
    logic [ELEMENTS*COLUMN_WIDTH-1:0]      read_column;
    logic                                  victim_pending;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_pending <= '0;
            victim_pending <= 1'b0;
        end else begin
            read_pending <= slot_here & ~element_write;
            victim_pending <= victim_here;
        end
    end

    always_ff @(posedge core_clk) begin
        read_column <= element_column;
    end

    // read slot outputs
    // each gate also opens for the cycle after a read and during reset, so the slot returns to zero
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_valid <= '0;
            victim_valid <= 1'b0;
        end else begin
            read_valid <= read_pending;
            victim_valid <= victim_pending;
        end
    end

    for (genvar slot = 0; slot < ELEMENTS; slot++) begin : read_slots
        logic                     load;
        logic                     gated_clock;
        logic [ELEMENT_WIDTH-1:0] selected;
        logic [ELEMENT_WIDTH-1:0] data;

        assign load = read_pending[slot] | read_valid[slot] | ~core_rst_n;
        assign selected = {ELEMENT_WIDTH{read_pending[slot]}} & column_read[read_column[slot*COLUMN_WIDTH +: COLUMN_WIDTH]];

        vdb_clock_gate gate (
            .clock       (core_clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clock (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            if (!core_rst_n)
                data <= '0;
            else
                data <= selected;
        end

        assign read_data[slot*ELEMENT_WIDTH +: ELEMENT_WIDTH] = data;
    end

    // victim output
    logic victim_load;
    logic victim_clock;

    assign victim_load = victim_pending | victim_valid | ~core_rst_n;

    vdb_clock_gate victim_gate (
        .clock       (core_clk),
        .enable      (victim_load),
        .test_enable (scan_en),
        .gated_clock (victim_clock)
    );

    always_ff @(posedge victim_clock) begin
        if (!core_rst_n) begin
            victim_data <= '0;
            victim_mask <= '0;
        end else begin
            victim_data <= {LINE_BITS{victim_pending}} & column_read;
            victim_mask <= {COLUMNS{victim_pending}} & victim_dirty;
        end
    end

    // chains are stitched in the flow
    assign scan_out = '0;

endmodule
