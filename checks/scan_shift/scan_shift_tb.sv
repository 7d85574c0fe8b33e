`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 20;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MARGIN = 64;
    localparam int MAX_CYCLES = 16384;
    localparam real HALF_PERIOD = 20.0;  // clk_scan at 25 MHz

    reg clk_scan = 1'b0;
    reg reset_n = 1'b0;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // DESIGN
`ifdef TOP_LEVEL
    cpt_top dut (
        .clk_core(1'b0), .rst_core_n(reset_n), .tb_epoch(1'b0), .tb_phase(), .tb_phase_valid(),
        .clk_adc(1'b0), .rst_adc_n(reset_n), .adc_i(8'd0), .adc_q(8'd0), .adc_valid(1'b0),
        .clk_host(1'b0), .rst_host_n(reset_n), .host_in_data(32'd0), .host_in_valid(1'b0),
        .host_in_ready(), .host_out_data(), .host_out_valid(), .host_out_ready(1'b0),
        .clk_scan(clk_scan), .test_mode(test_mode), .scan_en(scan_en),
        .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    // The cluster's clk_core port carries the scan clock in shift
    beam_cluster dut (
        .clk_core(clk_scan), .rst_n(reset_n), .test_mode(test_mode), .scan_en(scan_en),
        .scan_in(scan_in), .scan_out(scan_out),
        .smp_i(8'd0), .smp_q(8'd0), .smp_valid(1'b0), .epoch(1'b0),
        .cfg_valid(1'b0), .cfg_ready(), .cfg_addr(12'd0), .cfg_data(32'd0),
        .meas_valid(), .meas_ready(1'b0), .meas_data(), .meas_last()
    );
`endif

    integer expected [0:CHAINS-1];  // flops counted in the netlist
    integer measured [0:CHAINS-1];  // clocks from scan_in to scan_out
    integer mismatches [0:CHAINS-1];
    integer unknowns [0:CHAINS-1];
    reg unflushed [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg driven [0:CHAINS-1][0:MAX_CYCLES-1];

    integer chain;
    integer cycle;
    integer longest;
    integer cycles;
    integer failures;
    integer handle;
    integer index;
    integer length;
    reg [1023:0] lengths_file;
    reg observed;

    task automatic clock_pulse;
        begin
            #(HALF_PERIOD) clk_scan = 1'b1;
            #(HALF_PERIOD) clk_scan = 1'b0;
        end
    endtask

    initial begin
        // NETLIST LENGTHS
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN-SHIFT FAIL: no +lengths=FILE given");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected[chain] = -1;
            measured[chain] = -1;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            unflushed[chain] = 1'b0;
            lfsr[chain] = 32'h5eed_0001 + 32'h9e37_79b9 * chain;
        end
        handle = $fopen(lengths_file, "r");
        if (handle == 0) begin
            $display("SCAN-SHIFT FAIL: cannot read %0s", lengths_file);
            $finish;
        end
        while ($fscanf(handle, "%d %d\n", index, length) == 2) begin
            if (index >= 0 && index < CHAINS)
                expected[index] = length;
        end
        $fclose(handle);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (expected[chain] < 0) begin
                $display("SCAN-SHIFT FAIL: no database length for chain %0d", chain);
                $finish;
            end
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        cycles = 2 * (longest + MARGIN);
        if (cycles > MAX_CYCLES) begin
            $display("SCAN-SHIFT FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
            $finish;
        end

        // RESET IN TEST MODE
        repeat (2) clock_pulse();
        reset_n = 1'b1;
        repeat (2) clock_pulse();

        // FLUSH WITH ZEROS
        scan_in = '0;
        repeat (longest + MARGIN) clock_pulse();
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (scan_out[chain] !== 1'b0) begin
                $display("SCAN-SHIFT FAIL: chain %0d reads %b after %0d zeros",
                         chain, scan_out[chain], longest + MARGIN);
                unflushed[chain] = 1'b1;
            end
        end

        // PATTERN
        // Each chain gets a marker 1 and then (length + margin) pseudo-random bits, so the
        // marker's arrival measures the length and the rest is compared bit by bit.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle == 0)
                    driven[chain][cycle] = 1'b1;
                else if (cycle <= expected[chain] + MARGIN) begin
                    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c1_1db7 : 32'h0);
                    driven[chain][cycle] = lfsr[chain][0];
                end else
                    driven[chain][cycle] = 1'b0;
                scan_in[chain] = driven[chain][cycle];
            end
            #(HALF_PERIOD - 1.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_out[chain];
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                    unknowns[chain] = unknowns[chain] + 1;
                else if (measured[chain] < 0) begin
                    if (observed)
                        measured[chain] = cycle;
                end else if (observed !== driven[chain][cycle - measured[chain]])
                    mismatches[chain] = mismatches[chain] + 1;
            end
            #1.0 clk_scan = 1'b1;
            #(HALF_PERIOD) clk_scan = 1'b0;
        end

        // VERDICT
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d  length %5d  netlist %5d  mismatches %0d  unknown %0d",
                     chain, measured[chain], expected[chain], mismatches[chain], unknowns[chain]);
            if (measured[chain] < 0)
                $display("SCAN-SHIFT FAIL: chain %0d never passed its marker in %0d clocks", chain, cycles);
            else if (measured[chain] == 0)
                $display("SCAN-SHIFT FAIL: chain %0d has length zero", chain);
            else if (measured[chain] != expected[chain])
                $display("SCAN-SHIFT FAIL: chain %0d shifts %0d flops, the netlist has %0d",
                         chain, measured[chain], expected[chain]);
            if (mismatches[chain] > 0)
                $display("SCAN-SHIFT FAIL: chain %0d has %0d mismatched bits", chain, mismatches[chain]);
            if (unknowns[chain] > 0)
                $display("SCAN-SHIFT FAIL: chain %0d shows X or Z %0d times after the flush",
                         chain, unknowns[chain]);
            if (measured[chain] <= 0 || measured[chain] != expected[chain] || mismatches[chain] > 0 ||
                    unknowns[chain] > 0 || unflushed[chain])
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN-SHIFT PASS: %0d chains, %0d shift clocks", CHAINS, longest + MARGIN + cycles);
        else
            $display("SCAN-SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
