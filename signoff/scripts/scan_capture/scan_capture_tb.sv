`timescale 1ns/1ps

// this is a zero-delay run, because Verilator reads no SDF and the cell models made from
// the kit's Liberty have no specify blocks to take the routed delays from OpenSTA
module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  `include "scan_flops.svh"

  logic clk = 1'b0;
  logic scan_enable = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic header_valid = 1'b0;
  logic [1:0] header_tenant = '0;
  logic [383:0] header_data = '0;

  action_pipeline dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_phase(1'b0),
    .hdr_in_valid(header_valid),
    .hdr_in_tenant(header_tenant),
    .hdr_in_data(header_data),
    .hdr_out_valid(),
    .hdr_out_tenant(),
    .hdr_out_data(),
    .s_axi_aresetn(1'b1),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'b0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .update_irq(),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .test_mode(1'b1),
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit state [CHAINS][LONGEST];
  bit loaded [CHAINS][LONGEST];
  bit captured [CHAINS][LONGEST];
  bit sent [CHAINS][LONGEST];
  bit load_inverted [CHAINS][LONGEST];
  bit unload_inverted [CHAINS][LONGEST];
  int load_matched [CHAINS];
  int unload_matched [CHAINS];
  int changed [CHAINS];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic void record(int chain, int position, bit load_invert, bit unload_invert, bit value);
    state[chain][position] = value;
    load_inverted[chain][position] = load_invert;
    unload_inverted[chain][position] = unload_invert;
  endfunction

  // act a quarter period after the falling edge to avoid racing the lockup latches, which
  // open on the low phase
  task automatic wait_low;
    @(negedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  initial begin
    string flip_check;
    int flip_chain;
    int flip_position;
    int failed;
    int flops;
    int total_changed;

    flip_check = "load";
    flip_chain = -1;
    flip_position = -1;
    void'($value$plusargs("flip_check=%s", flip_check));
    void'($value$plusargs("flip_chain=%d", flip_chain));
    void'($value$plusargs("flip_position=%d", flip_position));
    if (flip_chain >= 0)
      $display("scan capture: expected %s bit of chain %0d position %0d flipped", flip_check, flip_chain, flip_position);
    $display("scan capture: zero-delay, because Verilator reads no SDF and the Liberty cell models have no timing");
    void'($urandom(1));

    // random headers at the input port registers for the capture
    header_valid = 1'($urandom);
    header_tenant = 2'($urandom);
    for (int word = 0; word < 12; word++)
      header_data[word * 32 +: 32] = $urandom;

    // load
    @(posedge clk);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      wait_low;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        bit value;
        value = 1'($urandom);
        position = LONGEST - 1 - cycle;
        if (position < LENGTH[chain])
          sent[chain][position] = value;
        scan_in[chain] = value;
      end
    end

    // loaded state against the shifted bits
    wait_low;
    read_flops;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        bit expected;
        expected = sent[chain][position] ^ load_inverted[chain][position];
        if (flip_check == "load" && chain == flip_chain && position == flip_position)
          expected = ~expected;
        loaded[chain][position] = state[chain][position];
        if (state[chain][position] == expected)
          load_matched[chain]++;
      end
    end

    // capture
    scan_enable = 1'b0;
    wait_low;
    read_flops;
    scan_enable = 1'b1;
    total_changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        captured[chain][position] = state[chain][position];
        if (captured[chain][position] != loaded[chain][position])
          changed[chain]++;
      end
      total_changed += changed[chain];
    end

    // unload against the captured state, last flop first
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        bit expected;
        position = LENGTH[chain] - 1 - cycle;
        if (position >= 0) begin
          expected = captured[chain][position] ^ unload_inverted[chain][position];
          if (flip_check == "unload" && chain == flip_chain && position == flip_position)
            expected = ~expected;
          if (scan_out[chain] == expected)
            unload_matched[chain]++;
        end
        scan_in[chain] = 1'($urandom);
      end
      wait_low;
    end

    // results
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = load_matched[chain] == LENGTH[chain] && unload_matched[chain] == LENGTH[chain];
      $display("scan capture chain %0d: %0d flops, %0d loaded, %0d unloaded as captured, %0d changed by capture: %s",
        chain, LENGTH[chain], load_matched[chain], unload_matched[chain], changed[chain], pass ? "PASS" : "FAIL");
      if (!pass) failed++;
      flops += LENGTH[chain];
    end

    // a capture that changes no flop means that the pulse did not arrive
    if (total_changed == 0) begin
      $display("FAIL: the capture pulse changed no flop");
      failed++;
    end

    if (failed == 0) $display("scan capture: every chain PASS, %0d flops, %0d changed by capture, zero-delay", flops, total_changed);
    else $display("scan capture: FAIL, %0d chains or checks failed", failed);
    $finish;
  end

endmodule
