module vdb_top_registers
    import vdb_pkg::*;
    import vdb_config::*;
#(
    localparam int WORD_ADDRESS_WIDTH = 10,
    localparam int COUNTERS = 8
)
(
    input  logic                                        core_clk,
    input  logic                                        core_rst_n,

    input  logic                                        access_request,
    input  logic [WORD_ADDRESS_WIDTH-1:0]               access_address,
    input  logic                                        access_write,
    input  logic [31:0]                                 access_data,
    output logic                                        access_acknowledge,
    output logic [31:0]                                 access_read_data,
    output logic                                        access_refused,

    output logic                                        counters_clear,
    output logic [STREAMS-1:0]                          quota_write,
    output logic [STREAMS-1:0]                          length_write,
    output logic [STREAMS-1:0]                          stride_write,
    output logic                                        enable_write,
    output logic [31:0]                                 write_data,

    input  logic [STREAMS-1:0]                          stream_released,
    input  logic [STREAMS-1:0]                          stream_over_quota,
    input  logic [STREAMS*QUOTA_WIDTH-1:0]              stream_quota,
    input  logic [STREAMS*QUOTA_WIDTH-1:0]              stream_lines,
    input  logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0]    stream_prefetch_length,
    input  logic [STREAMS*PREFETCH_STRIDE_WIDTH-1:0]    stream_prefetch_stride,
    input  logic [STREAMS-1:0]                          stream_prefetch_enable,
    input  logic [COUNTERS*32-1:0]                      counters
);

    // word addresses
    localparam logic [WORD_ADDRESS_WIDTH-1:0] ID_ADDRESS = 10'h000;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] CONFIG_ADDRESS = 10'h001;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] CONTROL_ADDRESS = 10'h002;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] QUOTA_ADDRESS = 10'h040;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] STATUS_ADDRESS = 10'h050;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] COUNTER_ADDRESS = 10'h080;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] LENGTH_ADDRESS = 10'h0C0;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] STRIDE_ADDRESS = 10'h0C8;
    localparam logic [WORD_ADDRESS_WIDTH-1:0] ENABLE_ADDRESS = 10'h0D0;

    localparam logic [31:0] CONFIGURATION = {17'd0, 3'(FILL_PLACES), 3'(WRITEBACK_PLACES), PREFETCH, 8'(MISS_ENTRIES)};

    // handshake
    // A request seen during a core reset is acknowledged as refused and never
    // performed, even once the reset has ended, since the acknowledge then stays
    // high until the request falls. The fabric side answers each transfer from
    // this acknowledge alone, so its answer always matches what was done.
    logic request_seen;
    logic perform;

    vdb_synchronizer request_synchronizer (
        .clock    (core_clk),
        .data_in  (access_request),
        .data_out (request_seen)
    );

    assign perform = core_rst_n & request_seen & ~access_acknowledge;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (!access_acknowledge)
                access_refused <= 1'b1;
            access_acknowledge <= request_seen;
        end else if (perform) begin
            access_acknowledge <= 1'b1;
            access_refused <= 1'b0;
        end else if (!request_seen) begin
            access_acknowledge <= 1'b0;
        end
    end

    // write decode
    logic write_strobe;

    assign write_strobe = perform & access_write;
    assign write_data = access_data;
    assign counters_clear = write_strobe & (access_address == CONTROL_ADDRESS) & access_data[0];
    assign enable_write = write_strobe & (access_address == ENABLE_ADDRESS);

    for (genvar stream = 0; stream < STREAMS; stream++) begin : stream_writes
        assign quota_write[stream] = write_strobe & (access_address == QUOTA_ADDRESS + WORD_ADDRESS_WIDTH'(stream));
        assign length_write[stream] = write_strobe & (access_address == LENGTH_ADDRESS + WORD_ADDRESS_WIDTH'(stream));
        assign stride_write[stream] = write_strobe & (access_address == STRIDE_ADDRESS + WORD_ADDRESS_WIDTH'(stream));
    end

    // read select
    logic [31:0] read_value;

    always_comb begin
        read_value = ({32{access_address == ID_ADDRESS}} & IDENTIFICATION)
                   | ({32{access_address == CONFIG_ADDRESS}} & CONFIGURATION)
                   | ({32{access_address == ENABLE_ADDRESS}} & 32'(stream_prefetch_enable));
        for (int stream = 0; stream < STREAMS; stream++) begin
            read_value = read_value
                       | ({32{access_address == QUOTA_ADDRESS + WORD_ADDRESS_WIDTH'(stream)}} & 32'(stream_quota[stream*QUOTA_WIDTH +: QUOTA_WIDTH]))
                       | ({32{access_address == STATUS_ADDRESS + WORD_ADDRESS_WIDTH'(stream)}}
                          & {14'd0, stream_over_quota[stream], stream_released[stream], 5'd0, stream_lines[stream*QUOTA_WIDTH +: QUOTA_WIDTH]})
                       | ({32{access_address == LENGTH_ADDRESS + WORD_ADDRESS_WIDTH'(stream)}} & 32'(stream_prefetch_length[stream*PREFETCH_LENGTH_WIDTH +: PREFETCH_LENGTH_WIDTH]))
                       | ({32{access_address == STRIDE_ADDRESS + WORD_ADDRESS_WIDTH'(stream)}} & 32'(stream_prefetch_stride[stream*PREFETCH_STRIDE_WIDTH +: PREFETCH_STRIDE_WIDTH]));
        end
        for (int counter = 0; counter < COUNTERS; counter++)
            read_value = read_value | ({32{access_address == COUNTER_ADDRESS + WORD_ADDRESS_WIDTH'(counter)}} & counters[counter*32 +: 32]);
    end

    // read data and refusal change only while the acknowledge is low
    always_ff @(posedge core_clk) begin
        if (perform)
            access_read_data <= read_value;
    end

endmodule
