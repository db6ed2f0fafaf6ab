module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import l1d_ref_pkg::*;

  logic [255:0] mem [256];
  int macro;

  initial begin
    macro = macro_number($sformatf("%m"));
    if (macro >= 0)
      fault_models[macro] = 1'b1;
  end

  // read data after a cycle without ce_in is undefined on the macro, so it is scrambled here
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      // stuck cell planted by the bench
      if (macro == fault_macro && addr_in == fault_address)
        rd_out[fault_bit] <= fault_value;
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
