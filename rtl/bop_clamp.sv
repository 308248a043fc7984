// Isolation clamp built from kept always-on gates.
module bop_clamp #(
    parameter int WIDTH = 1,
    parameter bit VALUE = 1'b0
) (
    input  logic [WIDTH-1:0] d,
    input  logic             clamp,    // high while isolation is on
    input  logic             clamp_n,
    output logic [WIDTH-1:0] q
);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        if (VALUE) begin : g_one
            OR2x2_ASAP7_75t_R u_clamp (
                .A (d[bit_index]),
                .B (clamp),
                .Y (q[bit_index])
            );
        end else begin : g_zero
            AND2x2_ASAP7_75t_R u_clamp (
                .A (d[bit_index]),
                .B (clamp_n),
                .Y (q[bit_index])
            );
        end
    end

endmodule
