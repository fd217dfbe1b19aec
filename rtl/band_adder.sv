module band_adder #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    // kogge-stone carry tree, so the carry depth grows with log2 of the width
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;

    assign propagate = a ^ b;

    always_comb begin
        group_generate = a & b;
        group_propagate = propagate;
        for (int span = 1; span < WIDTH; span = span * 2) begin
            next_generate = group_generate;
            next_propagate = group_propagate;
            for (int bit_index = span; bit_index < WIDTH; bit_index++) begin
                next_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index-span]);
                next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index-span];
            end
            group_generate = next_generate;
            group_propagate = next_propagate;
        end
    end

    assign sum = propagate ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule
