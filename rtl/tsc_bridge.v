// Memory-window request from clk_cfg to clk_core and its response back.
module tsc_bridge (
    input             clk_cfg,
    input             cfg_srst_n,
    input             clk_core,
    input             core_srst_n,
    input             core_sees_cfg_reset,

    input             cfg_start,
    input             cfg_abort,
    input             cfg_write,
    input      [2:0]  cfg_sel,
    input      [7:0]  cfg_addr,
    input             cfg_high,
    input      [63:0] cfg_wdata,
    output            cfg_done,
    output            cfg_err,
    output     [31:0] cfg_rdata,
    output            cfg_idle,

    output            mreq_valid,
    output reg        mreq_write,
    output reg [2:0]  mreq_sel,
    output reg [7:0]  mreq_addr,
    output reg [63:0] mreq_wdata,
    input             mrsp_done,
    input             mrsp_err,
    input      [63:0] mrsp_rdata
);

    localparam CORE_IDLE  = 2'd0;
    localparam CORE_BUSY  = 2'd1;
    localparam CORE_HOLD  = 2'd2;
    localparam CORE_DRAIN = 2'd3;

    // CFG SIDE

    reg        request;         // four-phase request level, crosses to clk_core
    reg        request_write;
    reg [2:0]  request_sel;
    reg [7:0]  request_addr;
    reg        request_high;
    reg [63:0] request_wdata;
    reg        reject;          // local SLVERR for a read-only window

    reg        core_ack;
    reg        core_err;
    reg [31:0] core_rdata;

    wire read_only_write = cfg_write & (cfg_sel[2] | cfg_sel[1]);
    wire answered        = request & core_ack;

    always @(posedge clk_cfg) begin
        if (!cfg_srst_n) begin
            request <= 1'b0;
            reject  <= 1'b0;
        end else begin
            reject <= cfg_start & read_only_write;
            if (cfg_start & ~read_only_write) begin
                request <= 1'b1;
            end else if (answered | cfg_abort) begin
                request <= 1'b0;
            end
        end
    end

    // Request fields
    always @(posedge clk_cfg) begin
        if (!cfg_srst_n) begin
            request_write <= 1'b0;
            request_sel   <= 3'd0;
            request_addr  <= 8'd0;
            request_high  <= 1'b0;
        end else if (cfg_start) begin
            request_write <= cfg_write;
            request_sel   <= cfg_sel;
            request_addr  <= cfg_addr;
            request_high  <= cfg_high;
        end
    end

    always @(posedge clk_cfg) begin
        if (cfg_start) begin
            request_wdata <= cfg_wdata;
        end
    end

    assign cfg_done  = answered | reject;
    assign cfg_err   = reject | core_err;
    assign cfg_rdata = reject ? 32'd0 : core_rdata;
    assign cfg_idle  = ~request & ~core_ack & ~reject;

    // CORE SIDE

    // The reset state waits for the request to fall, so that a request left
    // over from before a core reset is never served.
    reg [1:0] core_state;
    reg       core_request;

    wire cancel = ~request | core_sees_cfg_reset;

    // A request cancelled by the cfg reset leaves the units at once, so none
    // can take a write that the bridge will not answer. The request itself
    // falls only once the core has answered or is in reset.
    assign mreq_valid = core_request & ~core_sees_cfg_reset;

    // An answer given before a core reset is held until the request falls,
    // so a write that reached the pin registers is answered OKAY.
    always @(posedge clk_core) begin
        if (!core_srst_n) begin
            core_state   <= CORE_DRAIN;
            core_request <= 1'b0;
            core_ack     <= core_ack & ~cancel;
            if (~core_ack | cancel) begin
                core_err   <= 1'b0;
                core_rdata <= 32'd0;
            end
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (~cancel) begin
                        core_request <= 1'b1;
                        core_state <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (cancel) begin
                        core_request <= 1'b0;
                        core_state <= CORE_DRAIN;
                    end else if (mrsp_done) begin
                        core_request <= 1'b0;
                        core_ack   <= 1'b1;
                        core_err   <= mrsp_err;
                        core_rdata <= request_high ? mrsp_rdata[63:32] : mrsp_rdata[31:0];
                        core_state <= CORE_HOLD;
                    end
                end
                CORE_HOLD: begin
                    if (cancel) begin
                        core_ack   <= 1'b0;
                        core_state <= request ? CORE_DRAIN : CORE_IDLE;
                    end
                end
                default: begin
                    if (cancel) begin
                        core_ack <= 1'b0;
                    end
                    if (~request) begin
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Request fields in clk_core
    always @(posedge clk_core) begin
        if (!core_srst_n) begin
            mreq_write <= 1'b0;
            mreq_sel   <= 3'd0;
            mreq_addr  <= 8'd0;
        end else if (core_state == CORE_IDLE) begin
            mreq_write <= request_write;
            mreq_sel   <= request_sel;
            mreq_addr  <= request_addr;
        end
    end

    always @(posedge clk_core) begin
        if (core_state == CORE_IDLE) begin
            mreq_wdata <= request_wdata;
        end
    end

endmodule
