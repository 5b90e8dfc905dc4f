// Register port front end

module siov_reg_front (
    input  logic        reg_clk,
    input  logic        scan_en,
    input  logic        port_rst,
    input  logic        logic_rst,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        request_level,
    output logic        hold_write,
    output logic [15:0] hold_addr,
    output logic [31:0] hold_wdata,
    input  logic        ack_level,
    input  logic [31:0] read_hold
);

    typedef enum logic [2:0] {
        SETTLE,
        IDLE,
        REQUEST,
        ACKED,
        CLOSE,
        RETRACTED
    } state_t;

    state_t      state_q;
    logic [1:0]  settle_count_q;
    logic        reg_req_q;
    logic        request_q;
    logic        ack_seen;
    logic        take;
    logic        answer;
    logic        hold_clk;
    logic        rdata_clk;
    logic        hold_write_q;
    logic [15:0] hold_addr_q;
    logic [31:0] hold_wdata_q;
    logic [31:0] reg_rdata_q;
    logic        reg_ack_q;

    // Register the request pin
    always_ff @(posedge reg_clk) begin
        reg_req_q <= reg_req;
    end

    // Synchronize the acknowledge level
    siov_sync_bit u_ack_sync (
        .clk      (reg_clk),
        .data_in  (ack_level),
        .data_out (ack_seen)
    );

    assign take = (state_q == IDLE) & reg_req_q;
    assign answer = (state_q == REQUEST) & ack_seen & reg_req_q;

    // Sequence the handshake
    // After a reset or a withdrawn request, wait until the acknowledge has read low for three
    // cycles, so that an acknowledge still on its way for the old access is never taken for
    // a new one.
    always_ff @(posedge reg_clk) begin
        if (logic_rst) begin
            state_q <= SETTLE;
            settle_count_q <= 2'd0;
        end else begin
            case (state_q)
                SETTLE: begin
                    if (ack_seen) begin
                        settle_count_q <= 2'd0;
                    end else if (settle_count_q == 2'd2) begin
                        settle_count_q <= 2'd0;
                        state_q <= IDLE;
                    end else begin
                        settle_count_q <= settle_count_q + 2'd1;
                    end
                end
                IDLE: begin
                    if (take)
                        state_q <= REQUEST;
                end
                REQUEST: begin
                    if (!reg_req_q)
                        state_q <= SETTLE;
                    else if (ack_seen)
                        state_q <= ACKED;
                end
                ACKED: begin
                    if (!reg_req_q)
                        state_q <= CLOSE;
                    else if (!ack_seen)
                        state_q <= RETRACTED;
                end
                CLOSE: begin
                    if (!ack_seen)
                        state_q <= IDLE;
                end
                RETRACTED: begin
                    if (!reg_req_q)
                        state_q <= SETTLE;
                end
                default: begin
                    state_q <= SETTLE;
                end
            endcase
        end
    end

    // Raise the level with a new request, drop it when the access closes
    // Drop it also when a core reset takes back the acknowledge while reg_req is still high,
    // so that the access is not performed again after initialization.
    always_ff @(posedge reg_clk) begin
        if (port_rst)
            request_q <= 1'b0;
        else if (take)
            request_q <= 1'b1;
        else if ((state_q == REQUEST) & !reg_req_q)
            request_q <= 1'b0;
        else if ((state_q == ACKED) & (!reg_req_q | !ack_seen))
            request_q <= 1'b0;
    end

    // Follow the acknowledge while a request is open
    always_ff @(posedge reg_clk) begin
        if (port_rst)
            reg_ack_q <= 1'b0;
        else
            reg_ack_q <= answer | (ack_seen & ((state_q == ACKED) | (state_q == CLOSE)));
    end

    // Hold the access fields while the level is high
    siov_clock_gate u_hold_gate (
        .clk       (reg_clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_write_q <= reg_write;
        hold_addr_q <= reg_addr;
        hold_wdata_q <= reg_wdata;
    end

    // Capture the read data behind the acknowledge
    siov_clock_gate u_rdata_gate (
        .clk       (reg_clk),
        .enable    (answer),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        reg_rdata_q <= read_hold;
    end

    assign reg_ack = reg_ack_q;
    assign reg_rdata = reg_rdata_q;
    assign request_level = request_q;
    assign hold_write = hold_write_q;
    assign hold_addr = hold_addr_q;
    assign hold_wdata = hold_wdata_q;

endmodule
