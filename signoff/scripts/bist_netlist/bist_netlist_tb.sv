`timescale 1ns/1ps

// The run is zero-delay. The cell models are made from the Liberty functions and have no
// specify paths, so an SDF of the routed delays would find nothing to annotate.
module bist_netlist_tb;

  localparam real PERIOD_NS = 0.833;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam int RESET_CYCLES = 100;
  // the core leaves reset 70 cycles after rst_n rises
  localparam int SETTLE_CYCLES = 100;
  // a BIST run takes about 2,600 core cycles
  localparam real BIST_LIMIT_NS = 20000 * PERIOD_NS;
  localparam real RUN_LIMIT_NS = 200000.0;

  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] BYPASS_PATTERN = 32'hC5A3_961E;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic trst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  action_pipeline dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .hdr_in_valid(1'b0),
    .hdr_in_tenant(2'b0),
    .hdr_in_data(384'b0),
    .hdr_out_valid(),
    .hdr_out_tenant(),
    .hdr_out_data(),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'b0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .update_irq(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // the host's AXI clock is clk divided by two
  always @(negedge clk) axi_phase <= ~axi_phase;

  // tms and tdi change on the falling edge of tck and tdo is taken at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  task automatic tap_shift(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic sampled;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], sampled);
      data_out[index] = sampled;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // both scans start and end in Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift({60'b0, instruction}, 4, data_out);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(data_in, length, data_out);
  endtask

  string run_name = "clean";
  int failing_ram = -1;
  logic [31:0] expected_idcode = 32'h15A7_0001;
  int steps = 0;
  int failures = 0;

  function automatic void report(string step, bit passed);
    $display("bist netlist %s: %s: %s", run_name, step, passed ? "PASS" : "FAIL");
    steps++;
    if (!passed) failures++;
  endfunction

  // one March C- run through MBIST_CTRL, then MBIST_STATUS polled until done
  task automatic run_bist(input int ram);
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [3:0] status;
    logic [1:0] control;
    logic expected_pass;
    real started;

    shift_ir(MBIST_CTRL, captured);
    shift_dr({62'b0, ram[0], 1'b0}, 2, data_out);
    shift_dr({62'b0, ram[0], 1'b1}, 2, data_out);
    control = data_out[1:0];
    started = $realtime;

    shift_ir(MBIST_STATUS, captured);
    do begin
      shift_dr(64'b0, 4, data_out);
      status = data_out[3:0];
    end while (status[2 * ram] !== 1'b1 && $realtime - started < BIST_LIMIT_NS);

    expected_pass = (ram != failing_ram);
    if (status[2 * ram] !== 1'b1)
      report($sformatf("ram %0d: no done within %0.0f ns of the start, status %b", ram, BIST_LIMIT_NS, status), 1'b0);
    else
      report($sformatf("ram %0d: done seen %0.0f ns after the start, pass %b, expected %b, MBIST_CTRL %b before the start",
        ram, $realtime - started, status[2 * ram + 1], expected_pass, control),
        status[2 * ram + 1] === expected_pass && control === {ram[0], 1'b0});
  endtask

  initial begin
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [3:0] expected_status;

    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("failing_ram=%d", failing_ram));
    void'($value$plusargs("idcode=%h", expected_idcode));
    $display("bist netlist %s: zero-delay run, because the cell models have no specify paths to annotate from an SDF",
      run_name);

    // core and AXI resets together, as at power-up, so that slot_stale is clear
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // trst_n rises while tck is low, 19 ns before its next rising edge
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // IDCODE is the instruction after the TAP reset
    tap_move(1'b0);
    shift_dr(64'b0, 32, data_out);
    report($sformatf("IDCODE %h, expected %h", data_out[31:0], expected_idcode), data_out[31:0] === expected_idcode);

    // BYPASS delays tdi by one bit behind its captured 0
    shift_ir(BYPASS, captured);
    shift_dr({32'b0, BYPASS_PATTERN}, 33, data_out);
    report($sformatf("BYPASS sent %h, out %h after %b, IR captured %b", BYPASS_PATTERN, data_out[32:1], data_out[0],
      captured), data_out[32:0] === {BYPASS_PATTERN, 1'b0} && captured === 4'b0001);

    run_bist(0);
    run_bist(1);

    // both results together, so that the second run is seen to leave the first alone
    shift_ir(MBIST_STATUS, captured);
    shift_dr(64'b0, 4, data_out);
    expected_status = {failing_ram != 1, 1'b1, failing_ram != 0, 1'b1};
    report($sformatf("MBIST_STATUS %b after both runs, expected %b", data_out[3:0], expected_status),
      data_out[3:0] === expected_status);

    if (failures == 0) $display("bist netlist %s: every step PASS", run_name);
    else $display("bist netlist %s: %0d of %0d steps FAIL", run_name, failures, steps);
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $display("bist netlist %s: no end within %0.0f ns: FAIL", run_name, RUN_LIMIT_NS);
    $finish;
  end

endmodule
