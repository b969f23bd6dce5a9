// Behavioural model of the kit's fakeram7_64x256 with its pins: one-cycle read, read before write,
// and a write that replaces the word.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] mem [0:63];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
