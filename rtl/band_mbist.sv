module band_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_request,
    output logic        functional_stop,
    output logic        bist_enable,
    output logic        memory_enable,
    output logic        write,
    output logic        read,
    output logic [8:0]  address,
    output logic        data,
    input  logic [63:0] capture_nw,
    input  logic [63:0] capture_ne,
    input  logic [63:0] capture_sw,
    input  logic [63:0] capture_se,
    output logic        done,
    output logic        fail
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        RUN,
        DRAIN,
        FINISHED,
        LEAVE
    } state_type;

    state_type   state;
    logic        armed;
    logic [2:0]  guard_count;
    logic [2:0]  element;
    logic        second_step;
    logic [8:0]  count;
    logic        two_steps;
    logic        last_step;

    // march c- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up)
    assign two_steps = (element != 3'd0) && (element != 3'd5);
    assign last_step = !(two_steps && !second_step) && (count == 9'd511);

    // the start is a 0-to-1 change, so a level held through reset starts nothing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!bist_request) begin
            armed <= 1'b1;
        end else if (state == ENTER) begin
            armed <= 1'b0;
        end
    end

    // Functional access stays stopped after a run, because only a core reset restores the tiles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            functional_stop <= 1'b0;
        end else if (bist_request && armed) begin
            functional_stop <= 1'b1;
        end
    end

    // Both enables of a macro stay low for two cycles on each side of a bist_enable change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            guard_count <= 3'd0;
            bist_enable <= 1'b0;
            element <= 3'd0;
            second_step <= 1'b0;
            count <= 9'd0;
        end else begin
            case (state)
                IDLE: begin
                    guard_count <= 3'd0;
                    if (bist_request && armed) begin
                        state <= ENTER;
                    end
                end
                ENTER: begin
                    guard_count <= guard_count + 3'd1;
                    element <= 3'd0;
                    second_step <= 1'b0;
                    count <= 9'd0;
                    if (!bist_request) begin
                        state <= LEAVE;
                        guard_count <= 3'd0;
                    end else if (guard_count == 3'd4) begin
                        state <= RUN;
                    end
                    if (guard_count == 3'd1) begin
                        bist_enable <= 1'b1;
                    end
                end
                RUN: begin
                    guard_count <= 3'd0;
                    if (!bist_request) begin
                        state <= LEAVE;
                    end else if (last_step && (element == 3'd5)) begin
                        state <= DRAIN;
                    end
                    if (two_steps && !second_step) begin
                        second_step <= 1'b1;
                    end else begin
                        second_step <= 1'b0;
                        count <= count + 9'd1;
                    end
                    if (last_step) begin
                        element <= element + 3'd1;
                    end
                end
                DRAIN: begin
                    guard_count <= guard_count + 3'd1;
                    if (!bist_request) begin
                        state <= LEAVE;
                        guard_count <= 3'd0;
                    end else if (guard_count == 3'd3) begin
                        state <= FINISHED;
                    end
                end
                FINISHED: begin
                    guard_count <= 3'd0;
                    if (!bist_request) begin
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    guard_count <= guard_count + 3'd1;
                    if (guard_count == 3'd1) begin
                        bist_enable <= 1'b0;
                    end
                    if (guard_count == 3'd4) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // access of this cycle
    logic descending;
    logic expected;

    assign memory_enable = (state == RUN);
    assign read = (state == RUN) && (element != 3'd0) && !second_step;
    assign write = (state == RUN) && ((element == 3'd0) || (two_steps && second_step));
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign address = descending ? ~count : count;
    assign data = (element == 3'd1) || (element == 3'd3);
    assign expected = (element == 3'd2) || (element == 3'd4);

    // compare a cycle after the capture flops
    logic [2:0] check_valid;
    logic [2:0] check_expected;
    logic       mismatch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 3'd0;
        end else begin
            check_valid <= {check_valid[1:0], read};
        end
    end

    always_ff @(posedge clk) begin
        check_expected <= {check_expected[1:0], expected};
    end

    assign mismatch = (|(capture_nw ^ {64{check_expected[2]}}))
                   || (|(capture_ne ^ {64{check_expected[2]}}))
                   || (|(capture_sw ^ {64{check_expected[2]}}))
                   || (|(capture_se ^ {64{check_expected[2]}}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if ((state == ENTER) || (state == LEAVE)) begin
            fail <= 1'b0;
        end else if (check_valid[2] && mismatch) begin
            fail <= 1'b1;
        end
    end

    assign done = (state == FINISHED);

endmodule
