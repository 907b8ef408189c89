module coho_carry_save #(
    parameter ROWS = 21,
    parameter WIDTH = 27
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // rows left after a number of levels of 3:2 compressors
    function integer rows_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = ROWS;
            for (step = 0; step < level; step = step + 1) begin
                if (count > 2) begin
                    count = count - count / 3;
                end
            end
            rows_at = count;
        end
    endfunction

    function integer levels_for;
        input integer count;
        integer step;
        integer left;
        begin
            left = count;
            levels_for = 0;
            for (step = 0; step < 32; step = step + 1) begin
                if (left > 2) begin
                    left = left - left / 3;
                    levels_for = levels_for + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = levels_for(ROWS);

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            wire [ROWS*WIDTH-1:0] vector;
            if (level == 0) begin : g_input
                assign vector = rows;
            end else begin : g_reduce
                for (group = 0; group < rows_at(level - 1) / 3; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] a;
                    wire [WIDTH-1:0] b;
                    wire [WIDTH-1:0] c;
                    wire [WIDTH-1:0] majority;
                    assign a = g_level[level-1].vector[(3*group)*WIDTH +: WIDTH];
                    assign b = g_level[level-1].vector[(3*group + 1)*WIDTH +: WIDTH];
                    assign c = g_level[level-1].vector[(3*group + 2)*WIDTH +: WIDTH];
                    assign majority = (a & b) | (a & c) | (b & c);
                    assign vector[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
                    assign vector[(2*group + 1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
                end
                for (rest = 3 * (rows_at(level - 1) / 3); rest < rows_at(level - 1); rest = rest + 1) begin : g_pass
                    assign vector[(rest - rows_at(level - 1) / 3)*WIDTH +: WIDTH] =
                        g_level[level-1].vector[rest*WIDTH +: WIDTH];
                end
                for (rest = rows_at(level); rest < ROWS; rest = rest + 1) begin : g_unused
                    assign vector[rest*WIDTH +: WIDTH] = {WIDTH{1'b0}};
                end
            end
        end
    endgenerate

    assign sum = g_level[LEVELS].vector[WIDTH-1:0];
    assign carry = g_level[LEVELS].vector[2*WIDTH-1:WIDTH];

endmodule
