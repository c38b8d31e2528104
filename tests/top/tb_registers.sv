module tb_registers;
    import vdb_pkg::*;
    import vdb_config::*;

    localparam int COUNTERS = 8;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;

    always #5 core_clk = ~core_clk;
    always #13 fabric_clk = ~fabric_clk;

    // ahb manager side
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;

    // core side stimulus
    logic                            request_valid = 1'b0;
    logic [STREAM_WIDTH-1:0]         request_stream = '0;
    logic [ELEMENTS-1:0]             request_elements = '0;
    logic                            lane_release_valid = 1'b0;
    logic [STREAM_WIDTH-1:0]         lane_release_stream = '0;
    logic [LOOKUPS-1:0]              allocate_valid = '0;
    logic [LOOKUPS*STREAM_WIDTH-1:0] allocate_stream = '0;
    logic [LOOKUPS-1:0]              evict_valid = '0;
    logic [LOOKUPS*STREAM_WIDTH-1:0] evict_stream = '0;
    logic [2:0]                      event_hit = '0;

    // design
    logic                                     core_reset_n;
    logic                                     fabric_reset_n;
    logic                                     access_request;
    logic [9:0]                               access_address;
    logic                                     access_write;
    logic [31:0]                              access_data;
    logic                                     access_acknowledge;
    logic [31:0]                              access_read_data;
    logic                                     access_refused;
    logic                                     counters_clear;
    logic [STREAMS-1:0]                       quota_write;
    logic [STREAMS-1:0]                       length_write;
    logic [STREAMS-1:0]                       stride_write;
    logic                                     enable_write;
    logic [31:0]                              write_data;
    logic [STREAMS-1:0]                       stream_released;
    logic [STREAMS-1:0]                       stream_over_quota;
    logic [STREAMS*QUOTA_WIDTH-1:0]           stream_quota;
    logic [STREAMS*QUOTA_WIDTH-1:0]           stream_lines;
    logic [STREAMS*PREFETCH_LENGTH_WIDTH-1:0] stream_prefetch_length;
    logic [STREAMS*PREFETCH_STRIDE_WIDTH-1:0] stream_prefetch_stride;
    logic [STREAMS-1:0]                       stream_prefetch_enable;
    logic [COUNTERS*32-1:0]                   counters;
    logic                                     release_valid;
    logic [STREAM_WIDTH-1:0]                  release_stream;

    vdb_synchronizer core_reset_synchronizer (
        .clock    (core_clk),
        .data_in  (core_rst_n),
        .data_out (core_reset_n)
    );

    vdb_synchronizer fabric_reset_synchronizer (
        .clock    (fabric_clk),
        .data_in  (fabric_rst_n),
        .data_out (fabric_reset_n)
    );

    vdb_ahb_subordinate ahb_subordinate (
        .fabric_clk         (fabric_clk),
        .fabric_rst_n       (fabric_reset_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hreadyout),
        .hreadyout          (hreadyout),
        .hrdata             (hrdata),
        .hresp              (hresp),
        .access_request     (access_request),
        .access_address     (access_address),
        .access_write       (access_write),
        .access_data        (access_data),
        .access_acknowledge (access_acknowledge),
        .access_read_data   (access_read_data),
        .access_refused     (access_refused)
    );

    vdb_top_registers registers (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .access_request         (access_request),
        .access_address         (access_address),
        .access_write           (access_write),
        .access_data            (access_data),
        .access_acknowledge     (access_acknowledge),
        .access_read_data       (access_read_data),
        .access_refused         (access_refused),
        .counters_clear         (counters_clear),
        .quota_write            (quota_write),
        .length_write           (length_write),
        .stride_write           (stride_write),
        .enable_write           (enable_write),
        .write_data             (write_data),
        .stream_released        (stream_released),
        .stream_over_quota      (stream_over_quota),
        .stream_quota           (stream_quota),
        .stream_lines           (stream_lines),
        .stream_prefetch_length (stream_prefetch_length),
        .stream_prefetch_stride (stream_prefetch_stride),
        .stream_prefetch_enable (stream_prefetch_enable),
        .counters               (counters)
    );

    vdb_top_stream_table stream_table (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .request_valid          (request_valid),
        .request_stream         (request_stream),
        .request_elements       (request_elements),
        .lane_release_valid     (lane_release_valid),
        .lane_release_stream    (lane_release_stream),
        .release_valid          (release_valid),
        .release_stream         (release_stream),
        .allocate_valid         (allocate_valid),
        .allocate_stream        (allocate_stream),
        .evict_valid            (evict_valid),
        .evict_stream           (evict_stream),
        .quota_write            (quota_write),
        .length_write           (length_write),
        .stride_write           (stride_write),
        .enable_write           (enable_write),
        .write_data             (write_data),
        .stream_released        (stream_released),
        .stream_over_quota      (stream_over_quota),
        .stream_quota           (stream_quota),
        .stream_lines           (stream_lines),
        .stream_prefetch_length (stream_prefetch_length),
        .stream_prefetch_stride (stream_prefetch_stride),
        .stream_prefetch_enable (stream_prefetch_enable)
    );

    vdb_top_event_counters event_counters (
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .clear              (counters_clear),
        .event_hit          (event_hit),
        .event_miss         (2'd0),
        .event_merge        (3'd0),
        .event_fill         (1'b0),
        .event_writeback    (1'b0),
        .event_forced       (2'd0),
        .event_stall        (1'b0),
        .event_dropped_fill (1'b0),
        .counters           (counters)
    );

    int failures = 0;

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, expected);
            failures++;
        end
    endtask

    // one transfer; returns read data and whether the response was a correct two-cycle ERROR
    task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_data, output logic error);
        int waited;
        logic error_first;

        @(posedge fabric_clk);
        #1;
        while (!hreadyout) begin
            @(posedge fabric_clk);
            #1;
        end
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = size;
        @(posedge fabric_clk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        waited = 0;
        error_first = 1'b0;
        while (!hreadyout) begin
            error_first = hresp;
            @(posedge fabric_clk);
            #1;
            waited++;
            if (waited > 200) begin
                $display("FAIL transfer at 0x%03h never completed", address);
                failures++;
                break;
            end
        end
        read_data = hrdata;
        error = hresp;
        if (error && !error_first) begin
            $display("FAIL ERROR at 0x%03h without its first cycle", address);
            failures++;
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        transfer(1'b1, address, 3'd2, data, unused, error);
        check($sformatf("write 0x%03h response", address), 32'(error), 32'd0);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        logic        error;
        transfer(1'b0, address, 3'd2, '0, value, error);
        check($sformatf("read 0x%03h response", address), 32'(error), 32'd0);
        check($sformatf("read 0x%03h", address), value, expected);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        #1;
    endtask

    logic [31:0] value;
    logic        error;
    logic [31:0] configuration;

    initial begin
        configuration = {17'd0, 3'(FILL_PLACES), 3'(WRITEBACK_PLACES), PREFETCH, 8'(MISS_ENTRIES)};

        // resets
        repeat (8) @(posedge fabric_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        check("hreadyout in reset", 32'(hreadyout), 32'd0);
        repeat (8) @(posedge fabric_clk);

        // identification and reset values
        read_expect(12'h000, IDENTIFICATION);
        read_expect(12'h004, configuration);
        read_expect(12'h008, 32'd0);
        read_expect(12'h100, 32'd256);
        read_expect(12'h11C, 32'd256);
        read_expect(12'h144, 32'd0);
        read_expect(12'h0F0, 32'd0);

        // quota and unlisted address
        write_register(12'h10C, 32'hFFFF_F064);
        read_expect(12'h10C, 32'h0000_0064);
        read_expect(12'h108, 32'd256);
        write_register(12'h000, 32'h1234_5678);
        read_expect(12'h000, IDENTIFICATION);
        write_register(12'h0F0, 32'h1234_5678);
        read_expect(12'h0F0, 32'd0);

        // non-word transfer
        transfer(1'b1, 12'h100, 3'd1, 32'd7, value, error);
        check("halfword error", 32'(error), 32'd1);
        read_expect(12'h100, 32'd256);

        // lines held, quota flag and release
        write_register(12'h108, 32'd2);
        @(posedge core_clk);
        #1;
        allocate_valid = 2'b11;
        allocate_stream = {3'd2, 3'd2};
        @(posedge core_clk);
        #1;
        allocate_valid = 2'b01;
        allocate_stream = {3'd0, 3'd5};
        evict_valid = 2'b10;
        evict_stream = {3'd2, 3'd0};
        @(posedge core_clk);
        #1;
        allocate_valid = '0;
        evict_valid = '0;
        lane_release_valid = 1'b1;
        lane_release_stream = 3'd2;
        @(posedge core_clk);
        #1;
        lane_release_valid = 1'b0;
        core_cycles(4);
        read_expect(12'h148, {14'd0, 1'b0, 1'b1, 5'd0, 11'd1});
        read_expect(12'h154, {14'd0, 1'b0, 1'b0, 5'd0, 11'd1});
        write_register(12'h108, 32'd1);
        core_cycles(2);
        read_expect(12'h148, {14'd0, 1'b1, 1'b1, 5'd0, 11'd1});

        // a request clears the flag, a release in the same cycle wins
        request_valid = 1'b1;
        request_stream = 3'd2;
        request_elements = 4'b0111;
        @(posedge core_clk);
        #1;
        request_valid = 1'b0;
        core_cycles(2);
        read_expect(12'h148, {14'd0, 1'b1, 1'b0, 5'd0, 11'd1});
        lane_release_valid = 1'b1;
        lane_release_stream = 3'd4;
        @(posedge core_clk);
        #1;
        lane_release_valid = 1'b0;
        request_valid = 1'b1;
        request_stream = 3'd4;
        @(posedge core_clk);
        #1;
        request_valid = 1'b0;
        core_cycles(2);
        read_expect(12'h150, {14'd0, 1'b0, 1'b1, 5'd0, 11'd0});

        // prefetch settings
        write_register(12'h304, 32'd10);
        write_register(12'h324, 32'h00FF_FFC0);
        write_register(12'h340, 32'h0000_0002);
        if (PREFETCH) begin
            read_expect(12'h304, 32'd10);
            read_expect(12'h324, 32'h00FF_FFC0);
            read_expect(12'h340, 32'h0000_0002);
            request_valid = 1'b1;
            request_stream = 3'd1;
            request_elements = 4'b1111;
            core_cycles(2);
            request_valid = 1'b0;
            core_cycles(1);
            read_expect(12'h304, 32'd2);
            request_valid = 1'b1;
            core_cycles(1);
            request_valid = 1'b0;
            read_expect(12'h304, 32'd0);
        end else begin
            read_expect(12'h304, 32'd0);
            read_expect(12'h324, 32'd0);
            read_expect(12'h340, 32'd0);
        end

        // counters and clear
        event_hit = 3'd3;
        core_cycles(5);
        event_hit = 3'd0;
        read_expect(12'h200, 32'd15);
        write_register(12'h008, 32'd1);
        read_expect(12'h200, 32'd0);

        // core reset alone answers ERROR and clears the core registers
        core_rst_n = 1'b0;
        core_cycles(10);
        transfer(1'b0, 12'h000, 3'd2, '0, value, error);
        check("read during core reset", 32'(error), 32'd1);
        transfer(1'b1, 12'h100, 3'd2, 32'd5, value, error);
        check("write during core reset", 32'(error), 32'd1);
        core_rst_n = 1'b1;
        core_cycles(6);
        read_expect(12'h10C, 32'd256);
        read_expect(12'h148, 32'd0);

        // fabric reset in the middle of a write, then a transfer at once
        write_register(12'h110, 32'd300);
        @(posedge fabric_clk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 12'h110;
        hwrite = 1'b1;
        @(posedge fabric_clk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = 32'd700;
        for (int cycle = 0; cycle < 20 && !access_request; cycle++) begin
            @(posedge fabric_clk);
            #1;
        end
        check("request raised before the fabric reset", 32'(access_request), 32'd1);
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b0;
        repeat (4) @(posedge fabric_clk);
        #1;
        check("hreadyout in fabric reset", 32'(hreadyout), 32'd0);
        fabric_rst_n = 1'b1;
        transfer(1'b0, 12'h110, 3'd2, '0, value, error);
        check("read after fabric reset response", 32'(error), 32'd0);
        if (value != 32'd300 && value != 32'd700) begin
            $display("FAIL quota after fabric reset: %0d", value);
            failures++;
        end
        read_expect(12'h000, IDENTIFICATION);

        if (failures == 0)
            $display("PASS tb_registers");
        else
            $display("FAIL tb_registers: %0d failures", failures);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_registers: timeout");
        $finish;
    end

endmodule
