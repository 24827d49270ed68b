// Weight reduction: lowers the weights of clipped samples by the reduction of their position.
module fce_weight_reduction (
  input  logic [63:0] data,
  input  logic [15:0] weight,
  input  logic [15:0] reduction,
  output logic [15:0] weight_eff
);

  for (genvar i = 0; i < 8; i++) begin : g_sample
    logic [3:0] sample_i;
    logic [3:0] sample_q;
    logic [1:0] weight_in;
    logic [2:0] difference;
    logic       clipped;

    assign sample_i  = data[8*i+4 +: 4];
    assign sample_q  = data[8*i +: 4];
    assign weight_in = weight[2*i +: 2];

    assign clipped = (sample_i == 4'b1000) | (sample_i == 4'b0111) | (sample_q == 4'b1000) | (sample_q == 4'b0111);
    assign difference = {1'b0, weight_in} - {1'b0, reduction[2*i +: 2]};

    assign weight_eff[2*i +: 2] = !clipped      ? weight_in
                                : difference[2] ? 2'd0
                                :                 difference[1:0];
  end

endmodule
