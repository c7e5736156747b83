`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    // stimulus segments: flush with zeros, one marker a chain, 0011, then pseudo-random data
    localparam int FLUSH = MAX_LENGTH + 16;
    localparam int MARKERS = 2 * CHAINS + MAX_LENGTH;
    localparam int PATTERN = 2 * MAX_LENGTH;
    localparam int RANDOM = MAX_LENGTH + 64;
    localparam int TOTAL = FLUSH + MARKERS + PATTERN + RANDOM;
    localparam int SEARCH = 2 * MAX_LENGTH + 16;

    `include "telde_rtx_ports.vh"

    // shift mode, functional inputs idle
    initial begin
        drive_idle_inputs();
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
    end

    // clk at 100 MHz; ring_clk runs at another rate, which only a leak through the test clock mux would show
    always #5.0 clk = ~clk;
    always #3.65 ring_clk = ~ring_clk;

    bit stimulus [CHAINS][TOTAL];
    bit response [CHAINS][TOTAL];

    function automatic bit stimulus_bit(int chain, int cycle, ref logic [15:0] lfsr);
        int offset;
        if (cycle < FLUSH) return 1'b0;
        offset = cycle - FLUSH;
        if (offset < MARKERS) return offset == 2 * chain;
        offset -= MARKERS;
        if (offset < PATTERN) return 1'((offset + chain) >> 1);
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
    endfunction

    // does the response equal the stimulus delayed by length stages, flipped by parity
    function automatic int mismatches(int chain, int length, bit parity);
        int count;
        count = 0;
        for (int cycle = length - 1; cycle < TOTAL; cycle++) begin
            if (response[chain][cycle] != (stimulus[chain][cycle - length + 1] ^ parity)) count++;
        end
        return count;
    endfunction

    initial begin
        logic [15:0] lfsr;
        int failures = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hACE1 ^ 16'(chain * 40503);
            for (int cycle = 0; cycle < TOTAL; cycle++) begin
                stimulus[chain][cycle] = stimulus_bit(chain, cycle, lfsr);
            end
        end

        // drive at the falling edge before each rising edge, and sample at the falling edge after it
        for (int cycle = 0; cycle <= TOTAL; cycle++) begin
            @(negedge clk);
            if (cycle > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) response[chain][cycle - 1] = scan_out[chain];
            end
            if (cycle < TOTAL) begin
                for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            bit measured_parity;
            int errors;
            // block variables are static, so they are set on every pass
            measured = -1;
            measured_parity = 1'b0;
            errors = -1;
            for (int length = 1; length <= SEARCH && measured < 0; length++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    if (measured < 0 && mismatches(chain, length, 1'(parity)) == 0) begin
                        measured = length;
                        measured_parity = 1'(parity);
                    end
                end
            end
            if (LENGTH[chain] > 0) errors = mismatches(chain, LENGTH[chain], PARITY[chain]);
            if (LENGTH[chain] > 0 && errors == 0) begin
                $display("scan_shift: pass chain %0d: %0d stages, %0s, %0d bits checked", chain, LENGTH[chain],
                    PARITY[chain] ? "inverting" : "not inverting", TOTAL - LENGTH[chain] + 1);
            end else begin
                failures++;
                $display("scan_shift: FAIL chain %0d: %0s; the response %0s", chain,
                    LENGTH[chain] > 0 ? $sformatf("traced %0d stages %0s, %0d bits wrong", LENGTH[chain],
                        PARITY[chain] ? "inverting" : "not inverting", errors) : "the trace did not reach its scan_out",
                    measured < 0 ? "fits no chain length" :
                    $sformatf("fits %0d stages %0s", measured, measured_parity ? "inverting" : "not inverting"));
            end
        end

        if (failures == 0) $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, TOTAL);
        else $display("scan_shift: FAIL (%0d chains)", failures);
        $finish;
    end

endmodule
