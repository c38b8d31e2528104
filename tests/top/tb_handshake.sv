module tb_handshake;
    import vdb_pkg::*;
    import vdb_config::*;

    localparam real CORE_HALF_PERIOD = 0.5;
    localparam real FABRIC_HALF_PERIOD = 1.25;
    localparam real FABRIC_PERIOD = 2.5;
    localparam logic [11:0] QUOTA_ADDRESS = 12'h100;
    localparam logic [31:0] QUOTA_RESET = 32'd256;
    localparam int SHOWN_LIMIT = 40;

    // clocks and resets
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic core_reset_n;
    logic fabric_reset_n;

    initial forever #(CORE_HALF_PERIOD) core_clk = ~core_clk;

    // The clocks are asynchronous, so the cases shift fabric_clk against core_clk by stretching one high
    // phase while the bus is idle.
    real fabric_stretch = 0.0;

    initial begin
        #0.37;
        forever begin
            fabric_clk = 1'b1;
            #(FABRIC_HALF_PERIOD + fabric_stretch);
            fabric_stretch = 0.0;
            fabric_clk = 1'b0;
            #(FABRIC_HALF_PERIOD);
        end
    end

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

    // core side of the registers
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
    logic                                     release_valid;
    logic [STREAM_WIDTH-1:0]                  release_stream;

    // domain crossing
    // Every wire between the two sides is in this block. Each single-bit wire passes through its own delay,
    // set per case, because a zero-delay simulation hides the order in which the two sides see a reset. The
    // buses and the refusal are held stable by the handshake and cross without delay.
    real request_delay = 0.0;
    real acknowledge_delay = 0.0;

    logic        request_fabric;
    logic        request_core;
    logic [9:0]  address_fabric;
    logic [9:0]  address_core;
    logic        write_fabric;
    logic        write_core;
    logic [31:0] data_fabric;
    logic [31:0] data_core;
    logic        acknowledge_core;
    logic        acknowledge_fabric;
    logic [31:0] read_data_core;
    logic [31:0] read_data_fabric;
    logic        refused_core;
    logic        refused_fabric;

    assign #(request_delay) request_core = request_fabric;
    assign address_core = address_fabric;
    assign write_core = write_fabric;
    assign data_core = data_fabric;

    assign #(acknowledge_delay) acknowledge_fabric = acknowledge_core;
    assign refused_fabric = refused_core;
    assign read_data_fabric = read_data_core;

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
        .access_request     (request_fabric),
        .access_address     (address_fabric),
        .access_write       (write_fabric),
        .access_data        (data_fabric),
        .access_acknowledge (acknowledge_fabric),
        .access_read_data   (read_data_fabric),
        .access_refused     (refused_fabric)
    );

    vdb_top_registers registers (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .access_request         (request_core),
        .access_address         (address_core),
        .access_write           (write_core),
        .access_data            (data_core),
        .access_acknowledge     (acknowledge_core),
        .access_read_data       (read_data_core),
        .access_refused         (refused_core),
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
        .counters               ('0)
    );
    // end of domain crossing

    vdb_top_stream_table stream_table (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .request_valid          (1'b0),
        .request_stream         ('0),
        .request_elements       ('0),
        .lane_release_valid     (1'b0),
        .lane_release_stream    ('0),
        .release_valid          (release_valid),
        .release_stream         (release_stream),
        .allocate_valid         ('0),
        .allocate_stream        ('0),
        .evict_valid            ('0),
        .evict_stream           ('0),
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

    // failures
    int failures = 0;
    int shown = 0;

    task automatic fail(input string message);
        failures++;
        if (shown < SHOWN_LIMIT)
            $display("FAIL %s", message);
        else if (shown == SHOWN_LIMIT)
            $display("further failures are counted but not printed");
        shown++;
    endtask

    // ahb-lite manager
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } access_t;

    typedef struct {
        logic [31:0] data;
        logic        error;
        bit          done;
    } answer_t;

    typedef access_t access_list_t [$];
    typedef answer_t answer_list_t [$];

    function automatic access_t read_of(input logic [11:0] address);
        return '{write: 1'b0, address: address, data: '0};
    endfunction

    function automatic access_t write_of(input logic [11:0] address, input logic [31:0] data);
        return '{write: 1'b1, address: address, data: data};
    endfunction

    function automatic logic [11:0] quota_address(input int stream);
        return QUOTA_ADDRESS + 12'(4 * stream);
    endfunction

    task automatic drive_address(input access_t access);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = access.address;
        hwrite = access.write;
        hsize = 3'd2;
    endtask

    task automatic drive_idle();
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
    endtask

    // Back-to-back transfers from a falling edge of fabric_clk. The manager samples at the rising edge
    // and drives at the falling edge, and it is reset from the subordinate's synchronized reset, so an
    // edge with that reset low abandons the transfers still open.
    task automatic run_sequence(input access_list_t accesses, output answer_list_t answers);
        int address_index;
        int data_index;
        int waited;
        bit error_first;

        address_index = 0;
        data_index = -1;
        waited = 0;
        error_first = 0;
        answers.delete();
        foreach (accesses[i])
            answers.push_back('{data: '0, error: 1'b0, done: 0});
        drive_address(accesses[0]);
        forever begin
            @(posedge fabric_clk);
            if (!fabric_reset_n) begin
                @(negedge fabric_clk);
                drive_idle();
                return;
            end
            if (hreadyout) begin
                if (data_index >= 0) begin
                    answers[data_index] = '{data: hrdata, error: hresp, done: 1};
                    if (hresp && !error_first)
                        fail($sformatf("ERROR at %h without its first cycle", accesses[data_index].address));
                end
                error_first = 0;
                waited = 0;
                data_index = address_index < accesses.size() ? address_index : -1;
                address_index++;
                @(negedge fabric_clk);
                if (data_index >= 0)
                    hwdata = accesses[data_index].data;
                if (address_index < accesses.size())
                    drive_address(accesses[address_index]);
                else
                    drive_idle();
                if (data_index < 0)
                    return;
            end else begin
                error_first = hresp;
                waited++;
                if (waited > 200) begin
                    fail($sformatf("transfer at %h not completed within 200 fabric cycles", haddr));
                    @(negedge fabric_clk);
                    drive_idle();
                    return;
                end
            end
        end
    endtask

    function automatic string delays_text(input real phase);
        return $sformatf("request %0.0f ps, acknowledge %0.0f ps, clock phase %0.3f ns", request_delay * 1000.0,
                         acknowledge_delay * 1000.0, phase);
    endfunction

    function automatic string answer_text(input answer_t answer);
        if (!answer.done)
            return "none";
        return answer.error ? $sformatf("%0d/ERROR", answer.data) : $sformatf("%0d", answer.data);
    endfunction

    task automatic settle_on_negedge(input int count);
        repeat (count) @(posedge fabric_clk);
        @(negedge fabric_clk);
    endtask

    // time from a rising edge of core_clk to the next rising edge of fabric_clk
    function automatic real edge_phase(input real rise);
        real since;
        since = rise - CORE_HALF_PERIOD;
        return since - 2.0 * CORE_HALF_PERIOD * $floor(since / (2.0 * CORE_HALF_PERIOD));
    endfunction

    // Moves fabric_clk so that its rising edges alternate between the given phase and half a core period
    // later, and returns on a falling edge whose next rising edge has the given phase.
    task automatic align(input real phase);
        real rise;
        @(negedge fabric_clk);
        rise = $realtime + FABRIC_HALF_PERIOD + FABRIC_PERIOD;
        fabric_stretch = phase - edge_phase(rise);
        if (fabric_stretch < 0.0)
            fabric_stretch += 2.0 * CORE_HALF_PERIOD;
        repeat (2) @(negedge fabric_clk);
        if (edge_phase($realtime + FABRIC_HALF_PERIOD) - phase > 0.001 ||
            phase - edge_phase($realtime + FABRIC_HALF_PERIOD) > 0.001)
            @(negedge fabric_clk);
    endtask

    // the quotas that the fabric reset cases read
    task automatic load_quotas();
        access_list_t accesses;
        answer_list_t answers;
        for (int stream = 0; stream < 8; stream++)
            accesses.push_back(write_of(quota_address(stream), 32'(100 + stream)));
        for (int stream = 0; stream < 8; stream++)
            accesses.push_back(read_of(quota_address(stream)));
        @(negedge fabric_clk);
        run_sequence(accesses, answers);
        for (int stream = 0; stream < 8; stream++) begin
            answer_t answer;
            answer = answers[8 + stream];
            if (!answer.done || answer.error || answer.data !== 32'(100 + stream))
                fail($sformatf("QUOTA[%0d] loaded as %s, expected %0d", stream, answer_text(answer), 100 + stream));
        end
    endtask

    // A word read of QUOTA[3] is cut by a fabric reset whose pin falls a fraction of its width before
    // the given fabric edge, counted from the edge that samples the read's address phase. From the first
    // cycle with hreadyout high after the reset, QUOTA[5], QUOTA[6] and QUOTA[0] to QUOTA[5] are read
    // back to back, then QUOTA[7] is written and read.
    task automatic fabric_reset_case(input real width, input int edge_index, input real fraction, input real phase,
                                     input int index, output bit wrong);
        access_list_t accesses;
        answer_list_t answers;
        answer_list_t cut_answers;
        logic [31:0]  expected [$];
        logic [31:0]  written;
        string        seen;
        string        wanted;
        string        where;
        bit           reset_seen;
        bit           mismatch;

        wrong = 0;
        written = 32'(700 + index % 300);
        where = {delays_text(phase), $sformatf(", fabric_rst_n low %0.1f ns, %0.0f%% of it before edge %0d", width,
                                                fraction * 100.0, edge_index)};

        // the handshake is in step before the case
        accesses.delete();
        accesses.push_back(read_of(quota_address(4)));
        align(phase);
        run_sequence(accesses, answers);
        if (!answers[0].done || answers[0].error || answers[0].data !== 32'd104) begin
            fail($sformatf("%s: QUOTA[4] read %s before the reset, expected 104", where, answer_text(answers[0])));
            wrong = 1;
        end

        // cut read and the reset
        accesses.delete();
        accesses.push_back(read_of(quota_address(3)));
        align(phase);
        reset_seen = 0;
        fork
            begin
                repeat (3) @(negedge fabric_clk);
                run_sequence(accesses, cut_answers);
            end
            begin
                #(3.0 * FABRIC_PERIOD + FABRIC_HALF_PERIOD + real'(edge_index) * FABRIC_PERIOD - fraction * width);
                fabric_rst_n = 1'b0;
                #(width);
                fabric_rst_n = 1'b1;
            end
            begin
                for (int waited = 0; waited < 40; waited++) begin
                    @(posedge fabric_clk);
                    if (!fabric_reset_n)
                        reset_seen = 1;
                    else if (reset_seen)
                        break;
                end
            end
        join
        if (!reset_seen || !fabric_reset_n) begin
            fail($sformatf("%s: synchronized reset not seen", where));
            wrong = 1;
        end
        if (cut_answers[0].done && (cut_answers[0].error || cut_answers[0].data !== 32'd103)) begin
            fail($sformatf("%s: QUOTA[3] read %s before the reset took hold, expected 103", where,
                           answer_text(cut_answers[0])));
            wrong = 1;
        end

        // reads and a write from the first cycle after the reset
        accesses.delete();
        expected.delete();
        accesses.push_back(read_of(quota_address(5)));
        expected.push_back(32'd105);
        accesses.push_back(read_of(quota_address(6)));
        expected.push_back(32'd106);
        for (int stream = 0; stream < 6; stream++) begin
            accesses.push_back(read_of(quota_address(stream)));
            expected.push_back(32'(100 + stream));
        end
        accesses.push_back(write_of(quota_address(7), written));
        expected.push_back('x);
        accesses.push_back(read_of(quota_address(7)));
        expected.push_back(written);
        @(negedge fabric_clk);
        run_sequence(accesses, answers);

        seen = "";
        wanted = "";
        mismatch = 0;
        foreach (answers[i]) begin
            seen = {seen, i > 0 ? " " : "", answer_text(answers[i])};
            wanted = {wanted, i > 0 ? " " : "", accesses[i].write ? "written" : $sformatf("%0d", expected[i])};
            if (!answers[i].done || answers[i].error || (!accesses[i].write && answers[i].data !== expected[i]))
                mismatch = 1;
        end
        if (mismatch) begin
            fail($sformatf("%s: answers %s, expected %s", where, seen, wanted));
            wrong = 1;
        end

        // idle bus between cases
        settle_on_negedge(12);
    endtask

    // A word write to QUOTA[1] with a core reset falling at an offset from the fabric edge that samples
    // the write's address phase. An OKAY write must read back as written, an ERROR write must leave the
    // quota at its reset value. Even the latest fall holds the core side in reset by the first edge at
    // which the write could be performed, so a write can only take effect after the reset.
    task automatic core_reset_case(input real width, input real offset, input real phase, input int index,
                                   output bit wrong, output bit refused);
        access_list_t accesses;
        answer_list_t answers;
        answer_list_t readback;
        logic [31:0]  written;
        string        where;

        wrong = 0;
        written = 32'(1000 + index % 1000);
        where = {delays_text(phase), $sformatf(", core_rst_n low %0.1f ns from %0.2f ns", width, offset)};

        accesses.delete();
        accesses.push_back(write_of(quota_address(1), written));
        align(phase);
        fork
            begin
                repeat (7) @(negedge fabric_clk);
                run_sequence(accesses, answers);
            end
            begin
                #(7.0 * FABRIC_PERIOD + FABRIC_HALF_PERIOD + offset);
                core_rst_n = 1'b0;
                #(width);
                core_rst_n = 1'b1;
            end
        join
        refused = answers[0].error;

        // read back once the core side is out of reset
        settle_on_negedge(12);
        accesses.delete();
        accesses.push_back(read_of(quota_address(1)));
        accesses.push_back(read_of(quota_address(2)));
        run_sequence(accesses, readback);
        if (!answers[0].done) begin
            fail($sformatf("%s: write not answered", where));
            wrong = 1;
        end else if (!readback[0].done || readback[0].error ||
                     readback[0].data !== (answers[0].error ? QUOTA_RESET : written)) begin
            fail($sformatf("%s: write of %0d answered %s, then QUOTA[1] reads %s", where, written,
                           answers[0].error ? "ERROR" : "OKAY", answer_text(readback[0])));
            wrong = 1;
        end
        if (!readback[1].done || readback[1].error || readback[1].data !== QUOTA_RESET) begin
            fail($sformatf("%s: QUOTA[2] reads %s after the reset, expected 256", where, answer_text(readback[1])));
            wrong = 1;
        end
        settle_on_negedge(4);
    endtask

    // crossing delays of each sweep, in ns
    real request_delays [5] = '{0.0, 0.05, 0.1, 0.15, 0.1};
    real acknowledge_delays [5] = '{0.0, 0.05, 0.1, 0.15, 0.0};
    real fabric_widths [6] = '{1.5, 2.0, 2.5, 3.0, 3.5, 6.0};
    real fractions [3] = '{0.2, 0.5, 0.8};
    real core_widths [4] = '{4.0, 5.0, 6.0, 7.0};
    real core_phases [4] = '{0.1, 0.35, 0.6, 0.85};

    initial begin
        int  cases;
        int  wrong_cases;
        int  refused_cases;
        int  index;
        bit  wrong;
        bit  refused;

        // power-on reset
        repeat (8) @(posedge fabric_clk);
        @(negedge fabric_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        settle_on_negedge(8);
        load_quotas();

        // fabric reset cutting a read
        index = 0;
        foreach (request_delays[d]) begin
            request_delay = request_delays[d];
            acknowledge_delay = acknowledge_delays[d];
            cases = 0;
            wrong_cases = 0;
            for (int step = 0; step < 20; step++)
                foreach (fabric_widths[w])
                    for (int edge_index = -1; edge_index <= 3; edge_index++)
                        foreach (fractions[f]) begin
                            fabric_reset_case(fabric_widths[w], edge_index, fractions[f], 0.025 + 0.05 * real'(step),
                                              index, wrong);
                            cases++;
                            index++;
                            if (wrong)
                                wrong_cases++;
                        end
            $display("fabric reset, request %0.0f ps, acknowledge %0.0f ps: %0d cases, %0d with a wrong answer",
                     request_delay * 1000.0, acknowledge_delay * 1000.0, cases, wrong_cases);
        end

        // core reset across a write
        index = 0;
        shown = 0;
        foreach (request_delays[d]) begin
            request_delay = request_delays[d];
            acknowledge_delay = acknowledge_delays[d];
            cases = 0;
            wrong_cases = 0;
            refused_cases = 0;
            foreach (core_widths[w])
                for (int step = 0; step < 72; step++)
                    foreach (core_phases[p]) begin
                        core_reset_case(core_widths[w], -16.0 + 0.25 * real'(step), core_phases[p], index, wrong,
                                        refused);
                        cases++;
                        index++;
                        if (wrong)
                            wrong_cases++;
                        if (refused)
                            refused_cases++;
                    end
            $display("core reset, request %0.0f ps, acknowledge %0.0f ps: %0d writes, %0d answered ERROR, %0d wrong",
                     request_delay * 1000.0, acknowledge_delay * 1000.0, cases, refused_cases, wrong_cases);
        end

        if (failures == 0)
            $display("PASS tb_handshake");
        else
            $display("FAIL tb_handshake: %0d failures", failures);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_handshake: timeout");
        $finish;
    end

endmodule
