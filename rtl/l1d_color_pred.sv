module l1d_color_pred (
  input  logic       clk,
  input  logic [8:0] read_index,
  output logic [1:0] read_color,
  input  logic       train_valid,
  input  logic [8:0] train_index,
  input  logic [1:0] train_color,
  input  logic       clear_valid,
  input  logic [7:0] clear_pair
);

  // No reset. The tag sweep after reset clears two entries a cycle, so that
  // the color sent to the macros is never unknown.
  logic [511:0][1:0] color;
  logic [511:0]      hysteresis;
  logic [7:0]        index_low;
  logic [7:0]        index_middle;
  logic [7:0]        index_high;
  logic [511:0]      selected;

  // the index arrives late in the cycle. It is decoded in three groups of three bits and the entries
  // are read as an and-or, so that no index bit drives more than a few gates.
  for (genvar v = 0; v < 8; v++) begin : g_decode
    assign index_low[v] = read_index[2:0] == v;
    assign index_middle[v] = read_index[5:3] == v;
    assign index_high[v] = read_index[8:6] == v;
  end

  for (genvar e = 0; e < 512; e++) begin : g_select
    assign selected[e] = index_high[e/64] & index_middle[(e/8)%8] & index_low[e%8];
  end

  always_comb begin
    read_color = 2'd0;
    for (int e = 0; e < 512; e++) begin
      read_color = read_color | ({2{selected[e]}} & color[e]);
    end
  end

  // clear and training
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 512; entry++) begin
      if (clear_valid && clear_pair == 8'(entry / 2)) begin
        color[entry] <= 2'd0;
        hysteresis[entry] <= 1'b0;
      end else if (train_valid && train_index == 9'(entry)) begin
        if (color[entry] == train_color) begin
          hysteresis[entry] <= 1'b1;
        end else if (hysteresis[entry]) begin
          hysteresis[entry] <= 1'b0;
        end else begin
          color[entry] <= train_color;
        end
      end
    end
  end

endmodule
