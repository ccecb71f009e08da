// Scan shift through every chain of a routed netlist, with scan enable and test mode high.
`timescale 1ns / 1ps

module scan_shift_tb;

    parameter int CHAINS = 2;
    parameter int PATTERN = 256;        // bits checked at each scan output

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Both clocks shift in phase; no chain crosses between them.
    scan_dut dut (
        .core_clk  (clock),
        .cfg_clk   (clock),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int   length [CHAINS];
    int   inverting [CHAINS];
    logic history [CHAINS][$];

    function automatic logic pattern_bit(int chain, int position);
        logic [31:0] state;
        state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (position * 32'hc2b2ae35);
        state ^= state >> 16;
        state *= 32'h7feb352d;
        state ^= state >> 15;
        state *= 32'h846ca68b;
        state ^= state >> 16;
        return state[0];
    endfunction

    // Bits that match the pattern after a given number of shifts, for one inversion.
    function automatic int matching_bits(int chain, int shifts, logic inversion);
        int count = 0;
        for (int position = 0; position < PATTERN; position++) begin
            if (history[chain][shifts + position] === (pattern_bit(chain, position) ^ inversion))
                count++;
        end
        return count;
    endfunction

    function automatic bit arrives(int chain, int shifts, logic inversion);
        for (int position = 0; position < PATTERN; position++) begin
            if (history[chain][shifts + position] !== (pattern_bit(chain, position) ^ inversion))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        string chain_file;
        int    file;
        int    index;
        int    longest;
        int    cycles;
        int    failures;
        int    arrived;
        logic  inversion;

        // CHAIN TABLE
        longest = 0;
        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "scan shift: no +chains=FILE");
        file = $fopen(chain_file, "r");
        if (file == 0)
            $fatal(1, "scan shift: cannot open %s", chain_file);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%d %d %d", index, length[chain], inverting[chain]) != 3 || index != chain)
                $fatal(1, "scan shift: %s has no line for chain %0d", chain_file, chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
        $fclose(file);

        // SHIFT
        // scan_out is sampled with the clock low, after every shift so far.
        cycles = longest + PATTERN;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                history[chain].push_back(scan_out[chain]);
                scan_in[chain] = pattern_bit(chain, cycle);
            end
            #5 clock = 1'b1;
            #5 clock = 1'b0;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            history[chain].push_back(scan_out[chain]);

        // CHECK
        failures = 0;
        // A chain passes only with the pattern exactly its length late and inverted as the
        // netlist says. Otherwise the first delay at which the pattern appears is reported.
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (arrives(chain, length[chain], inverting[chain])) begin
                $display("chain %0d: %0d bits out after %0d shifts, %s", chain, PATTERN, length[chain],
                         inverting[chain] ? "inverted" : "not inverted");
                continue;
            end
            failures++;
            arrived = -1;
            inversion = 1'b0;
            for (int shifts = 0; shifts + PATTERN <= cycles && arrived < 0; shifts++) begin
                for (int flip = 0; flip < 2 && arrived < 0; flip++) begin
                    if (arrives(chain, shifts, flip[0])) begin
                        arrived = shifts;
                        inversion = flip[0];
                    end
                end
            end
            if (arrived < 0)
                $error("chain %0d: pattern never arrived; %0d of %0d bits right after the expected %0d shifts",
                       chain, matching_bits(chain, length[chain], inverting[chain]), PATTERN, length[chain]);
            else
                $error("chain %0d: pattern arrived after %0d shifts, %s; the netlist gives %0d, %s",
                       chain, arrived, inversion ? "inverted" : "not inverted", length[chain],
                       inverting[chain] ? "inverted" : "not inverted");
        end

        if (failures == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
