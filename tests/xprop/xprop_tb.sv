`timescale 1ns / 1ps

module xprop_tb;

    // 20 core cycles are 8 fabric cycles, enough for both reset synchronizers,
    // and 64 cover the 16 quiet cycles after release several times over
    localparam int RESET_CYCLES = 20;
    localparam int CHECKED_CYCLES = 64;

    logic reset_n = 1'b0;
    int unknown;
    int samples;
    int cycle;

    `include "xprop_ports.svh"
    `include "xprop_clocks.svh"
    `include "xprop_dut.svh"

    function automatic void check_output(string name, bit is_unknown, logic [1023:0] value);
        if (is_unknown) begin
            if (unknown < 40)
                $display("FAIL %s is unknown %0d cycles after reset (%0b)", name, cycle, value);
            unknown++;
        end
        samples++;
    endfunction

    // registers start at X, resets are held and then released between core_clk edges
    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        reset_n = 1'b1;
        for (cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
            `include "xprop_checks.svh"
            @(negedge core_clk);
        end
        if (unknown != 0 || samples == 0)
            $fatal(1, "xprop: %0d unknown control outputs in %0d samples", unknown, samples);
        $display("xprop: %0d samples of control outputs over %0d cycles after reset, none unknown", samples, CHECKED_CYCLES);
        $finish;
    end

endmodule
