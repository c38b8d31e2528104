module vdb_top_fill_buffer
    import vdb_pkg::*;
(
    input  logic                              core_clk,
    input  logic                              core_rst_n,
    input  logic                              scan_en,
    input  logic                              quiet,

    input  logic                              request_valid,
    input  logic [MEM_ID_WIDTH-1:0]           request_id,

    input  logic                              mem_fill_valid,
    input  logic [MEM_ID_WIDTH-1:0]           mem_fill_id,
    input  logic [LINE_BITS-1:0]              mem_fill_data,
    output logic                              mem_fill_credit,

    output logic                              fill_valid,
    output logic [MEM_ID_WIDTH-1:0]           fill_id,
    output logic [FILL_SLOT_WIDTH-1:0]        fill_slot,
    input  logic                              fill_done,
    input  logic                              fill_dropped,
    output logic [LINE_BITS-1:0]              fill_data,
    output logic                              head_dropped,

    output logic [FILL_PLACES*LINE_BITS-1:0]  place_data
);

    localparam int RELEASE_DELAY = 3;
    localparam int IDENTIFIERS = 1 << MEM_ID_WIDTH;

    // arrival
    logic                         take;
    logic [FILL_SLOT_WIDTH-1:0]   tail;
    logic [FILL_PLACES-1:0]       waiting;
    logic [FILL_PLACES*MEM_ID_WIDTH-1:0] place_id;

    assign take = mem_fill_valid & ~quiet;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            tail <= '0;
        else if (take)
            tail <= tail + 1'b1;
    end

    for (genvar place = 0; place < FILL_PLACES; place++) begin : places
        logic write;
        logic gated_clock;

        assign write = take & (tail == FILL_SLOT_WIDTH'(place));

        vdb_clock_gate gate (
            .clock       (core_clk),
            .enable      (write),
            .test_enable (scan_en),
            .gated_clock (gated_clock)
        );

        logic [LINE_BITS-1:0]    data;
        logic [MEM_ID_WIDTH-1:0] id;

        always_ff @(posedge gated_clock) begin
            data <= mem_fill_data;
            id <= mem_fill_id;
        end

        assign place_data[place*LINE_BITS +: LINE_BITS] = data;
        assign place_id[place*MEM_ID_WIDTH +: MEM_ID_WIDTH] = id;
    end

    // identifier check
    // an unknown fill keeps its place, marked dropped, so that its credit returns through the
    // normal release and the head passes over it
    logic [IDENTIFIERS-1:0]     outstanding;
    logic                       sent_valid;
    logic [MEM_ID_WIDTH-1:0]    sent_id;
    logic                       arrival_valid;
    logic [MEM_ID_WIDTH-1:0]    arrival_id;
    logic [FILL_SLOT_WIDTH-1:0] arrival_place;
    logic                       arrival_known;
    logic [FILL_PLACES-1:0]     dropped;
    logic [FILL_PLACES-1:0]     dropped_next;

    // a request counts from the edge after it leaves, so that a fill taken at the edge that sends
    // its request is unknown
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sent_valid <= 1'b0;
            arrival_valid <= 1'b0;
        end else begin
            sent_valid <= request_valid;
            arrival_valid <= take;
        end
    end

    always_ff @(posedge core_clk) begin
        sent_id <= request_id;
        arrival_id <= mem_fill_id;
    end

    assign arrival_place = tail - 1'b1;
    assign arrival_known = outstanding[arrival_id];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            outstanding <= '0;
        end else begin
            if (arrival_valid && arrival_known)
                outstanding[arrival_id] <= 1'b0;
            if (sent_valid)
                outstanding[sent_id] <= 1'b1;
        end
    end

    always_comb begin
        dropped_next = dropped;
        if (arrival_valid)
            dropped_next[arrival_place] = ~arrival_known;
    end

    always_ff @(posedge core_clk)
        dropped <= dropped_next;

    // head
    // the head moves on when the tracker reports it handled or when it was dropped at arrival,
    // and its place is kept for the fill responses
    logic                       handled;
    logic [FILL_SLOT_WIDTH-1:0] head;
    logic [FILL_SLOT_WIDTH-1:0] head_next;
    logic [FILL_PLACES-1:0]     waiting_next;

    assign handled = fill_done | fill_dropped | head_dropped;
    assign head_next = head + FILL_SLOT_WIDTH'(handled);

    always_comb begin
        waiting_next = waiting;
        for (int place = 0; place < FILL_PLACES; place++) begin
            if (handled && head == FILL_SLOT_WIDTH'(place))
                waiting_next[place] = 1'b0;
            if (take && tail == FILL_SLOT_WIDTH'(place))
                waiting_next[place] = 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            head <= '0;
            waiting <= '0;
            fill_valid <= 1'b0;
            head_dropped <= 1'b0;
        end else begin
            head <= head_next;
            waiting <= waiting_next;
            fill_valid <= waiting[head_next] & ~dropped_next[head_next];
            head_dropped <= waiting[head_next] & dropped_next[head_next];
        end
    end

    // assertions wait for the first reset, since the registers power up undefined
    bit reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            reset_seen <= 1'b1;
    end

    // the tracker never sees a dropped head, so it reports nothing for it
    always @(posedge core_clk) begin
        if (reset_seen && core_rst_n && head_dropped)
            assert (!fill_done && !fill_dropped);
    end

    logic [FILL_PLACES-1:0]  head_select;
    logic [MEM_ID_WIDTH-1:0] head_id;

    always_comb begin
        head_id = '0;
        for (int place = 0; place < FILL_PLACES; place++)
            head_id = head_id | ({MEM_ID_WIDTH{head_next == FILL_SLOT_WIDTH'(place)}} & place_id[place*MEM_ID_WIDTH +: MEM_ID_WIDTH]);
    end

    always_ff @(posedge core_clk) begin
        fill_slot <= head_next;
        fill_id <= head_id;
        for (int place = 0; place < FILL_PLACES; place++)
            head_select[place] <= head_next == FILL_SLOT_WIDTH'(place);
    end

    // fill data for S
    logic fill_clock;

    vdb_clock_gate fill_gate (
        .clock       (core_clk),
        .enable      (fill_valid),
        .test_enable (scan_en),
        .gated_clock (fill_clock)
    );

    logic [LINE_BITS-1:0] head_data;

    always_comb begin
        head_data = '0;
        for (int place = 0; place < FILL_PLACES; place++)
            head_data = head_data | ({LINE_BITS{head_select[place]}} & place_data[place*LINE_BITS +: LINE_BITS]);
    end

    always_ff @(posedge fill_clock)
        fill_data <= head_data;

    // place release and credit
    // the place is held until the last fill responses have read it
    logic [RELEASE_DELAY-2:0] release_pending;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            release_pending <= '0;
            mem_fill_credit <= 1'b0;
        end else begin
            release_pending <= {release_pending[RELEASE_DELAY-3:0], handled};
            mem_fill_credit <= release_pending[RELEASE_DELAY-2];
        end
    end

endmodule
