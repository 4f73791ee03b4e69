// Four-state run that holds every control output known once both resets act.
`timescale 1ns/10ps

module four_state_tb;

    localparam real CORE_HALF = 3.75;
    localparam int RESET_CYCLES = 8;        // clk_cfg cycles with both resets low
    localparam int IDLE_CYCLES = 40;        // clk_core cycles without AXI traffic after release
    localparam int TRAFFIC_CYCLES = 400;    // clk_core cycles checked in all

    // DUT PORTS
    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        clk_scan = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_cfg_n = 1'b1;
    logic        adc_valid = 1'b0;
    logic [47:0] adc_data = '0;
    wire         cor_valid;
    wire  [55:0] cor_data;
    logic [15:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic        s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [15:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic [3:0]  temp_bin = 4'd0;
    wire  [7:0]  scan_out;

    delaware_tsc dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .adc_valid     (adc_valid),
        .adc_data      (adc_data),
        .cor_valid     (cor_valid),
        .cor_data      (cor_data),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hF),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .temp_bin      (temp_bin),
        .clk_scan      (clk_scan),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // CLOCKS
    // clk_cfg toggles in the same step as each rising clk_core edge, so both
    // rising edges land together as they do at the pins.
    always begin
        #CORE_HALF;
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
        #CORE_HALF;
        clk_core = 1'b0;
    end

    // CONTROL OUTPUTS
    wire [17:0] control = {cor_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                           s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out};
    bit checking = 1'b0;
    int unknown_cycles = 0;
    int checked_cycles = 0;

    // Sampled at the falling clk_core edge, away from every launch
    always @(negedge clk_core) begin
        if (checking) begin
            checked_cycles++;
            if ($isunknown(control)) begin
                if (unknown_cycles < 8) begin
                    $display("%0.2f ns: unknown control output: cor_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                        $realtime, cor_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                        s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out);
                end
                unknown_cycles++;
            end
        end
    end

    // AXI TRANSFERS
    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_cfg);
        s_axi_awaddr <= address;
        s_axi_wdata <= data;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        s_axi_bready <= 1'b1;
        do @(posedge clk_cfg); while (!(s_axi_awready && s_axi_wready));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        do @(posedge clk_cfg); while (!s_axi_bvalid);
        s_axi_bready <= 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        @(posedge clk_cfg);
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
        s_axi_rready <= 1'b1;
        do @(posedge clk_cfg); while (!s_axi_arready);
        s_axi_arvalid <= 1'b0;
        do @(posedge clk_cfg); while (!s_axi_rvalid);
        data = s_axi_rdata;
        s_axi_rready <= 1'b0;
    endtask

    // SAMPLE TRAFFIC
    // Valid in three cycles of four with data from an LFSR, running through
    // the resets and after them.
    logic [15:0] lfsr = 16'hACE1;
    int core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        adc_valid <= core_cycle % 4 != 3;
        adc_data <= {3{lfsr}};
    end

    // SEQUENCE
    initial begin
        #100us;
        $fatal(1, "FOUR STATE FAIL: time-out at %0.2f ns", $realtime);
    end

    initial begin
        int timeout;
        logic [31:0] data;

        // Both resets from power-up, with the clocks running
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        checking = 1'b1;
        @(posedge clk_cfg);
        rst_cfg_n <= 1'b1;
        @(posedge clk_cfg);
        rst_core_n <= 1'b1;

        // Quiet port while the core loads and commits its first set
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // Registers, an apply, a coefficient word through the bridge and reads
        axi_write(16'h0004, 32'h0000_0029);
        axi_write(16'h0008, 32'h2000_C000);
        axi_write(16'h0010, 32'h0000_0001);
        axi_write(16'h0800, 32'h0000_4000);
        axi_write(16'h0804, 32'h0000_0000);
        axi_read(16'h0000, data);
        if (data !== 32'h5453_4305) begin
            $error("ID reads %h", data);
        end
        axi_read(16'h0018, data);
        axi_read(16'h0800, data);
        axi_read(16'h0020, data);

        timeout = 0;
        while (checked_cycles < TRAFFIC_CYCLES && timeout < 10 * TRAFFIC_CYCLES) begin
            @(posedge clk_core);
            timeout++;
        end

        if (checked_cycles < TRAFFIC_CYCLES) begin
            $fatal(1, "FOUR STATE FAIL: only %0d cycles checked", checked_cycles);
        end
        if (unknown_cycles != 0) begin
            $fatal(1, "FOUR STATE FAIL: control outputs unknown in %0d of %0d clk_core cycles", unknown_cycles, checked_cycles);
        end
        $display("FOUR STATE PASS: control outputs known in all %0d clk_core cycles from reset to %0.2f ns", checked_cycles, $realtime);
        $finish;
    end

endmodule
