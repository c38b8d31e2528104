module vdb_tracker_request
    import vdb_pkg::*;
#(
    parameter int ENTRIES = 40
) (
    input  logic                                core_clk,
    input  logic                                core_rst_n,
    input  logic [ENTRIES-1:0]                  waiting,
    input  logic [ENTRIES-1:0][LINE_WIDTH-1:0]  entry_line,
    input  logic                                credit,
    input  logic                                quiet,
    output logic [ENTRIES-1:0]                  send,
    output logic                                mem_request_valid,
    output logic [LINE_WIDTH-1:0]               mem_request_line,
    output logic [MEM_ID_WIDTH-1:0]             mem_request_id
);

    localparam int COUNT_WIDTH = $clog2(REQUEST_CREDITS + 1);

    logic [COUNT_WIDTH-1:0]  credits;
    // keeps synthesis from extracting the round-robin pointer as a state machine
    (* fsm_encoding = "none" *) logic [MEM_ID_WIDTH-1:0] last;
    logic [ENTRIES-1:0]      after_last;
    logic [ENTRIES-1:0]      pick_above;
    logic [ENTRIES-1:0]      pick_any;
    logic [ENTRIES-1:0]      pick;
    logic [MEM_ID_WIDTH-1:0] pick_index;
    logic                    go;
    logic [LINE_WIDTH-1:0]   pick_line;

    // round robin from the entry after the last one chosen. The entry counts as sent once
    // chosen, and its line leaves in the next cycle.
    always_comb begin
        after_last = ENTRIES'(1) << last;
        for (int step = 1; step < ENTRIES; step = step * 2)
            after_last = after_last | (after_last << step);
        after_last = after_last << 1;
    end

    vdb_tracker_first #(.WIDTH(ENTRIES)) u_above (
        .request (waiting & after_last),
        .grant   (pick_above)
    );

    vdb_tracker_first #(.WIDTH(ENTRIES)) u_any (
        .request (waiting),
        .grant   (pick_any)
    );

    always_comb begin
        pick = (|(waiting & after_last)) ? pick_above : pick_any;
        pick_index = '0;
        for (int e = 0; e < ENTRIES; e++)
            if (pick[e])
                pick_index = pick_index | MEM_ID_WIDTH'(e);
        pick_line = '0;
        for (int e = 0; e < ENTRIES; e++)
            if (pick[e])
                pick_line = pick_line | entry_line[e];
    end

    assign go = (|waiting) & (credits != '0) & ~quiet;
    assign send = go ? pick : '0;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            credits <= COUNT_WIDTH'(REQUEST_CREDITS);
            last <= '0;
            mem_request_valid <= 1'b0;
        end else begin
            credits <= credits - COUNT_WIDTH'(go) + COUNT_WIDTH'(credit);
            if (go)
                last <= pick_index;
            mem_request_valid <= go;
        end
    end

    always_ff @(posedge core_clk) begin
        if (go) begin
            mem_request_line <= pick_line;
            mem_request_id <= pick_index;
        end
    end

endmodule
