module vdb_tracker_tag_write
    import vdb_pkg::*;
#(
    parameter int ENTRIES = 40
) (
    input  logic                                core_clk,
    input  logic                                core_rst_n,
    input  logic [BANKS-1:0][ENTRIES-1:0]       waiting,
    input  logic [ENTRIES-1:0][1:0]             tag_written,
    input  logic [ENTRIES-1:0][LINE_WIDTH-1:0]  entry_line,
    input  logic [LOOKUPS-1:0]                  lookup_valid_previous,
    input  logic                                block,
    output logic [ENTRIES-1:0][1:0]             learned,
    output logic                                expired,
    output logic [BANKS-1:0][1:0]               tag_write_valid,
    output logic [BANKS-1:0][SET_WIDTH-1:0]     tag_write_set,
    output logic [BANKS-1:0][TAG_WIDTH-1:0]     tag_write_tag
);

    localparam int INDEX_WIDTH = MEM_ID_WIDTH;
    localparam int COUNT_WIDTH = $clog2(TAG_WRITE_PATIENCE + 1);

    logic [INDEX_WIDTH-1:0] write_entry [BANKS];
    logic [INDEX_WIDTH-1:0] previous_entry [BANKS];
    logic [1:0]             previous_copies [BANKS];
    logic [1:0]             written [BANKS];
    logic [1:0]             remaining [BANKS];
    logic [BANKS-1:0]       advance;
    logic [BANKS-1:0]       consume;
    logic [COUNT_WIDTH-1:0] wait_count [BANKS][LOOKUPS];
    logic [BANKS-1:0]       expired_bank;
    logic [BANKS-1:0]       same_entry;

    // the bus of the previous cycle wrote each copy that G did not read
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            written[b] = previous_copies[b] & ~lookup_valid_previous;
            remaining[b] = tag_write_valid[b] & ~(same_entry[b] ? written[b] : 2'b00);
        end
        for (int e = 0; e < ENTRIES; e++) begin
            learned[e] = 2'b00;
            for (int b = 0; b < BANKS; b++)
                if (previous_entry[b] == INDEX_WIDTH'(e))
                    learned[e] = learned[e] | written[b];
        end
    end

    // A write is known written one cycle late, so the bus guesses which copies G leaves free from
    // the lookups four cycles earlier. Unit-stride passes repeat with a period of two or four
    // cycles. The bus moves on to the next entry when its entry is not expected to need the copy
    // free in the next cycle. An entry whose copy was read by G after all is still waiting and
    // is picked again.
    logic [LOOKUPS-1:0] lookup_history [3];
    logic [1:0]         expected [BANKS];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int k = 0; k < 3; k++)
                lookup_history[k] <= '0;
        end else begin
            lookup_history[0] <= lookup_valid_previous;
            lookup_history[1] <= lookup_history[0];
            lookup_history[2] <= lookup_history[1];
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            expected[b] = remaining[b] & ~(tag_write_valid[b] & ~lookup_history[2]);
            advance[b] = ~|(expected[b] & ~lookup_history[1]);
        end
    end

    // next entry of each bank, picked and read in advance
    logic [BANKS-1:0]                   next_valid;
    logic [INDEX_WIDTH-1:0]             next_entry [BANKS];
    logic [LINE_WIDTH-1:0]              next_line [BANKS];
    logic [ENTRIES-1:0]                 next_onehot [BANKS];
    logic [ENTRIES-1:0]                 bus_onehot [BANKS];
    logic [ENTRIES-1:0]                 previous_onehot [BANKS];
    logic [ENTRIES-1:0]                 fetch_onehot;
    logic [INDEX_WIDTH-1:0]             fetch_entry;
    logic [BANKS-1:0]                   fetch_bank;
    logic [LINE_WIDTH-1:0]              fetch_line;

    assign consume = advance & next_valid;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                next_onehot[b][e] = next_valid[b] & (next_entry[b] == INDEX_WIDTH'(e));
                bus_onehot[b][e] = |tag_write_valid[b] & (write_entry[b] == INDEX_WIDTH'(e));
                previous_onehot[b][e] = |previous_copies[b] & (previous_entry[b] == INDEX_WIDTH'(e));
            end
        end
    end

    // Pick for every bank in parallel, after the last entry picked there. The entries on the bus
    // in this and the previous cycle are left out, since what they wrote is not known yet.
    logic [ENTRIES-1:0]     open [BANKS];
    logic [ENTRIES-1:0]     after_last [BANKS];
    logic [ENTRIES-1:0]     pick_above [BANKS];
    logic [ENTRIES-1:0]     pick_any [BANKS];
    logic [ENTRIES-1:0]     pick [BANKS];
    logic [INDEX_WIDTH-1:0] last_entry [BANKS];
    logic [BANKS-1:0]       need;
    logic [BANKS-1:0]       ready;
    logic [BANKS-1:0]       rotate;
    logic [BANKS-1:0]       choose_above;
    logic [BANKS-1:0]       choose_first;
    logic [BANKS-1:0]       choose_bank;
    logic [INDEX_WIDTH-1:0] pick_index [BANKS];
    logic [ENTRIES-1:0]     chosen;
    logic [INDEX_WIDTH-1:0] chosen_index;

    for (genvar b = 0; b < BANKS; b++) begin : bank_pick
        always_comb begin
            open[b] = waiting[b] & ~bus_onehot[b] & ~previous_onehot[b] & ~next_onehot[b];
            after_last[b] = ENTRIES'(1) << last_entry[b];
            for (int step = 1; step < ENTRIES; step = step * 2)
                after_last[b] = after_last[b] | (after_last[b] << step);
            after_last[b] = after_last[b] << 1;
        end

        vdb_tracker_first #(.WIDTH(ENTRIES)) u_entry_above (
            .request (open[b] & after_last[b]),
            .grant   (pick_above[b])
        );

        vdb_tracker_first #(.WIDTH(ENTRIES)) u_entry_first (
            .request (open[b]),
            .grant   (pick_any[b])
        );

        // The pick and its index do not wait for the bank choice, which comes late from the
        // bus state, so the choice only selects among ready results.
        assign pick[b] = (|(open[b] & after_last[b])) ? pick_above[b] : pick_any[b];

        always_comb begin
            pick_index[b] = '0;
            for (int e = 0; e < ENTRIES; e++)
                if (pick[b][e])
                    pick_index[b] = pick_index[b] | INDEX_WIDTH'(e);
        end

        assign need[b] = ~next_valid[b] | consume[b];
        assign ready[b] = need[b] & ~fetch_bank[b] & |open[b];
    end

    // one bank a cycle reads its picked entry's line, in turn
    vdb_tracker_first #(.WIDTH(BANKS)) u_bank_above (
        .request (ready & rotate),
        .grant   (choose_above)
    );

    vdb_tracker_first #(.WIDTH(BANKS)) u_bank_first (
        .request (ready),
        .grant   (choose_first)
    );

    always_comb begin
        choose_bank = (|(ready & rotate)) ? choose_above : choose_first;
        chosen = '0;
        chosen_index = '0;
        for (int b = 0; b < BANKS; b++) begin
            if (choose_bank[b]) begin
                chosen = chosen | pick[b];
                chosen_index = chosen_index | pick_index[b];
            end
        end
        fetch_line = '0;
        for (int e = 0; e < ENTRIES; e++)
            if (fetch_onehot[e])
                fetch_line = fetch_line | entry_line[e];
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            fetch_bank <= '0;
            rotate <= '1;
            next_valid <= '0;
        end else begin
            fetch_bank <= choose_bank;
            if (|choose_bank)
                rotate <= ~((choose_bank << 1) - 1'b1);
            next_valid <= (next_valid & ~consume) | fetch_bank;
        end
    end

    always_ff @(posedge core_clk) begin
        fetch_onehot <= chosen;
        fetch_entry <= chosen_index;
        for (int b = 0; b < BANKS; b++) begin
            if (choose_bank[b])
                last_entry[b] <= pick_index[b];
            if (fetch_bank[b]) begin
                next_entry[b] <= fetch_entry;
                next_line[b] <= fetch_line;
            end
        end
    end

    // write bus of each bank. The next entry was not on the bus in the previous cycle, so its
    // registered written bits are up to date.
    logic [1:0] next_copies [BANKS];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            next_copies[b] = 2'b00;
            for (int e = 0; e < ENTRIES; e++)
                if (next_onehot[b][e])
                    next_copies[b] = next_copies[b] | ~tag_written[e];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int b = 0; b < BANKS; b++) begin
                tag_write_valid[b] <= 2'b00;
                previous_copies[b] <= 2'b00;
            end
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                previous_copies[b] <= tag_write_valid[b];
                tag_write_valid[b] <= consume[b] ? next_copies[b] : remaining[b];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int b = 0; b < BANKS; b++) begin
            previous_entry[b] <= write_entry[b];
            // previous and current bus entry compared a cycle ahead, off the path through consume
            same_entry[b] <= ~consume[b] | (next_entry[b] == write_entry[b]);
            if (consume[b]) begin
                write_entry[b] <= next_entry[b];
                tag_write_set[b] <= next_line[b][SET_WIDTH-1:0];
                tag_write_tag[b] <= next_line[b][LINE_WIDTH-1:SET_WIDTH];
            end
        end
    end

    // patience of each copy, counted over the cycles in which its write was read by G
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            expired_bank[b] = 1'b0;
            for (int k = 0; k < LOOKUPS; k++)
                expired_bank[b] = expired_bank[b] | (wait_count[b][k] >= COUNT_WIDTH'(TAG_WRITE_PATIENCE));
        end
    end

    assign expired = |expired_bank;

    always_ff @(posedge core_clk) begin
        for (int b = 0; b < BANKS; b++) begin
            for (int k = 0; k < LOOKUPS; k++) begin
                if (!core_rst_n || block || written[b][k])
                    wait_count[b][k] <= '0;
                else if (previous_copies[b][k] && wait_count[b][k] < COUNT_WIDTH'(TAG_WRITE_PATIENCE))
                    wait_count[b][k] <= wait_count[b][k] + 1'b1;
            end
        end
    end

endmodule
