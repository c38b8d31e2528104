module vdb_top_stream_table
    import vdb_pkg::*;
    import vdb_config::*;
(
    input  logic                                        core_clk,
    input  logic                                        core_rst_n,

    input  logic                                        request_valid,
    input  logic [STREAM_WIDTH-1:0]                     request_stream,
    input  logic [ELEMENTS-1:0]                         request_elements,

    input  logic                                        lane_release_valid,
    input  logic [STREAM_WIDTH-1:0]                     lane_release_stream,
    output logic                                        release_valid,
    output logic [STREAM_WIDTH-1:0]                     release_stream,

    input  logic [LOOKUPS-1:0]                          allocate_valid,
    input  logic [LOOKUPS*STREAM_WIDTH-1:0]             allocate_stream,
    input  logic [LOOKUPS-1:0]                          evict_valid,
    input  logic [LOOKUPS*STREAM_WIDTH-1:0]             evict_stream,

    input  logic [STREAMS-1:0]                          quota_write,
    input  logic [STREAMS-1:0]                          length_write,
    input  logic [STREAMS-1:0]                          stride_write,
    input  logic                                        enable_write,
    input  logic [31:0]                                 write_data,

    output logic [STREAMS-1:0]                          stream_released,
    output logic [STREAMS-1:0]                          stream_over_quota,
    output logic [STREAMS*QUOTA_WIDTH-1:0]              stream_quota,
    output logic [STREAMS*QUOTA_WIDTH-1:0]              stream_lines,
    output logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0]    stream_prefetch_length,
    output logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0]    stream_prefetch_length_next,
    output logic [STREAMS*PREFETCH_STRIDE_WIDTH-1:0]    stream_prefetch_stride,
    output logic [STREAMS-1:0]                          stream_prefetch_enable
);

    // release port
    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            release_valid <= 1'b0;
        else
            release_valid <= lane_release_valid;
    end

    always_ff @(posedge core_clk)
        release_stream <= lane_release_stream;

    // remaining prefetch length after the accepted group
    // one group is accepted a cycle, so one subtraction serves every stream
    logic [PREFETCH_LENGTH_WIDTH-1:0] length_after;

    if (PREFETCH) begin : length_update
        logic [2:0]                       request_count;
        logic [PREFETCH_LENGTH_WIDTH-1:0] length_before;
        logic [PREFETCH_LENGTH_WIDTH:0]   difference;

        always_comb begin
            request_count = '0;
            for (int element = 0; element < ELEMENTS; element++)
                request_count = request_count + 3'(request_elements[element]);
        end

        always_comb begin
            length_before = '0;
            for (int stream = 0; stream < STREAMS; stream++)
                length_before = length_before
                              | ({PREFETCH_LENGTH_WIDTH{request_stream == STREAM_WIDTH'(stream)}} & stream_prefetch_length[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH]);
        end

        assign difference = {1'b0, length_before} - (PREFETCH_LENGTH_WIDTH+1)'(request_count);
        assign length_after = difference[PREFETCH_LENGTH_WIDTH] ? '0 : difference[PREFETCH_LENGTH_WIDTH-1:0];
    end else begin : no_length_update
        assign length_after = '0;
    end

    for (genvar stream = 0; stream < STREAMS; stream++) begin : streams
        logic                   requested;
        logic                   released;
        logic [QUOTA_WIDTH-1:0] lines;
        logic [QUOTA_WIDTH-1:0] lines_next;
        logic [QUOTA_WIDTH-1:0] quota;

        assign requested = request_valid & (request_stream == STREAM_WIDTH'(stream));
        assign released = release_valid & (release_stream == STREAM_WIDTH'(stream));

        // released flag
        // a release and a request of the stream in one cycle leave it released
        always_ff @(posedge core_clk) begin
            if (!core_rst_n)
                stream_released[stream] <= 1'b0;
            else if (released)
                stream_released[stream] <= 1'b1;
            else if (requested)
                stream_released[stream] <= 1'b0;
        end

        // lines held
        logic [2:0] allocated;
        logic [2:0] evicted;

        always_comb begin
            allocated = '0;
            evicted = '0;
            for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
                allocated = allocated + 3'(allocate_valid[lookup] & (allocate_stream[lookup*STREAM_WIDTH +: STREAM_WIDTH] == STREAM_WIDTH'(stream)));
                evicted = evicted + 3'(evict_valid[lookup] & (evict_stream[lookup*STREAM_WIDTH +: STREAM_WIDTH] == STREAM_WIDTH'(stream)));
            end
        end

        assign lines_next = lines + QUOTA_WIDTH'(allocated) - QUOTA_WIDTH'(evicted);

        // the flag is taken from the updated count to keep the quota overshoot small
        always_ff @(posedge core_clk) begin
            if (!core_rst_n) begin
                lines <= '0;
                quota <= QUOTA_RESET;
                stream_over_quota[stream] <= 1'b0;
            end else begin
                lines <= lines_next;
                if (quota_write[stream])
                    quota <= write_data[QUOTA_WIDTH-1:0];
                stream_over_quota[stream] <= lines_next >= quota;
            end
        end

        assign stream_lines[stream*QUOTA_WIDTH +: QUOTA_WIDTH] = lines;
        assign stream_quota[stream*QUOTA_WIDTH +: QUOTA_WIDTH] = quota;

        // prefetch settings
        if (PREFETCH) begin : prefetch
            logic [PREFETCH_LENGTH_WIDTH-1:0] length;
            logic [PREFETCH_LENGTH_WIDTH-1:0] length_next;
            logic [PREFETCH_STRIDE_WIDTH-1:0] stride;
            logic                             enable;

            always_comb begin
                if (length_write[stream])
                    length_next = write_data[PREFETCH_LENGTH_WIDTH-1:0];
                else if (requested)
                    length_next = length_after;
                else
                    length_next = length;
            end

            always_ff @(posedge core_clk) begin
                if (!core_rst_n) begin
                    length <= '0;
                    stride <= '0;
                    enable <= 1'b0;
                end else begin
                    length <= length_next;
                    if (stride_write[stream])
                        stride <= write_data[PREFETCH_STRIDE_WIDTH-1:0];
                    if (enable_write)
                        enable <= write_data[stream];
                end
            end

            assign stream_prefetch_length[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH] = length;
            assign stream_prefetch_length_next[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH] = length_next;
            assign stream_prefetch_stride[stream*PREFETCH_STRIDE_WIDTH +: PREFETCH_STRIDE_WIDTH] = stride;
            assign stream_prefetch_enable[stream] = enable;
        end else begin : no_prefetch
            assign stream_prefetch_length[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH] = '0;
            assign stream_prefetch_length_next[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH] = '0;
            assign stream_prefetch_stride[stream*PREFETCH_STRIDE_WIDTH +: PREFETCH_STRIDE_WIDTH] = '0;
            assign stream_prefetch_enable[stream] = 1'b0;
        end
    end

endmodule
