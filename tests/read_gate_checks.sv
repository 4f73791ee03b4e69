// Read registers behind clock gates against their banks, bound into the units.
package read_gate_results;

    int unsigned instances = 0;
    int unsigned failures = 0;
    string       lines [$];

    function automatic void add(input string line, input bit passed);
        string path;
        int    summary;

        lines.push_back(line);
        if (!passed)
            failures++;
        if (lines.size() != instances)
            return;
        if (!$value$plusargs("read_gates_summary=%s", path)) begin
            $error("read gate summary: no +read_gates_summary file");
            return;
        end
        lines.sort();
        summary = $fopen(path, "w");
        foreach (lines[k])
            $fdisplay(summary, "%s", lines[k]);
        $fdisplay(summary, "READ GATES %s on %0d registers", failures == 0 ? "PASS" : "FAIL", lines.size());
        $fclose(summary);
    endfunction

endpackage

module read_gate_check #(
    parameter string NAME = "bank",
    parameter int    WIDTH = 64
) (
    input logic             clk,
    input logic             scan_mode,
    input logic             men,
    input logic             ren,
    input logic [WIDTH-1:0] dout,
    input logic [WIDTH-1:0] held,
    input logic [2:0]       used      // AXI answer, coefficient load, write-back
);

    // SAMPLED VALUES
    // Every value is taken before the edge, as the unit's own registers see it.
    clocking edge_values @(posedge clk);
        input scan_mode, men, ren, dout, held, used;
    endclocking

    // STATE
    logic [WIDTH-1:0] shadow;             // loads the bank output at every edge
    bit               read_seen = 1'b0;
    bit               armed = 1'b0;        // shadow holds data read from the bank
    int unsigned      reads = 0;
    int unsigned      checked = 0;
    int unsigned      known = 0;           // checks of a shadow without X or Z bits
    int unsigned      mismatches = 0;
    int unsigned      early_uses = 0;
    int unsigned      scan_uses = 0;
    int unsigned      uses [3] = '{0, 0, 0};
    string            consumers [3] = '{"AXI answer", "coefficient load", "write-back"};

    always @(edge_values) begin

        // HELD VALUE AGAINST THE SHADOW
        if (armed) begin
            checked++;
            if (!$isunknown(shadow))
                known++;
            if (edge_values.held !== shadow) begin
                mismatches++;
                if (mismatches <= 5)
                    $error("read gate %s: register holds %h, bank output loaded every cycle is %h", NAME,
                           edge_values.held, shadow);
            end
        end

        // CONSUMERS
        // In scan mode every macro is disabled and a window read returns
        // whatever the register holds, so uses there are only counted.
        for (int k = 0; k < 3; k++)
            if (edge_values.used[k] === 1'b1 && edge_values.scan_mode !== 1'b0) begin
                scan_uses++;
            end else if (edge_values.used[k] === 1'b1) begin
                uses[k]++;
                if (!armed) begin
                    early_uses++;
                    if (early_uses <= 5)
                        $error("read gate %s: %s takes the register before the first read of its bank", NAME,
                               consumers[k]);
                end
            end

        // READS
        // The shadow holds read data from the second edge after the first read.
        armed = read_seen;
        if (edge_values.men === 1'b1 && edge_values.ren === 1'b1 && edge_values.scan_mode === 1'b0) begin
            reads++;
            read_seen = 1'b1;
        end
        shadow = edge_values.dout;
    end

    // SUMMARY
    // The lines go to a file of their own, so that the last line of the log
    // stays the bench's verdict. The last checker to finish writes them all.
    // A bank that the run reads, or must read, and that was never checked
    // fails.
    initial read_gate_results::instances++;

    final begin
        string test_name;
        string verdict;
        bit    required;
        bit    passed;

        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        required = must_be_read(test_name, NAME);
        verdict = "";
        if (mismatches != 0)
            verdict = {verdict, ", mismatch"};
        if (early_uses != 0)
            verdict = {verdict, ", early use"};
        if (checked == 0 && (required || reads != 0))
            verdict = {verdict, ", never checked"};
        else if (known == 0 && required)
            verdict = {verdict, ", only unknown data checked"};
        passed = verdict == "";
        if (!passed)
            verdict = {"FAIL:", verdict.substr(1, verdict.len() - 1)};
        else
            verdict = checked == 0 ? "pass, not read" : "pass";
        read_gate_results::add($sformatf("%s reads %0d checked %0d known %0d mismatches %0d uses axi %0d load %0d writeback %0d scan %0d early %0d required %0d %s",
                                         NAME, reads, checked, known, mismatches, uses[0], uses[1], uses[2], scan_uses, early_uses,
                                         required, verdict), passed);
    end

    // Banks that each bench run reads after writing them. The workload,
    // fullscale, tone316 and snapshot runs read coef_a only at words never
    // written, so its checks there see unknown data.
    function automatic bit must_be_read(input string test, input string bank);
        bit statistics = bank inside {"stats0", "stats1", "stats2", "stats3"};
        bit snapshots = bank inside {"raw", "corrected"};

        case (test)
            "core_reset", "cfg_reset", "axi":          return 1'b1;
            "gaps", "meet", "early_writes":            return !snapshots;
            "workload", "fullscale":                   return statistics || bank == "coef_b";
            "sets":                                    return bank inside {"coef_a", "coef_b"};
            "tone316":                                 return bank == "coef_b";
            "snapshot":                                return snapshots || bank == "coef_b";
            "read_gate_reset":                         return bank == "coef_b";
            default:                                   return 1'b0;
        endcase
    endfunction

endmodule

// STATISTICS BANKS
bind tsc_stats read_gate_check #(.NAME("stats0")) u_read_gate_check0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (bank_men[0]),
    .ren       (bank_ren[0]),
    .dout      (bank_dout[63:0]),
    .held      (read_gates[0].read_data),
    .used      ({2'b00, axi_answer && axi_bank == 2'd0})
);

bind tsc_stats read_gate_check #(.NAME("stats1")) u_read_gate_check1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (bank_men[1]),
    .ren       (bank_ren[1]),
    .dout      (bank_dout[127:64]),
    .held      (read_gates[1].read_data),
    .used      ({2'b00, axi_answer && axi_bank == 2'd1})
);

bind tsc_stats read_gate_check #(.NAME("stats2")) u_read_gate_check2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (bank_men[2]),
    .ren       (bank_ren[2]),
    .dout      (bank_dout[191:128]),
    .held      (read_gates[2].read_data),
    .used      ({2'b00, axi_answer && axi_bank == 2'd2})
);

bind tsc_stats read_gate_check #(.NAME("stats3")) u_read_gate_check3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (bank_men[3]),
    .ren       (bank_ren[3]),
    .dout      (bank_dout[255:192]),
    .held      (read_gates[3].read_data),
    .used      ({2'b00, axi_answer && axi_bank == 2'd3})
);

// COEFFICIENT BANKS
bind tsc_coef read_gate_check #(.NAME("coef_a")) u_read_gate_check_a (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (coef_a_men),
    .ren       (coef_a_ren),
    .dout      (coef_a_dout),
    .held      (coef_a_q),
    .used      ({wb_busy && wb_phase == 4'd3 && !wb_bank,
                 (|pending_enable) && !load_bank3,
                 axi_answer && !axi_bank})
);

bind tsc_coef read_gate_check #(.NAME("coef_b")) u_read_gate_check_b (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (coef_b_men),
    .ren       (coef_b_ren),
    .dout      (coef_b_dout),
    .held      (coef_b_q),
    .used      ({wb_busy && wb_phase == 4'd3 && wb_bank,
                 (|pending_enable) && load_bank3,
                 axi_answer && axi_bank})
);

// SNAPSHOT BANKS
bind tsc_snapshot read_gate_check #(.NAME("raw"), .WIDTH(48)) u_read_gate_check_raw (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (raw_men),
    .ren       (raw_ren),
    .dout      (raw_dout),
    .held      (raw_q),
    .used      ({2'b00, axi_answer && !axi_bank})
);

bind tsc_snapshot read_gate_check #(.NAME("corrected")) u_read_gate_check_corrected (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (corrected_men),
    .ren       (corrected_ren),
    .dout      (corrected_dout),
    .held      (corrected_q),
    .used      ({2'b00, axi_answer && axi_bank})
);
