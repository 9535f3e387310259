module clock_unit (
    input  clk,
    input  phase,
    input  test_mode,
    output axi_clk
);

    reg divided;
    wire gated;

    // divide by two, loaded high by the phase pulse
    always @(posedge clk) begin
        divided <= phase ? 1'b1 : ~divided;
    end

    // The AXI clock is clk itself, let through on the cycles at whose end the divider
    // rises, so that at a shared edge the AXI registers take the core registers' values
    // from before that edge. test_mode opens the gate.
    ICGx1_ASAP7_75t_R axi_gate (
        .CLK(clk),
        .ENA(~divided),
        .SE(test_mode),
        .GCLK(gated)
    );

    // the AXI clock is defined on this buffer's output, ahead of its tree
    BUFx2_ASAP7_75t_R axi_buffer (
        .A(gated),
        .Y(axi_clk)
    );

endmodule
