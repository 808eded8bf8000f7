`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 1 << 16;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire east_valid;
    wire [63:0] east_data;
    wire grant_valid;
    wire [31:0] grant_data;

    // every functional input is held at 0 and the reset is held off. the
    // block under test is the netlist's top, cowbell_sch unless SCAN_TOP names
    // another (scripts/scan_shift.py sets it from --top)
`ifndef SCAN_TOP
`define SCAN_TOP cowbell_sch
`endif
    `SCAN_TOP dut (
        .clk(clk),
        .rst_n(1'b1),
        .west_valid(1'b0),
        .west_data(64'd0),
        .east_valid(east_valid),
        .east_data(east_data),
        .carrier_id(2'd0),
        .slot_strobe(1'b0),
        .grant_valid(grant_valid),
        .grant_data(grant_data),
        .grant_ready(1'b0),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    real period_ns = 10.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    int length [CHAINS];
    logic invert [CHAINS];
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_bad [CHAINS];
    logic [CHAINS-1:0] sent [MAX_CYCLES];
    logic [31:0] state = 32'h2545f491;
    int margin = 128;
    int cycles;
    int failed_chains;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        return next ^ (next << 5);
    endfunction

    initial begin
        int value;
        int stages;
        int longest;
        logic expected;

        // chain description from the netlist trace
        void'($value$plusargs("margin=%d", margin));
        if ($value$plusargs("seed=%d", value) && value != 0) begin
            state = value;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), stages)
                || !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $display("SHIFT FAIL: no length or inversion given for chain %0d", chain);
                $finish;
            end
            if (stages < 1) begin
                $display("SHIFT FAIL: chain %0d has length %0d", chain, stages);
                $finish;
            end
            length[chain] = stages;
            invert[chain] = value[0];
            longest = (length[chain] > longest) ? length[chain] : longest;
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_bad[chain] = -1;
        end
        cycles = longest + margin;
        if (cycles > MAX_CYCLES) begin
            $display("SHIFT FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // shift, with outputs compared and inputs changed on the falling edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    expected = sent[cycle - length[chain]][chain] ^ invert[chain];
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                    end
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
            end
            state = xorshift(state);
            scan_in = state[CHAINS-1:0];
            sent[cycle] = scan_in;
        end

        // results
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, %0s, %0d bits checked, %0d mismatches, %0d unknown",
                     chain, length[chain], invert[chain] ? "inverting" : "non-inverting",
                     checked[chain], mismatches[chain], unknowns[chain]);
            if (mismatches[chain] > 0) begin
                $display("chain %0d: first mismatch at cycle %0d", chain, first_bad[chain]);
                failed_chains++;
            end
        end
        if (failed_chains > 0) begin
            $display("SHIFT FAIL: %0d of %0d chains mismatch", failed_chains, CHAINS);
        end else begin
            $display("SHIFT PASS: %0d cycles at %0.1f ns", cycles, period_ns);
        end
        $finish;
    end

endmodule
