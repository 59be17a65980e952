// Scan chain flush

`timescale 1ns / 1ps

module scan_flush #(
    parameter int CHAINS = 2,
    parameter int LIMIT = 8192,
    parameter int PATTERN = 64
) (
    input  logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    logic [PATTERN-1:0] pattern [CHAINS];
    int length [CHAINS];
    int received [CHAINS];
    bit intact [CHAINS];
    string names [CHAINS];
    int failures = 0;

    // Give each chain its own pseudo-random pattern, led by a marker bit
    function automatic logic [PATTERN-1:0] chain_pattern(int chain);
        logic [15:0] state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
        logic [PATTERN-1:0] bits;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
            bits[bit_index] = state[0];
            state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
        bits[0] = 1'b1;
        return bits;
    endfunction

    // Shift one bit into every chain and sample every output before the next edge
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
        scan_in = bits;
        @(posedge clock);
        @(negedge clock);
        sampled = scan_out;
    endtask

    task automatic run(input string level);
        logic [CHAINS-1:0] bits;
        logic [CHAINS-1:0] sampled;
        int cycle;
        int total;
        int flops;
        bit done;

        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = chain_pattern(chain);
            length[chain] = -1;
            received[chain] = 0;
            intact[chain] = 1;
        end

        // Fill every chain with zeros
        $display("scan: %s, filling %0d chains with zeros for %0d cycles", level, CHAINS, LIMIT);
        @(negedge clock);
        for (cycle = 0; cycle < LIMIT; cycle++)
            shift('0, sampled);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (sampled[chain] !== 1'b0) begin
                $display("scan: FAIL chain %0d (%s) shows %b after %0d zeros, so it is broken or longer than the limit",
                         chain, names[chain], sampled[chain], LIMIT);
                intact[chain] = 0;
            end
        end

        // Shift the patterns through and watch for each marker
        $display("scan: shifting a %0d-bit pattern through each chain", PATTERN);
        done = 0;
        for (cycle = 1; cycle <= LIMIT + PATTERN && !done; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                bits[chain] = (cycle <= PATTERN) ? pattern[chain][cycle - 1] : 1'b0;
            shift(bits, sampled);
            done = 1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!intact[chain] || received[chain] == PATTERN)
                    continue;
                done = 0;
                if ($isunknown(sampled[chain])) begin
                    $display("scan: FAIL chain %0d (%s) shows %b at cycle %0d", chain, names[chain], sampled[chain], cycle);
                    intact[chain] = 0;
                end else if (length[chain] < 0) begin
                    if (sampled[chain] === 1'b1) begin
                        length[chain] = cycle;
                        received[chain] = 1;
                    end
                end else begin
                    if (sampled[chain] !== pattern[chain][received[chain]]) begin
                        $display("scan: FAIL chain %0d (%s) bit %0d of the pattern arrived as %b", chain, names[chain],
                                 received[chain], sampled[chain]);
                        intact[chain] = 0;
                    end
                    received[chain]++;
                end
            end
        end

        // Report each chain and compare the total with the netlist's scan flops
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (intact[chain] && length[chain] < 0) begin
                $display("scan: FAIL chain %0d (%s): no marker within %0d cycles", chain, names[chain], LIMIT);
                intact[chain] = 0;
            end
            if (intact[chain]) begin
                $display("scan: chain %0d (%s) length %0d, pattern intact", chain, names[chain], length[chain]);
                total += length[chain];
            end else begin
                failures++;
            end
        end
        if (!$value$plusargs("scan_flops=%d", flops)) begin
            $display("scan: FAIL no +scan_flops count given");
            failures++;
        end else if (failures == 0 && total != flops) begin
            $display("scan: FAIL the chains hold %0d flops of the netlist's %0d", total, flops);
            failures++;
        end else begin
            $display("scan: %0d of %0d scan flops on the chains", total, flops);
        end
        if (failures == 0)
            $display("scan: %s PASS, %0d chains", level, CHAINS);
        else
            $error("scan: %s FAIL, %0d of %0d chains", level, failures, CHAINS);
    endtask

endmodule
