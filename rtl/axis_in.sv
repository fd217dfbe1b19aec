module axis_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stop,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        beat_last,
    input  logic        beat_ready
);

    logic        ready_q;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        accept;
    logic        advance;
    logic        skid_valid_next;

    assign s_axis_tready = ready_q;
    assign accept = s_axis_tvalid & ready_q;
    assign advance = beat_ready | ~beat_valid;

    // a beat goes to the skid register only when the output is held
    assign skid_valid_next = advance ? 1'b0 : (skid_valid | accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            skid_valid <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            ready_q <= ~skid_valid_next & ~stop;
            skid_valid <= skid_valid_next;
            if (advance) begin
                beat_valid <= skid_valid | accept;
            end
        end
    end

    // data registers
    always_ff @(posedge clk) begin
        if (advance) begin
            if (skid_valid) begin
                beat_data <= skid_data;
                beat_last <= skid_last;
            end else if (accept) begin
                beat_data <= s_axis_tdata;
                beat_last <= s_axis_tlast;
            end
        end
        if (accept && !advance) begin
            skid_data <= s_axis_tdata;
            skid_last <= s_axis_tlast;
        end
    end

endmodule
