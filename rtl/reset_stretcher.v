module reset_stretcher (
    input      clk,
    input      reset_n_sync,
    output reg core_reset,
    output     core_closed
);

    // With 64, a header sampled at the 70th rising edge after rst_n rises is
    // the first one accepted. The count adds to two synchronizer stages, two
    // plain stages and the core_reset register.
    localparam [6:0] HOLD_CYCLES = 7'd64;

    reg       reset_hold;
    reg       reset_stage;
    reg [6:0] count;

    // plain stages after the synchronizer
    always @(posedge clk) begin
        reset_hold <= ~reset_n_sync;
        reset_stage <= reset_hold;
    end

    // stretch
    always @(posedge clk) begin
        if (reset_stage)
            count <= 7'd0;
        else if (count != HOLD_CYCLES)
            count <= count + 7'd1;
    end

    always @(posedge clk)
        core_reset <= reset_stage | (count != HOLD_CYCLES);

    // The AXI side takes core_closed at its first edge after reset_hold rises
    // and closes its ready signals there, at the latest at the edge at which
    // core_reset rises, so that no transfer is accepted in an AXI cycle in
    // which the core is already in reset.
    assign core_closed = reset_hold | core_reset;

endmodule
