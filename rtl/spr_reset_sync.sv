// ============================================================================
// spr_reset_sync.sv: reset synchroniser with scan bypass
// ============================================================================

`default_nettype none

module spr_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign rst_n_out = scan_mode ? rst_n_in : stage_2;

endmodule

`default_nettype wire
