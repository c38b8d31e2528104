module vdb_tracker_free_list #(
    parameter int ENTRIES = 40
) (
    input  logic               core_clk,
    input  logic               core_rst_n,
    input  logic [ENTRIES-1:0] entry_free,
    input  logic               use_first,
    input  logic               use_second,
    output logic [ENTRIES-1:0] first,
    output logic [ENTRIES-1:0] second,
    output logic               first_valid,
    output logic               second_valid
);

    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] next_candidate;
    logic [ENTRIES-1:0] later_candidate;
    logic               keep_first;
    logic               keep_second;
    logic               next_valid;
    logic               later_valid;

    // two candidates beyond the current heads
    assign candidates = entry_free & ~first & ~second;

    vdb_tracker_first #(.WIDTH(ENTRIES)) u_next (
        .request (candidates),
        .grant   (next_candidate)
    );

    vdb_tracker_first #(.WIDTH(ENTRIES)) u_later (
        .request (candidates & ~next_candidate),
        .grant   (later_candidate)
    );

    assign next_valid = |candidates;
    assign later_valid = |(candidates & ~next_candidate);

    // Unused heads move to the front. The choice is registered and the heads are resolved after
    // the edge, because the use signals come from the late allocation decision and would otherwise
    // select every head bit.
    logic               keep_first_last;
    logic               keep_second_last;
    logic [ENTRIES-1:0] first_last;
    logic [ENTRIES-1:0] second_last;
    logic [ENTRIES-1:0] next_last;
    logic [ENTRIES-1:0] later_last;
    logic               next_valid_last;
    logic               later_valid_last;

    assign keep_first = first_valid & ~use_first;
    assign keep_second = second_valid & ~use_second;

    always_comb begin
        if (keep_first_last) begin
            first = first_last;
            second = keep_second_last ? second_last : next_last;
            first_valid = 1'b1;
            second_valid = keep_second_last | next_valid_last;
        end else if (keep_second_last) begin
            first = second_last;
            second = next_last;
            first_valid = 1'b1;
            second_valid = next_valid_last;
        end else begin
            first = next_last;
            second = later_last;
            first_valid = next_valid_last;
            second_valid = later_valid_last;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            keep_first_last <= 1'b0;
            keep_second_last <= 1'b0;
            next_last <= '0;
            later_last <= '0;
            next_valid_last <= 1'b0;
            later_valid_last <= 1'b0;
        end else begin
            keep_first_last <= keep_first;
            keep_second_last <= keep_second;
            next_last <= next_candidate;
            later_last <= later_candidate;
            next_valid_last <= next_valid;
            later_valid_last <= later_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        first_last <= first;
        second_last <= second;
    end

endmodule
