// 128 x 64 result macro model

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  logic        stuck;

  function automatic bit contains(string path, string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stick bit 0 of every read at 1 in the instance that +sram_fault=NAME names
  initial begin
    string name;
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", name)) begin
      stuck = contains($sformatf("%m"), name);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | {{63{1'b0}}, stuck};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
