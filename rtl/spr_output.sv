// ============================================================================
// spr_output.sv: output register and line strobes
// ============================================================================

`default_nettype none

module spr_output (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             enable,
    input  wire             pair_first,
    input  wire             pair_last,
    input  wire             pair_frame_first,
    input  wire  [1:0][9:0] green_code,
    input  wire  [1:0][9:0] colour_code,

    output logic            out_valid,
    output logic            out_sol,
    output logic            out_eol,
    output logic            out_sof,
    output logic [39:0]     out_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sol   <= 1'b0;
            out_eol   <= 1'b0;
            out_sof   <= 1'b0;
        end else begin
            out_valid <= enable;
            out_sol   <= enable & pair_first;
            out_eol   <= enable & pair_last;
            out_sof   <= enable & pair_frame_first;
        end
    end

    // The data bank holds the last pair while the stream idles, and is
    // reset because the port shows 0 before the first pair. Its gate also
    // opens in reset, so that a simulation that starts from a random state
    // with the reset already low still loads 0 at a clock edge.
    logic data_clk;

    spr_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else begin
            out_data <= {colour_code[1], green_code[1], colour_code[0], green_code[0]};
        end
    end

endmodule

`default_nettype wire
