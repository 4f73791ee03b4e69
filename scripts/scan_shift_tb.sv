// Scan shift through every chain of a gate-level netlist.
`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int TAIL = 64;               // pattern bits checked after the chain
    localparam real SCAN_PERIOD = 40.0;

    // DUT PORTS
    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        clk_scan = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_cfg_n = 1'b1;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         cor_valid;
    wire  [55:0] cor_data;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;

    delaware_tsc dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .adc_valid     (1'b0),
        .adc_data      (48'd0),
        .cor_valid     (cor_valid),
        .cor_data      (cor_data),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .s_axi_awaddr  (16'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .temp_bin      (4'd0),
        .clk_scan      (clk_scan),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest;

    task automatic read_chains(input string path);
        int file;
        int found;
        string line;
        int index;
        int flops;
        string clock_name;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open chain record %s", path);
        end
        void'($fgets(line, file));
        found = 0;
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "%d %s %d", index, clock_name, flops) != 3 || index < 0 || index >= CHAINS || flops < 1) begin
                $fatal(1, "unparsed line in %s: %s", path, line);
            end
            length[index] = flops;
            found++;
        end
        $fclose(file);
        if (found != CHAINS) begin
            $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $fatal(1, "chain %0d missing from %s", chain, path);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
    endtask

    // PATTERNS
    // Each chain gets its own LFSR sequence whose first bit is 1, so a chain
    // one flop short or long shows at the first bit.
    logic pattern [CHAINS][];

    task automatic make_patterns();
        logic [15:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[length[chain] + TAIL];
            state = 16'hACE1 ^ (16'h1111 * (chain + 1));
            pattern[chain][0] = 1'b1;
            for (int bit_index = 1; bit_index < length[chain] + TAIL; bit_index++) begin
                state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
                pattern[chain][bit_index] = state[0] ^ chain[0];
            end
        end
    endtask

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period
    // away from the rising edge that shifts.
    int errors [CHAINS];
    int first_one [CHAINS];

    initial begin
        string path;
        int shifts;
        logic expected;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no +chains=FILE given");
        end
        read_chains(path);
        make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            first_one[chain] = -1;
            $display("chain %0d: %0d flops", chain, length[chain]);
        end

        // Flush with zeros
        @(negedge clk_scan);
        scan_in = '0;
        repeat (longest + 4) @(negedge clk_scan);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== 1'b0) begin
                $error("chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], longest + 4);
                errors[chain]++;
            end
        end

        // Pattern through every chain at once
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (shifts = 1; shifts <= longest + TAIL; shifts++) begin
            @(negedge clk_scan);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shifts > length[chain] + TAIL) begin
                    continue;
                end
                expected = shifts < length[chain] ? 1'b0 : pattern[chain][shifts - length[chain]];
                if (scan_out[chain] === 1'b1 && first_one[chain] < 0) begin
                    first_one[chain] = shifts;
                end
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 4) begin
                        $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, shifts, scan_out[chain], expected);
                    end
                    errors[chain]++;
                end
                scan_in[chain] = shifts < length[chain] + TAIL ? pattern[chain][shifts] : 1'b0;
            end
        end

        // Verdict
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_one[chain] < 0) begin
                $display("chain %0d: %0d flops, no 1 out, %0d mismatches", chain, length[chain], errors[chain]);
            end else begin
                $display("chain %0d: %0d flops, first 1 out after %0d shifts, %0d mismatches", chain, length[chain], first_one[chain], errors[chain]);
            end
            if (errors[chain] != 0) begin
                $error("chain %0d fails the shift", chain);
            end
        end
        if (errors.sum() != 0) begin
            $fatal(1, "SCAN SHIFT FAIL");
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, longest + 4 + longest + TAIL);
        $finish;
    end

endmodule
