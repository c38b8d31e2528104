module vdb_ahb_subordinate #(
    localparam int WORD_ADDRESS_WIDTH = 10
)
(
    input  logic                          fabric_clk,
    input  logic                          fabric_rst_n,

    input  logic                          hsel,
    input  logic [11:0]                   haddr,
    input  logic [1:0]                    htrans,
    input  logic                          hwrite,
    input  logic [2:0]                    hsize,
    input  logic [31:0]                   hwdata,
    input  logic                          hready,
    output logic                          hreadyout,
    output logic [31:0]                   hrdata,
    output logic                          hresp,

    output logic                          access_request,
    output logic [WORD_ADDRESS_WIDTH-1:0] access_address,
    output logic                          access_write,
    output logic [31:0]                   access_data,
    input  logic                          access_acknowledge,
    input  logic [31:0]                   access_read_data,
    input  logic                          access_refused
);

    localparam logic [2:0] WORD_SIZE = 3'd2;

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        LAUNCH,
        WAIT,
        ERROR
    } state_type;

    // crossing status
    // A fabric reset cuts the request, and the core side may still answer it.
    // Within the 1 ns crossing bound the last such acknowledge has fallen and
    // passed the fabric synchronizer five fabric cycles after the cut, so the
    // acknowledge reads busy during a reset and for eight cycles after it.
    localparam int QUIET_CYCLES = 8;

    logic                    acknowledge_synchronized;
    logic [QUIET_CYCLES-1:0] reset_quiet;
    logic                    acknowledge_seen;

    vdb_synchronizer acknowledge_synchronizer (
        .clock    (fabric_clk),
        .data_in  (access_acknowledge),
        .data_out (acknowledge_synchronized)
    );

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n)
            reset_quiet <= '1;
        else
            reset_quiet <= reset_quiet << 1;
    end

    assign acknowledge_seen = acknowledge_synchronized | reset_quiet[QUIET_CYCLES-1];

    // address phase
    state_type                      state;
    logic                           accept;
    logic                           size_error;
    logic [WORD_ADDRESS_WIDTH-1:0]  phase_address;
    logic                           phase_write;
    logic [31:0]                    phase_data;
    logic                           launch;

    assign accept = hsel & hready & htrans[1] & hreadyout;
    assign size_error = hsize != WORD_SIZE;

    always_ff @(posedge fabric_clk) begin
        if (accept) begin
            phase_address <= haddr[11:2];
            phase_write <= hwrite;
        end
        if (state == DATA)
            phase_data <= hwdata;
    end

    // held request
    // address, data and direction change only while request and acknowledge are both low, and no reset touches them
    assign launch = ((state == DATA) | (state == LAUNCH)) & ~acknowledge_seen;

    always_ff @(posedge fabric_clk) begin
        if (launch) begin
            access_address <= phase_address;
            access_write <= phase_write;
            access_data <= (state == DATA) ? hwdata : phase_data;
        end
    end

    // transfer
    // once launched, a transfer ends only with the core side's answer, which is
    // refused while the core side is in reset
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            state <= IDLE;
            access_request <= 1'b0;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    hresp <= 1'b0;
                    hreadyout <= 1'b1;
                    if (accept) begin
                        hreadyout <= 1'b0;
                        if (size_error) begin
                            state <= ERROR;
                            hresp <= 1'b1;
                        end else begin
                            state <= DATA;
                        end
                    end
                end
                DATA, LAUNCH: begin
                    if (launch) begin
                        state <= WAIT;
                        access_request <= 1'b1;
                    end else begin
                        state <= LAUNCH;
                    end
                end
                WAIT: begin
                    if (acknowledge_seen) begin
                        access_request <= 1'b0;
                        if (access_refused) begin
                            state <= ERROR;
                            hresp <= 1'b1;
                        end else begin
                            state <= IDLE;
                            hreadyout <= 1'b1;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (state == WAIT && acknowledge_seen)
            hrdata <= access_read_data;
    end

endmodule
