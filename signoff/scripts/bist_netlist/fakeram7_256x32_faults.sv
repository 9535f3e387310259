// the shared staging SRAM model, with faults that plusargs plant in the instance whose
// path contains +fault_ram=NAME. without them it behaves as the shared model.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];

  reg        stuck = 1'b0;
  reg [7:0]  stuck_word;
  integer    stuck_bit;
  reg        stuck_value;
  reg        coupled = 1'b0;
  reg [7:0]  aggressor;
  reg [7:0]  victim;
  integer    coupled_bit;
  reg        coupled_value;

  function automatic bit path_contains(string path, string name);
    for (int start = 0; start + name.len() <= path.len(); start++)
      if (path.substr(start, start + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  string  name;
  string  text;
  integer word;
  integer other;
  integer position;
  integer value;

  initial begin
    if ($value$plusargs("fault_ram=%s", name) && name.len() > 0 && path_contains($sformatf("%m"), name)) begin

      // +stuck_at=WORD,BIT,VALUE
      if ($value$plusargs("stuck_at=%s", text)) begin
        if ($sscanf(text, "%d,%d,%d", word, position, value) != 3 || word < 0 || word > 255 ||
            position < 0 || position > 31 || value < 0 || value > 1)
          $fatal(1, "fault model: +stuck_at=%s is not WORD,BIT,VALUE", text);
        stuck_word = word[7:0];
        stuck_bit = position;
        stuck_value = value[0];
        stuck = 1'b1;
        $display("fault model: bit %0d of word %0d stuck at %0d in %m", position, word, value);
      end

      // +coupling=AGGRESSOR,VICTIM,BIT,VALUE
      if ($value$plusargs("coupling=%s", text)) begin
        if ($sscanf(text, "%d,%d,%d,%d", word, other, position, value) != 4 || word < 0 || word > 255 ||
            other < 0 || other > 255 || word == other || position < 0 || position > 31 || value < 0 || value > 1)
          $fatal(1, "fault model: +coupling=%s is not AGGRESSOR,VICTIM,BIT,VALUE", text);
        aggressor = word[7:0];
        victim = other[7:0];
        coupled_bit = position;
        coupled_value = value[0];
        coupled = 1'b1;
        $display("fault model: a write that raises bit %0d of word %0d sets bit %0d of word %0d to %0d in %m",
          position, word, position, other, value);
      end
    end
  end

  // a stuck bit is applied on the read, so it holds from time 0 whatever was written
  function automatic [31:0] stored(input [31:0] word, input [7:0] address);
    stored = word;
    if (stuck && address == stuck_word)
      stored[stuck_bit] = stuck_value;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= stored(memory[addr_in], addr_in);
      if (we_in && coupled && addr_in == aggressor && !memory[aggressor][coupled_bit] && wd_in[coupled_bit])
        memory[victim][coupled_bit] <= coupled_value;
    end
  end

endmodule
