`timescale 1ns / 1ps

module scan_tb;

    `include "scan_chains.svh"

    localparam int COMPARED = 256;
    localparam int CYCLES = MAX_LENGTH + COMPARED;

    logic shift_clock = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `include "scan_dut.svh"

    bit applied [CHAINS][CYCLES];
    int unsigned state [CHAINS];
    int errors [CHAINS];
    int compared [CHAINS];
    int first_error [CHAINS];
    int failed;
    int flops;
    bit expected;
    string polarity;

    // xorshift32, a different seed for every chain
    function automatic bit next_bit(int chain);
        int unsigned value;
        value = state[chain];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        state[chain] = value;
        return value[0];
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e37_79b9 + 32'h0101_0101 * (chain + 1);
            first_error[chain] = -1;
        end

        // a bit applied before edge n leaves the chain after edge n + LENGTH - 1
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                applied[chain][cycle] = next_bit(chain);
                scan_in[chain] = applied[chain][cycle];
            end
            #5 shift_clock = 1'b1;
            #5 shift_clock = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle + 1 >= LENGTH[chain]) begin
                    expected = applied[chain][cycle + 1 - LENGTH[chain]] ^ INVERTING[chain];
                    compared[chain]++;
                    if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            first_error[chain] = cycle;
                        errors[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            flops += LENGTH[chain];
            if (errors[chain] != 0 || compared[chain] < COMPARED) begin
                failed++;
                polarity = INVERTING[chain] ? "inverting" : "true";
                $display("FAIL chain %0d (%0d flops, %s): %0d of %0d bits wrong, first after edge %0d",
                         chain, LENGTH[chain], polarity, errors[chain], compared[chain], first_error[chain]);
            end
        end
        if (failed != 0)
            $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
        $display("scan shift: %0d chains, %0d flops, %0d bits a chain compared, all match", CHAINS, flops, COMPARED);
        $finish;
    end

endmodule
