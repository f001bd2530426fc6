// ============================================================================
// spr_sync.sv: two-stage level synchroniser
// ============================================================================

`default_nettype none

module spr_sync #(
    parameter int WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage_1;
    logic [WIDTH-1:0] stage_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= '0;
            stage_2 <= '0;
        end else begin
            stage_1 <= d;
            stage_2 <= stage_1;
        end
    end

    assign q = stage_2;

endmodule

`default_nettype wire
