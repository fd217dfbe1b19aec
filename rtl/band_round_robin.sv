module band_round_robin #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             enable,
    output logic [WIDTH-1:0] grant
);

    // requesters above the last grant go first
    logic [WIDTH-1:0] priority_mask;
    logic [WIDTH-1:0] masked_request;
    logic [WIDTH-1:0] candidates;
    logic [WIDTH-1:0] lowest;

    assign masked_request = request & priority_mask;
    assign candidates = (|masked_request) ? masked_request : request;
    assign lowest = candidates & (~candidates + 1'b1);
    assign grant = enable ? lowest : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_mask <= '0;
        end else if (|grant) begin
            priority_mask <= ~((grant - 1'b1) | grant);
        end
    end

endmodule
